# Buffer trees on the reset synchronizers, the core's local reset stages, the core reset port and the test controls

# Left alone, placement and repair buffer each of these nets as a long chain,
# which cost the core reset port up to 9.7 ns of its 10 ns at ss in release
# 1.4. We build each tree by location instead. Leaves take up to 16 pins
# within 300 um on a buf_8. Above them a buf_16 takes six leaves, then four
# buffers, and pairs at the top. The trees that cross the die from the core
# reset port, the core synchronizer and test_mode take pairs from the first
# level up, so that no net of them drives more than two far loads. Buffers
# sit at their loads' centre, off the macros, and a group that spans more
# than 1 mm takes repeaters. A root more than 200 um from the driver gets a
# buf_16 of its own beside the driver, and repeaters every 1 mm or less on
# its way to the tree's top. In the die-wide trees the repeaters come every
# 600 um: the routed analysis of the sixth trial left their 1 mm root
# segments at risk, at 0.66 of the supply.
set reset_tree_leaf_fanout 16
set reset_tree_leaf_span 300
set reset_tree_fanouts {6 4}
set reset_tree_repeat_span 1000
set reset_tree_shielded_span 600
set reset_tree_shielded {core_rst_n_tree u_core_reset_tree test_mode_tree}
set reset_tree_root_reach 200
set reset_tree_leaf_master sky130_fd_sc_hd__buf_8
set reset_tree_trunk_master sky130_fd_sc_hd__buf_16

# Net that carries a synchronizer's reset to its domain: the output of the
# test bypass mux behind its last stage, or that stage's own output
proc reset_net {flop} {
  set net [[$flop findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__mux2_} [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Name stem of a synchronizer's or local stage's tree, from its instance path
proc reset_stem {flop} {
  regexp {^(.*)\.stage} [$flop getName] -> path
  return [regsub -all {[^A-Za-z0-9]+} $path _]_tree
}

# Net that carries a reset port on, behind the port's input buffer
proc port_reset_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![regexp {__buf_} [[$buffer getMaster] getName]]} {
    error "reset port $port does not drive one input buffer"
  }
  return [[$buffer findITerm X] getNet]
}

# Input pins that a net reaches through buffers and inverter pairs, which
# placement put on it; the pins are disconnected, and the buffers and
# inverters and their nets removed. Returns the pins and the count of cells
# removed. A pin behind an odd number of inverters stops the flow.
proc tree_loads {net} {
  set loads {}
  set cells {}
  set frontier [list [list $net 0]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|bufbuf)_} $master]} {
          lappend cells $inst
          lappend next [list [[$inst findITerm X] getNet] $inverted]
        } elseif {[regexp {__inv_} $master]} {
          lappend cells $inst
          lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {$inverted} {
          error "[$inst getName]/[[$iterm getMTerm] getName] takes [$net getName] inverted"
        } else {
          lappend loads $iterm
        }
      }
    }
    set frontier $next
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $cells {
    set output [[$inst findITerm [expr {[regexp {__inv_} [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return [list $loads [llength $cells]]
}

# Macro outlines with their halos, in um. With ring 1, the packet ring's
# eight banks count as one block with the channels between them.
proc macro_boxes {halo {ring 0}} {
  set boxes {}
  set ring_box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set outline [list [expr {[to_um [$box xMin]] - $halo}] [expr {[to_um [$box yMin]] - $halo}] \
      [expr {[to_um [$box xMax]] + $halo}] [expr {[to_um [$box yMax]] + $halo}]]
    if {$ring && [string match *32x512* [[$inst getMaster] getName]]} {
      if {$ring_box eq ""} {
        set ring_box $outline
      }
      lassign $ring_box x0 y0 x1 y1
      lassign $outline u0 v0 u1 v1
      set ring_box [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
    } else {
      lappend boxes $outline
    }
  }
  if {$ring_box ne ""} {
    lappend boxes $ring_box
  }
  return $boxes
}

# A point moved out of any macro and its halo, to the nearest edge
proc off_macros {x y} {
  foreach box $::reset_tree_macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - 2}] $y [expr {$x - $x0}]] [list [expr {$x1 + 2}] $y [expr {$x1 - $x}]] \
        [list $x [expr {$y0 - 2}] [expr {$y - $y0}]] [list $x [expr {$y1 + 2}] [expr {$y1 - $y}]]]
      lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
  }
  return [list $x $y]
}

# A buffer for a group, placed at the group's centre or, where that lies on a
# macro, beside it, and driving the group's pins. Returns the buffer's input
# as a point for the level above.
proc tree_buffer {group master_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  lassign [off_macros {*}[centroid $group]] x y

  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm X] connect $net
  foreach point $group {
    set pin [lindex $point 2]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
  }
  $buffer setLocation [um [expr {$x - [to_um [$master getWidth]] / 2}]] [um $y]
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A]]
}

# Tree on one net, with buffers named stem_LEVEL_INDEX from the leaves up,
# and one line of the report: sinks, the placement cells that it replaces,
# and its buffers by level from the root. Every tree is kept as built to the
# ECO stage: repair would chain a reset tree on estimates, and the setup
# repair took out four in five of the scan enable's buffers, whose net it
# holds constant. The scan enable's nets stay free, as the clock tree stage
# hangs the gate copies' enables on them, and get no extra spacing. The
# die-wide trees keep their buffers out of the packet ring's block, whose
# banks leave only met5 over them.
proc build_reset_tree {net stem label {kind reset}} {
  set shielded [expr {$stem in $::reset_tree_shielded}]
  set span [expr {$shielded ? $::reset_tree_shielded_span : $::reset_tree_repeat_span}]
  set ::reset_tree_macros [macro_boxes 10.0 $shielded]
  lassign [tree_loads $net] loads removed
  set points [lmap iterm $loads {concat [pin_place $iterm] [list $iterm]}]
  set sinks [llength $points]

  set index 0
  set points [lmap group [split_groups $points $::reset_tree_leaf_fanout $::reset_tree_leaf_span] {
    tree_buffer $group $::reset_tree_leaf_master ${stem}_0_[incr index]
  }]
  set widths [list [llength $points]]
  set level 0
  while {[llength $points] > 1} {
    incr level
    set fanout [lindex $::reset_tree_fanouts [expr {min($level - 1, [llength $::reset_tree_fanouts] - 1)}]]
    if {$shielded || [llength $points] <= $fanout} {
      set fanout 2
    }
    # A group of one, left by an odd count, passes up without a buffer. A
    # group that spans more than the repeater span takes a repeater halfway to
    # each member, so that no net of the tree runs much longer.
    set index 0
    set points [lmap group [split_groups $points $fanout] {
      if {[llength $group] == 1} {
        lindex $group 0
      } else {
        if {[box_side $group] > $span} {
          lassign [centroid $group] centre_x centre_y
          set group [lmap point $group {
            lassign $point x y
            set halfway [list [expr {($x + $centre_x) / 2}] [expr {($y + $centre_y) / 2}] [lindex $point 2]]
            lassign [tree_buffer [list $halfway] $::reset_tree_trunk_master ${stem}_${level}_[incr index]] x y pin
            list $x $y $pin
          }]
        }
        tree_buffer $group $::reset_tree_trunk_master ${stem}_${level}_[incr index]
      }
    }]
    set widths [linsert $widths 0 $index]
  }

  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "reset tree $stem: net [$net getName] has no driver"
  }
  lassign [$driver getLocation] driver_x driver_y
  lassign [lindex $points 0] top_x top_y
  set top [lindex $points 0 2]
  set distance [expr {abs($top_x - [to_um $driver_x]) + abs($top_y - [to_um $driver_y])}]
  if {$distance > $::reset_tree_root_reach} {
    # repeaters evenly on the way from the driver to the top, then the root
    set hops [expr {int(ceil($distance / $span))}]
    incr level
    set index 0
    for {set hop [expr {$hops - 1}]} {$hop >= 0} {incr hop -1} {
      set share [expr {double($hop) / $hops}]
      set point [list [expr {[to_um $driver_x] + $share * ($top_x - [to_um $driver_x])}] \
        [expr {[to_um $driver_y] + $share * ($top_y - [to_um $driver_y])}] $top]
      set top [lindex [tree_buffer [list $point] $::reset_tree_trunk_master ${stem}_${level}_[incr index]] 2]
    }
    set widths [linsert $widths 0 $index]
  }
  [$top getInst] setLocation $driver_x $driver_y
  $top connect $net

  # The trees that cross the die from the ports and the core synchronizer
  # keep every net above the leaves on met4 and met5, the others every net
  # above the first level, and those nets get twice the spacing. Leaf and
  # first-level nets stay on the default layers with the default spacing:
  # their many pins took the tracks along the north edge from other nets on
  # met4 and met5, and twice the spacing on them held detailed routing at
  # thousands of faults for over ten minutes in the second and third trials
  # of release 1.5, against 1.3 minutes without it.
  set pattern "^${stem}_(\[0-9\]+)_\[0-9\]+\$"
  if {$kind eq "reset"} {
    set_dont_touch [$net getName]
  }
  set longest 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName] -> level]} {
      continue
    }
    set tree_net [[$inst findITerm X] getNet]
    set box [$tree_net getTermBBox]
    set longest [expr {max($longest, [to_um [$box dx]] + [to_um [$box dy]])}]
    set_dont_touch [$inst getName]
    if {$kind eq "reset"} {
      set_dont_touch [$tree_net getName]
    }
    if {$level >= 2 || ($shielded && $level >= 1)} {
      keep_net_layers met4-met5 [list [$tree_net getName]]
      if {$kind eq "reset"} {
        assign_ndr -ndr reset_tree -net [$tree_net getName]
      }
    }
  }
  return [format "%-30s %6d sinks, %4d placement cells removed, longest net %4.0f um, tree buffers from the root: %s" \
    $label $sinks $removed $longest [join $widths " "]]
}
