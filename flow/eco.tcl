# ECO on the routed design: delay cells at the hold misses left after repair, sizing at the setup misses, reroute

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
load_stage 7_repair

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
  read_spef -corner $corner [file join $results 7_repair_$corner.spef]
}

set block [ord::get_db_block]
set reports [file join $results reports]
set started [clock seconds]
set summary {}
foreach line [corner_timing] {
  lappend summary "before the ECO         $line"
}

# What the repair left: hold slack under the 0.12 ns margin that sign-off's
# extraction needs at ff, and setup misses not on port paths, whose clock
# insertion no cell change can take back.
set hold_pins {}
foreach path [find_timing_paths -path_delay min -slack_max 0.12 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port] && [get_property $pin slack_max] > 0.5} {
    lappend hold_pins [get_full_name $pin]
  }
}

# Hold misses in mode shift, found on the same layout by the shift hold step.
# Those that already miss, where the clock reaches the fclk and apb_clk flops
# late through the test clock muxes, take the longer delay cell, if their
# setup room in func allows.
set shift_file [open [file join $reports 7_shift_hold.txt]]
set shift_pins 0
set long_pins {}
foreach line [split [string trim [read $shift_file]] \n] {
  lassign $line pin slack
  if {$pin eq "" || [lsearch -exact $hold_pins $pin] >= 0} {
    continue
  }
  set room [get_property [get_pins $pin] slack_max]
  if {$slack < 0.0 && $room > 2.0} {
    lappend long_pins $pin
  } elseif {$room > 0.5} {
    lappend hold_pins $pin
  } else {
    continue
  }
  incr shift_pins
}
close $shift_file
puts "eco: $shift_pins of them from mode shift"
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]]
puts "eco: [llength $hold_pins] hold endpoints under the margin with setup room, $setup_misses setup misses"

remove_fillers
global_route -start_incremental

# One delay cell in front of each load pin under the hold margin; the cell's own
# delay at ss stays well inside the setup room required above.
set index 0
foreach pin $hold_pins {
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins [get_pins $pin] \
    -buffer_name eco_hold_$index -net_name eco_hold_$index
  incr index
}
foreach pin $long_pins {
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [get_pins $pin] \
    -buffer_name eco_hold_$index -net_name eco_hold_$index
  incr index
}
if {$setup_misses > 0} {
  repair_setup_in_place
}

detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -output_drc [file join $reports 8_eco_drc.rpt]
# Antennas of the rerouted nets, by diodes alone, as the load gates that the
# repair may choose otherwise slow their nets past the slew limit.
repair_antennas_and_route -diode_only \
  [list -bottom_routing_layer met1 -top_routing_layer met5 -output_drc [file join $reports 8_eco_drc.rpt]]
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

foreach corner {ss_100C_1v60 ff_n40C_1v95} rules [list $::env(RC_RULES_SLOW) $::env(RC_RULES_FAST)] {
  extract_parasitics -ext_model_file $rules
  write_spef [file join $results final_$corner.spef]
}
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  read_spef -corner $corner [file join $results final_$corner.spef]
}
foreach line [corner_timing] {
  lappend summary "after the ECO          $line"
}

set drc_report [file join $reports 8_eco_drc.rpt]
detailed_route -check_only -output_drc $drc_report -verbose 0
set drc_count [llength [regexp -all -inline -line {^violation type} [read [set file [open $drc_report]]]]]
close $file
set antennas [check_antennas -report_file [file join $reports 8_eco_antenna.rpt]]

set report [file join $reports 8_eco_timing.rpt]
set out [open $report w]
puts $out [format "ECO runtime            %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
puts $out "hold delay cells       [expr {[llength $hold_pins] + [llength $long_pins]}], $shift_pins of them for mode shift"
puts $out "setup misses before    $setup_misses"
puts $out "router DRC markers     $drc_count"
puts $out "antenna violations     $antennas"
foreach line $summary {
  puts $out $line
}
puts $out ""
close $out
report_checks -path_delay max -group_path_count 3 -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 8_eco
