# Clock trees: the core_clk trunk, trees below its taps and clock gates, fclk and apb_clk, lane delays, repair at ss and ff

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

# core_clk sinks: clock gates feed from the trunk level above the taps, which
# brings gated registers closer to the free ones (about 1 ns apart still, since
# the tree builder puts two or three buffers behind each gate). The core_clk
# inputs of the test clock muxes go with the gates, because a tap's tree
# would otherwise take in the whole fclk tree behind the mux.
set clock_net [$block findNet core_clk]
set gates {}
set free_sinks {}
foreach iterm [$clock_net getITerms] {
  set master_name [[[$iterm getInst] getMaster] getName]
  if {[string match *sdlclkp* $master_name] || [string match *mux2* $master_name]} {
    lappend gates $iterm
  } else {
    lappend free_sinks $iterm
  }
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [to_um $x] [to_um $y]]
}

# Recursive bisection across the longer side until each group holds at most
# most items; items are {x y payload}.
proc bisect {items most} {
  if {[llength $items] <= $most} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $most] [bisect [lrange $sorted $half end] $most]]
}

proc centroid {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 0]}]
    set sy [expr {$sy + [lindex $item 1]}]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_cells {}
proc trunk_buffer {name x y} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  $inst setLocation [um [expr {$x - 3.7}]] [um [expr {$y - 1.36}]]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $inst
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set core [$block getCoreArea]
set root_x [expr {[to_um [$core xMax]] - 20}]
set root_y [expr {[to_um [$core yMax]] - 20}]
# Trunk buffers sit 30% of the way from their loads' centroid to the root; at
# 10% the routed insertion was 0.7 ns longer.
set pull 0.3

timed "planned trunk" {
  # taps over groups of free sinks of even size
  set items [lmap iterm $free_sinks {concat [pin_place $iterm] [list $iterm]}]
  set loads {}
  set index 0
  set tap_nets {}
  foreach group [bisect $items 300] {
    lassign [centroid $group] x y
    set tap [trunk_buffer clock_tap_$index $x $y]
    set net [[$tap findITerm X] getNet]
    foreach item $group {
      move_load [lindex $item 2] $net
    }
    lappend tap_nets [$net getName]
    lappend loads [list $x $y [$tap findITerm A]]
    puts [format "cts: tap %3d at %7.1f %7.1f  %4d sinks" $index $x $y [llength $group]]
    incr index
  }
  foreach iterm $gates {
    lappend loads [concat [pin_place $iterm] [list $iterm]]
  }

  # trunk levels of at most four loads a net, each buffer drawn from the
  # centroid of its loads toward the root, until the root can take them
  set level 0
  while {[llength $loads] > 4} {
    incr level
    set next {}
    set index 0
    foreach group [bisect $loads 4] {
      lassign [centroid $group] x y
      set x [expr {$x + $pull * ($root_x - $x)}]
      set y [expr {$y + $pull * ($root_y - $y)}]
      set buffer [trunk_buffer clock_trunk_${level}_$index $x $y]
      set net [[$buffer findITerm X] getNet]
      foreach item $group {
        move_load [lindex $item 2] $net
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    puts "cts: trunk level $level, [llength $next] buffers over [llength $loads] loads"
    set loads $next
  }
  set root [trunk_buffer clock_trunk_root $root_x $root_y]
  [$root findITerm A] connect $clock_net
  set root_net [[$root findITerm X] getNet]
  foreach item $loads {
    move_load [lindex $item 2] $root_net
  }
  detailed_placement
}

# fclk and apb_clk behind the test clock muxes, the clock gates, then the taps
set gated_nets {}
foreach iterm $gates {
  set output [[$iterm getInst] findITerm GCLK]
  if {$output ne "NULL"} {
    lappend gated_nets [[$output getNet] getName]
  }
}
set mux_nets {}
foreach mux {u_fclk_mux.u_mux u_apb_clk_mux.u_mux} {
  lappend mux_nets [[[[$block findInst $mux] findITerm X] getNet] getName]
}
set clock_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

timed "lane and register trees" {
  clock_tree_synthesis -clk_nets $mux_nets -buf_list [concat sky130_fd_sc_hd__clkbuf_4 $clock_cells] -max_skew 0.6 \
    -no_tree_balance -sink_clustering_size 64 -sink_clustering_max_diameter 500
}

# Gated and tap trees are built apart, so that the builder does not delay
# the tap trees to the clock gates' arrival.
timed "gated trees" {
  clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_cells -max_skew 0.1 -no_tree_balance \
    -sink_clustering_size 64 -sink_clustering_max_diameter 250
}

timed "tap trees" {
  clock_tree_synthesis -clk_nets $tap_nets -buf_list $clock_cells -max_skew 0.1 -no_tree_balance \
    -sink_clustering_size 30 -sink_clustering_max_diameter 100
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
