# Buffer trees on the reset synchronizers and the core's local reset stages, after the first global placement

# Left alone, placement and repair buffer each reset net for slew as one
# long chain, which costs the core reset several ns of recovery at ss. We
# build the tree by location instead: clusters of 16 sinks on a buf_8 each,
# then clusters of six buffers on a buf_16, fours above them, and pairs at
# the top, whose buffers lie far apart. Wider clusters gave longer trees,
# since each level's wire then sets its delay at ss, and sixes above the
# second level left 2 ns of slew on the die-wide nets.
set reset_tree_fanouts {16 6 4}
set reset_tree_leaf_master sky130_fd_sc_hd__buf_8
set reset_tree_trunk_master sky130_fd_sc_hd__buf_16
set reset_tree_top_fanout 2
# The core synchronizer's tree reaches the local reset stages all over the
# die, and the core reset port's tree their test bypass muxes.
set reset_tree_spread {u_core_reset_tree core_rst_n_tree}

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

# One level of the tree: a buffer for each group, placed on the member
# nearest to the group's centre so that it lands among placed cells and not
# on a macro, driving the group's pins. Returns the new buffers' inputs as
# points for the level above.
proc reset_tree_level {points fanout master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set groups [expr {([llength $points] + $fanout - 1) / $fanout}]
  set inputs {}
  set index 0
  foreach group [split_even $points $groups] {
    set centre_x 0.0
    set centre_y 0.0
    foreach point $group {
      set centre_x [expr {$centre_x + [lindex $point 0] / [llength $group]}]
      set centre_y [expr {$centre_y + [lindex $point 1] / [llength $group]}]
    }
    set nearest [lindex [lsort -real -index 3 [lmap point $group {
      lassign $point x y
      list $x $y {} [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    }]] 0]
    lassign $nearest x y

    set name ${prefix}_$index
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
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $inputs
}

# Tree on one reset net, with buffers named from stem, and one line of the
# report: sinks, the placement buffers that it replaces, and its buffers by
# level from the root
proc build_reset_tree {net stem label} {
  lassign [take_loads $net] loads removed
  set points [lmap iterm $loads {concat [pin_place $iterm] [list $iterm]}]
  set sinks [llength $points]

  set widths {}
  set level 0
  set master $::reset_tree_leaf_master
  set fanouts $::reset_tree_fanouts
  while {$level == 0 || [llength $points] > 1} {
    set fanout [lindex $fanouts [expr {min($level, [llength $fanouts] - 1)}]]
    if {$level > 0 && [llength $points] <= $fanout} {
      set fanout $::reset_tree_top_fanout
    }
    set points [reset_tree_level $points $fanout $master ${stem}_$level]
    set widths [linsert $widths 0 [llength $points]]
    set master $::reset_tree_trunk_master
    incr level
  }
  # The root sits beside the bypass mux or port buffer, which drives it alone.
  set root [lindex $points 0 2]
  $root connect $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$root getInst] setLocation {*}[[$iterm getInst] getLocation]
    }
  }

  # Repair would resize, remove or chain the tree on the placement's
  # estimates, so it is kept as built until routing. The nets above the first
  # level run up to 2 mm, and switching neighbours could pull them far enough
  # to reset registers. Those nets, and every net of a tree that spreads over
  # the die, keep to the thick upper layers and get twice the spacing, and
  # first-level nets get the spacing too. Routed repair may then buffer them,
  # and the leaf and first-level nets whose pins spread over more than 400 um
  # (free_reset_nets). Those stay on the default layers: on met4 and met5
  # they took the tracks along the north edge from the other nets.
  set pattern "^${stem}_(\[0-9\]+)_\[0-9\]+\$"
  set_dont_touch [$net getName]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName] -> level]} {
      continue
    }
    set tree_net [[$inst findITerm X] getNet]
    set_dont_touch [$inst getName]
    set_dont_touch [$tree_net getName]
    if {$level >= 2 || $stem in $::reset_tree_spread} {
      keep_net_layers met4-met5 [list [$tree_net getName]]
    }
    if {$level >= 1 || $stem in $::reset_tree_spread} {
      assign_ndr -ndr reset_tree -net [$tree_net getName]
    }
  }
  return [format "%-30s %6d sinks, %4d placement buffers removed, tree buffers from the root: %s" $label \
    $sinks $removed [join $widths " "]]
}

# A tree net above the first level, any net of a tree that spreads over the
# die, or one whose pins spread over more than 400 um
proc upper_reset_net {net level} {
  set box [$net getTermBBox]
  regexp {^(.*)_[0-9]+_[0-9]+_out$} [$net getName] -> stem
  return [expr {$level >= 2 || $stem in $::reset_tree_spread || [to_um [$box dx]] + [to_um [$box dy]] > 400}]
}

# The upper reset tree nets left to routed repair, which buffers a net that
# switching neighbours could flip. Returns how many.
proc free_reset_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {(^|_)(u_[a-z]+_reset|u_reset(_[a-z]+)?|core_rst_n)_tree_([0-9]+)_[0-9]+_out$} [$net getName] -> - - - \
      level] && \
      [$net isDoNotTouch] && \
      [upper_reset_net $net $level]} {
      unset_dont_touch [$net getName]
      incr count
    }
  }
  return $count
}
