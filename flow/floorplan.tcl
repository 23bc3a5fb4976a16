# Floorplan: frozen core outline, ring and index macros, taps, blockages, pins and fences

source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set site [[$db findMaster sky130_fd_sc_hd__tapvpwrvgnd_1] getSite]

# targets
set die_margin 10.0
set halo 10.0
set ring_row_channel 50.0
set ring_column_channel 60.0
set ring_edge_channel 40.0
set index_channel 50.0
set index_edge_channel 40.0
set north_strip_least 100.0
set router_grid 6.9
set top_edge_offset 0.8
set mouth_depth 20.0
set ring_density 30
set lane_pin_pitch 8.0
set capture_reach 60.0
set storage_reach 150.0
set fence_fill 0.5

# macros by master and instance name
set ring_master sky130_sram_2kbyte_1rw1r_32x512_8
set index_master sky130_sram_1kbyte_1rw1r_32x256_8
set ring_banks {}
set index_words {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $ring_master && [regexp {gen_ring\\?\[(\d+)} $name -> bank]} {
    dict set ring_banks $bank $inst
  } elseif {$master_name eq $index_master && [regexp {gen_index\\?\[(\d+)} $name -> word]} {
    dict set index_words $word $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master_name) has no place in the floorplan"
  }
}
if {[dict size $ring_banks] != 8 || [dict size $index_words] != 3} {
  error "expected 8 ring banks and 3 index macros, found [dict size $ring_banks] and [dict size $index_words]"
}

set ring_width [to_um [[$db findMaster $ring_master] getWidth]]
set ring_height [to_um [[$db findMaster $ring_master] getHeight]]
set index_width [to_um [[$db findMaster $index_master] getWidth]]
set index_height [to_um [[$db findMaster $index_master] getHeight]]

# cell area with scan flops
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# macro blocks with halos
set ring_block_width [expr {$halo + 2 * $ring_width + $ring_column_channel + $ring_edge_channel}]
set ring_block_height [expr {4 * ($ring_row_channel + $ring_height) + $halo}]
set index_block_width [expr {$index_edge_channel + $index_width + $halo}]

set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]
set core_x0 [expr {ceil($die_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($die_margin / $row_height) * $row_height}]

# Core outline frozen at RTL freeze, as the floorplan document derives it:
# 55% utilization of the free area at 1.2 to 1 on the frozen netlist. Later
# netlists keep it, so closure cannot move the outline.
set core_width 2403.96
set core_height 2004.64
if {$core_width < $index_block_width + $ring_block_width + 200} {
  error "core of [format %.0f $core_width] um leaves no logic region between the macro blocks"
}
if {$core_height < $ring_block_height + $north_strip_least} {
  error "core of [format %.0f $core_height] um leaves no north strip above the ring block"
}

proc make_core {width height} {
  global core_x0 core_y0 die_margin site block
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
  set x1 [expr {$core_x0 + $width}]
  set y1 [expr {$core_y0 + $height}]
  initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [expr {$x1 + $core_x0}] [expr {$y1 + $core_y0}]] \
    -core_area [list $core_x0 $core_y0 $x1 $y1]
  make_tracks
}

# Lower edge of a macro near y: its side pins (met3) on tracks, and its top
# edge 0.45 to 1.15 um above a line of the global router's 6.9 um grid, where
# SRAM columns have routed in this kit.
proc macro_y {master nominal} {
  global block router_grid top_edge_offset
  set tech [ord::get_db_tech]
  set met3 [$tech findLayer met3]
  set grid [[$block findTrackGrid $met3] getGridY]
  set pitch [to_um [expr {[lindex $grid 1] - [lindex $grid 0]}]]
  set offset [to_um [lindex $grid 0]]
  set pin_y ""
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "met3" && [$mterm getSigType] eq "SIGNAL"} {
          set pin_y [to_um [$box yCenter]]
          break
        }
      }
    }
  }
  set height [to_um [$master getHeight]]
  set phase [expr {fmod($offset - $pin_y, $pitch)}]
  set base [expr {floor(($nominal - $phase) / $pitch) * $pitch + $phase}]
  set best ""
  for {set step 0} {$step < 60} {incr step} {
    foreach sign {1 -1} {
      set y [expr {$base + $sign * $step * $pitch}]
      set top_phase [expr {fmod($y + $height, $router_grid)}]
      if {abs($top_phase - $top_edge_offset) <= 0.35 && ($best eq "" || abs($y - $nominal) < abs($best - $nominal))} {
        set best $y
      }
    }
  }
  return [expr {round($best * 200) / 200.0}]
}

proc snap_x {x} {
  global core_x0 site_width
  return [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
}

proc place_macros {} {
  global block db ring_banks index_words ring_master index_master ring_width ring_height index_width index_height
  global halo ring_row_channel ring_column_channel ring_edge_channel index_channel index_edge_channel
  set core [$block getCoreArea]
  set x0 [to_um [$core xMin]]
  set y0 [to_um [$core yMin]]
  set x1 [to_um [$core xMax]]
  foreach inst [macro_insts] {
    $inst setPlacementStatus NONE
  }

  # ring: rows from south to north, even banks in the west column, each row
  # a channel above the one below it
  set east_x [snap_x [expr {$x1 - $ring_edge_channel - $ring_width}]]
  set west_x [snap_x [expr {$east_x - $ring_column_channel - $ring_width}]]
  set floor $y0
  for {set row 0} {$row < 4} {incr row} {
    set y [macro_y [$db findMaster $ring_master] [expr {$floor + $ring_row_channel}]]
    foreach bank [list [expr {2 * $row}] [expr {2 * $row + 1}]] x [list $west_x $east_x] {
      place_macro -macro_name [[dict get $ring_banks $bank] getName] -location [list $x $y] -orientation R0 -exact
    }
    set floor [expr {$y + $ring_height}]
  }

  # index: one column at the south end of the west edge
  set x [snap_x [expr {$x0 + $index_edge_channel}]]
  set floor $y0
  for {set word 0} {$word < 3} {incr word} {
    set y [macro_y [$db findMaster $index_master] [expr {$floor + $index_channel}]]
    place_macro -macro_name [[dict get $index_words $word] getName] -location [list $x $y] -orientation R0 -exact
    set floor [expr {$y + $index_height}]
  }
}

proc macro_insts {} {
  global ring_banks index_words
  return [concat [dict values $ring_banks] [dict values $index_words]]
}

proc place_taps {} {
  global halo
  tapcell -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -distance 14 \
    -halo_width_x $halo -halo_width_y $halo
}

proc tap_area {} {
  global block
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      set area [expr {$area + [to_um [$box dx]] * [to_um [$box dy]]}]
    }
  }
  return $area
}

make_core $core_width $core_height
place_macros
place_taps
set tap_share [expr {[tap_area] / [free_area $halo]}]
set_routing_layers -signal met1-met5

set core [$block getCoreArea]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
puts [format "floorplan: %d flops, cell area %.0f um2 with scan flops, taps %.0f um2 (%.2f%% of the free area)" \
  $flop_count $cell_area [tap_area] [expr {100 * $tap_share}]]
puts [format "floorplan: core %.2f x %.2f um (%.3f:1), free area %.0f um2, utilization %.1f%%" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}] [free_area $halo] \
  [expr {100 * ($cell_area + [tap_area]) / [free_area $halo]}]]

# ring and index extents
set ring_x0 $core_x1
set index_x1 0.0
set index_y1 0.0
dict for {bank inst} $ring_banks {
  set box [$inst getBBox]
  set ring_x0 [expr {min($ring_x0, [to_um [$box xMin]])}]
}
dict for {word inst} $index_words {
  set box [$inst getBBox]
  set index_x1 [expr {max($index_x1, [to_um [$box xMax]])}]
  set index_y1 [expr {max($index_y1, [to_um [$box yMax]])}]
}

# The mouths of the channels towards the logic stay free for the wires into
# the macro pins. The channels themselves keep their rows for the banks'
# write and read registers.
proc mouth_blockage {x0 y0 x1 y1} {
  if {$x1 > $x0 && $y1 > $y0} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}

dict for {bank inst} $ring_banks {
  if {$bank % 2} {
    continue
  }
  set box [$inst getBBox]
  set x0 [to_um [$box xMin]]
  set floor [to_um [$core yMin]]
  if {$bank >= 2} {
    set floor [expr {[to_um [[[dict get $ring_banks [expr {$bank - 2}]] getBBox] yMax]] + $halo}]
  }
  mouth_blockage [expr {$x0 - $halo - $mouth_depth}] $floor [expr {$x0 - $halo}] [expr {[to_um [$box yMin]] - $halo}]
}

dict for {word inst} $index_words {
  set box [$inst getBBox]
  set x1 [to_um [$box xMax]]
  set floor [to_um [$core yMin]]
  if {$word >= 1} {
    set floor [expr {[to_um [[[dict get $index_words [expr {$word - 1}]] getBBox] yMax]] + $halo}]
  }
  mouth_blockage [expr {$x1 + $halo}] $floor [expr {$x1 + $halo + $mouth_depth}] [expr {[to_um [$box yMin]] - $halo}]
}

# Global placement keeps the cells inside the ring block to 30% of its free
# area. Left alone it filled the channels with pattern units and interval
# checkers, whose wires then crossed the top row of banks, where only the
# two column channels lead north, and global routing overflowed there.
set ring_box [[dict get $ring_banks 0] getBBox]
create_blockage -region [list [expr {[to_um [$ring_box xMin]] - $halo}] [to_um [$core yMin]] $core_x1 \
  [expr {[to_um [[[dict get $ring_banks 6] getBBox] yMax]] + $halo}]] -max_density $ring_density

# The channel west of the top index macro holds its port 0 control
# registers. Lane logic from above the index spilled into it, and global
# routing found its tightest place there, so global placement keeps it to
# 30% of its area as well.
set top_index [[dict get $index_words 2] getBBox]
create_blockage -region [list [to_um [$core xMin]] [expr {[to_um [$top_index yMin]] - $halo}] \
  [expr {[to_um [$top_index xMin]] - $halo}] [expr {[to_um [$top_index yMax]] + $halo}]] -max_density $ring_density

# pins: lanes and fclk on the west edge above the index, fclk in the middle
set die [$block getDieArea]
set die_y1 [to_um [$die yMax]]
set met3_pitch [to_um [[[ord::get_db_tech] findLayer met3] getPitch]]
set met2_pitch [to_um [[[ord::get_db_tech] findLayer met2] getPitch]]

set lane_pins {}
foreach lane {0 1} {
  foreach bit {0 1 2 3} {
    lappend lane_pins "lane_data\[[expr {4 * $lane + $bit}]\]"
  }
  lappend lane_pins "lane_hs_active\[$lane\]"
}
lappend lane_pins fclk fclk_rst_n
foreach lane {2 3} {
  foreach bit {0 1 2 3} {
    lappend lane_pins "lane_data\[[expr {4 * $lane + $bit}]\]"
  }
  lappend lane_pins "lane_hs_active\[$lane\]"
}
foreach port [concat [get_ports lane_*] [get_ports fclk*]] {
  if {[lsearch -exact $lane_pins [get_full_name $port]] < 0} {
    error "port [get_full_name $port] is missing from the lane pin order"
  }
}
set lane_center [expr {($index_y1 + $halo + $core_y1) / 2}]
set lane_span [expr {[llength $lane_pins] * $lane_pin_pitch}]
set position [expr {$lane_center - ($lane_span - $lane_pin_pitch) / 2}]
foreach pin $lane_pins {
  place_pin -pin_name $pin -layer met3 -location [list 0 $position] -force_to_die_boundary
  set position [expr {$position + $lane_pin_pitch}]
}

# core_clk at the northeast corner, readout and trigger below it on the east edge
place_pin -pin_name core_clk -layer met2 -location [list [expr {$core_x1 - 2 * $met2_pitch}] $die_y1] \
  -force_to_die_boundary
place_pin -pin_name core_rst_n -layer met2 -location [list [expr {$core_x1 - 6 * $met2_pitch}] $die_y1] \
  -force_to_die_boundary
set readout_pins [lmap port [concat [get_ports axis_t*] [get_ports trig_out]] {get_full_name $port}]
set readout_span [expr {[llength $readout_pins] * 3 * $met3_pitch}]
set_io_pin_constraint -pin_names $readout_pins \
  -region right:[expr {$core_y1 - $readout_span}]-[expr {$core_y1 - 2}]

# APB on the north edge over the ring, test pins west of them
set apb_pins [lmap port [get_ports apb_*] {get_full_name $port}]
set test_pins [lmap port [concat [get_ports scan_*] [get_ports test_mode]] {get_full_name $port}]
set apb_x0 [expr {$ring_x0 - $halo}]
set apb_x1 [expr {$core_x1 - 20 * $met2_pitch}]
set test_x0 [expr {$apb_x0 - [llength $test_pins] * 8 * $met2_pitch}]
set_io_pin_constraint -pin_names $apb_pins -region top:$apb_x0-$apb_x1
set_io_pin_constraint -pin_names $test_pins -region top:$test_x0-[expr {$apb_x0 - 2 * $met2_pitch}]

set placed [concat $lane_pins $readout_pins $apb_pins $test_pins core_clk core_rst_n]
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    error "port [get_full_name $port] has no pin side"
  }
}
place_pins -hor_layers met3 -ver_layers met2

# Fences keep the lane capture flops within 60 um of the lane pins and the
# lane buffer storage within 150 um, each at most half filled by its flops.
# Other cells may share them, so the capture logic stays beside its flops.
proc fence {name pattern x0 x1 y_center least_height} {
  global block fence_fill
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set twin [scan_twin [$master getName]]
      if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
      }
      set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
  }
  if {[llength $members] == 0} {
    error "fence $name has no members"
  }
  set height [expr {max($least_height, $area / $fence_fill / ($x1 - $x0))}]
  set y0 [expr {$y_center - $height / 2}]
  set y1 [expr {$y_center + $height / 2}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: fence %s, %d flops in %.0f x %.0f um at %.0f..%.0f" \
    $name [llength $members] [expr {$x1 - $x0}] $height $y0 $y1]
}

fence lane_capture {^gen_lane\\?\[\d\\?\]\.u_capture\.} $core_x0 [expr {$core_x0 + $capture_reach}] \
  $lane_center [expr {$lane_span + 2 * $halo}]
fence lane_storage {^gen_lane\\?\[\d\\?\]\.u_fifo\.storage} [expr {$core_x0 + $capture_reach}] \
  [expr {$core_x0 + $storage_reach}] $lane_center [expr {2 * $storage_reach}]

# The trig_out and readout output registers sit beside their pins at the clock
# corner, so that their clock and output wires stay short.
fence port_registers {^u_readout\.axis_t|^u_sequencer\.trig_out\$} [expr {$core_x1 - 80}] $core_x1 \
  [expr {$core_y1 - 40}] 40

save_stage 1_floorplan
