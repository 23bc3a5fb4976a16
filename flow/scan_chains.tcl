# Scan stitching by location, after the first global placement

# Root of the clock tree behind a clock pin, through buffers, inverters and
# clock gates, and whether the path inverts.
proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\dsd)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
  return [list none $inverted]
}

proc flop_clock_pin {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
  }
  return $pin
}

# Instance that drives a net through buffers alone, or a port name
proc data_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return port
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    if {![regexp {__(buf|bufbuf|clkbuf)_} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# register named as a synchronizer wrapper's first stage
proc named_first_stage {inst} {
  return [regexp {\.stage1(\\?\[|\$|$)} [$inst getName]]
}

# First stage of a synchronizer: named stage1 in the synchronizer wrappers,
# or any register whose data come from a register on another clock tree or
# from a constant, and whose output feeds only the data pin of a register on
# its own tree.
proc synchronizer_first_stage {inst root} {
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source eq "port" || $source eq "none"} {
    return 0
  }
  set source_master [[$source getMaster] getName]
  if {[regexp {__conb_} $source_master]} {
    set foreign 1
  } elseif {[flop_clock_pin $source] ne "NULL" && [string match *df* $source_master]} {
    set foreign [expr {[lindex [clock_root [flop_clock_pin $source]] 0] ne $root}]
  } else {
    return 0
  }
  if {!$foreign} {
    return 0
  }
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$q getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [lindex [clock_root [flop_clock_pin [$load getInst]]] 0] eq $root}]
}

# The register that a synchronizer's first stage feeds, which must be its
# only load
proc next_stage {inst} {
  set loads {}
  set q [[$inst findITerm Q] getNet]
  if {$q ne "NULL"} {
    foreach iterm [$q getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set load [lindex $loads 0]
  if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm SCD] eq "NULL"} {
    error "synchronizer stage [$inst getName] does not feed exactly one scan flop"
  }
  return [$load getInst]
}

# Port buffer of a scan port, placed at the port; it is kept through repair
# once wired
proc scan_port_buffer {block bterm name} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] $name]
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Flops are ordered by clock tree, falling edge first, and go in a serpentine
# through each tree's flops. The order is cut into equal chains, and a lockup
# latch sits wherever a chain passes from one tree to another.
proc stitch_scan_chains {chain_count report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # scan flops with their place, tree and edge; the spare flops stay out
  set flops {}
  set spares 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      incr spares
      continue
    }
    set clock_pin [flop_clock_pin $inst]
    lassign [clock_root $clock_pin] root inverted
    set falling [expr {([[$clock_pin getMTerm] getName] eq "CLK_N") ^ $inverted}]
    lassign [$inst getLocation] x y
    set sync [expr {[named_first_stage $inst] || [synchronizer_first_stage $inst $root]}]
    lappend flops [dict create inst $inst x $x y $y root $root falling $falling sync $sync]
  }
  set total [llength $flops]
  if {$total < $chain_count} {
    error "only $total scan flops for $chain_count chains"
  }

  # Trees that hold falling-edge flops first and the core_clk tree last, the
  # others between from large to small. scan_out is timed against core_clk,
  # so every chain must end on its tree.
  set tree_sizes {}
  set falling_trees {}
  foreach flop $flops {
    dict incr tree_sizes [dict get $flop root]
    if {[dict get $flop falling]} {
      dict set falling_trees [dict get $flop root] 1
    }
  }
  set trees [lsort -command {apply {{a b} {
    upvar 1 tree_sizes sizes falling_trees falling
    set ra [expr {[dict exists $falling $a] ? 0 : ($a eq "core_clk" ? 2 : 1)}]
    set rb [expr {[dict exists $falling $b] ? 0 : ($b eq "core_clk" ? 2 : 1)}]
    if {$ra != $rb} { return [expr {$ra - $rb}] }
    return [expr {[dict get $sizes $b] - [dict get $sizes $a]}]
  }}} [dict keys $tree_sizes]]
  if {[lindex $trees end] ne "core_clk"} {
    error "scan chains must end on the core_clk tree, and the trees are $trees"
  }

  # A synchronizer's first stage goes right before the stage that it feeds,
  # so that its scan link is its functional load and nothing else.
  set first_stages {}
  foreach flop $flops {
    if {[dict get $flop sync]} {
      dict lappend first_stages [[next_stage [dict get $flop inst]] getName] $flop
    }
  }

  # serpentine through each tree and edge, bands sized to the flop density
  set order {}
  foreach tree $trees {
    foreach edge {1 0} {
      set members {}
      foreach flop $flops {
        if {[dict get $flop root] eq $tree && [dict get $flop falling] == $edge && ![dict get $flop sync]} {
          lappend members $flop
        }
      }
      if {[llength $members] == 0} {
        continue
      }
      set ys [lmap flop $members {dict get $flop y}]
      set xs [lmap flop $members {dict get $flop x}]
      set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
      set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
      set band [expr {max(sqrt(3.0 * $span_x * $span_y / [llength $members]), 2.0 * $row_height)}]
      set y0 [tcl::mathfunc::min {*}$ys]
      set keyed {}
      foreach flop $members {
        set row [expr {int(([dict get $flop y] - $y0) / $band)}]
        set x [dict get $flop x]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
      }
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set flop [lindex $item 2]
        set name [[dict get $flop inst] getName]
        if {[dict exists $first_stages $name]} {
          foreach first [dict get $first_stages $name] {
            if {[dict get $first root] ne $tree || [dict get $first falling] != $edge} {
              error "synchronizer stage [[dict get $first inst] getName] is not on the tree and edge of $name"
            }
            lappend order $first
          }
        }
        lappend order $flop
      }
    }
  }
  if {[llength $order] != $total} {
    error "scan order holds [llength $order] of $total flops"
  }

  # The trees between the first and core_clk start the last chain, so that
  # no chain passes between two trees that the constraints never time
  # together (fclk and apb_clk).
  set first {}
  set middle {}
  set last {}
  foreach flop $order {
    set root [dict get $flop root]
    if {$root eq [lindex $trees 0]} {
      lappend first $flop
    } elseif {$root eq [lindex $trees end]} {
      lappend last $flop
    } else {
      lappend middle $flop
    }
  }
  set split [expr {($chain_count - 1) * $total / $chain_count - [llength $first]}]
  while {$split > 0 && [dict get [lindex $last [expr {$split - 1}]] sync]} {
    incr split
  }
  if {$split < 0 || $split > [llength $last]} {
    error "the trees before core_clk do not fit the first and last scan chains"
  }
  set order [concat $first [lrange $last 0 [expr {$split - 1}]] $middle [lrange $last $split end]]
  set last_start [expr {[llength $first] + $split}]

  # equal chains, each cut moved past a synchronizer's first stage
  set bounds {0}
  for {set c 1} {$c < $chain_count - 1} {incr c} {
    set cut [expr {$c * $total / $chain_count}]
    while {[dict get [lindex $order [expr {$cut - 1}]] sync]} {
      incr cut
    }
    lappend bounds $cut
  }
  if {$chain_count > 1} {
    if {[lindex $bounds end] >= $last_start} {
      error "scan chain [expr {$chain_count - 2}] reaches past the start of the last chain"
    }
    lappend bounds $last_start
  }
  lappend bounds $total
  set chains {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lrange $order [lindex $bounds $c] [expr {[lindex $bounds [expr {$c + 1}]] - 1}]]
    if {[dict get [lindex $chain end] sync]} {
      error "scan chain $c ends on a synchronizer's first stage"
    }
    lappend chains $chain
  }

  # wiring
  set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
  set report [open $report_file w]
  puts $report "chain flops lockups falling first last"
  set lockups 0
  for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $chains $c]
    set scan_in [$block findBTerm "scan_in\[$c\]"]
    set buffer [scan_port_buffer $block $scan_in scan_in_buffer_$c]
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block "scan_in\[$c\]"]
    }
    [$buffer findITerm A] connect [$scan_in getNet]
    set net [odb::dbNet_create $block scan_in_buffer_${c}_out]
    [$buffer findITerm X] connect $net
    $buffer setDoNotTouch 1
    set previous ""
    set chain_lockups 0
    set chain_falling 0
    foreach flop $chain {
      set inst [dict get $flop inst]
      incr chain_falling [dict get $flop falling]
      if {$previous ne "" && [dict get $previous root] ne [dict get $flop root]} {
        if {[dict get $previous falling]} {
          error "chain $c leaves tree [dict get $previous root] on a falling-edge flop"
        }
        set source [dict get $previous inst]
        set name scan_lockup_${c}_$chain_lockups
        set latch [odb::dbInst_create $block $lockup_master $name]
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[flop_clock_pin $source] getNet]
        set net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $net
        $latch setLocation [dict get $previous x] [dict get $previous y]
        $latch setPlacementStatus PLACED
        incr chain_lockups
      }
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $q connect $net
      }
      set previous $flop
    }

    # scan_out leaves its tie, and the buffer that synthesis put behind it,
    # for a port buffer behind the chain's last flop
    set scan_out [$block findBTerm "scan_out\[$c\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {__buf_} [[$driver getMaster] getName]]} {
          set tie [[$driver findITerm A] getNet]
          odb::dbInst_destroy $driver
          if {$tie ne "NULL" && [llength [$tie getITerms]] <= 1 && [llength [$tie getBTerms]] == 0} {
            foreach tie_pin [$tie getITerms] {
              $tie_pin disconnect
            }
            odb::dbNet_destroy $tie
          }
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    set buffer [scan_port_buffer $block $scan_out scan_out_buffer_$c]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block scan_out_buffer_${c}_out]
    [$buffer findITerm X] connect $port_net
    $scan_out connect $port_net
    $buffer setDoNotTouch 1
    incr lockups $chain_lockups
    puts $report [format "%d %d %d %d %s %s" $c [llength $chain] $chain_lockups $chain_falling \
      [[dict get [lindex $chain 0] inst] getName] [[dict get [lindex $chain end] inst] getName]]
  }
  close $report

  # ties left without loads
  foreach inst [$block getInsts] {
    if {[regexp {__conb_} [[$inst getMaster] getName]]} {
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
  }

  set sync_flops [llength [lmap flop $flops {if {[dict get $flop sync]} {set flop} else {continue}}]]
  puts "scan: $total flops in $chain_count chains, $lockups lockup latches, [dict size $tree_sizes] clock trees, $sync_flops synchronizer first stages, $spares spare flops left out"
}
