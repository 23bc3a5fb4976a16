# Landing check of the routed design: legal macros and cells, every supply pin and signal net connected and routed,
# router markers, negative slack in both modes and broken slew or load limits, each a miss unless the pending list
# names its check, and nets ahead of set or reset pins left at risk of coupling by the closing stage's last analysis,
# a miss unless the pending list has a row for this check. A row of the project's own for this check's slack items
# leaves them open where its timing and sign-off's part.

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

# pending rows of the sign-off checks that stand in for these items
set pending {}
if {![file readable $pending_file]} {
  error "pending list $pending_file cannot be read"
}
set file [open $pending_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^honfleur_cte:([a-z_]+)} $line -> check]} {
    lappend pending $check
  } elseif {[regexp {^route_check\s} $line]} {
    lappend pending coupling
  } elseif {[regexp {^route_check_slack\s} $line]} {
    lappend pending slack
  }
}
close $file

proc listed {check} {
  return [expr {[lsearch -exact $::pending $check] >= 0}]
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
proc judge_slack {mode} {
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    foreach {kind delay} {setup max hold min} {
      set slack [worst_slack -$delay -scene $corner]
      set text [format "mode %s, %s %s worst slack %.3f ns" $mode $corner $kind $slack]
      if {$slack >= 0.0} {
        puts "PASS slack: $text"
      } elseif {[listed slack]} {
        puts "OPEN slack: $text, listed as pending"
      } else {
        miss slack $text
      }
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

# slew and load limits of the constraints, at both corners together, on the
# nets of test_mode and scan_en too, which the constraints hold constant
unset_case_analysis [get_ports {test_mode scan_en}]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set text [format "%d pins over the slew limit, worst slack %.3f ns against a limit of %.3f ns; %d nets over the load limit" \
  $slews [sta::max_slew_check_slack] [sta::max_slew_check_limit] $loads]
if {$slews + $loads == 0} {
  puts "PASS limits: $text"
} elseif {[listed electrical]} {
  puts "OPEN limits: $text, listed as pending"
} else {
  miss limits $text
}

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

puts "$misses misses"
if {$misses > 0} {
  exit 1
}
