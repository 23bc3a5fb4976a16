# Placement: global placement, scan stitching, repair, detailed placement and the slow-corner timing report

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] regions.tcl]
load_stage 3_scan

read_sdc $::env(SDC_FUNC)
set_extraction_rules_file $::env(RC_RULES_SLOW)
# Clock buffers and delay cells stay for the clock tree and hold repair.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_* sky130_fd_sc_hd__clkdlybuf4s*
  sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
}
# The tie cell and the smallest and2 break the npc spacing rule beside some
# cells, so each keeps a site free on both sides.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

set reports [file join $results reports]
file mkdir $reports
set started [clock seconds]
set steps {}

proc timed {label script} {
  set start [clock milliseconds]
  uplevel 1 $script
  set minutes [expr {([clock milliseconds] - $start) / 60000.0}]
  lappend ::steps [format "%-22s %6.1f min" $label $minutes]
  puts [format "place: %s took %.1f min" $label $minutes]
}

timed "spare cells" {
  place_spare_cells [file join $reports 4_place_spares.txt]
}

# The synchronizers are the last stages of the reset synchronizer instances
# of the top level; the core domain's local reset stages each drive a unit.
set synchronizers {}
set stages {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_*_reset.stage2*} [$inst getName]]} {
    lappend synchronizers $inst
  } elseif {[regexp {(^|\.)u_reset(_[a-z]+)?\.stage\$} [$inst getName]]} {
    lappend stages $inst
  }
}
if {[llength $synchronizers] != 3 || [llength $stages] != 58} {
  error "found [llength $synchronizers] reset synchronizers and [llength $stages] local reset stages, not 3 and 58"
}

# Reset pins take no part in global placement, as the trees are built after
# it. Each local stage's net would pull its unit round it.
set reset_nets [concat [lmap inst [concat $synchronizers $stages] {reset_net $inst}] [list [port_reset_net core_rst_n]]]
set held_pins {}
foreach net $reset_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend held_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}

# Each logic group is held to its region of the floorplan during the first
# pass of global placement, and set free again after it.
timed "placement regions" {
  set labels [region_labels]
  set out [open [file join $reports 4_place_regions.txt] w]
  puts $out [format "%-16s %7s %7s %7s %7s %7s %9s %9s %6s" region x0 y0 x1 y1 cells "area um2" "free um2" fill]
  foreach line [create_placement_regions $labels] {
    puts "place: region $line"
    puts $out $line
  }
  puts $out [format "the movable cells fill %.3f of their room; each region is sized to %.3f" $::region_fill \
    $::region_fill_sized]
  close $out
}

# PLACE_SEED, when set, gives the placer another seed, to show that the
# arrangement does not hang on one.
set seed_args {}
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
  set seed_args [list -random_seed $::env(PLACE_SEED)]
}
# The placer's timing repair may buffer the net between a synchronizer's two
# stages, which the scan stitching and the crossing checks need as one wire.
# The scan stitching finds the first stages by name, and so does this.
set synchronizer_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[named_first_stage $inst]} {
    lappend synchronizer_nets [[$inst findITerm Q] getNet]
  }
}
foreach net $synchronizer_nets {
  $net setDoNotTouch 1
}
# Global placement runs twice. The first pass holds each group in its region
# and spreads by wire length alone: with timing on, the placer's own buffers
# belong to no group, so they went outside every region, into the channels,
# and global routing overflowed there. The second pass, with the regions
# taken off, goes on from those places with timing and its buffers.
timed "global placement" {
  global_placement -density 0.65 {*}$seed_args
  set first_pass [region_occupancy]
  remove_placement_regions
  global_placement -incremental -timing_driven -density 0.65 {*}$seed_args
  set second_pass [region_occupancy]
  foreach net $synchronizer_nets {
    $net setDoNotTouch 0
  }
}

foreach held $held_pins {
  lassign $held iterm net
  $iterm connect $net
}

# With their pins held out, the local stages went where their region had
# room, or anywhere for units without a region: the register bank's stage
# stood 720 um east of its registers, and the long top of its tree was at risk
# of coupling. Each stage and its bypass mux move to the middle of the reset
# pins that they drive, and so does each synchronizer with its first stage;
# legalization settles them there. A stage whose pins centre on the packet
# ring, such as readout's, goes north to the strip above the ring block, so
# that the die-wide trees need not cross the banks to reach it. The muxes drive
# the trees' roots, and take four times the drive so that their short nets
# hold against neighbours.
set ::reset_tree_macros [macro_boxes 10.0]
set ring_box [lindex [macro_boxes 10.0 1] end]
foreach inst [concat $synchronizers $stages] {
  set net [reset_net $inst]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "local reset stage [$inst getName] drives no reset pin"
  }
  set x [to_um [expr {$sum_x / $count}]]
  set y [to_um [expr {$sum_y / $count}]]
  lassign $ring_box ring_x0 ring_y0 ring_x1 ring_y1
  if {$x > $ring_x0 && $x < $ring_x1 && $y > $ring_y0 && $y < $ring_y1} {
    set y [expr {$ring_y1 + 2}]
  }
  lassign [off_macros $x $y] x y
  set x [um $x]
  set y [um $y]
  set cells [list $inst]
  if {[lsearch -exact $synchronizers $inst] >= 0} {
    lappend cells [[ord::get_db_block] findInst [regsub {stage2} [$inst getName] stage1]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
      set mux [$iterm getInst]
      $mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_4]
      lappend cells $mux
    }
  }
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

# The floorplan's partial blockages steer global placement only. The taps
# under them would fail the legality check.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

timed "scan stitching" {
  stitch_scan_chains 8 [file join $reports 4_place_scan_chains.txt]
}

timed "reset trees" {
  create_ndr -name reset_tree -spacing {met1:met5 *2}
  set out [open [file join $reports 4_place_reset_trees.txt] w]
  foreach inst [concat $synchronizers $stages] {
    set line [build_reset_tree [reset_net $inst] [reset_stem $inst] [$inst getName]]
    puts "place: $line"
    puts $out $line
  }
  # The core reset port reaches its synchronizer and, for test mode, every
  # local stage's bypass mux.
  set line [build_reset_tree [port_reset_net core_rst_n] core_rst_n_tree core_rst_n]
  puts "place: $line"
  puts $out $line
  # test_mode selects every bypass mux, so a glitch on it resets registers
  # too, and scan_en reaches every flop. Their case analysis leaves them to
  # no repair before the ECO stage.
  foreach {port kind} {test_mode reset scan_en enable} {
    set line [build_reset_tree [port_reset_net $port] ${port}_tree $port $kind]
    puts "place: $line"
    puts $out $line
  }
  close $out
}

timed "design repair" {
  estimate_parasitics -placement
  repair_design
}

timed "setup repair" {
  estimate_parasitics -placement
  repair_timing -setup
}

# The annealer lengthens some wires past the slew limit, so the limits are
# repaired once more behind it.
timed "detailed placement" {
  detailed_placement
  improve_placement
  estimate_parasitics -placement
  repair_design
  detailed_placement
  check_placement
}

set out [open [file join $reports 4_place_regions.txt] a]
foreach {label lines} [list "after the first pass" $first_pass "after the second pass" $second_pass] {
  puts $out "\noccupancy $label"
  foreach line $lines {
    puts $out $line
  }
}
puts $out "\noccupancy after placement"
foreach line [region_occupancy] {
  puts "place: occupancy $line"
  puts $out $line
}
puts $out ""
foreach line [region_crossings] {
  puts "place: crossings $line"
  puts $out $line
}
set line [region_band_cut]
puts "place: $line"
puts $out $line
close $out

# slow-corner timing on estimated wires
estimate_parasitics -placement
set halo 10.0
set cells 0
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
  }
}
set core [[ord::get_db_block] getCoreArea]

set report [file join $reports 4_place_timing.rpt]
set out [open $report w]
puts $out [format "core                   %.2f x %.2f um" [to_um [$core dx]] [to_um [$core dy]]]
puts $out [format "utilization            %.1f %% (cells and taps over the core outside macros and halos)" \
  [expr {100 * [cell_area] / [free_area $halo]}]]
puts $out [format "placed cells           %d, and %d taps" $cells $taps]
puts $out [format "placement runtime      %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
foreach step $steps {
  puts $out "  $step"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out [format "worst setup slack      %-9s no constrained path" $name]
  } else {
    puts $out [format "worst setup slack      %-9s %.3f ns" $name [get_property [lindex $paths 0] slack]]
  }
}
puts $out "total negative slack   [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts $out ""
close $out

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 4_place
