# Clock trees: the planned core_clk trunk, trees below its taps, fclk and apb_clk, lane delays, repair at ss and ff

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
load_stage 4_place

read_sdc $::env(SDC_FUNC)
set_extraction_rules_file $::env(RC_RULES_SLOW)
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set db [ord::get_db]
set block [ord::get_db_block]
set reports [file join $results reports]
file mkdir $reports
set started [clock seconds]
set steps {}

proc timed {label script} {
  set start [clock milliseconds]
  uplevel 1 $script
  set minutes [expr {([clock milliseconds] - $start) / 60000.0}]
  lappend ::steps [format "%-22s %6.1f min" $label $minutes]
  puts [format "cts: %s took %.1f min" $label $minutes]
}

# floorplan landmarks
set halo 10.0
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set ring_boxes {}
set index_x1 $core_x0
set index_y1 $core_y0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master_name eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend ring_boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  } elseif {$master_name eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    set index_x1 [expr {max($index_x1, [to_um [$box xMax]])}]
    set index_y1 [expr {max($index_y1, [to_um [$box yMax]])}]
  }
}
set ring_x0 [tcl::mathfunc::min {*}[lmap box $ring_boxes {lindex $box 0}]]
set ring_x1 [tcl::mathfunc::max {*}[lmap box $ring_boxes {lindex $box 2}]]
set ring_y1 [tcl::mathfunc::max {*}[lmap box $ring_boxes {lindex $box 3}]]
set west_column_x1 [tcl::mathfunc::min {*}[lmap box $ring_boxes {lindex $box 2}]]
set east_column_x0 [tcl::mathfunc::max {*}[lmap box $ring_boxes {lindex $box 0}]]
set row_floors [lsort -real -unique [lmap box $ring_boxes {lindex $box 1}]]
set row_tops [lsort -real -unique [lmap box $ring_boxes {lindex $box 3}]]

# trunk lines: the north strip above the ring, the column channel of the
# ring, and the spine through the logic region between index and ring
set strip_y [expr {($ring_y1 + $halo + $core_y1) / 2}]
set channel_x [expr {($west_column_x1 + $east_column_x0) / 2}]
set spine_x [expr {($index_x1 + $ring_x0) / 2}]
set tap_pitch 320.0

# Taps, each a clock buffer along the north strip, the spine or the ring
# channel, whose net the tree builder fans out to the sinks nearest to it.
# Once the taps' trees stand, the builder joins them to the root buffer at
# the corner and balances them, counting the time below each tap.
set taps {}
proc add_tap {line x y} {
  lappend ::taps [list $line $x $y]
}

for {set x [expr {$core_x1 - $tap_pitch / 2}]} {$x > $channel_x + $tap_pitch / 4} {set x [expr {$x - $tap_pitch}]} {
  add_tap east $x $strip_y
}
add_tap channel $channel_x $strip_y
foreach floor [lrange $row_floors 1 end] top [lrange $row_tops 0 end-1] {
  add_tap channel $channel_x [expr {($floor + $top) / 2}]
}
add_tap channel $channel_x [expr {($core_y0 + [lindex $row_floors 0]) / 2}]
for {set x [expr {$channel_x - $tap_pitch}]} {$x > $spine_x + $tap_pitch / 4} {set x [expr {$x - $tap_pitch}]} {
  add_tap north $x $strip_y
}
add_tap spine $spine_x $strip_y
for {set y [expr {$strip_y - $tap_pitch}]} {$y > $core_y0 + $tap_pitch / 4} {set y [expr {$y - $tap_pitch}]} {
  add_tap spine $spine_x $y
}
for {set x [expr {$spine_x - $tap_pitch}]} {$x > $core_x0 + $tap_pitch / 4} {set x [expr {$x - $tap_pitch}]} {
  add_tap spine $x $strip_y
  for {set y [expr {$strip_y - $tap_pitch}]} {$y > $index_y1 + $tap_pitch / 4} {set y [expr {$y - $tap_pitch}]} {
    add_tap spine $x $y
  }
}

set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_cells {}

proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  $inst setLocation [um [expr {$x - 2.0}]] [um [expr {$y - 1.0}]]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $output
}

timed "planned trunk" {
  set clock_net [$block findNet core_clk]
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    lappend sinks $iterm
  }

  set root_net [trunk_buffer clock_trunk_root [expr {$core_x1 - 20}] [expr {$core_y1 - 20}] $clock_net]
  set tap_nets {}
  set index 0
  foreach tap $taps {
    lassign $tap line x y
    lappend tap_nets [trunk_buffer clock_tap_$index $x $y $root_net]
    incr index
  }

  # each sink to its nearest tap, by the place of its clock pin
  set tap_loads [lrepeat [llength $taps] 0]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set x [to_um $x]
    set y [to_um $y]
    set best 0
    set best_distance 1e9
    set index 0
    foreach tap $taps {
      set distance [expr {abs($x - [lindex $tap 1]) + abs($y - [lindex $tap 2])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    $iterm disconnect
    $iterm connect [lindex $tap_nets $best]
    lset tap_loads $best [expr {[lindex $tap_loads $best] + 1}]
  }
  set index 0
  foreach tap $taps load $tap_loads {
    puts [format "cts: tap %2d at %7.1f %7.1f under %-7s %5d sinks" $index [lindex $tap 1] [lindex $tap 2] \
      [lindex $tap 0] $load]
    incr index
  }
  detailed_placement
}

# The gated branches of the configuration registers and the outputs of the
# two test clock muxes get their trees first. The tree builder then counts
# the time behind each clock gate when it balances the tap below it.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set mux_nets {}
foreach mux {u_fclk_mux.u_mux u_apb_clk_mux.u_mux} {
  lappend mux_nets [[[[$block findInst $mux] findITerm X] getNet] getName]
}
set clock_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

timed "gated and lane trees" {
  clock_tree_synthesis -clk_nets [concat $gated_nets $mux_nets] -buf_list $clock_cells -max_skew 0.6 -no_tree_balance \
    -sink_clustering_size 64 -sink_clustering_max_diameter 500
}

timed "tap trees" {
  clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -buf_list $clock_cells -max_skew 0.3 -no_tree_balance \
    -sink_clustering_size 48
}

timed "trunk tree" {
  clock_tree_synthesis -clk_nets [list [$root_net getName]] -buf_list $clock_cells -max_skew 0.3 -no_tree_balance
}

foreach inst $trunk_cells {
  set_dont_touch [$inst getName]
}

# Clock cells stay for clock trees, delay cells now serve hold repair.
set_dont_use {sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_* sky130_fd_sc_hd__clkdlybuf4s*}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# Worst slack of the paths from a lane pin at one corner
proc lane_slack {port corner delay} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -scenes $corner]
  if {[llength $paths] == 0} {
    error "no $delay path from $port at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

# The lane data are centred on the fclk edges at the pins, and the capture
# flops see fclk after its insertion delay. Delay cells behind each lane pin
# move the data by as much, until its setup and hold margins at the pins are
# even at ss. The cells scale with the corner as the tree does, so ff follows.
set lane_ports [lmap port [concat [get_ports lane_data*] [get_ports lane_hs_active*]] {get_full_name $port}]
set delay_cells [dict create 0.6 sky130_fd_sc_hd__dlygate4sd3_1 0.25 sky130_fd_sc_hd__dlygate4sd1_1 0.08 sky130_fd_sc_hd__buf_1]
set lane_delays 0
timed "lane delays" {
  for {set round 0} {$round < 12} {incr round} {
    set changed 0
    foreach port $lane_ports {
      set setup [lane_slack $port ss_100C_1v60 max]
      set hold [lane_slack $port ss_100C_1v60 min]
      set shift [expr {($setup - $hold) / 2}]
      set master ""
      dict for {least cell} $delay_cells {
        if {$master eq "" && $shift > $least} {
          set master $cell
        }
      }
      if {$master eq ""} {
        continue
      }
      set net [[$block findBTerm $port] getNet]
      set loads [lmap iterm [$net getITerms] {if {[$iterm getIoType] eq "INPUT"} {set iterm} else {continue}}]
      set cell [odb::dbInst_create $block [$db findMaster $master] lane_delay_$lane_delays]
      set delayed [odb::dbNet_create $block lane_delay_${lane_delays}_out]
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $delayed
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
      }
      lassign [[[lindex $loads 0] getInst] getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr lane_delays
      set changed 1
    }
    if {!$changed} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
for {set index 0} {$index < $lane_delays} {incr index} {
  set_dont_touch lane_delay_$index
}
puts "cts: $lane_delays delay cells behind the lane pins"

timed "setup repair" {
  repair_design
  repair_timing -setup -setup_margin 0.05
}

timed "hold repair" {
  repair_timing -hold -hold_margin 0.1
}

detailed_placement
check_placement
estimate_parasitics -placement

set report [file join $reports 5_cts_timing.rpt]
set out [open $report w]
puts $out [format "clock tree runtime     %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
foreach step $steps {
  puts $out "  $step"
}
puts $out "trunk and tap buffers  [llength $trunk_cells]"
puts $out "lane delay cells       $lane_delays"
foreach line [corner_timing] {
  puts $out $line
}
puts $out ""
close $out
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 2 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 5_cts
