# Lane report: setup and hold margin at the lane pins per lane at ss and ff, and the capture-timing spread within
# and across lanes; exit 1 on a miss, 2 if it cannot run

set limits [dict create within 0.5 across 0.7]
if {[info exists ::env(LANE_LIMITS)]} {
  foreach {name value} $::env(LANE_LIMITS) {
    if {![dict exists $limits $name] || ![string is double -strict $value]} {
      puts "ERROR: unknown limit $name $value"
      exit 2
    }
    dict set limits $name $value
  }
}

if {[catch {
  set both_corners 1
  set ::env(RESULTS_DIR) [file dirname $::env(LANE_INPUT)]
  source [file join [file dirname [info script]] .. flow common.tcl]
  if {[file extension $::env(LANE_INPUT)] eq ".def"} {
    read_def $::env(LANE_INPUT)
  } else {
    read_db $::env(LANE_INPUT)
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

# Each lane bit is valid from 1.6 ns before to 1.6 ns after every fclk edge at
# the pins, so the setup and hold slacks of the paths from a pin are its
# margins at the pin. Its capture time is where the capture flop samples
# within that window, counted from the fclk edge at the pins: the clock's
# insertion delay less the data's delay from the pin, which is half the
# setup slack less half the hold slack.
proc pin_slacks {port corner} {
  set result {}
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -scenes $corner \
      -group_path_count 8 -endpoint_path_count 4]
    if {[llength $paths] == 0} {
      error "no $delay path from $port at $corner"
    }
    set worst 1e9
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      set clock_pin [get_pins -of_objects [get_property $endpoint instance] -filter is_register_clock]
      if {[lsearch -exact [lmap c [get_property $clock_pin clocks] {get_name $c}] fclk] < 0} {
        error "path from $port ends at [get_full_name $endpoint], not on fclk"
      }
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    lappend result $worst
  }
  return $result
}

set misses 0
set lines {}
if {[catch {
  lappend lines "lane report on $::env(LANE_INPUT), parasitics $parasitics"
  lappend lines [format "%-5s %-14s %12s %12s %14s %14s %10s" lane corner "setup margin" "hold margin" \
    "capture early" "capture late" spread]
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    set all_captures {}
    foreach lane {0 1 2 3} {
      set ports [list "lane_hs_active\[$lane\]"]
      foreach bit {0 1 2 3} {
        lappend ports "lane_data\[[expr {4 * $lane + $bit}]\]"
      }
      set setup_margin 1e9
      set hold_margin 1e9
      set captures {}
      foreach port $ports {
        lassign [pin_slacks $port $corner] setup hold
        set setup_margin [expr {min($setup_margin, $setup)}]
        set hold_margin [expr {min($hold_margin, $hold)}]
        lappend captures [expr {($setup - $hold) / 2}]
      }
      set early [tcl::mathfunc::min {*}$captures]
      set late [tcl::mathfunc::max {*}$captures]
      set spread [expr {$late - $early}]
      lappend all_captures {*}$captures
      set verdict ""
      if {$setup_margin < 0} {
        append verdict " FAIL setup"
        incr misses
      }
      if {$hold_margin < 0} {
        append verdict " FAIL hold"
        incr misses
      }
      if {$spread > [dict get $limits within]} {
        append verdict " FAIL spread over [dict get $limits within] ns"
        incr misses
      }
      lappend lines [format "%-5d %-14s %12.3f %12.3f %14.3f %14.3f %10.3f%s" $lane $corner $setup_margin \
        $hold_margin $early $late $spread $verdict]
    }
    set spread [expr {[tcl::mathfunc::max {*}$all_captures] - [tcl::mathfunc::min {*}$all_captures]}]
    set verdict ""
    if {$spread > [dict get $limits across]} {
      set verdict " FAIL spread over [dict get $limits across] ns"
      incr misses
    }
    lappend lines [format "%-5s %-14s %12s %12s %14s %14s %10.3f%s" all $corner "" "" "" "" $spread $verdict]
  }
} message]} {
  puts [join $lines \n]
  puts "ERROR: $message"
  exit 2
}

lappend lines ""
lappend lines "capture time: fclk insertion at the capture flop less the data delay from the pin, half the setup less half the hold margin"
lappend lines "$misses misses against a spread of [dict get $limits within] ns within a lane and [dict get $limits across] ns across lanes"
puts [join $lines \n]
if {[info exists ::env(LANE_REPORT)]} {
  set out [open $::env(LANE_REPORT) w]
  puts $out [join $lines \n]
  close $out
}
exit [expr {$misses > 0}]
