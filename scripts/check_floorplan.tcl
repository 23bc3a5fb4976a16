# Floorplan and scan targets on a placed design (CHECK_INPUT, .odb or .def): exit 1 on a miss, 2 if it cannot run

set halo 10.0
set ring_master sky130_sram_2kbyte_1rw1r_32x512_8
set index_master sky130_sram_1kbyte_1rw1r_32x256_8
set ring_row_channel 50.0
set ring_column_channel 60.0
set ring_edge_channel 40.0
set index_channel 50.0
set index_edge_channel 40.0
set channel_tolerance 4.0
set edge_tolerance 1.0
set least_utilization 54.0
set most_utilization 65.0
set aspect 1.2
set aspect_tolerance 0.05
set corner_reach 50.0
set readout_reach 300.0
set chain_count 8
set lowest_layer met1
set highest_layer met5

set misses 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::misses
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc load_design {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  set input $::env(CHECK_INPUT)
  if {![file exists $input]} {
    error "no design at $input"
  }
  if {[file extension $input] eq ".def"} {
    read_def $input
  } else {
    read_db $input
  }
}

proc check_utilization {} {
  global block halo
  lassign [box_um [$block getCoreArea]] cx0 cy0 cx1 cy1
  set free [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set x0 [expr {max($x0 - $halo, $cx0)}]
      set y0 [expr {max($y0 - $halo, $cy0)}]
      set x1 [expr {min($x1 + $halo, $cx1)}]
      set y1 [expr {min($y1 + $halo, $cy1)}]
      set free [expr {$free - ($x1 - $x0) * ($y1 - $y0)}]
    } else {
      set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set utilization [expr {100 * $cells / $free}]
  verdict utilization [expr {$utilization >= $::least_utilization && $utilization <= $::most_utilization}] \
    [format "%.1f%% of %.0f um2 outside macros and halos (%.0f to %.0f%%)" $utilization $free \
      $::least_utilization $::most_utilization]
  set ratio [expr {($cx1 - $cx0) / ($cy1 - $cy0)}]
  verdict aspect [near $ratio $::aspect $::aspect_tolerance] \
    [format "core %.1f x %.1f um, %.3f:1" [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] $ratio]
}

proc check_macros {} {
  global block halo
  set ring {}
  set index {}
  set others {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $::ring_master && [regexp {gen_ring\\?\[(\d+)} $name -> bank]} {
      dict set ring $bank $inst
    } elseif {$master eq $::index_master && [regexp {gen_index\\?\[(\d+)} $name -> word]} {
      dict set index $word $inst
    } elseif {[[$inst getMaster] isBlock]} {
      lappend others $name
    }
  }
  verdict macro_count [expr {[dict size $ring] == 8 && [dict size $index] == 3 && [llength $others] == 0}] \
    "[dict size $ring] ring banks, [dict size $index] index macros, [llength $others] others"
  if {[dict size $ring] != 8 || [dict size $index] != 3} {
    return
  }

  set wrong {}
  foreach inst [concat [dict values $ring] [dict values $index]] {
    if {[$inst getOrient] ne "R0" || ![$inst isFixed]} {
      lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  verdict macro_orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "all 11 fixed in R0"}]

  lassign [box_um [$block getCoreArea]] cx0 cy0 cx1 cy1
  set boxes {}
  foreach {bank inst} $ring {
    dict set boxes ring$bank [box_um [$inst getBBox]]
  }
  foreach {word inst} $index {
    dict set boxes index$word [box_um [$inst getBBox]]
  }

  # ring: rows from south to north, even banks in the west column
  set gaps {}
  set bad {}
  for {set bank 0} {$bank < 8} {incr bank} {
    lassign [dict get $boxes ring$bank] x0 y0 x1 y1
    if {$bank < 2} {
      set below [expr {$y0 - $cy0}]
    } else {
      set below [expr {$y0 - [lindex [dict get $boxes ring[expr {$bank - 2}]] 3]}]
    }
    lappend gaps [format "%d:%.1f" $bank $below]
    if {![near $below $::ring_row_channel $::channel_tolerance]} {
      lappend bad "below bank $bank [format %.1f $below] um"
    }
    if {$bank % 2} {
      set west [lindex [dict get $boxes ring[expr {$bank - 1}]] 2]
      set between [expr {$x0 - $west}]
      set east [expr {$cx1 - $x1}]
      if {![near $between $::ring_column_channel $::edge_tolerance]} {
        lappend bad "between banks [expr {$bank - 1}] and $bank [format %.1f $between] um"
      }
      if {![near $east $::ring_edge_channel $::edge_tolerance]} {
        lappend bad "east of bank $bank [format %.1f $east] um"
      }
    }
  }
  verdict ring_channels [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join $bad ", "] : "rows [join $gaps { }] um, columns and east edge as planned"}]

  # index: one column at the south end of the west edge
  set bad {}
  for {set word 0} {$word < 3} {incr word} {
    lassign [dict get $boxes index$word] x0 y0 x1 y1
    set floor [expr {$word ? [lindex [dict get $boxes index[expr {$word - 1}]] 3] : $cy0}]
    if {![near [expr {$y0 - $floor}] $::index_channel $::channel_tolerance]} {
      lappend bad "below index $word [format %.1f [expr {$y0 - $floor}]] um"
    }
    if {![near [expr {$x0 - $cx0}] $::index_edge_channel $::edge_tolerance]} {
      lappend bad "west of index $word [format %.1f [expr {$x0 - $cx0}]] um"
    }
  }
  verdict index_channels [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : "as planned"}]

  # halos: no row and no cell within 10 um of a macro, and halos apart
  set halos {}
  dict for {key box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend halos [list $key [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
  }
  set bad {}
  foreach a $halos {
    foreach b $halos {
      if {[lindex $a 0] < [lindex $b 0] && [overlaps [lindex $a 1] [lindex $b 1]]} {
        lappend bad "halos of [lindex $a 0] and [lindex $b 0] meet"
      }
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [box_um [$inst getBBox]]
    foreach item $halos {
      if {[overlaps $cell [lindex $item 1]]} {
        incr intruders
        if {$intruders <= 3} {
          lappend bad "[$inst getName] in the halo of [lindex $item 0]"
        }
      }
    }
  }
  foreach row [$block getRows] {
    foreach item $halos {
      if {[overlaps [box_um [$row getBBox]] [lindex $item 1]]} {
        lappend bad "row [$row getName] in the halo of [lindex $item 0]"
      }
    }
  }
  verdict halos [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? "$intruders cells: [join [lrange $bad 0 5] {, }]" : "10 um around every macro"}]
}

proc check_pins {} {
  global block
  lassign [box_um [$block getDieArea]] dx0 dy0 dx1 dy1
  set index_top $dy0
  set apb_west $dx1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::index_master} {
      set index_top [expr {max($index_top, [um [[$inst getBBox] yMax]])}]
    }
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      dict set pins $name none
      continue
    }
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    if {$x0 <= $dx0} {
      set side west
    } elseif {$x1 >= $dx1} {
      set side east
    } elseif {$y1 >= $dy1} {
      set side north
    } elseif {$y0 <= $dy0} {
      set side south
    } else {
      set side inside
    }
    dict set pins $name [list $side [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {[string match apb_* $name] && $side eq "north"} {
      set apb_west [expr {min($apb_west, ($x0 + $x1) / 2)}]
    }
  }

  set bad {}
  dict for {name pin} $pins {
    lassign $pin side x y
    if {[regexp {^(lane_data|lane_hs_active)\[|^fclk(_rst_n)?$} $name]} {
      set ok [expr {$side eq "west" && $y > $index_top}]
      set rule "west above the index"
    } elseif {$name in {core_clk core_rst_n}} {
      set ok [expr {$side in {north east} && hypot($dx1 - $x, $dy1 - $y) <= $::corner_reach}]
      set rule "at the northeast corner"
    } elseif {[regexp {^(axis_t|trig_out$)} $name]} {
      set ok [expr {$side eq "east" && $dy1 - $y <= $::readout_reach}]
      set rule "east next to the northeast corner"
    } elseif {[string match apb_* $name]} {
      set ok [expr {$side eq "north"}]
      set rule north
    } elseif {[regexp {^(scan_in|scan_out)\[|^(scan_en|test_mode)$} $name]} {
      set ok [expr {$side eq "north" && $x < $apb_west}]
      set rule "north, west of the APB pins"
    } else {
      set ok 0
      set rule "no side planned"
    }
    if {!$ok} {
      lappend bad "$name ($side, $rule)"
    }
  }
  verdict pin_sides [expr {[dict size $pins] > 0 && [llength $bad] == 0}] \
    [expr {[llength $bad] ? "[llength $bad] misplaced: [join [lrange $bad 0 7] {, }]" : "[dict size $pins] pins"}]
}

# Next stops of a scan path from a net: scan inputs of flops, lockup
# latches and scan_out ports, through buffers and inverters (repair puts
# pairs of them on long nets). Each stop comes with the count of inversions.
# Placement's setup repair left 13 of them between two capture registers in
# release 1.5's run, so the guard against a loop allows 40.
proc scan_stops {net depth inversions} {
  if {$net eq "NULL" || $depth > 40} {
    return {}
  }
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stops [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend stops [list flop $inst $inversions]
    } elseif {$pin eq "D" && [string match *__dlxtn_* $master]} {
      lappend stops [list latch $inst $inversions]
    } elseif {$pin eq "A" && [regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\dsd)_} $master]} {
      lappend stops {*}[scan_stops [[$inst findITerm X] getNet] [expr {$depth + 1}] $inversions]
    } elseif {$pin eq "A" && [regexp {__(inv|clkinv|clkinvlp|bufinv)_} $master]} {
      lappend stops {*}[scan_stops [[$inst findITerm Y] getNet] [expr {$depth + 1}] [expr {$inversions + 1}]]
    }
  }
  return $stops
}

# The spare flops stay out of the chains, so they are left out by name.
proc check_scan {} {
  global block
  set flops 0
  set plain 0
  set spares 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      if {[$inst findITerm SCD] ne "NULL"} {
        incr spares
      }
    } elseif {[$inst findITerm SCD] ne "NULL"} {
      incr flops
    } elseif {[regexp {__(df|edf)[a-z]*_\d} $master]} {
      incr plain
    }
  }
  verdict scan_flops [expr {$plain == 0 && $flops > 0}] "$flops scan flops, $plain flops without scan, $spares spare flops left out"

  set lengths {}
  set bad {}
  set seen 0
  for {set c 0} {$c < $::chain_count} {incr c} {
    set start [$block findBTerm "scan_in\[$c\]"]
    if {$start eq "NULL"} {
      lappend bad "no scan_in\[$c\]"
      continue
    }
    set net [$start getNet]
    set length 0
    set rising_seen 0
    set ended 0
    while {1} {
      set stops [scan_stops $net 0 0]
      if {[llength $stops] != 1} {
        lappend bad "chain $c breaks after $length flops ([llength $stops] next stops)"
        break
      }
      lassign [lindex $stops 0] kind object inversions
      if {$inversions % 2} {
        lappend bad "chain $c inverts before [expr {$kind eq "port" ? $object : [$object getName]}]"
      }
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$c\]"} {
          lappend bad "chain $c ends on $object"
        }
        set ended 1
        break
      }
      if {$kind eq "flop"} {
        incr length
        if {[$object findITerm CLK_N] ne "NULL"} {
          if {$rising_seen} {
            lappend bad "chain $c has falling-edge [$object getName] after a rising-edge flop"
          }
        } else {
          set rising_seen 1
        }
        if {$length > $flops} {
          lappend bad "chain $c loops"
          break
        }
      }
      set net [[$object findITerm Q] getNet]
    }
    lappend lengths $length
    incr seen $length
  }
  set detail "lengths [join $lengths { }], sum $seen of $flops flops"
  if {[llength $bad]} {
    set detail "[join [lrange $bad 0 4] {, }]; $detail"
  }
  verdict scan_chains [expr {[llength $bad] == 0 && [llength $lengths] == $::chain_count && $seen == $flops}] $detail
}

proc check_layers {} {
  global block
  set tech [ord::get_db_tech]
  set lowest [[$tech findLayer $::lowest_layer] getRoutingLevel]
  set highest [[$tech findLayer $::highest_layer] getRoutingLevel]
  set min [$block getMinRoutingLayer]
  set max [$block getMaxRoutingLayer]
  verdict routing_layers [expr {$min == $lowest && $max == $highest}] \
    "signal levels $min to $max, planned $lowest ($::lowest_layer) to $highest ($::highest_layer)"
}

if {[catch {
  load_design
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  check_utilization
  check_macros
  check_pins
  check_scan
  check_layers
} message]} {
  puts "FAIL check could not run: $message"
  exit 2
}

puts "$misses misses"
exit [expr {$misses ? 1 : 0}]
