# Post-route timing repair on extracted parasitics at ss and ff, then the parasitics of each corner

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
load_stage 6_route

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

set reports [file join $results reports]
set started [clock seconds]
set summary {}

extract_corners 6_route
foreach line [corner_timing] {
  lappend summary "after routing          $line"
}

remove_fillers

# Antennas repaired with a margin and routed again, until a repair adds
# nothing. The gate area that the flow gives the SRAM pins is not in
# sign-off's view. This comes ahead of timing repair, which then mends the
# slew of nets that took load gates.
repair_antennas_and_route {} {-bottom_routing_layer met1 -top_routing_layer met5}
extract_corners 7_antenna

# Setup is repaired 0.15 ns and hold 0.12 ns past zero, as sign-off's own
# extraction found up to 0.18 ns less setup slack at ss and 0.09 ns less hold
# slack at ff than the flow did.
repair_after_routing 0.15 0.12 {-bottom_routing_layer met1 -top_routing_layer met5}

# Antennas of the nets that timing repair rerouted, by diodes alone, as load
# gates would slow them past the slew limit again.
repair_antennas_and_route -diode_only {-bottom_routing_layer met1 -top_routing_layer met5}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

extract_corners 7_repair
foreach line [corner_timing] {
  lappend summary "after its repair       $line"
}

lassign [route_checks 7_repair] drc_count antennas

set report [file join $reports 7_repair_timing.rpt]
set out [open $report w]
puts $out [format "repair runtime         %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
puts $out "router DRC markers     $drc_count"
puts $out "antenna violations     $antennas"
foreach line $summary {
  puts $out $line
}
puts $out ""
close $out
report_checks -path_delay max -group_path_count 2 -digits 3 >> $report
report_checks -path_delay min -group_path_count 2 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 7_repair
