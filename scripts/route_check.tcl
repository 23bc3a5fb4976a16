# Landing check of the routed design: legal macros and cells, every supply pin and signal net connected and routed,
# router markers, negative slack and slew or load over the limits in both modes, and nets ahead of set or reset pins
# left at risk of coupling by the closing stage's last analysis. Each is a miss unless a pending row leaves it open.
#
# A slack row leaves open one negative endpoint of one mode, corner and check, as in
# route_check_slack/shift/ff_n40C_1v95/hold/trig_out, or one of sign-off's slack items, as in
# honfleur_cte:slack:output_hold/shift/ff_n40C_1v95. A limit row leaves open one of sign-off's electrical items, as in
# honfleur_cte:electrical:slew/func/ss_100C_1v60 (or capacitance). A * in an item matches any text. Each row leaves
# its item open only as far as the figure that begins its reason: "at worst -0.019 ns." for slack, "at worst 1.402 ns
# on 14 pins." for slew and the same in pF for load. A row without an item or such a figure opens nothing here. Any
# row of routing (honfleur_cte:routing) or of coupling (route_check) leaves that whole rule open.

set both_corners 1
source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(CHECK_DATABASE)
set drc_report $::env(CHECK_DRC_REPORT)
set pending_file $::env(CHECK_PENDING)

read_db $database
set block [ord::get_db_block]
set misses 0
puts "route report on $database"

proc miss {item text} {
  puts "FAIL $item: $text"
  incr ::misses
}

# pending rows
if {![file readable $pending_file]} {
  error "pending list $pending_file cannot be read"
}
set whole_rules {}
set slack_rows {}
set limit_rows {}
set rows_used {}
set slack_figure {^at worst (-?[0-9]+(\.[0-9]+)?) ns\.}
set limit_figure {^at worst ([0-9]+(\.[0-9]+)?) (ns|pF) on ([0-9]+) pins?\.}

# Item patterns are sign-off's, with * alone as a wildcard, since pin names hold brackets
proc item_match {pattern name} {
  return [string match [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern] $name]
}

proc opens_nothing {key text} {
  puts "NOTE pending: $key $text, so it opens nothing here"
}

set file [open $pending_file]
foreach line [split [read $file] "\n"] {
  if {![regexp {^([^#\s]\S*)\s*(.*)$} $line -> key reason]} {
    continue
  }
  set signoff_key [regexp {^([^:]+):([a-z_]+)(:(.+))?$} $key -> name check - item]
  if {$key eq "route_check"} {
    lappend whole_rules coupling
  } elseif {$key eq "route_check_slack" || [string match route_check_slack/* $key]} {
    if {![regexp {^route_check_slack/([^/]+/[^/]+/[^/]+/.+)$} $key -> item]} {
      opens_nothing $key "names no item"
    } elseif {![regexp $slack_figure $reason -> figure]} {
      opens_nothing $key "has no figure that this check reads"
    } else {
      lappend slack_rows [dict create key $key item $item endpoint 1 figure $figure text "at worst $figure ns"]
    }
  } elseif {$signoff_key && [item_match $name $design] && $check eq "routing"} {
    lappend whole_rules routing
  } elseif {$signoff_key && [item_match $name $design] && $check in {slack electrical}} {
    if {$item eq ""} {
      opens_nothing $key "names no item"
    } elseif {$check eq "slack" && [regexp $slack_figure $reason -> figure]} {
      lappend slack_rows [dict create key $key item $item endpoint 0 figure $figure text "at worst $figure ns"]
    } elseif {$check eq "electrical" && [regexp $limit_figure $reason text figure - unit count]} {
      lappend limit_rows [dict create key $key item $item unit $unit figure $figure count $count \
        text [string range $text 0 end-1]]
    } else {
      opens_nothing $key "has no figure that this check reads"
    }
  }
}
close $file

proc listed {rule} {
  return [expr {[lsearch -exact $::whole_rules $rule] >= 0}]
}

# placement, macros included
if {[catch {check_placement -verbose} message]} {
  miss placement $message
} else {
  puts "PASS placement: every instance legal"
}

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        puts "  unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  miss supplies "$open_supplies supply pins on no net"
} else {
  puts "PASS supplies: every supply pin on a net"
}

# signal nets
set unrouted 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 5} {
      puts "  unrouted net [$net getName]"
    }
  }
}
if {$signal_nets == 0} {
  miss nets "no signal net found"
} elseif {$unrouted > 0} {
  miss nets "$unrouted of $signal_nets signal nets have no wires"
} else {
  puts "PASS nets: $signal_nets signal nets routed"
}

# router markers
if {![file readable $drc_report]} {
  miss routing "router report $drc_report cannot be read"
} else {
  set file [open $drc_report]
  set markers [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
  if {$markers == 0} {
    puts "PASS routing: no router marker"
  } elseif {[listed routing]} {
    puts "OPEN routing: $markers router markers, listed as pending"
  } else {
    miss routing "$markers router markers"
  }
}

# Nets ahead of set or reset pins at risk from switching neighbours, in the
# closing stage's log. That stage ends with rounds of the repair's analysis,
# each logged on one line, until one leaves the layout unchanged; the last
# must leave it so, with no net at risk. Nets that it finds at risk but
# cannot buffer, such as those into the SRAMs, are a figure only. A log
# without such a line fails, since the analysis prints nothing when it finds
# nothing. A warning of the repair (the warning pattern, from the layout
# tool's make include) after the last line fails too.
set pattern $::env(CHECK_COUPLING_PATTERN)
set analysis_format {^close: coupling analysis (\d+), both modes: (\d+) nets found at risk, (\d+) left at risk( \(worst \S+, [0-9.]+ of the supply\))?, (\d+) buffers inserted, (\d+) cells resized, layout (changed|unchanged)$}
foreach log_file $::env(CHECK_LOG) {
  if {$pattern eq "" || ![file readable $log_file]} {
    miss coupling "no warning pattern, or log $log_file cannot be read"
    continue
  }
  set file [open $log_file]
  set lines [split [read $file] "\n"]
  close $file
  set analyses {}
  set last ""
  set warnings {}
  foreach line $lines {
    if {[string match "close: coupling *" $line]} {
      if {![regexp $analysis_format $line -> round found left - inserted resized layout]} {
        miss coupling "unparsed analysis line in $log_file: $line"
        continue
      }
      lappend analyses [string range $line 16 end]
      set last [list $left $layout]
      set warnings {}
    } elseif {[string match "*$pattern*" $line]} {
      lappend warnings $line
    }
  }
  if {[llength $analyses] == 0} {
    miss coupling "no analysis of the nets ahead of set or reset pins in $log_file"
    continue
  }
  foreach text $analyses {
    puts "FIGURE coupling in $log_file: $text"
  }
  lassign $last left layout
  set faults {}
  if {$layout eq "changed"} {
    lappend faults "the last analysis changed the layout"
  }
  if {$left > 0} {
    lappend faults "the last analysis left $left nets at risk"
  }
  if {[llength $warnings] > 0} {
    lappend faults "[llength $warnings] warnings after the last analysis, the last: [lindex $warnings end]"
  }
  if {[llength $faults] == 0} {
    puts "PASS coupling: the last analysis in $log_file left no net at risk and the layout unchanged"
  } elseif {[listed coupling]} {
    puts "OPEN coupling: [join $faults {; }] in $log_file, listed as pending"
  } else {
    miss coupling "[join $faults {; }] in $log_file"
  }
}

# slack at both corners, with the final parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  set spef [file join [file dirname $database] final_$corner.spef]
  if {![file readable $spef]} {
    miss slack "parasitics $spef cannot be read"
    continue
  }
  read_spef -corner $corner $spef
}

# Sign-off's group of a negative endpoint: output ports, then reset and set
# pins, then the rest, paths from input ports among them
proc slack_group {path kind} {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} {
    return output_$kind
  }
  if {[regexp {/(RESET_B|SET_B)$} [get_full_name $endpoint]]} {
    return [expr {$kind eq "setup" ? "recovery" : "removal"}]
  }
  return $kind
}

# The first row that leaves an endpoint open, else the first that covers it
proc slack_row {mode corner kind endpoint group slack} {
  set covering ""
  foreach row $::slack_rows {
    if {[dict get $row endpoint]} {
      set name $mode/$corner/$kind/$endpoint
    } else {
      set name $group/$mode/$corner
    }
    if {![item_match [dict get $row item] $name]} {
      continue
    }
    dict set ::rows_used [dict get $row key] 1
    if {$slack >= [dict get $row figure]} {
      return [list open $row]
    }
    if {$covering eq ""} {
      set covering $row
    }
  }
  if {$covering eq ""} {
    return [list unlisted {}]
  }
  return [list beyond $covering]
}

# Lines for at most a few endpoints of a class, then their number
proc endpoint_lines {endpoints count format} {
  foreach endpoint [lrange $endpoints 0 [expr {$count - 1}]] {
    lassign $endpoint name slack row
    if {$row eq ""} {
      puts [format $format $name $slack]
    } else {
      puts [format $format $name $slack [dict get $row key] [dict get $row text]]
    }
  }
  if {[llength $endpoints] > $count} {
    puts "  and [expr {[llength $endpoints] - $count}] more"
  }
}

# Every negative endpoint of each corner and check, at its worst path. The
# search is capped, and a search that reaches the cap fails.
set path_cap 100000
proc judge_slack {mode} {
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    foreach {kind delay} {setup max hold min} {
      set worst [worst_slack -$delay -scene $corner]
      set text [format "mode %s, %s %s worst slack %.3f ns" $mode $corner $kind $worst]
      if {$worst >= 0.0} {
        puts "PASS slack: $text"
        continue
      }
      set paths [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 -group_path_count $::path_cap \
        -endpoint_path_count 1 -sort_by_slack]
      if {[llength $paths] >= $::path_cap} {
        miss slack "$text; the search for negative endpoints stopped at $::path_cap paths"
      }
      set endpoints {}
      foreach path $paths {
        set slack [get_property $path slack]
        set name [get_full_name [get_property $path endpoint]]
        if {$slack < 0.0 && (![dict exists $endpoints $name] || $slack < [lindex [dict get $endpoints $name] 0])} {
          dict set endpoints $name [list $slack [slack_group $path $kind]]
        }
      }
      set found_worst [lindex [lsort -real -index 0 [dict values $endpoints]] 0 0]
      if {$found_worst eq "" || $found_worst > $worst + 0.0005} {
        miss slack "$text; the search for negative endpoints did not find the worst"
        continue
      }
      set classes {open {} beyond {} unlisted {}}
      foreach {name found} $endpoints {
        lassign $found slack group
        set slack [format %.3f $slack]
        lassign [slack_row $mode $corner $kind $name $group $slack] class row
        dict lappend classes $class [list $name $slack $row]
      }
      set open [lsort -real -index 1 [dict get $classes open]]
      set beyond [lsort -real -index 1 [dict get $classes beyond]]
      set unlisted [lsort -real -index 1 [dict get $classes unlisted]]
      foreach endpoint [lrange $open 0 19] {
        lassign $endpoint name slack row
        puts "OPEN slack: mode $mode, $corner $kind at $name $slack ns, within [dict get $row key]\
          ([dict get $row text])"
      }
      if {[llength $open] > 20} {
        puts "OPEN slack: mode $mode, $corner $kind, [expr {[llength $open] - 20}] more endpoints within their rows"
      }
      if {[llength $beyond] + [llength $unlisted] == 0} {
        puts "OPEN slack: $text, every negative endpoint within its pending row"
        continue
      }
      miss slack "$text; negative endpoints: [llength $unlisted] not listed, [llength $beyond] beyond their rows,\
        [llength $open] open"
      endpoint_lines $beyond 10 "  %s %s ns, beyond %s (%s)"
      endpoint_lines $unlisted 10 "  %s %s ns, not listed"
    }
  }
}
judge_slack func

# Hold delay cells on the 100 worst setup paths at ss, a figure only. Lane
# delay chains are part of the lane capture timing and not counted.
set hold_cells 0
set hold_paths 0
set counted 0
foreach path [find_timing_paths -path_delay max -scenes ss_100C_1v60 -group_path_count 100 -endpoint_path_count 1 \
  -sort_by_slack] {
  if {[incr counted] > 100} {
    break
  }
  set found 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    if {![string match lane_delay_* $name] && ([regexp {__dly(gate|metal)} [get_property $inst ref_name]] || \
      [regexp {^(eco_)?hold} $name])} {
      incr found
    }
  }
  incr hold_cells $found
  if {$found > 0} {
    incr hold_paths
  }
}
puts "FIGURE hold cells on the 100 worst setup paths at ss: $hold_cells, on $hold_paths paths"

# Worst recovery slack at ss of each reset stage, a figure: the synchronizers
# into what they drive, and the core's local stages into their units
proc recovery_figure {label cells} {
  if {[llength $cells] == 0} {
    miss recovery "no register found for $label"
    return
  }
  set path [lindex [find_timing_paths -from $cells -path_delay max -scenes ss_100C_1v60 -group_path_count 1] 0]
  if {$path eq ""} {
    miss recovery "no path from $label"
    return
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![regexp {/(RESET_B|SET_B)$} $endpoint]} {
    miss recovery "the worst path from $label ends on $endpoint, not on a reset pin"
    return
  }
  puts [format "FIGURE recovery at ss, %s: %.3f ns, from %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property [get_property $path startpoint] instance]] $endpoint]
}
foreach domain {core fclk apb} {
  recovery_figure "$domain synchronizer" [get_cells u_${domain}_reset.stage2*]
}
# the stage flops, not the tie cells that take their names
set stages {}
foreach cell [get_cells {*u_reset*.stage$*}] {
  if {[regexp {\$_DFF_[A-Z0-9]+_$} [get_full_name $cell]]} {
    lappend stages $cell
  }
}
if {[llength $stages] == 0} {
  miss recovery "no core local reset stage found"
}
foreach stage $stages {
  recovery_figure "local stage [get_full_name $stage]" [list $stage]
}

proc pin_count {count} {
  return [expr {$count == 1 ? "1 pin" : "$count pins"}]
}

# Pins over the slew or load limits in one corner's report of the timer,
# with the lines that look like a violation but cannot be read
proc limit_pins {option corner digits} {
  sta::redirect_string_begin
  report_check_types $option -violators -scenes $corner -digits $digits
  set report [sta::redirect_string_end]
  set pins {}
  set unread 0
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin limit value]} {
      lappend pins [list $pin $value $limit]
    } elseif {[string match "*VIOLATED*" $line]} {
      incr unread
    }
  }
  return [list $pins $unread]
}

# Slew and load limits of the constraints at each corner, on the nets of
# test_mode and scan_en too, which the constraints hold constant. The corner
# reports together must name every pin that the timer counts over a limit.
proc judge_limits {mode} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  foreach {limit option unit digits counter} {
    slew -max_slew ns 3 sta::max_slew_violation_count
    capacitance -max_capacitance pF 4 sta::max_capacitance_violation_count
  } {
    set named {}
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
      set item $limit/$mode/$corner
      lassign [limit_pins $option $corner $digits] pins unread
      if {$unread > 0} {
        miss limits "$item, $unread lines of the timer's report not read"
      }
      if {[llength $pins] == 0} {
        if {$unread == 0} {
          puts "PASS limits: $item, no pin over the limit"
        }
        continue
      }
      set pins [lsort -real -decreasing -index 1 $pins]
      foreach pin $pins {
        dict set named [lindex $pin 0] 1
      }
      set worst [lindex $pins 0 1]
      set text "$item at worst $worst $unit on [pin_count [llength $pins]] over the limit"
      set covering ""
      set open 0
      foreach row $::limit_rows {
        if {[dict get $row unit] ne $unit || ![item_match [dict get $row item] $item]} {
          continue
        }
        dict set ::rows_used [dict get $row key] 1
        if {[llength $pins] <= [dict get $row count] && $worst <= [dict get $row figure]} {
          set covering $row
          set open 1
          break
        }
        if {$covering eq ""} {
          set covering $row
        }
      }
      if {$open} {
        puts "OPEN limits: $text, within [dict get $covering key] ([dict get $covering text])"
      } elseif {$covering ne ""} {
        miss limits "$text, beyond [dict get $covering key] ([dict get $covering text])"
      } else {
        miss limits "$text, not listed"
      }
      foreach pin [lrange $pins 0 19] {
        lassign $pin name value bound
        puts "  $name $value $unit against $bound $unit"
      }
      if {[llength $pins] > 20} {
        puts "  and [expr {[llength $pins] - 20}] more"
      }
    }
    if {[dict size $named] != [$counter]} {
      miss limits "$limit/$mode, the timer counts [pin_count [$counter]] over the limit and its reports name\
        [dict size $named]"
    }
  }
}
judge_limits func

# mode shift, which replaces func and keeps the parasitics; scan shift
# corrupts the chains on a hold miss whatever the shift clock
set_mode shift
read_sdc $::env(SDC_SHIFT)
set clocks [get_clocks *]
if {[llength $clocks] != 1 || [get_full_name $clocks] ne "core_clk"} {
  miss slack "mode shift has the clocks '[lmap clock $clocks {get_full_name $clock}]', not core_clk alone"
} else {
  puts [format "mode shift: core_clk period %.1f ns" [get_property $clocks period]]
  judge_slack shift
}
judge_limits shift

# rows of this check's items with nothing under them on this layout
foreach row [concat $slack_rows $limit_rows] {
  if {![dict exists $rows_used [dict get $row key]]} {
    puts "NOTE pending: [dict get $row key] covers nothing that fails here"
  }
}

puts "$misses misses"
if {$misses > 0} {
  exit 1
}
