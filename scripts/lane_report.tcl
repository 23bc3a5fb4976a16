# Lane report of one corner: margins at the lane pins against the fclk pin, capture-timing spread and fclk insertion

# The header goes first, so that the make target shows why a report could not run.
proc stop {message} {
  puts "lane report on [expr {[info exists ::env(LANE_INPUT)] ? $::env(LANE_INPUT) : "no design"}]"
  puts "ERROR: $message"
  exit 2
}

set limits [dict create within 0.5 across 0.7 insertion 3.5]
if {[info exists ::env(LANE_LIMITS)]} {
  foreach {name value} $::env(LANE_LIMITS) {
    if {![dict exists $limits $name] || ![string is double -strict $value]} {
      stop "unknown limit $name $value"
    }
    dict set limits $name $value
  }
}

# The corner's own libraries alone, one session a corner, so that no view of
# another corner enters its delays.
set libraries [dict create ss_100C_1v60 CELL_LIB_SLOW ff_n40C_1v95 CELL_LIB_FAST]
set rules [dict create ss_100C_1v60 RC_RULES_SLOW ff_n40C_1v95 RC_RULES_FAST]
if {[catch {
  set corner $::env(LANE_CORNER)
  if {![dict exists $libraries $corner]} {
    error "unknown corner $corner"
  }
  read_liberty $::env([dict get $libraries $corner])
  foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
  }
  if {[file extension $::env(LANE_INPUT)] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(SRAM_LEFS) {
      read_lef $lef
    }
    read_def $::env(LANE_INPUT)
  } else {
    read_db $::env(LANE_INPUT)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
  if {$spef eq ""} {
    set_extraction_rules_file $::env([dict get $rules $corner])
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
  } else {
    read_spef $spef
    set parasitics "from $spef"
  }
} message]} {
  stop $message
}

# Each lane bit is valid from 1.6 ns before to 1.6 ns after every fclk edge at
# the pins, so the setup and hold slacks of the paths from a pin are its
# margins at the pin. They are kept apart by the fclk edge that captures the
# bit. The capture time is where the capture flop samples within the window,
# counted from that fclk edge at the pins: the clock's insertion delay less the
# data's delay from the pin, which is half the setup less half the hold margin.
proc pin_margins {port} {
  set margins {}
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 64 \
      -endpoint_path_count 8]
    foreach path $paths {
      if {[get_name [get_property $path endpoint_clock]] ne "fclk"} {
        error "path from $port ends at [get_full_name [get_property $path endpoint]], not on fclk"
      }
      set edge [expr {[[$path target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      set slack [get_property $path slack]
      if {![dict exists $margins $edge $delay] || $slack < [dict get $margins $edge $delay]} {
        dict set margins $edge $delay $slack
      }
    }
  }
  return $margins
}

proc worst {values compare} {
  set best [lindex $values 0]
  foreach value $values {
    if {[lindex $value 0] * $compare > [lindex $best 0] * $compare} {
      set best $value
    }
  }
  return $best
}

set misses 0
set lines {}
proc verdict {ok text} {
  lappend ::lines "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::misses
  }
}

if {[catch {
  lappend lines "lane report on $::env(LANE_INPUT) at $corner, parasitics $parasitics"
  lappend lines "margins: slack against the fclk pin of the func constraints, with their uncertainty and 5% OCV"
  lappend lines "capture time: where the capture flop samples within the window, from the fclk edge at the pins"
  lappend lines [format "%-5s %-18s %-5s %13s %12s %13s" lane pin edge "setup margin" "hold margin" "capture time"]

  # a line per pin and capture edge
  set setups {}
  set holds {}
  set all_captures {}
  set lane_captures {}
  foreach lane {0 1 2 3} {
    set ports {}
    foreach bit {0 1 2 3} {
      lappend ports "lane_data\[[expr {4 * $lane + $bit}]\]" {rise fall}
    }
    lappend ports "lane_hs_active\[$lane\]" rise
    set captures {}
    foreach {port edges} $ports {
      set margins [pin_margins $port]
      foreach edge $edges {
        if {![dict exists $margins $edge max] || ![dict exists $margins $edge min]} {
          error "no setup and hold path from $port to a flop on the $edge edge of fclk"
        }
      }
      foreach edge [lsort -decreasing [dict keys $margins]] {
        set setup [dict get $margins $edge max]
        set hold [dict get $margins $edge min]
        set capture [expr {($setup - $hold) / 2}]
        lappend setups [list $setup "$port $edge"]
        lappend holds [list $hold "$port $edge"]
        lappend captures $capture
        lappend lines [format "%-5d %-18s %-5s %13.3f %12.3f %13.3f" $lane $port $edge $setup $hold $capture]
      }
    }
    dict set lane_captures $lane $captures
    lappend all_captures {*}$captures
  }

  # spread within each lane and across the four
  lappend lines ""
  lappend lines [format "%-5s %10s %10s %10s" lane earliest latest spread]
  set lane_spreads {}
  dict for {lane captures} $lane_captures {
    set earliest [tcl::mathfunc::min {*}$captures]
    set latest [tcl::mathfunc::max {*}$captures]
    lappend lane_spreads [list [expr {$latest - $earliest}] "lane $lane"]
    lappend lines [format "%-5d %10.3f %10.3f %10.3f" $lane $earliest $latest [expr {$latest - $earliest}]]
  }
  set across [expr {[tcl::mathfunc::max {*}$all_captures] - [tcl::mathfunc::min {*}$all_captures]}]
  lappend lines [format "%-5s %10.3f %10.3f %10.3f" all [tcl::mathfunc::min {*}$all_captures] \
    [tcl::mathfunc::max {*}$all_captures] $across]

  # fclk insertion at its latest sink, as the clock report takes it
  if {$corner eq "ss_100C_1v60"} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks fclk] -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "no arrival at [get_full_name $pin]"
      }
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
    set insertion [worst $arrivals 1]
    lappend lines ""
    lappend lines [format "fclk insertion %.3f ns at %s, latest of %d sinks with the late derate" \
      [lindex $insertion 0] [lindex $insertion 1] [llength $arrivals]]
  }

  # closing lines against the targets
  lappend lines ""
  set setup [worst $setups -1]
  set hold [worst $holds -1]
  verdict [expr {[lindex $setup 0] >= 0 && [lindex $hold 0] >= 0}] [format \
    "margins at %s: worst setup %.3f ns (%s), worst hold %.3f ns (%s), at least 0" $corner \
    [lindex $setup 0] [lindex $setup 1] [lindex $hold 0] [lindex $hold 1]]
  set within [worst $lane_spreads 1]
  verdict [expr {[lindex $within 0] <= [dict get $limits within]}] [format \
    "spread within a lane at %s: worst %.3f ns (%s), at most %s ns" $corner [lindex $within 0] [lindex $within 1] \
    [dict get $limits within]]
  verdict [expr {$across <= [dict get $limits across]}] [format "spread across lanes at %s: %.3f ns, at most %s ns" \
    $corner $across [dict get $limits across]]
  if {$corner eq "ss_100C_1v60"} {
    verdict [expr {[lindex $insertion 0] <= [dict get $limits insertion]}] [format \
      "fclk insertion at %s: %.3f ns, at most %s ns" $corner [lindex $insertion 0] [dict get $limits insertion]]
  }
} message]} {
  puts [join $lines \n]
  puts "ERROR: $message"
  exit 2
}

lappend lines "$misses misses at $corner"
lappend lines ""
puts [join $lines \n]
if {[info exists ::env(LANE_REPORT)]} {
  set out [open $::env(LANE_REPORT) a]
  puts $out [join $lines \n]
  close $out
}
exit [expr {$misses > 0}]
