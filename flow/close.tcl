# Last timing repair on the ECO stage's extracted parasitics, reroute and fill

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
load_stage 8_eco

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_extraction_rules_file $::env(RC_RULES_SLOW)
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_* sky130_fd_sc_hd__clkdlybuf4s*
}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  read_spef -corner $corner [file join $results 8_eco_$corner.spef]
}

set reports [file join $results reports]
set started [clock seconds]
set summary {}
foreach line [corner_timing] {
  lappend summary "before                 $line"
}

# Setup is sized back to 0.1 ns past zero, and hold under 0.05 ns at either
# corner gets a delay cell on the branch of its short path that has the
# setup room for it, as in the ECO stage.
set setup_margin 0.1
set hold_margin 0.05
set hold_pins [lindex [hold_branch_pins $hold_margin 0.8] 0]
# Sign-off holds every clock pin to 150 ps of slew at tt, which is about
# 0.59 of the slew at ss behind a clkbuf_16 and 0.64 behind a clkbuf_4 or
# clkbuf_8 (the kit's tables). A leaf of the smaller sizes whose clock pins
# pass 0.22 ns at ss takes the next size up; the registers of any other leaf
# or gate copy whose pins pass 0.24 ns get a clkbuf_8 of their own behind it.
set slow_nets {}
set upsized {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew <= 0.22} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set master [get_property $driver ref_name]
  if {[string match clock_leaf_* [get_full_name $driver]] && [regexp {__clkbuf_(4|8)$} $master -> size]} {
    dict set upsized [get_full_name $driver] [expr {$size == 4 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_16"}]
  } elseif {$slew > 0.24} {
    dict set slow_nets [get_full_name $net] 1
  }
}

set setup [tcl::mathfunc::min {*}[lmap corner {ss_100C_1v60 ff_n40C_1v95} {worst_slack -max -scene $corner}]]
puts "close: setup [format %.3f $setup] ns, [llength $hold_pins] hold endpoints under $hold_margin ns,\
  [dict size $slow_nets] clock nets over 0.24 ns of slew, [dict size $upsized] leaves to size up"

remove_fillers
global_route -start_incremental
set index 0
foreach pin $hold_pins {
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins [get_pins $pin] -buffer_name close_hold_$index \
    -net_name close_hold_$index
  incr index
}
dict for {name master} $upsized {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch 1
}
set index 0
foreach net [dict keys $slow_nets] {
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  unset_dont_touch $net
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $loads -buffer_name close_clock_$index \
    -net_name close_clock_$index]
  set_dont_touch $net
  set_dont_touch [get_full_name $buffer]
  set_dont_touch [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
  incr index
}
if {$setup < $setup_margin} {
  repair_setup_in_place [expr {$setup_margin + 0.05}]
}
detailed_placement
check_placement
global_route -end_incremental
set route_args [list -bottom_routing_layer met1 -top_routing_layer met5 -output_drc [file join $reports 9_close_drc.rpt]]
detailed_route {*}$route_args
repair_antennas_and_route -diode_only $route_args

puts "close: [fill_rows] decap cells beside tie cells and and2_0 replaced by fill"
check_placement

# Holes in met1 to met4 under the kit's least areas, which the router does not
# check: release 1.3's first whole run failed sign-off's DRC on one in met4
# (0.198 um2 against 0.2), closed by a net's own wire and via. A GDS of the
# layout is searched for them, and every net whose wire spans a hole is routed
# again, until none is left or three rounds have passed.
proc find_holes {name} {
  set stem [file join $::results 9_close_holes_$name]
  write_def $stem.def
  exec $::env(PYTHON_EXE) [file join $::flow_dir gds.py] $stem.def $stem.gds >@ stdout 2>@ stderr
  exec $::env(PYTHON_EXE) [file join $::flow_dir holes.py] $stem.gds $stem.txt >@ stdout 2>@ stderr
  set file [open $stem.txt]
  set holes {}
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 6 || ![regexp {^met[1-4]$} [lindex $line 0]]} {
      error "close: unparsed hole line: $line"
    }
    lappend holes $line
  }
  close $file
  file delete $stem.def $stem.gds
  return $holes
}

proc mend_holes {stem} {
  for {set round 1} {1} {incr round} {
    set holes [find_holes ${stem}_$round]
    puts "close: $stem round $round, [llength $holes] holes under the least area"
    if {[llength $holes] == 0} {
      return
    }
    if {$round > 3} {
      error "close: [llength $holes] holes left after three rounds: [lindex $holes 0]"
    }
    set nets {}
    foreach hole $holes {
      lassign $hole layer x0 y0 x1 y1
      foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
          continue
        }
        set box [[$net getWire] getBBox]
        if {[$box xMin] <= [um $x1] && [um $x0] <= [$box xMax] && [$box yMin] <= [um $y1] && [um $y0] <= [$box yMax]} {
          dict set nets [$net getName] $net
        }
      }
    }
    puts "close: [dict size $nets] nets routed again"
    global_route -start_incremental
    dict for {name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route {*}$::route_args
  }
}
mend_holes holes

# The nets ahead of set and reset pins are analysed for switching neighbours
# by the slew and load repair, which buffers those at risk. Sign-off and the
# route check read the limits with test_mode's and scan_en's case analysis
# lifted, and the tester's reset reaches the bypass muxes in test mode, so
# the analysis runs in that scope, with the ECO stage's held nets, which are
# timed with the case analysis in place, as in the ECO stage. The ECO stage
# has run it already, so this is a confirmation: a round that changes the
# layout gets setup repair, routing, fill and the search for holes, and the
# analysis runs again, until one changes nothing or four have run. The route
# check reads these lines and fails unless the last one left nothing at risk
# and changed nothing. The repair keeps no margin here, as the route check
# and sign-off keep none: at the ECO stage's 10%, release 1.5's run added a
# buffer and resized a cell in each of its last two rounds, for slew.
set analyses {}
for {set round 1} {1} {incr round} {
  extract_corners 9_close_analysis_$round
  set setup [tcl::mathfunc::min {*}[lmap corner {ss_100C_1v60 ff_n40C_1v95} {worst_slack -max -scene $corner}]]
  remove_fillers
  global_route -start_incremental
  set before [layout_signature]
  set held [hold_timed_paths close]
  unset_case_analysis [get_ports {test_mode scan_en}]
  set counts [repair_design_counted]
  foreach net $held {
    unset_dont_touch $net
  }
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set changed [expr {[layout_signature] ne $before}]
  if {$changed && $setup < $setup_margin} {
    repair_setup_in_place [expr {$setup_margin + 0.05}]
  }
  set line "analysis $round, both modes: [coupling_text $counts], [dict get $counts inserted] buffers inserted,\
    [dict get $counts resized] cells resized, layout [expr {$changed ? "changed" : "unchanged"}]"
  puts "close: coupling $line"
  lappend analyses $line
  if {$changed} {
    detailed_placement
    check_placement
  }
  global_route -end_incremental
  if {$changed} {
    detailed_route {*}$route_args
    repair_antennas_and_route -diode_only $route_args
  }
  puts "close: [fill_rows] decap cells beside tie cells and and2_0 replaced by fill"
  check_placement
  if {!$changed} {
    break
  }
  mend_holes analysis_$round
  if {$round == 4} {
    break
  }
}

lassign [route_checks 9_close] drc_count antennas

set report [file join $reports 9_close_timing.rpt]
set out [open $report w]
puts $out [format "closing runtime        %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
puts $out "hold delay cells       [llength $hold_pins]"
puts $out "clock buffers          [dict size $slow_nets] for clock pins over 0.24 ns of slew at ss, [dict size $upsized] leaves sized up"
puts $out "router DRC markers     $drc_count"
puts $out "antenna violations     $antennas"
foreach line $analyses {
  puts $out "coupling               $line"
}
foreach line $summary {
  puts $out $line
}
close $out

save_stage 9_close
