# Clock insertion and skew over all sinks of each clock at ss and ff: exit 1 on a miss, 2 if it cannot run

set limits [dict create core_clk_insertion 4.0 core_clk_skew 0.7 fclk_insertion 3.5]
if {[info exists ::env(CLOCK_LIMITS)]} {
  foreach {name value} $::env(CLOCK_LIMITS) {
    if {![dict exists $limits $name] || ![string is double -strict $value]} {
      puts "ERROR: unknown limit $name $value"
      exit 2
    }
    dict set limits $name $value
  }
}

if {[catch {
  set both_corners 1
  set ::env(RESULTS_DIR) [file dirname $::env(CLOCK_INPUT)]
  source [file join [file dirname [info script]] .. flow common.tcl]
  if {[file extension $::env(CLOCK_INPUT)] eq ".def"} {
    read_def $::env(CLOCK_INPUT)
  } else {
    read_db $::env(CLOCK_INPUT)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set spefs [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
  if {[llength $spefs] == 0} {
    set_extraction_rules_file $::env(RC_RULES_SLOW)
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
  } else {
    foreach corner {ss_100C_1v60 ff_n40C_1v95} spef [list [lindex $spefs 0] [lindex $spefs end]] {
      read_spef -corner $corner $spef
    }
    set parasitics "from [join $spefs {, }]"
  }
} message]} {
  puts "ERROR: $message"
  exit 2
}

# Sinks of a clock: register and macro clock pins that it reaches. Clock
# gates and muxes are not sinks, the flops behind them are. The test clock
# muxes carry core_clk to the fclk and apb_clk flops, so those are taken out
# of core_clk's sinks.
proc clock_sinks {clock} {
  set others {}
  if {$clock eq "core_clk"} {
    foreach other {fclk apb_clk} {
      foreach pin [all_registers -clock [get_clocks $other] -clock_pins] {
        dict set others [get_full_name $pin] 1
      }
    }
  }
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![dict exists $others [get_full_name $pin]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# With both corners loaded, the late arrival is the slow corner's with the
# late derate and the early arrival the fast corner's with the early derate.
# Both are of the rising source edge, so falling-edge flops count alike.
proc spread {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      error "no $property at [get_full_name $pin]"
    }
    lappend values [list $value [get_full_name $pin]]
  }
  set values [lsort -real -index 0 $values]
  return [list [lindex $values 0] [lindex $values end]]
}

# Output pins of the clock cells from a sink back to the clock pin: the
# driver of each net and the clock input of its cell
set clock_parents [dict create]

# The constraints' derate of one kind (early or late), which must be the same
# on cell and net delays for the early arrival to be the late one scaled
proc constraint_derate {kind} {
  set file [open $::env(SDC_FUNC)]
  set text [read $file]
  close $file
  set values {}
  foreach delay {cell net} {
    if {![regexp -line "^set_timing_derate -$kind (\[0-9.\]+) -${delay}_delay\$" $text -> value]} {
      error "no $kind $delay derate for the whole design in $::env(SDC_FUNC)"
    }
    lappend values $value
  }
  if {[lindex $values 0] != [lindex $values 1]} {
    error "the $kind derates of cells and nets differ in $::env(SDC_FUNC)"
  }
  return [lindex $values 0]
}

proc clock_path {pin} {
  set nodes {}
  set tail {}
  while 1 {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set name [get_full_name $driver]
    if {[dict exists $::clock_parents $name]} {
      set tail [concat [list $name] [dict get $::clock_parents $name]]
      break
    }
    lappend nodes $name
    set pin ""
    foreach input [get_pins -of_objects [get_property $driver instance] -filter "direction == input"] {
      if {[get_property $input lib_pin_name] in {A CLK}} {
        set pin $input
      }
    }
    if {$pin eq ""} {
      error "clock cell [get_full_name [get_property $driver instance]] has no clock input A or CLK"
    }
  }
  set path [concat $nodes $tail]
  for {set index 0} {$index < [llength $nodes]} {incr index} {
    dict set ::clock_parents [lindex $nodes $index] [lrange $path [expr {$index + 1}] end]
  }
  return $path
}

set misses 0
set lines {}
set clock_sink_pins [dict create]
if {[catch {
  lappend lines "clock report on $::env(CLOCK_INPUT), parasitics $parasitics"
  lappend lines "ss: late arrivals with the late derate; ff: early arrivals with the early derate"
  lappend lines "insertion: from the clock pin, the latest sink less the earliest arrival at the pin's loads, so without"
  lappend lines "the delay of the constraints' driving cell outside the pin (the pin's own short net stays in)"
  lappend lines [format "%-9s %-14s %6s %10s %10s %8s %10s  %s" clock corner sinks earliest latest skew insertion "latest sink"]
  foreach clock {core_clk fclk apb_clk} {
    set sinks [clock_sinks $clock]
    dict set clock_sink_pins $clock $sinks
    if {[llength $sinks] == 0} {
      error "clock $clock has no sinks"
    }
    foreach corner {ss_100C_1v60 ff_n40C_1v95} property {arrival_max_rise arrival_min_rise} {
      lassign [spread $sinks $property] earliest latest
      set at_pin [lindex [spread [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"] \
        $property] 0 0]
      set insertion [expr {[lindex $latest 0] - $at_pin}]
      set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
      set verdict ""
      if {[dict exists $limits ${clock}_insertion] && $insertion > [dict get $limits ${clock}_insertion]} {
        set verdict " FAIL insertion over [dict get $limits ${clock}_insertion] ns"
        incr misses
      }
      if {[dict exists $limits ${clock}_skew] && $corner eq "ss_100C_1v60" && $skew > [dict get $limits ${clock}_skew]} {
        append verdict " FAIL skew over [dict get $limits ${clock}_skew] ns"
        incr misses
      }
      lappend lines [format "%-9s %-14s %6d %10.3f %10.3f %8.3f %10.3f  %s%s" $clock $corner [llength $sinks] \
        [lindex $earliest 0] [lindex $latest 0] $skew $insertion [lindex $latest 1] $verdict]
    }
  }

  # For information, not the specification's figure: the core_clk spread at
  # ss with the late derate at the latest sink and the early derate at each
  # other, the clock path that the two share credited. The constraints derate
  # every cell and net alike, so the early arrival is the late one scaled.
  set early_ratio [expr {[constraint_derate early] / [constraint_derate late]}]
  set sinks [dict get $clock_sink_pins core_clk]
  lassign [spread $sinks arrival_max_rise] - latest
  set latest_pin [get_pins [lindex $latest 1]]
  set latest_path [clock_path $latest_pin]
  set worst {0.0 ""}
  foreach pin $sinks {
    set common ""
    foreach node [clock_path $pin] {
      if {$node in $latest_path} {
        set common $node
        break
      }
    }
    # Sinks under different roots share only the clock pin, which is not credited.
    set shared 0.0
    if {$common ne ""} {
      set shared [get_property [get_pins $common] arrival_max_rise]
    }
    set value [expr {[lindex $latest 0] - $shared - $early_ratio * ([get_property $pin arrival_max_rise] - $shared)}]
    if {$value > [lindex $worst 0]} {
      set worst [list $value [get_full_name $pin]]
    }
  }
  lappend lines "" [format "core_clk spread at ss with early and late derates, shared path credited, for information: %.3f ns" \
    [lindex $worst 0]]
  lappend lines "  from [lindex $worst 1] to [lindex $latest 1]"

  # core_clk insertion at the port registers, from their output paths
  lappend lines ""
  lappend lines [format "%-12s %10s %10s  %s" port "ss late" "ff early" register]
  foreach port {trig_out axis_tvalid axis_tlast axis_tkeep* axis_tdata*} {
    set worst ""
    foreach corner {ss_100C_1v60 ff_n40C_1v95} delay {max min} {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -scenes $corner \
        -group_path_count 1000 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        error "no path to $port at $corner"
      }
      set value [expr {$delay eq "max" ? -1e9 : 1e9}]
      foreach path $paths {
        set register [get_pins -of_objects [get_property [get_property $path startpoint] instance] -filter is_register_clock]
        set arrival [get_property $register [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
        if {$delay eq "max" ? $arrival > $value : $arrival < $value} {
          set value $arrival
          set name [get_full_name $register]
        }
      }
      lappend worst $value
    }
    lappend lines [format "%-12s %10.3f %10.3f  %s" $port {*}$worst $name]
  }

  # core_clk trunk: the tree's nets that reach no register or macro, their
  # wire by layer and their stages by level at ss, as figures. A placed
  # design has no wire to measure.
  if {[llength $spefs] == 0} {
    lappend lines "" "core_clk trunk layers not measured: the design is not routed"
  } else {
    set block [ord::get_db_block]
    set layers [dict create]
    set levels [dict create]
    set shape [odb::dbShape]
    foreach inst [$block getInsts] {
      if {![regexp {^clock_(trunk_[a-z0-9]+|balance)_} [$inst getName] -> level]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      set sinks 0
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
          incr sinks
        }
      }
      if {$sinks > 0} {
        continue
      }
      if {[$net getWire] eq "NULL"} {
        error "trunk net [$net getName] has no wire"
      }
      set shapes [odb::dbWireShapeItr]
      $shapes begin [$net getWire]
      while {[$shapes next $shape]} {
        if {![$shape isVia]} {
          dict incr layers [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
        }
      }
      set name [$inst getName]
      set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      set load [get_property [get_nets [$net getName]] capacitance]
      set slew [get_property [get_pins $name/X] slew_max_rise]
      dict lappend levels $level [list $delay $load $slew]
    }
    set total [tcl::mathop::+ 0 {*}[dict values $layers]]
    if {$total == 0} {
      error "the core_clk trunk has no wire"
    }
    set upper 0
    set shares {}
    foreach layer [lsort [dict keys $layers]] {
      set length [dict get $layers $layer]
      if {$layer in {met4 met5}} {
        incr upper $length
      }
      lappend shares [format "%s %.1f mm" $layer [expr {[to_um $length] / 1000.0}]]
    }
    set upper_pct [expr {100.0 * $upper / $total}]
    lappend lines ""
    lappend lines [format "core_clk trunk wire %.1f mm, %.1f%% on met4 and met5 (%s)" [expr {[to_um $total] / 1000.0}] \
      $upper_pct [join $shares ", "]]
    lappend lines [format "%-12s %6s %10s %10s %10s" "trunk stage" cells "delay ss" "load pF" "slew ss"]
    foreach level [lsort [dict keys $levels]] {
      set stages [dict get $levels $level]
      set worst {}
      foreach index {0 1 2} {
        lappend worst [tcl::mathfunc::max {*}[lmap stage $stages {lindex $stage $index}]]
      }
      lappend lines [format "%-12s %6d %10.3f %10.3f %10.3f" $level [llength $stages] {*}$worst]
    }
  }
} message]} {
  puts [join $lines \n]
  puts "ERROR: $message"
  exit 2
}

lappend lines ""
lappend lines "$misses misses against [join [lmap {name value} $limits {format {%s %s ns} $name $value}] {, }]"
puts [join $lines \n]
if {[info exists ::env(CLOCK_REPORT)]} {
  set out [open $::env(CLOCK_REPORT) w]
  puts $out [join $lines \n]
  close $out
}
exit [expr {$misses > 0}]
