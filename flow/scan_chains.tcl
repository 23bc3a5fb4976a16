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

# Flops are ordered falling edge first, then by clock tree, and go in a
# serpentine through each tree's flops. The order is cut into equal chains, a
# lockup latch sits wherever a chain passes from one tree to another, and no
# chain ends on the first stage of a synchronizer.
proc stitch_scan_chains {chain_count report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # scan flops with their place, tree and edge
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
      continue
    }
    set clock_pin [flop_clock_pin $inst]
    lassign [clock_root $clock_pin] root inverted
    set falling [expr {([[$clock_pin getMTerm] getName] eq "CLK_N") ^ $inverted}]
    lassign [$inst getLocation] x y
    set sync [expr {[regexp {\.stage1(\\?\[|\$|$)} [$inst getName]] || [synchronizer_first_stage $inst $root]}]
    lappend flops [dict create inst $inst x $x y $y root $root falling $falling sync $sync]
  }
  set total [llength $flops]
  if {$total < $chain_count} {
    error "only $total scan flops for $chain_count chains"
  }

  # Trees that hold falling-edge flops first, then the others from large to
  # small, so that chains pass from fclk to core_clk to apb_clk, the order in
  # which the functional constraints already bound the crossings.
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
    set fa [dict exists $falling $a]
    set fb [dict exists $falling $b]
    if {$fa != $fb} { return [expr {$fb - $fa}] }
    return [expr {[dict get $sizes $b] - [dict get $sizes $a]}]
  }}} [dict keys $tree_sizes]]

  # serpentine through each tree and edge, bands sized to the flop density
  set order {}
  foreach tree $trees {
    foreach edge {1 0} {
      set members {}
      foreach flop $flops {
        if {[dict get $flop root] eq $tree && [dict get $flop falling] == $edge} {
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
        lappend order [lindex $item 2]
      }
    }
  }

  # equal chains, none ending on a synchronizer's first stage
  set chains {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set first [expr {$c * $total / $chain_count}]
    set last [expr {($c + 1) * $total / $chain_count - 1}]
    set chain [lrange $order $first $last]
    set end [lindex $chain end]
    if {[dict get $end sync]} {
      for {set j [expr {[llength $chain] - 2}]} {$j >= 0} {incr j -1} {
        set other [lindex $chain $j]
        if {![dict get $other sync] && [dict get $other root] eq [dict get $end root] \
            && [dict get $other falling] == [dict get $end falling]} {
          set chain [concat [lreplace $chain $j $j] [list $other]]
          break
        }
      }
      if {[dict get [lindex $chain end] sync]} {
        error "scan chain $c can only end on a synchronizer's first stage"
      }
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
    set net [$scan_in getNet]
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

    # scan_out leaves its constant for the chain's last flop
    set scan_out [$block findBTerm "scan_out\[$c\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set sinks 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr sinks
        }
      }
      if {$sinks == 0} {
        foreach iterm [$old getITerms] {
          set tie [$iterm getInst]
          if {[regexp {__conb_} [[$tie getMaster] getName]]} {
            $iterm disconnect
          }
        }
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $net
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
  puts "scan: $total flops in $chain_count chains, $lockups lockup latches, [dict size $tree_sizes] clock trees, $sync_flops synchronizer first stages"
}
