# ECO on the routed design: delay cells at the hold misses left after repair, sizing at the setup misses, reroute

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
load_stage 7_balance

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_extraction_rules_file $::env(RC_RULES_SLOW)
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_* sky130_fd_sc_hd__clkdlybuf4s*
}
# The tie cell and the smallest and2 break the npc spacing rule beside some
# cells, so each keeps a site free on both sides.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  read_spef -corner $corner [file join $results 7_balance_$corner.spef]
}

set block [ord::get_db_block]
set reports [file join $results reports]
set started [clock seconds]
set summary {}
foreach line [corner_timing] {
  lappend summary "before the ECO         $line"
}

# The trees' nets are set free first: a hold miss at a clear pin takes its
# delay cell on a leaf net.
puts "eco: [release_trees] reset and test control tree nets set free for repair"

# What the repair left: hold slack under the 0.12 ns margin that sign-off's
# extraction needs at ff, and setup misses not on port paths, whose clock
# insertion no cell change can take back. Each hold miss gets its delay cell
# on the branch of its short path nearest to the endpoint that has the setup
# room for it, so that a short path's fix never sits on the long path into
# the same register. The smaller cell takes up to 0.55 ns at ss, and the
# room asked for covers that and the difference between the flow's
# extraction and sign-off's.
set short_cell sky130_fd_sc_hd__dlygate4sd1_1
set short_room 0.8
set long_cell sky130_fd_sc_hd__dlygate4sd3_1
set long_room 2.0

lassign [hold_branch_pins 0.12 $short_room] hold_pins moved_pins no_room

# Hold misses in mode shift, found on the same layout by the shift hold step
# with the load pins of each one's path. Those that already miss, where the
# clock reaches the fclk and apb_clk flops late through the test clock muxes,
# take the longer delay cell.
set shift_file [open [file join $reports 7_shift_hold.txt]]
set shift_pins 0
set long_pins {}
foreach line [split [string trim [read $shift_file]] \n] {
  set pins [lassign $line endpoint slack]
  if {$endpoint eq ""} {
    continue
  }
  set pins [linsert $pins 0 $endpoint]
  if {$slack < 0.0} {
    set pin [branch_pin $pins $long_room]
    set list long_pins
  } else {
    set pin [branch_pin $pins $short_room]
    set list hold_pins
  }
  if {$pin eq ""} {
    lappend no_room $endpoint
    continue
  }
  if {[lsearch -exact $hold_pins $pin] >= 0 || [lsearch -exact $long_pins $pin] >= 0} {
    continue
  }
  lappend $list $pin
  if {$pin ne $endpoint} {
    incr moved_pins
  }
  incr shift_pins
}
close $shift_file
puts "eco: $shift_pins of them from mode shift, $moved_pins ahead of the endpoint, [llength $no_room] without setup room"
foreach endpoint [lrange $no_room 0 9] {
  puts "eco: no setup room on the short path into $endpoint"
}
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]]
puts "eco: [llength $hold_pins] hold endpoints under the margin with setup room, $setup_misses setup misses"

remove_fillers
global_route -start_incremental

# One delay cell in front of each load pin under the hold margin; the cell's own
# delay at ss stays well inside the setup room required above.
set index 0
foreach pin $hold_pins {
  insert_buffer -buffer_cell $short_cell -load_pins [get_pins $pin] -buffer_name eco_hold_$index -net_name eco_hold_$index
  incr index
}
foreach pin $long_pins {
  insert_buffer -buffer_cell $long_cell -load_pins [get_pins $pin] -buffer_name eco_hold_$index -net_name eco_hold_$index
  incr index
}
if {$setup_misses > 0} {
  repair_setup_in_place 0.0
}

detailed_placement
check_placement
global_route -end_incremental
set route_args [list -bottom_routing_layer met1 -top_routing_layer met5 -output_drc [file join $reports 8_eco_drc.rpt]]
detailed_route {*}$route_args
# Antennas of the rerouted nets, by diodes alone, as the load gates that the
# repair may choose otherwise slow their nets past the slew limit.
repair_antennas_and_route -diode_only $route_args

# Diodes load nets that repair left near the slew limit, and slew repair can
# slow a path, so slew, load, setup and antennas are checked on extracted
# parasitics after the last antenna pass, and repaired and routed again until
# no pin comes within 10% of a limit, setup keeps 0.1 ns and no antenna is
# left. Sign-off's extraction read the slew of such a net 4% higher than the
# flow's, and repair judges new nets on estimates, so it aims 20% under the
# limit. The first round repairs in any case, for its analysis of the nets
# ahead of set and reset pins, with the trees' nets free, so that the setup
# repair follows whatever it buffers.
set closing_rounds {}
set antenna_report [file join $reports 8_eco_antenna.rpt]
set antenna_buffers 0
for {set round 1} {$round <= 4} {incr round} {
  extract_corners 8_eco
  set setup [tcl::mathfunc::min {*}[lmap corner {ss_100C_1v60 ff_n40C_1v95} {worst_slack -max -scene $corner}]]
  set antennas [check_antennas -report_file $antenna_report]
  # The held paths are timed with test_mode and scan_en at 0, as sign-off's
  # mode func times them. Lifted, the reset ports' paths through the bypass
  # muxes and the local trees come under func's 10 ns bound, which holds
  # nothing there, and a trial's closing stage held 314 of their nets.
  set held [hold_timed_paths eco]
  # Both modes hold test_mode and scan_en constant, so the timer gives their
  # nets no slew, while sign-off checks those too. Their case analysis is
  # lifted for the limits and their repair.
  unset_case_analysis [get_ports {test_mode scan_en}]
  set slew_slack [sta::max_slew_check_slack]
  set load_misses [sta::max_capacitance_violation_count]
  lappend closing_rounds [format "round %d: %d slew misses, worst slew slack %.3f ns, %d load misses, setup %.3f ns, %d antennas" \
    $round [sta::max_slew_violation_count] $slew_slack $load_misses $setup $antennas]
  puts "eco: [lindex $closing_rounds end]"
  set limits_met [expr {$slew_slack >= 0.1 * [sta::max_slew_check_limit] && $load_misses == 0}]
  if {($limits_met && $setup >= 0.1 && $antennas == 0 && $round > 1) || $round == 4} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    foreach net $held {
      unset_dont_touch $net
    }
    break
  }
  global_route -start_incremental
  if {!$limits_met || $round == 1} {
    set counts [repair_design_counted -slew_margin 20 -cap_margin 10]
    lappend closing_rounds "round $round coupling analysis, both modes: [coupling_text $counts]"
    puts "eco: [lindex $closing_rounds end]"
  }
  foreach net $held {
    unset_dont_touch $net
  }
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  if {$setup < 0.1} {
    repair_setup_in_place 0.15
  }
  # An input at the end of a long met5 wire kept its violation through
  # diodes, and met5 has no layer above for a jumper. A buf_16 beside the
  # input ends the wire on a gate ten times the area of a flop's data input.
  set pin ""
  foreach line [split [read [set file [open $antenna_report]]] \n] {
    regexp {^\s*Pin:\s+(\S+)} $line -> pin
    if {[string match *VIOLATED* $line] && $pin ne ""} {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set input [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      insert_in_front $input sky130_fd_sc_hd__buf_16 eco_antenna_$antenna_buffers eco_antenna_${antenna_buffers}_out
      incr antenna_buffers
      set pin ""
    }
  }
  close $file
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route {*}$route_args
  repair_antennas_and_route -diode_only $route_args
}

puts "eco: [fill_rows] decap cells beside tie cells and and2_0 replaced by fill"
check_placement
foreach line [corner_timing] {
  lappend summary "after the ECO          $line"
}

lassign [route_checks 8_eco] drc_count antennas

set report [file join $reports 8_eco_timing.rpt]
set out [open $report w]
puts $out [format "ECO runtime            %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
puts $out "hold delay cells       [expr {[llength $hold_pins] + [llength $long_pins]}], $shift_pins of them for mode shift, $moved_pins ahead of the endpoint"
puts $out "hold without room      [llength $no_room] [lrange $no_room 0 9]"
puts $out "setup misses before    $setup_misses"
puts $out "router DRC markers     $drc_count"
puts $out "antenna violations     $antennas"
puts $out "antenna buffers        $antenna_buffers"
puts $out "closing rounds         [join $closing_rounds {; }]"
foreach line $summary {
  puts $out $line
}
puts $out ""
close $out
report_checks -path_delay max -group_path_count 3 -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 8_eco
