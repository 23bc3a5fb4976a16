# Placement regions: the logic groups of the floorplan's section Placement
# regions, each cell's group, and the region boxes that hold them in global
# placement.
#
# A register keeps its unit's name; the synthesized logic around it does not.
# Each named cell takes its label (group and unit) from its name, and each
# unnamed cell the label that most of its neighbours on small signal nets
# have, repeated until no cell changes. Cells that reach no named cell stay
# free.

# group, then the name patterns of its cells, each braced; the first
# parenthesized part of a pattern is the unit within the group. A local
# reset stage goes with the unit that it releases.
set region_groups {
  lanes      {{^gen_lane} {^u_deskew\.} {^u_lane_clear\.} {^u_fclk_reset\.} {^u_fclk_mux\.} {^u_reset_lanes\.}}
  checker    {{^u_checker\.} {^u_timestamp\.} {^u_reset_checker\.} {^u_reset_timestamp\.}}
  intervals  {{^gen_checker\\?\[(\d+)\\?\]}}
  patterns   {{^gen_unit\\?\[(\d+)\\?\]} {^u_broadcast\.} {^u_sequencer\.} {^u_reset_broadcast\.} {^u_reset_sequencer\.}}
  capture    {{^u_capture\.} {^u_reset_capture\.}}
  readout    {{^u_readout\.} {^u_reset_readout\.}}
  registers  {{^u_regs\.} {^u_apb_bridge\.} {^u_apb_reset\.} {^u_apb_clk_mux\.} {^u_reset_bridge\.} {^u_reset_regs\.}}
  macros     {{^gen_ring} {^gen_index}}
}

# Nets with more pins than this (clocks, resets, enables, broadcast buses)
# say nothing about where a cell belongs.
set region_net_pins 24
set region_passes 30

# Each region is sized so that its cells fill the same share of its free
# area as all movable cells fill of the whole core's room for them (the free
# area, with the floorplan's partial blockages at their density). Global
# placement spreads to a density of 0.65 and raises it to suit a fuller
# region; the share may reach 0.665, which holds 12 sequencer levels.
set region_fill_most 0.665
# Regions are filled 5% over that share, and no box beyond 0.70; global
# placement raises its density to suit a fuller region.
set region_fill_over 1.05
set region_box_most 0.70
set region_halo 10.0
# regions, in the order in which they are sized (set with the regions)
set region_names {}

# label of a named cell: {group unit}, unit "" where the group has none
proc region_label_of_name {name} {
  foreach {group patterns} $::region_groups {
    foreach pattern $patterns {
      if {[regexp $pattern $name -> unit]} {
        dict incr ::region_pattern_hits $pattern
        return [list $group $unit]
      }
    }
  }
  return ""
}

# Cells that a region may hold: standard cells that are not taps, spares or
# fixed, and not already in a fence.
proc region_movable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    return 0
  }
  if {[$inst getGroup] ne "NULL"} {
    return 0
  }
  return 1
}

# dict: instance name -> label, for every cell that a label reaches
proc region_labels {} {
  set block [ord::get_db_block]
  set labels [dict create]
  set free {}
  set ::region_pattern_hits [dict create]
  foreach inst [$block getInsts] {
    if {![region_movable $inst]} {
      continue
    }
    set label [region_label_of_name [$inst getName]]
    if {$label ne ""} {
      dict set labels [$inst getName] $label
    } else {
      lappend free $inst
    }
  }
  # a name pattern that matches no cell means the netlist has changed
  foreach {group patterns} $::region_groups {
    foreach pattern $patterns {
      if {![dict exists $::region_pattern_hits $pattern]} {
        error "regions: no cell matches $pattern of group $group"
      }
    }
  }
  # neighbours of each free cell over small signal nets
  set neighbours [dict create]
  foreach inst $free {
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > $::region_net_pins} {
        continue
      }
      foreach other $pins {
        set other_inst [$other getInst]
        if {$other_inst ne $inst} {
          lappend names [$other_inst getName]
        }
      }
    }
    dict set neighbours [$inst getName] $names
  }
  # Votes go to a group first, then to a unit of the winning group. A tie
  # between groups leaves the cell free.
  for {set pass 0} {$pass < $::region_passes} {incr pass} {
    set changed 0
    dict for {name names} $neighbours {
      set group_votes [dict create]
      set unit_votes [dict create]
      foreach other $names {
        if {[dict exists $labels $other]} {
          set label [dict get $labels $other]
          dict incr group_votes [lindex $label 0]
          dict incr unit_votes $label
        }
      }
      set best ""
      set most 0
      set tied 0
      dict for {group votes} $group_votes {
        if {$votes > $most} {
          set best $group
          set most $votes
          set tied 0
        } elseif {$votes == $most} {
          set tied 1
        }
      }
      set label ""
      if {$best ne "" && !$tied} {
        set most 0
        foreach candidate [lsort -dictionary [dict keys $unit_votes]] {
          if {[lindex $candidate 0] eq $best && [dict get $unit_votes $candidate] > $most} {
            set label $candidate
            set most [dict get $unit_votes $candidate]
          }
        }
      }
      set old [expr {[dict exists $labels $name] ? [dict get $labels $name] : ""}]
      if {$label ne $old} {
        if {$label eq ""} {
          dict unset labels $name
        } else {
          dict set labels $name $label
        }
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  if {$changed != 0} {
    error "regions: cell labels still changed after $::region_passes passes ($changed cells)"
  }
  return $labels
}

proc region_cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Row area in a box, less fixed cells and fences, in um2. The rows, fixed
# cells and fences are read once.
proc region_boxes_cache {} {
  set block [ord::get_db_block]
  set ::region_row_boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::region_row_boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }
  set ::region_taken_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    lappend ::region_taken_boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend ::region_taken_boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
  }
}

proc region_overlap {boxes x0 y0 x1 y1} {
  set area 0.0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
    set dy [expr {min($y1, $by1) - max($y0, $by0)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + $dx * $dy}]
    }
  }
  return $area
}

proc region_free_area {x0 y0 x1 y1} {
  return [expr {[region_overlap $::region_row_boxes $x0 $y0 $x1 $y1] - \
    [region_overlap $::region_taken_boxes $x0 $y0 $x1 $y1]}]
}

# The edge of a box, between low and high, at which the cells' area fills
# the box to the given share; box_script, a body with the variable edge,
# gives the box. A larger edge gives a larger box.
proc region_edge {area fill low high box_script} {
  for {set step 0} {$step < 30} {incr step} {
    set edge [expr {($low + $high) / 2.0}]
    set free [region_free_area {*}[apply [list edge $box_script] $edge]]
    if {$free > 0 && $area / $free < $fill} {
      set high $edge
    } else {
      set low $edge
    }
  }
  return $high
}

# How many of the units (dict unit -> area) fit into free area at the fill,
# taken by index in the given order (-increasing or -decreasing)
proc region_units_fitting {units free fill order} {
  set count 0
  set area 0.0
  foreach unit [lsort -integer $order [dict keys $units]] {
    set area [expr {$area + [dict get $units $unit]}]
    if {$area > $free * $fill} {
      break
    }
    incr count
  }
  return $count
}

# Creates the regions from the cell labels and returns the lines of their
# table: region, box, cells, cell area, free area and fill.
proc create_placement_regions {labels} {
  set block [ord::get_db_block]
  set halo $::region_halo
  region_boxes_cache

  # the share of the room that the movable cells fill
  set core [$block getCoreArea]
  set room [region_free_area [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      set box [$blockage getBBox]
      set room [expr {$room - (1 - [$blockage getMaxDensity] / 100.0) * \
        [region_free_area [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]}]
    }
  }
  set movable 0.0
  foreach inst [$block getInsts] {
    if {[region_movable $inst]} {
      set movable [expr {$movable + [region_cell_area $inst]}]
    }
  }
  set fill [expr {$movable / $room}]
  set ::region_fill $fill
  if {$fill > $::region_fill_most} {
    error "regions: the movable cells fill [format %.3f $fill] of the room, more than $::region_fill_most"
  }

  # members by label, and the area of each pattern unit and interval checker
  set by_label [dict create]
  set label_area [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $labels $name]} {
      continue
    }
    set label [dict get $labels $name]
    dict lappend by_label $label $inst
    dict set label_area $label [expr {([dict exists $label_area $label] ? [dict get $label_area $label] : 0.0) + \
      [region_cell_area $inst]}]
  }
  set units [dict create]
  set checkers [dict create]
  set shared [dict create]
  dict for {label area} $label_area {
    lassign $label group unit
    if {$group eq "patterns" && $unit ne ""} {
      dict set units $unit $area
    } elseif {$group eq "intervals" && $unit ne ""} {
      dict set checkers $unit $area
    } else {
      dict set shared $group [expr {([dict exists $shared $group] ? [dict get $shared $group] : 0.0) + $area}]
    }
  }
  if {[dict size $units] == 0 || [dict size $checkers] == 0} {
    error "regions: no pattern units or interval checkers found"
  }

  # anchors: core, index column, ring block, lane storage fence, port fence
  set core [$block getCoreArea]
  set cx0 [to_um [$core xMin]]
  set cy0 [to_um [$core yMin]]
  set cx1 [to_um [$core xMax]]
  set cy1 [to_um [$core yMax]]
  set index_x1 $cx0
  set index_y1 $cy0
  set ring_x0 $cx1
  set ring_y1 $cy0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[regexp {^gen_index} [$inst getName]]} {
      set index_x1 [expr {max($index_x1, [to_um [$box xMax]] + $halo)}]
      set index_y1 [expr {max($index_y1, [to_um [$box yMax]] + $halo)}]
    } else {
      set ring_x0 [expr {min($ring_x0, [to_um [$box xMin]] - $halo)}]
      set ring_y1 [expr {max($ring_y1, [to_um [$box yMax]] + $halo)}]
    }
  }
  set ports [$block findRegion port_registers]
  if {$ports eq "NULL"} {
    error "regions: the port register fence is missing"
  }
  set ports_x0 [to_um [[lindex [$ports getBoundaries] 0] xMin]]
  set storage [$block findRegion lane_storage]
  if {$storage eq "NULL"} {
    error "regions: the lane storage fence is missing"
  }
  set storage_x1 [to_um [[lindex [$storage getBoundaries] 0] xMax]]

  # The regions are filled a little more than the average, which leaves the
  # rest of the room less full for the cells that no region holds: capture,
  # readout, the macros' own cells, and the repair and tree buffers to come.
  set fill [expr {$fill * $::region_fill_over}]
  set ::region_fill_sized $fill

  # The band along the north edge, from the lane storage fence to the port
  # register fence, over the strip above the ring: as many interval
  # checkers as it holds, from the lowest index, each in a slot of its own
  # from west to east. In one shared box each checker spread along the band,
  # and 860 of its nets crossed the strip's west part, where 658 tracks lead.
  set boxes [dict create]
  set groups [dict create]
  set names {}
  set north_count [region_units_fitting $checkers [region_free_area $storage_x1 $ring_y1 $ports_x0 $cy1] $fill \
    -increasing]
  set slot_x0 $storage_x1
  foreach checker [lsort -integer [dict keys $checkers]] {
    if {$checker >= $north_count} {
      dict lappend groups intervals_west [list intervals $checker]
      continue
    }
    set region intervals_$checker
    if {$checker == $north_count - 1} {
      set slot_x1 $ports_x0
    } else {
      set slot_x1 [region_edge [dict get $checkers $checker] $fill $slot_x0 $ports_x0 "list $slot_x0 $ring_y1 \$edge $cy1"]
    }
    dict set boxes $region [list [list $slot_x0 $ring_y1 $slot_x1 $cy1]]
    dict lappend groups $region [list intervals $checker]
    lappend names $region
    set slot_x0 $slot_x1
  }
  set ::region_names [concat $names {patterns intervals_west}]

  # The pattern units, with the broadcast stage and the sequencer, fill the
  # logic region between the index column and the ring, from the band down
  # as far as they need. Pattern cells in the index channels had their wires
  # cross the index macros, so the region leaves those out. Below it, the
  # capture logic keeps the south of that region and the index channels.
  set pattern_x0 $index_x1
  dict set groups patterns [concat [lmap unit [lsort -integer [dict keys $units]] {list patterns $unit}] \
    [list {patterns {}}]]
  set pattern_area 0.0
  foreach label [dict get $groups patterns] {
    set pattern_area [expr {$pattern_area + [dict get $label_area $label]}]
  }
  set north_part [region_free_area $pattern_x0 $index_y1 $ring_x0 $ring_y1]
  set south_y0 [region_edge [expr {$pattern_area - $north_part * $fill}] $fill [expr {-$index_y1}] [expr {-$cy0}] \
    "list $index_x1 \[expr {-\$edge}\] $ring_x0 $index_y1"]
  set south_y0 [expr {-$south_y0}]
  dict set boxes patterns [list [list $index_x1 $south_y0 $ring_x0 $index_y1] [list $pattern_x0 $index_y1 $ring_x0 $ring_y1]]

  # The other interval checkers fill the northern logic region west of the
  # pattern units from the band downwards. Below them, the lanes, the packet
  # checker and the registers keep the room by the lane fences and above the
  # index, with no region.
  set west_area 0.0
  foreach label [dict get $groups intervals_west] {
    set west_area [expr {$west_area + [dict get $label_area $label]}]
  }
  set west_y0 [region_edge $west_area $fill [expr {-$ring_y1}] [expr {-$index_y1}] \
    "list $storage_x1 \[expr {-\$edge}\] $pattern_x0 $ring_y1"]
  dict set boxes intervals_west [list [list $storage_x1 [expr {-$west_y0}] $pattern_x0 $ring_y1]]

  set lines {}
  set ::region_boxes [dict create]
  set ::region_members [dict create]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [to_um [$site getWidth]]
  set row_height [to_um [$site getHeight]]
  foreach region $::region_names {
    # on the site grid, inside the core
    set snapped {}
    foreach box [dict get $boxes $region] {
      lassign $box x0 y0 x1 y1
      lappend snapped [list \
        [expr {$cx0 + round(($x0 - $cx0) / $site_width) * $site_width}] \
        [expr {$cy0 + round(($y0 - $cy0) / $row_height) * $row_height}] \
        [expr {$cx0 + round(($x1 - $cx0) / $site_width) * $site_width}] \
        [expr {$cy0 + round(($y1 - $cy0) / $row_height) * $row_height}]]
    }
    set members {}
    set area 0.0
    set names {}
    foreach label [dict get $groups $region] {
      if {![dict exists $by_label $label]} {
        error "regions: no cells carry the label $label"
      }
      foreach inst [dict get $by_label $label] {
        lappend members $inst
        set area [expr {$area + [region_cell_area $inst]}]
      }
      lappend names [join [string trim $label] ""]
    }
    set free 0.0
    foreach box $snapped {
      set free [expr {$free + [region_free_area {*}$box]}]
    }
    set share [expr {$area / $free}]
    set first 1
    foreach box $snapped {
      lassign $box x0 y0 x1 y1
      if {$first} {
        lappend lines [format "%-16s %7.1f %7.1f %7.1f %7.1f %7d %9.0f %9.0f %6.3f  %s" $region $x0 $y0 $x1 $y1 \
          [llength $members] $area $free $share [region_unit_list $names]]
      } else {
        lappend lines [format "%-16s %7.1f %7.1f %7.1f %7.1f" "" $x0 $y0 $x1 $y1]
      }
      set first 0
    }
    if {$share > $::region_box_most} {
      error "regions: $region fills [format %.3f $share] of its boxes, more than $::region_box_most"
    }
    dict set ::region_boxes $region $snapped
    dict set ::region_members $region [lmap inst $members {$inst getName}]
    set handle [odb::dbRegion_create $block $region]
    $handle setRegionType INCLUSIVE
    foreach box $snapped {
      lassign $box x0 y0 x1 y1
      odb::dbBox_create $handle [um $x0] [um $y0] [um $x1] [um $y1]
    }
    set group [odb::dbGroup_create $handle $region]
    foreach inst $members {
      $group addInst $inst
    }
  }
  return $lines
}

# "patterns26-32 patterns" from patterns26 patterns27 ... patterns
proc region_unit_list {names} {
  set out {}
  set first ""
  set last ""
  set stem ""
  foreach name [concat $names {{}}] {
    if {[regexp {^([a-z]+)(\d+)$} $name -> s n] && $s eq $stem && $last ne "" && $n == $last + 1} {
      set last $n
      continue
    }
    if {$first ne ""} {
      lappend out [expr {$first == $last ? "$stem$first" : "$stem$first-$last"}]
    }
    set first ""
    set last ""
    set stem ""
    if {[regexp {^([a-z]+)(\d+)$} $name -> stem first]} {
      set last $first
    } elseif {$name ne ""} {
      lappend out $name
    }
  }
  return [join $out " "]
}

# Takes the regions off again, so that repair, legalization and the later
# stages place every cell by its connections.
proc remove_placement_regions {} {
  set block [ord::get_db_block]
  foreach name $::region_names {
    set group [$block findGroup $name]
    if {$group ne "NULL"} {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    set region [$block findRegion $name]
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
  }
}

# Occupancy of each region after placement: the share of its group's cell
# area that lies in its box, and the share of the box's cell area that
# belongs to its group. Cells are counted at their lower left corner.
proc region_occupancy {} {
  set block [ord::get_db_block]
  set owner [dict create]
  dict for {region names} $::region_members {
    foreach name $names {
      dict set owner $name $region
    }
  }
  set inside [dict create]
  set total [dict create]
  set boxed [dict create]
  foreach region [dict keys $::region_boxes] {
    dict set inside $region 0.0
    dict set total $region 0.0
    dict set boxed $region 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [region_cell_area $inst]
    lassign [$inst getLocation] x y
    set x [to_um $x]
    set y [to_um $y]
    set home ""
    if {[dict exists $owner [$inst getName]]} {
      set home [dict get $owner [$inst getName]]
      dict set total $home [expr {[dict get $total $home] + $area}]
    }
    dict for {region region_boxes} $::region_boxes {
      foreach box $region_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          dict set boxed $region [expr {[dict get $boxed $region] + $area}]
          if {$region eq $home} {
            dict set inside $region [expr {[dict get $inside $region] + $area}]
          }
          break
        }
      }
    }
  }
  # the band's slots together, since checkers of equal size may trade slots
  set band_members {}
  set band_boxes {}
  dict for {region names} $::region_members {
    if {[regexp {^intervals_\d+$} $region]} {
      set band_members [concat $band_members $names]
      set band_boxes [concat $band_boxes [dict get $::region_boxes $region]]
    }
  }
  set band_owner [dict create]
  foreach name $band_members {
    dict set band_owner $name 1
  }
  set band_inside 0.0
  set band_total 0.0
  set band_boxed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [region_cell_area $inst]
    set member [dict exists $band_owner [$inst getName]]
    if {$member} {
      set band_total [expr {$band_total + $area}]
    }
    lassign [$inst getLocation] x y
    set x [to_um $x]
    set y [to_um $y]
    foreach box $band_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set band_boxed [expr {$band_boxed + $area}]
        if {$member} {
          set band_inside [expr {$band_inside + $area}]
        }
        break
      }
    }
  }

  set lines [list [format "%-16s %9s %9s %9s" region "in box" "of group" "of box"]]
  if {$band_total > 0 && $band_boxed > 0} {
    lappend lines [format "%-16s %9.0f %8.1f%% %8.1f%%" "north band" $band_inside \
      [expr {100 * $band_inside / $band_total}] [expr {100 * $band_inside / $band_boxed}]]
  }
  dict for {region box} $::region_boxes {
    set group_area [dict get $total $region]
    set box_area [dict get $boxed $region]
    if {$group_area <= 0 || $box_area <= 0} {
      error "regions: region $region has no cells to count"
    }
    lappend lines [format "%-16s %9.0f %8.1f%% %8.1f%%" $region [dict get $inside $region] \
      [expr {100 * [dict get $inside $region] / $group_area}] [expr {100 * [dict get $inside $region] / $box_area}]]
  }
  return $lines
}

# Signal nets that cross each region's boundary, against the routing tracks
# that cross it: a vertical edge is crossed by the horizontal layers, a
# horizontal one by the vertical layers, each at its pitch, with no
# allowance for the router's adjustments, blockages or the power grid. Edges
# on the core's boundary and edges between two boxes of one region count
# no tracks. A net crosses if it has pins both inside and outside; ports
# are outside. Nets that pass over a region with no pin in it are not
# counted: the global route's congestion report shows those.
proc region_crossings {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cx0 [to_um [$core xMin]]
  set cy0 [to_um [$core yMin]]
  set cx1 [to_um [$core xMax]]
  set cy1 [to_um [$core yMax]]
  lassign [region_track_density] across_vertical across_horizontal
  set lines [list [format "%-16s %9s %9s" region "nets out" "tracks"]]
  dict for {region boxes} $::region_boxes {
    set tracks 0.0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      # each edge, less its parts on the core boundary or against another box
      foreach edge [list [list v $x0 $y0 $y1] [list v $x1 $y0 $y1] [list h $y0 $x0 $x1] [list h $y1 $x0 $x1]] {
        lassign $edge kind at from to
        if {($kind eq "v" && ($at <= $cx0 || $at >= $cx1)) || ($kind eq "h" && ($at <= $cy0 || $at >= $cy1))} {
          continue
        }
        set length [expr {$to - $from}]
        foreach other $boxes {
          if {$other eq $box} {
            continue
          }
          lassign $other ox0 oy0 ox1 oy1
          if {$kind eq "v" && ($at == $ox0 || $at == $ox1)} {
            set length [expr {$length - max(0, min($to, $oy1) - max($from, $oy0))}]
          } elseif {$kind eq "h" && ($at == $oy0 || $at == $oy1)} {
            set length [expr {$length - max(0, min($to, $ox1) - max($from, $ox0))}]
          }
        }
        set tracks [expr {$tracks + $length * ($kind eq "v" ? $across_vertical : $across_horizontal)}]
      }
    }
    set nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set in 0
      set out [expr {[llength [$net getBTerms]] > 0}]
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {[region_inside $boxes [to_um $x] [to_um $y]]} {
          set in 1
        } else {
          set out 1
        }
        if {$in && $out} {
          break
        }
      }
      if {$in && $out} {
        incr nets
      }
    }
    lappend lines [format "%-16s %9d %9.0f" $region $nets $tracks]
  }
  return $lines
}

proc region_inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# tracks per um across a vertical and across a horizontal line, met1 to met5
proc region_track_density {} {
  set across_vertical 0.0
  set across_horizontal 0.0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || ![regexp {^met[1-5]$} [$layer getName]]} {
      continue
    }
    set pitch [to_um [$layer getPitch]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set across_vertical [expr {$across_vertical + 1.0 / $pitch}]
    } else {
      set across_horizontal [expr {$across_horizontal + 1.0 / $pitch}]
    }
  }
  return [list $across_vertical $across_horizontal]
}

# The cut through the north band at the ring block's west edge: nets with a
# pin in the band or at a north-edge port east of it, and a pin west of it,
# must cross that cut or go round through the ring's channels. The tracks are
# those of the horizontal layers over the band's height.
proc region_band_cut {} {
  set block [ord::get_db_block]
  set band {}
  dict for {region boxes} $::region_boxes {
    if {[regexp {^intervals_\d+$} $region]} {
      set band [concat $band $boxes]
    }
  }
  if {[llength $band] == 0} {
    error "regions: no band slots to cut"
  }
  set cut_x 1e9
  set y0 1e9
  set y1 -1e9
  set halo $::region_halo
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![regexp {^gen_index} [$inst getName]]} {
      set cut_x [expr {min($cut_x, [to_um [[$inst getBBox] xMin]] - $halo)}]
    }
  }
  foreach box $band {
    lassign $box bx0 by0 bx1 by1
    set y0 [expr {min($y0, $by0)}]
    set y1 [expr {max($y1, $by1)}]
  }
  set core_y1 [to_um [[$block getCoreArea] yMax]]
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set east 0
    set west 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set x [to_um $x]
      set y [to_um $y]
      if {$x < $cut_x} {
        set west 1
      } elseif {[region_inside $band $x $y]} {
        set east 1
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        set x [to_um $x]
        set y [to_um $y]
        if {$x < $cut_x} {
          set west 1
        } elseif {$y >= $core_y1} {
          set east 1
        }
      }
    }
    if {$east && $west} {
      incr nets
    }
  }
  lassign [region_track_density] across_vertical across_horizontal
  return [format "band cut at x %.1f um, y %.1f to %.1f um: %d nets, %.0f tracks" $cut_x $y0 $y1 $nets \
    [expr {($y1 - $y0) * $across_vertical}]]
}
