# Routing: global route judged for overflow and timing, repair, antennas, detailed route on met1 to met5, fill

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
load_stage 5_cts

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

set block [ord::get_db_block]
set reports [file join $results reports]
set started [clock seconds]
set steps {}
set summary {}

proc timed {label script} {
  set start [clock milliseconds]
  uplevel 1 $script
  set minutes [expr {([clock milliseconds] - $start) / 60000.0}]
  lappend ::steps [format "%-22s %6.1f min" $label $minutes]
  puts [format "route: %s took %.1f min" $label $minutes]
}

# Lower layers keep room for pin access; the SRAM columns need the upper ones.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1

# A global route that overflows stops the stage before detailed routing,
# with its congestion report and database kept for a look.
set congestion [file join $reports 6_route_congestion.rpt]
timed "global route" {
  if {[catch {global_route -congestion_report_file $congestion} message]} {
    puts "route: global route overflows: $message"
    save_stage 6_global
    error "global route overflows, see $congestion"
  }
}
save_stage 6_global

timed "global route timing" {
  estimate_parasitics -global_routing
  foreach line [corner_timing] {
    lappend summary "after global route     $line"
    puts "route: $line"
  }
}

timed "global route repair" {
  repair_design
  repair_timing -setup -setup_margin 0.05
  repair_hold 0.12
  detailed_placement
  check_placement
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
  foreach line [corner_timing] {
    lappend summary "after its repair       $line"
    puts "route: $line"
  }
}

# A margin on the antenna ratio, as long nets on the upper layers can grow in
# detailed routing.
timed "antenna repair" {
  repair_all_antennas
  detailed_placement
  check_placement
}

set drc_report [file join $reports 6_route_drc.rpt]
timed "detailed route" {
  detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1
}

timed "antenna check" {
  # Antennas repaired with a margin and routed again, until a repair adds
  # nothing. Timing repair rebuffers nets after the first repair, and the
  # gate area that the flow gives the SRAM pins is not in sign-off's view.
  repair_antennas_and_route {} \
    [list -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1]
}

timed "fill" {
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
  check_placement
}

lassign [route_checks 6_route] drc_count antennas

set report [file join $reports 6_route_timing.rpt]
set out [open $report w]
puts $out [format "routing runtime        %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
foreach step $steps {
  puts $out "  $step"
}
puts $out "router DRC markers     $drc_count"
puts $out "antenna violations     $antennas"
foreach line $summary {
  puts $out $line
}
puts $out ""
close $out

save_stage 6_route
