# Clock trees: the core_clk leaves, gate copies and trunk, its balance, fclk and apb_clk, lane delays, repair at ss and ff

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
load_stage 4_place

read_sdc $::env(SDC_FUNC)
set_extraction_rules_file $::env(RC_RULES_SLOW)
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
# The tie cell and the smallest and2 break the npc spacing rule beside some
# cells, so each keeps a site free on both sides.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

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

# core_clk sinks. The clock gates and the test clock muxes are taken apart
# from the registers, because a leaf would otherwise take in the trees
# behind them.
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

# The port registers of the corner fence get leaves of their own.
set port_registers {}
foreach inst [[$block findGroup port_registers] getInsts] {
  dict set port_registers [$inst getName] 1
}
set port_sinks {}
set core_sinks {}
foreach iterm $free_sinks {
  if {[dict exists $port_registers [[$iterm getInst] getName]]} {
    lappend port_sinks $iterm
  } else {
    lappend core_sinks $iterm
  }
}

set trunk_cells {}
proc clock_buffer {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  $inst setLocation [um [expr {$x - [to_um [$master getWidth]] / 2}]] [um [expr {$y - 1.36}]]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $inst
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# One level of buffers over groups of loads, each buffer drawn from its
# loads' centroid toward the root by pull; returns the buffers' inputs.
proc buffer_level {loads most span master prefix pull} {
  set next {}
  set index 0
  foreach group [split_groups $loads $most $span] {
    if {[llength $group] == 0} {
      continue
    }
    lassign [centroid $group] x y
    set x [expr {$x + $pull * ($::root_x - $x)}]
    set y [expr {$y + $pull * ($::root_y - $y)}]
    set buffer [clock_buffer ${prefix}_$index $master $x $y]
    set net [[$buffer findITerm X] getNet]
    foreach item $group {
      move_load [lindex $item 2] $net
    }
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $next
}

# Register pins on a clock net, through the buffers that repair put on it
# before the tree; an inverter there would turn the clock over.
proc clock_loads {net} {
  lassign [take_loads $net] loads removed
  foreach iterm $loads {
    if {[regexp {__(inv|clkinv)} [[[$iterm getInst] getMaster] getName]]} {
      error "inverter [[$iterm getInst] getName] on clock net [$net getName]"
    }
  }
  return [list $loads $removed]
}

proc sink_items {iterms} {
  return [lmap iterm $iterms {concat [pin_place $iterm] [list $iterm]}]
}

set core [$block getCoreArea]
set root_x [expr {[to_um [$core xMax]] - 20}]
set root_y [expr {[to_um [$core yMax]] - 20}]
# Trunk buffers above the first level sit 30% of the way from their loads'
# centroid to the root; at 10% the routed insertion was 0.7 ns longer.
set pull 0.3
set leaf_cell sky130_fd_sc_hd__clkbuf_16
set trunk_cell sky130_fd_sc_hd__clkbuf_16

# The last tree let the tree builder make the trees below its taps, with one
# to three levels by the taps' spread, which was most of its skew. Here every
# register hangs from a leaf of at most 24 registers within 75 um, or from a
# copy of its clock gate, and every leaf and copy from a first-level buffer,
# so that all see the same five stages from the port. The leaf sizes keep the
# clock pins' slew within 150 ps at tt.
#
# A clock gate drives registers spread over its unit, so it is copied once
# for each group of at most 7 of them within 45 um: every copy latches the
# same enable and takes the place of a leaf.
proc copy_gate {gate group index} {
  if {$index == 0} {
    set copy $gate
    set net [[$gate findITerm GCLK] getNet]
  } else {
    set copy [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]_copy_$index"]
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $::block "[$gate getName]_copy_${index}_clk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
  }
  foreach item $group {
    move_load [lindex $item 2] $net
  }
  lassign [centroid $group] x y
  $copy setLocation [um [expr {$x - [to_um [[$copy getMaster] getWidth]] / 2}]] [um [expr {$y - 1.36}]]
  $copy setPlacementStatus PLACED
  lappend ::gate_copies $copy
  return [list $x $y [$copy findITerm CLK]]
}

timed "planned trunk" {
  set leaves [buffer_level [sink_items $core_sinks] 24 75 $leaf_cell clock_leaf 0.0]
  set leaves [concat $leaves [buffer_level [sink_items $port_sinks] 24 75 $leaf_cell clock_port_leaf 0.0]]
  set free_leaves [llength $leaves]
  set gate_copies {}
  set gate_buffers 0
  set enable_buffers 0
  set enable_loads {}
  set mux_inputs {}
  foreach iterm $gates {
    set gate [$iterm getInst]
    set output [$gate findITerm GCLK]
    if {$output eq "NULL"} {
      lappend mux_inputs $iterm
      continue
    }
    lassign [clock_loads [$output getNet]] sinks removed
    incr gate_buffers $removed
    set index 0
    set first [llength $gate_copies]
    foreach group [split_groups [sink_items $sinks] 7 45] {
      lappend leaves [copy_gate $gate $group $index]
      incr index
    }
    # The copies' scan enables take a buffer for each group of eight, and
    # those buffers a tree of their own from the scan_en port buffer, as the
    # scan_en tree was sized before them and repair leaves nets under case
    # analysis alone.
    if {$index > 1} {
      foreach group [split_groups [lmap copy [lrange $gate_copies $first end] {
          concat [pin_place [$copy findITerm SCE]] [list $copy]}] 8 150] {
        set count [incr enable_buffers]
        set inserted [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 \
          -load_pins [lmap item $group {get_pins [[lindex $item 2] getName]/SCE}] \
          -buffer_name clock_gate_enable_$count -net_name clock_gate_enable_$count]
        lappend enable_loads [concat [centroid $group] [list [[$block findInst [get_full_name $inserted]] findITerm A]]]
      }
    }
  }

  # enable tree: the enable buffers move to the scan_en port buffer's output
  # net, and buf_16 levels of four go in above them up to a single root
  set scan_enable [[$block findBTerm scan_en] getNet]
  set port_buffer [lindex [lmap iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {$iterm getInst} else {continue}}] 0]
  set enable_net [[$port_buffer findITerm X] getNet]
  foreach item $enable_loads {
    move_load [lindex $item 2] $enable_net
  }
  while {[llength $enable_loads] > 1} {
    set next {}
    foreach group [split_groups $enable_loads 4] {
      set count [incr enable_buffers]
      set inserted [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 \
        -load_pins [lmap item $group {get_pins [[[lindex $item 2] getInst] getName]/A}] \
        -buffer_name clock_gate_enable_$count -net_name clock_gate_enable_$count]
      lappend next [concat [centroid $group] [list [[$block findInst [get_full_name $inserted]] findITerm A]]]
    }
    set enable_loads $next
  }
  puts "cts: $free_leaves leaves, [llength $gate_copies] clock gates for [llength $gates] gates and muxes, $gate_buffers buffers removed"

  set loads [buffer_level $leaves 8 300 $trunk_cell clock_trunk_1 0.0]
  puts "cts: trunk level 1, [llength $loads] buffers"
  # The second level drives four loads and the upper ones six, and the port
  # feeds as many roots at the corner as take three loads each. Roots of four
  # drove up to 0.5 pF and took 0.84 ns on the routed fourth tree; roots of
  # two put twelve roots on the port net, whose slew then reached 0.7 ns.
  #
  # Each level groups its loads where legalization put them, since a buffer
  # planned over a macro lands in a channel, and within a span: 300 um at the
  # second level, 500 at the third and 1,000 above and at the roots. The SRAMs
  # block met1 to met4, so a net between two of the ring's row channels runs
  # round through a column channel. Unbounded, two third-level nets grouped
  # buffers from y = 516 to 1,428 um and were routed with 3.1 and 3.5 mm of
  # wire, over the slew limit. A bound of 430 um, under the channel pitch,
  # left 8 of 31 groups with one load and needed a fourth level,
  # 0.3 ns later on the global route; 500 um costs 0.05 ns there. Up to 24
  # buffers at the top feed the roots without another level.
  set level_spans {2 300 3 500}
  set top_span 1000
  set level 1
  while {[llength $loads] > 24} {
    incr level
    set fanout [expr {$level == 2 ? 4 : 6}]
    set span [expr {[dict exists $level_spans $level] ? [dict get $level_spans $level] : $top_span}]
    detailed_placement
    set placed [sink_items [lmap item $loads {lindex $item 2}]]
    set loads [buffer_level $placed $fanout $span $trunk_cell clock_trunk_$level $pull]
    puts "cts: trunk level $level, [llength $loads] buffers"
  }
  detailed_placement
  set index 0
  foreach group [split_groups [sink_items [lmap item $loads {lindex $item 2}]] 3 $top_span] {
    set root [clock_buffer clock_trunk_root_$index $trunk_cell [expr {$root_x - 12 * $index}] $root_y]
    [$root findITerm A] connect $clock_net
    set root_net [[$root findITerm X] getNet]
    foreach item $group {
      move_load [lindex $item 2] $root_net
    }
    incr index
  }
  puts "cts: $index roots"

  # In shift the fclk and apb_clk flops take core_clk through the test clock
  # muxes and their own trees, which are about as deep as the trunk below the
  # roots, so the muxes hang from a root of their own, each through a chain
  # of buffers about 1.2 mm apart that keeps the slew of its long way down.
  set test_x [expr {$root_x - 12 * $index}]
  set root [clock_buffer clock_trunk_root_test $trunk_cell $test_x $root_y]
  [$root findITerm A] connect $clock_net
  set mux_index 0
  foreach iterm $mux_inputs {
    lassign [pin_place $iterm] x y
    set hops [expr {int((abs($test_x - $x) + abs($root_y - $y)) / 1200.0)}]
    set net [[$root findITerm X] getNet]
    for {set hop 1} {$hop <= $hops} {incr hop} {
      set share [expr {double($hop) / ($hops + 1)}]
      set repeater [clock_buffer clock_test_${mux_index}_$hop $trunk_cell \
        [expr {$test_x + $share * ($x - $test_x)}] [expr {$root_y + $share * ($y - $root_y)}]]
      [$repeater findITerm A] connect $net
      set net [[$repeater findITerm X] getNet]
    }
    move_load $iterm $net
    incr mux_index
  }
  detailed_placement
}

# Register clock pins below a tree cell, through clock buffers and gates
proc tree_sinks {inst} {
  set sinks {}
  set frontier [list $inst]
  while {[llength $frontier] > 0} {
    set next {}
    foreach cell $frontier {
      set output [$cell findITerm X]
      if {$output eq "NULL"} {
        set output [$cell findITerm GCLK]
      }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {__(clkbuf|clkdlybuf4s\d+|sdlclkp)_} [[$load getMaster] getName]]} {
          lappend next $load
        } else {
          lappend sinks [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# First-level branches whose registers see the clock early get a delay cell
# at their input, judged on wires from a global route with the routing
# stage's settings, until their registers come within an aim of the latest.
# The late end of the tree as built stays the reference of every round, so
# that a branch slowed too far never moves the others. Each cell is taken at
# its delay at light load.
set delay_cells {0.97 sky130_fd_sc_hd__clkdlybuf4s50_1 0.64 sky130_fd_sc_hd__clkdlybuf4s25_1
  0.5 sky130_fd_sc_hd__clkdlybuf4s15_1 0.3 sky130_fd_sc_hd__clkbuf_2}
set balance_insts {}
set latest ""

proc balance {cells label aim} {
  global block delay_cells balance_insts latest
  set branch_sinks [dict create]
  foreach inst $cells {
    dict set branch_sinks [$inst getName] [tree_sinks $inst]
  }
  for {set round 0} {$round < 4} {incr round} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set highest 0.0
    set spans {}
    dict for {name sinks} $branch_sinks {
      set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
      set high [tcl::mathfunc::max {*}$arrivals]
      set highest [expr {max($highest, $high)}]
      lappend spans [list $name [tcl::mathfunc::min {*}$arrivals] $high]
    }
    if {$latest eq ""} {
      set latest $highest
    }
    set slowed 0
    foreach span $spans {
      lassign $span name low high
      set delay [expr {min($latest - $aim - $low, $latest - 0.05 - $high)}]
      foreach {value cell} $delay_cells {
        if {$value <= $delay} {
          set pin [expr {[[$block findInst $name] findITerm CLK] ne "NULL" ? "CLK" : "A"}]
          set count [llength $balance_insts]
          set inserted [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/$pin] \
            -buffer_name clock_balance_$count -net_name clock_balance_$count]
          lappend balance_insts [get_full_name $inserted]
          incr slowed
          break
        }
      }
    }
    puts [format "cts: balance of %s, round %d, latest %.3f ns, %d cells slowed" $label $round $highest $slowed]
    detailed_placement
    if {$slowed == 0} {
      break
    }
  }
}

# the routing stage's layer adjustments, for the estimates below
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1
set_propagated_clock [get_clocks core_clk]

# Leaves by load, on a global route. Each leaf takes the smallest buffer
# whose output slew at tt stays near 0.115 ns at its load by the kit's
# tables, 35 ps inside the 150 ps clock-pin limit for the wire beyond and
# what the estimate misses: clkbuf_4 up to 0.030 pF, clkbuf_8 up to
# 0.060 pF. A clkbuf_16 takes about twice the internal energy of a clkbuf_8.
# A leaf within 0.15 ns of the latest sink keeps the clkbuf_16, since a
# smaller buffer at the same load is up to 0.09 ns slower at ss, and so does
# a leaf whose registers launch with under 0.2 ns of setup slack. The
# balance stage sizes the leaves again on the extracted parasitics.
set leaf_sizes {0.030 sky130_fd_sc_hd__clkbuf_4 0.060 sky130_fd_sc_hd__clkbuf_8}
set leaf_guard 0.15
set leaf_launch 0.2
timed "leaf sizes" {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set leaf_arrivals [dict create]
  set leaf_launches [dict create]
  foreach inst $trunk_cells {
    if {[string match clock_leaf_* [$inst getName]]} {
      set sinks [tree_sinks $inst]
      set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
      dict set leaf_arrivals [$inst getName] [tcl::mathfunc::max {*}$arrivals]
      dict set leaf_launches [$inst getName] [launch_slack $sinks]
    }
  }
  set tree_latest [tcl::mathfunc::max {*}[dict values $leaf_arrivals]]
  set resized [dict create]
  dict for {name high} $leaf_arrivals {
    if {$high > $tree_latest - $leaf_guard || [dict get $leaf_launches $name] < $leaf_launch} {
      continue
    }
    set inst [$block findInst $name]
    set load [expr {[sta::Net_capacitance [get_nets [[[$inst findITerm X] getNet] getName]] [sta::cmd_scene] max] * 1e12}]
    foreach {most master} $leaf_sizes {
      if {$load <= $most} {
        $inst swapMaster [$db findMaster $master]
        dict incr resized $master
        break
      }
    }
  }
  puts [format "cts: leaves resized by load %s, latest sink %.3f ns on the global route" $resized $tree_latest]
}

timed "balance" {
  # The branches of the port registers come last and stay 0.55 ns under the
  # latest, near the early end of the port-register limit of 0.5 ns about
  # their mean, which the output budgets need.
  set branches {}
  set port_branches {}
  foreach inst $trunk_cells {
    if {[string match clock_trunk_1_* [$inst getName]]} {
      set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {[$iterm getInst] getName}]
      if {[lsearch -glob $loads clock_port_leaf_*] < 0} {
        lappend branches $inst
      } else {
        lappend port_branches $inst
      }
    }
  }
  balance $branches "first level" 0.5
  balance $port_branches "port registers" 0.55
  puts "cts: [llength $balance_insts] delay cells"
}

# fclk and apb_clk behind the test clock muxes
set mux_nets {}
foreach mux {u_fclk_mux.u_mux u_apb_clk_mux.u_mux} {
  lappend mux_nets [[[[$block findInst $mux] findITerm X] getNet] getName]
}
set clock_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Clusters of 20 registers within 80 um keep the clock pins' slew within
# 150 ps at tt; 64 within 500 um gave 175 ps on the lane capture flops.
timed "lane and register trees" {
  clock_tree_synthesis -clk_nets $mux_nets -buf_list [concat sky130_fd_sc_hd__clkbuf_4 $clock_cells] -max_skew 0.6 \
    -no_tree_balance -sink_clustering_size 20 -sink_clustering_max_diameter 80
}

# In shift each mux's flops should see core_clk near the middle of the
# core_clk registers, about 0.35 ns before the latest, for the chain and port
# timing of that mode. Func times the tree below a mux from its functional
# input, and core_clk up to its test input, so delay cells go in front of the
# test input until the two add up to that.
timed "test clock paths" {
  foreach mux {u_fclk_mux.u_mux u_apb_clk_mux.u_mux} {
    set clock [expr {$mux eq "u_fclk_mux.u_mux" ? "fclk" : "apb_clk"}]
    set flops [all_registers -clock [get_clocks $clock] -clock_pins]
    for {set round 0} {$round < 3} {incr round} {
      global_route -allow_congestion
      estimate_parasitics -global_routing
      set below [expr {[tcl::mathfunc::max {*}[lmap pin $flops {get_property $pin arrival_max_rise}]] \
        - [get_property [get_pins $mux/A0] arrival_max_rise]}]
      set test [get_property [get_pins $mux/A1] arrival_max_rise]
      set delay [expr {$latest - 0.35 - $below - $test}]
      puts [format "cts: %s, core_clk at the test input %.3f ns, tree below %.3f ns, %.3f ns short" $mux $test $below $delay]
      set inserted ""
      foreach {value cell} $delay_cells {
        if {$value <= $delay} {
          set count [llength $balance_insts]
          set inserted [insert_buffer -buffer_cell $cell -load_pins [get_pins $mux/A1] \
            -buffer_name clock_balance_$count -net_name clock_balance_$count]
          lappend balance_insts [get_full_name $inserted]
          break
        }
      }
      if {$inserted eq ""} {
        break
      }
      detailed_placement
    }
  }
}

# Trunk nets get twice the default spacing on met3 to met5. On the fourth
# tree, routed at the default rule, they carried 1.5 to 2 times the
# capacitance that the global route estimated, most of it to neighbouring
# wires. Their layers are the router's choice: held to met4 and met5, or to
# met3 and met4, the trunk grew longer and no lighter, and its latest sink
# passed 4.2 ns.
create_ndr -name clock_trunk -spacing {met3:met5 *2}
foreach inst $trunk_cells {
  if {![string match *leaf_* [$inst getName]]} {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm X] getNet] getName]
  }
}

# Repair would otherwise buffer the gated nets and take leaves out.
foreach inst $trunk_cells {
  set_dont_touch [$inst getName]
  set_dont_touch [[[$inst findITerm X] getNet] getName]
}
foreach name $balance_insts {
  set_dont_touch $name
  set_dont_touch [[[[$block findInst $name] findITerm X] getNet] getName]
}
foreach inst $gate_copies {
  set_dont_touch [$inst getName]
  set_dont_touch [[[$inst findITerm GCLK] getNet] getName]
}

# The spare flops are leaves like any other, and stay as they are from here on.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set_dont_touch [$inst getName]
  }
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
  repair_hold 0.1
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
puts $out "clock tree buffers     [llength $trunk_cells], [llength $gate_copies] clock gates, [llength $balance_insts] delay cells"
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
