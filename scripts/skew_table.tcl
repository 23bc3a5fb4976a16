# core_clk skew table at ss: the early leaves with what holds them back, and the late leaves with their stages
# Exit 2 if it cannot run.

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
  foreach corner {ss_100C_1v60 ff_n40C_1v95} spef $::env(SPEF) {
    read_spef -corner $corner $spef
  }
} message]} {
  puts "ERROR: $message"
  exit 2
}

set table_lines {}
proc table_line {line} {
  lappend ::table_lines $line
  puts $line
}

table_line "skew table on $::env(CLOCK_INPUT)"
set skew_goal [expr {[info exists ::env(SKEW_GOAL)] ? $::env(SKEW_GOAL) : 0.6}]
set late_window 0.1

# sinks by leaf
# The test clock muxes carry core_clk to the fclk and apb_clk flops; those are not core_clk sinks.
set others {}
foreach other {fclk apb_clk} {
  foreach pin [all_registers -clock [get_clocks $other] -clock_pins] {
    dict set others [get_full_name $pin] 1
  }
}
set leaves {}
set latest 0.0
set earliest 1e9
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $others $name]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    table_line "ERROR: no arrival at $name"
    exit 2
  }
  set latest [expr {max($latest, $arrival)}]
  set earliest [expr {min($earliest, $arrival)}]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  dict lappend leaves [get_full_name $driver] [list $arrival $pin]
}

proc unit_of {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub {\$.*$} $name {} name
  set parts [split $name .]
  if {[llength $parts] == 1} {
    return top
  }
  return [lindex $parts 0]
}

proc units_of {sinks} {
  set counts {}
  foreach sink $sinks {
    dict incr counts [unit_of [lindex $sink 1]]
  }
  set words {}
  foreach {unit count} [lsort -stride 2 -integer -index 1 -decreasing $counts] {
    lappend words "$unit:$count"
  }
  return [join [lrange $words 0 2] ","][expr {[dict size $counts] > 3 ? ",..." : ""}]
}

proc place_of {driver} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]
  lassign [$inst getLocation] x y
  return [format "%5.0f %5.0f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc worst_slack {kind pins} {
  if {$kind eq "setup"} {
    set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to [get_pins -of_objects [get_cells -of_objects $pins] -filter "direction == input"] \
      -path_delay min -group_path_count 1 -sort_by_slack]
  }
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc fmt {value} {
  if {$value eq ""} {
    return "     -"
  }
  return [format "%+6.3f" $value]
}

table_line [format "core_clk sinks at ss: %.3f to %.3f ns from the source, skew %.3f ns, %d leaves and gate copies" \
  $earliest $latest [expr {$latest - $earliest}] [dict size $leaves]]

# early end
set target [expr {$latest - $skew_goal}]
table_line ""
table_line [format "Early: leaves whose earliest sink is more than %.2f ns before the latest (before %.3f ns)" $skew_goal $target]
table_line [format "%-58s %-26s %5s %7s %11s %-40s %7s %7s %7s" driver cell sinks early place units setup slowed hold]
set early_rows {}
dict for {driver sinks} $leaves {
  set sinks [lsort -real -index 0 $sinks]
  set first [lindex $sinks 0 0]
  if {$first >= $target} {
    continue
  }
  lappend early_rows [list $first $driver $sinks]
}
set held 0
foreach row [lsort -real -index 0 $early_rows] {
  lassign $row first driver sinks
  set pins {}
  foreach sink $sinks {
    lappend pins [lindex $sink 1]
  }
  set shift [expr {$target - $first}]
  set setup [worst_slack setup $pins]
  set hold [worst_slack hold $pins]
  set slowed [expr {$setup eq "" ? "" : $setup - $shift}]
  if {$slowed ne "" && $slowed < 0} {
    incr held
  }
  table_line [format "%-58s %-26s %5d %7.3f %11s %-40s %7s %7s %7s" $driver \
    [get_property [get_cells -of_objects [get_pins $driver]] ref_name] [llength $sinks] $first [place_of $driver] \
    [units_of $sinks] [fmt $setup] [fmt $slowed] [fmt $hold]]
}
table_line [format "%d early leaves, %d of them with negative setup slack once slowed to %.3f ns" \
  [llength $early_rows] $held $target]
set unit_counts {}
foreach row $early_rows {
  foreach sink [lindex $row 2] {
    dict incr unit_counts [unit_of [lindex $sink 1]]
  }
}
table_line "early sinks by unit: [join [lmap {unit count} [lsort -stride 2 -integer -index 1 -decreasing $unit_counts] {
  string cat $unit " " $count}] {, }]"

# late end
table_line ""
table_line [format "Late: leaves within %.2f ns of the latest sink, with their clock path" $late_window]
foreach {driver sinks} $leaves {
  set sinks [lsort -real -index 0 -decreasing $sinks]
  set last [lindex $sinks 0 0]
  if {$last < $latest - $late_window} {
    continue
  }
  table_line [format "%-58s %5d sinks, latest %.3f ns, at %s, units %s" $driver [llength $sinks] $last [place_of $driver] \
    [units_of $sinks]]
  set pin [get_pins $driver]
  set stages {}
  while {1} {
    set cell [get_cells -of_objects $pin]
    set clock_input ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[lsearch -exact {A CLK A0 A1} [get_property $input lib_pin_name]] >= 0 && [llength [get_nets -quiet -of_objects $input]]} {
        set clock_input $input
        break
      }
    }
    if {$clock_input eq ""} {
      error "no clock input on [get_full_name $cell]"
    }
    lappend stages [list [get_full_name $cell] [get_property $cell ref_name] [get_property $clock_input arrival_max_rise] \
      [get_property $pin arrival_max_rise] [get_property [get_nets -of_objects $pin] capacitance] \
      [get_property $pin slew_max_rise] [place_of [get_full_name $pin]]]
    set upstream [get_pins -of_objects [get_nets -of_objects $clock_input] -filter "direction == output"]
    if {[llength $upstream] == 0} {
      break
    }
    set pin $upstream
  }
  set previous ""
  foreach stage [lreverse $stages] {
    lassign $stage name master input output load slew place
    set wire [expr {$previous eq "" ? [format "from source %.3f" $input] : [format "wire %.3f" [expr {$input - $previous}]]}]
    table_line [format "    %-50s %-26s %s cell %.3f load %.3f pF slew %.3f at %s" $name $master $wire \
      [expr {$output - $input}] $load $slew $place]
    set previous $output
  }
  table_line [format "    %-50s %-26s wire %.3f" sinks "" [expr {$last - $previous}]]
}

if {[info exists ::env(SKEW_TABLE)]} {
  set file [open $::env(SKEW_TABLE) w]
  puts $file [join $table_lines \n]
  close $file
}
