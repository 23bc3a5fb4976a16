# Spare cells for metal-only changes, fixed in groups before global placement

# Group make-up, row by row of the group: kind and master. The tie cell keeps
# a free site on each side, as placement pads it elsewhere.
set spare_rows {
  {{flop sky130_fd_sc_hd__sdfxtp_1} {nand2 sky130_fd_sc_hd__nand2_2} {nand3 sky130_fd_sc_hd__nand3_1}
    {inv sky130_fd_sc_hd__inv_4}}
  {{flop sky130_fd_sc_hd__sdfxtp_1} {nor2 sky130_fd_sc_hd__nor2_2} {nor3 sky130_fd_sc_hd__nor3_1}
    {buf sky130_fd_sc_hd__buf_4}}
  {{mux2 sky130_fd_sc_hd__mux2_1} {a21oi sky130_fd_sc_hd__a21oi_1} {tie sky130_fd_sc_hd__conb_1}
    {o21ai sky130_fd_sc_hd__o21ai_1}}
}
set spare_tie_master sky130_fd_sc_hd__conb_1
set spare_ring_master sky130_sram_2kbyte_1rw1r_32x512_8

# grid and reach, in um
set spare_reach 150.0
set spare_column_pitch 240.0
set spare_edge_inset 15.0
set spare_move_reach 130.0
set spare_merge_distance 60.0
set spare_sample_pitch 5.0
# group width in sites, with room for a tap in each row
set spare_width_sites 48

# Free pieces of each row in dbu, keyed by row index, and each row's
# orientation. The free pieces leave out the soft blockages at the channel
# mouths and the fences. The ring's partial blockage only thins global
# placement, and its channels need spares.
proc spare_free_rows {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set exclusions {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
      lappend exclusions [$blockage getBBox]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend exclusions $box
    }
  }
  set free {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - [$core yMin]) / $::spare_row_height}]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach exclusion $exclusions {
      if {[$exclusion yMax] <= [$box yMin] || [$exclusion yMin] >= [$box yMax]} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {[$exclusion xMin] > $x0} {
          lappend cut [list $x0 [expr {min($x1, [$exclusion xMin])}]]
        }
        if {[$exclusion xMax] < $x1} {
          lappend cut [list [expr {max($x0, [$exclusion xMax])}] $x1]
        }
      }
      set pieces [lmap piece $cut {if {[lindex $piece 1] > [lindex $piece 0]} {set piece} else {continue}}]
    }
    dict lappend free $index {*}$pieces
    dict set ::spare_row_orient $index [$row getOrient]
  }
  return $free
}

# Pieces common to two lists of pieces
proc spare_common {a b} {
  set common {}
  foreach pa $a {
    foreach pb $b {
      set x0 [expr {max([lindex $pa 0], [lindex $pb 0])}]
      set x1 [expr {min([lindex $pa 1], [lindex $pb 1])}]
      if {$x1 > $x0} {
        lappend common [list $x0 $x1]
      }
    }
  }
  return $common
}

# Cells already placed, as intervals of each row
proc spare_mark {inst} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  set first [expr {([$box yMin] - [$core yMin]) / $::spare_row_height}]
  set last [expr {([$box yMax] - [$core yMin] - 1) / $::spare_row_height}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend ::spare_taken $row [list [$box xMin] [$box xMax]]
  }
}

# End of the interval of a row that meets x0..x1, or "" if none does
proc spare_clash {row x0 x1} {
  if {![dict exists $::spare_taken $row]} {
    return ""
  }
  foreach interval [dict get $::spare_taken $row] {
    if {[lindex $interval 0] < $x1 && $x0 < [lindex $interval 1]} {
      return [lindex $interval 1]
    }
  }
  return ""
}

# Places of a group's cells from row base and x, left to right in each row
# and past taps, or "" if they do not fit before limit
proc spare_pack {base x limit} {
  set site $::spare_site_width
  set places {}
  set row $base
  foreach cells $::spare_rows {
    set cursor $x
    foreach cell $cells {
      lassign $cell kind master_name
      set width [[[ord::get_db] findMaster $master_name] getWidth]
      set pad [expr {$master_name eq $::spare_tie_master ? $site : 0}]
      set start [expr {$cursor + $pad}]
      while {[set end [spare_clash $row [expr {$start - $pad}] [expr {$start + $width + $pad}]]] ne ""} {
        set start [expr {$end + $pad}]
      }
      if {$start + $width + $pad > $limit} {
        return ""
      }
      lappend places [list $kind $master_name $row $start]
      set cursor [expr {$start + $width + $pad}]
    }
    incr row
  }
  return $places
}

# Nearest place to x, y (um) where a whole group fits within reach, as
# {distance base x places}, or "" if there is none
proc spare_spot {x y reach} {
  set core [[ord::get_db_block] getCoreArea]
  set site $::spare_site_width
  set height $::spare_row_height
  set width [expr {$::spare_width_sites * $site}]
  set rows [llength $::spare_rows]
  set target_x [um $x]
  set target_y [um $y]
  set candidates {}
  set lowest [expr {max(0, int(($target_y - [um $reach] - [$core yMin]) / $height) - $rows)}]
  set highest [expr {int(($target_y + [um $reach] - [$core yMin]) / $height)}]
  for {set base $lowest} {$base <= $highest} {incr base} {
    set pieces {{-1e18 1e18}}
    for {set row $base} {$row < $base + $rows} {incr row} {
      set pieces [spare_common $pieces [expr {[dict exists $::spare_free $row] ? [dict get $::spare_free $row] : {}}]]
    }
    set centre_y [expr {[$core yMin] + $base * $height + $rows * $height / 2.0}]
    foreach piece $pieces {
      lassign $piece x0 x1
      set x0 [expr {[$core xMin] + int(ceil(double($x0 - [$core xMin]) / $site)) * $site}]
      if {$x1 - $x0 < $width} {
        continue
      }
      set start [expr {[$core xMin] + round(($target_x - $width / 2.0 - [$core xMin]) / $site) * $site}]
      set start [expr {min(max($start, $x0), $x0 + ($x1 - $x0 - $width) / $site * $site)}]
      set distance [to_um [expr {hypot($start + $width / 2.0 - $target_x, $centre_y - $target_y)}]]
      if {$distance <= $reach} {
        lappend candidates [list $distance $base $start $x0 $x1]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance base start x0 x1
    # a clash with a tap or a placed cell moves the group along its row
    foreach shift {0 -5 5 -10 10 -20 20 -40 40} {
      set x [expr {$start + $shift * $site}]
      if {$x < $x0 || $x + $width > $x1} {
        continue
      }
      set places [spare_pack $base $x [expr {$x + $width}]]
      if {$places ne ""} {
        return [list $distance $base $x $places]
      }
    }
  }
  return ""
}

# Centre of a group's cells in um
proc spare_centre {places} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 1e18
  set x1 -1e18
  set y0 1e18
  set y1 -1e18
  foreach place $places {
    lassign $place kind master_name row x
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    set y [expr {[$core yMin] + $row * $::spare_row_height}]
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x + $width)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y + $::spare_row_height)}]
  }
  return [list [to_um [expr {($x0 + $x1) / 2.0}]] [to_um [expr {($y0 + $y1) / 2.0}]]]
}

# Cells of one group, fixed, each input on the group's tie low and each
# output open. The flops' clocks are on core_clk, so that the clock tree
# takes them as sinks, and they get dont_touch once the tree is built.
proc spare_group {column row places} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set prefix spare_${column}_$row
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set cells {}
  set counts {}
  foreach place $places {
    lassign $place kind master_name row_index x
    set master [[ord::get_db] findMaster $master_name]
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$count + 1}]
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$count]
    $inst setOrient [dict get $::spare_row_orient $row_index]
    $inst setLocation $x [expr {[$core yMin] + $row_index * $::spare_row_height}]
    $inst setPlacementStatus FIRM
    if {$master_name eq $::spare_tie_master} {
      [$inst findITerm LO] connect $tie_net
    }
    lappend cells $inst
    spare_mark $inst
  }
  set clock_net [$block findNet core_clk]
  foreach inst $cells {
    set flop [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
      if {$flop && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {!$flop} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  return [llength $cells]
}

# Row sites every sample pitch, row ends included, in 50 um bins
proc spare_samples {} {
  set block [ord::get_db_block]
  set bins {}
  set pitch $::spare_sample_pitch
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [to_um [$box xMin]]
    set x1 [to_um [$box xMax]]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set xs [list $x0 $x1]
    for {set x [expr {$x0 + $pitch}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
      lappend xs $x
    }
    foreach x $xs {
      dict lappend bins [list [expr {int($x / 50)}] [expr {int($y / 50)}]] $x $y 1e9
    }
  }
  return $bins
}

# Sample distances lowered by a group at x, y (um) within 300 um of it
proc spare_cover {x y} {
  set reach 300.0
  for {set i [expr {int(($x - $reach) / 50)}]} {$i <= int(($x + $reach) / 50)} {incr i} {
    for {set j [expr {int(($y - $reach) / 50)}]} {$j <= int(($y + $reach) / 50)} {incr j} {
      if {![dict exists $::spare_bins [list $i $j]]} {
        continue
      }
      set updated {}
      foreach {sx sy best} [dict get $::spare_bins [list $i $j]] {
        lappend updated $sx $sy [expr {min($best, hypot($sx - $x, $sy - $y))}]
      }
      dict set ::spare_bins [list $i $j] $updated
    }
  }
}

proc spare_farthest {} {
  set worst {0 0 -1}
  dict for {key samples} $::spare_bins {
    foreach {x y best} $samples {
      if {$best > [lindex $worst 2]} {
        set worst [list $x $y $best]
      }
    }
  }
  return $worst
}

# Groups on a grid whose columns run 15 um inside the west and east edges,
# along the channels that the index and the ring leave there, and whose rows
# run along the ring's channels and halfway between them, every other row
# shifted by half a column. A grid point on a macro, halo, mouth or fence
# moves to the nearest free place within 130 um, or is dropped if there is
# none or a group already stands within 60 um. Row sites still out of reach
# then get groups of their own, named after the nearest free grid point.
proc place_spare_cells {report_file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set ::spare_site_width $site
  set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ::spare_row_orient {}
  set ::spare_taken {}
  set ::spare_free [spare_free_rows]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      spare_mark $inst
    }
  }

  # columns
  set core_x0 [to_um [$core xMin]]
  set core_y0 [to_um [$core yMin]]
  set core_x1 [to_um [$core xMax]]
  set core_y1 [to_um [$core yMax]]
  set span [expr {$core_x1 - $core_x0 - 2 * $::spare_edge_inset}]
  set columns [expr {int(ceil($span / $::spare_column_pitch))}]
  set pitch [expr {$span / $columns}]

  # rows along the ring's channels
  set bank_rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::spare_ring_master} {
      dict set bank_rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
  }
  if {[dict size $bank_rows] == 0} {
    error "no ring banks to lay the spare grid along"
  }
  set floor $core_y0
  set channels {}
  foreach bottom [lsort -integer [dict keys $bank_rows]] {
    lappend channels [expr {($floor + [to_um $bottom]) / 2}]
    set floor [to_um [dict get $bank_rows $bottom]]
  }
  lappend channels [expr {($floor + $core_y1) / 2}]
  set grid_rows [lindex $channels 0]
  foreach lower [lrange $channels 0 end-1] upper [lrange $channels 1 end] {
    lappend grid_rows [expr {($lower + $upper) / 2}] $upper
  }

  # grid points, those that need no move first
  set points {}
  set row 0
  foreach y $grid_rows {
    for {set column [expr {$row % 2}]} {$column <= 2 * $columns} {incr column 2} {
      set x [expr {$core_x0 + $::spare_edge_inset + $column * $pitch / 2}]
      set spot [spare_spot $x $y $::spare_move_reach]
      if {$spot ne ""} {
        lappend points [list [lindex $spot 0] $column $row $x $y]
      }
    }
    incr row
  }

  set groups {}
  set cells 0
  foreach point [lsort -real -index 0 $points] {
    lassign $point distance column row x y
    set spot [spare_spot $x $y $::spare_move_reach]
    if {$spot eq ""} {
      continue
    }
    lassign [spare_centre [lindex $spot 3]] centre_x centre_y
    set near 0
    foreach group $groups {
      if {hypot([lindex $group 2] - $centre_x, [lindex $group 3] - $centre_y) < $::spare_merge_distance} {
        set near 1
      }
    }
    if {$near} {
      continue
    }
    incr cells [spare_group $column $row [lindex $spot 3]]
    lappend groups [list $column $row $centre_x $centre_y [lindex $spot 0] grid]
  }

  # Sites are sampled every 5 um, so the groups are placed for 2.5 um less
  # than the reach.
  set ::spare_bins [spare_samples]
  foreach group $groups {
    spare_cover [lindex $group 2] [lindex $group 3]
  }
  set target [expr {$::spare_reach - $::spare_sample_pitch / 2}]
  while {[lindex [set worst [spare_farthest]] 2] > $target} {
    lassign $worst x y
    set spot [spare_spot $x $y 1000.0]
    if {$spot eq ""} {
      error [format "no place for a spare group near %.1f %.1f" $x $y]
    }
    lassign [spare_centre [lindex $spot 3]] centre_x centre_y
    set used [lmap group $groups {list [lindex $group 0] [lindex $group 1]}]
    set best ""
    set row 0
    foreach grid_y $grid_rows {
      for {set column 0} {$column <= 2 * $columns} {incr column} {
        set grid_x [expr {$core_x0 + $::spare_edge_inset + $column * $pitch / 2}]
        set distance [expr {hypot($grid_x - $centre_x, $grid_y - $centre_y)}]
        if {[lsearch -exact $used [list $column $row]] < 0 && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $column $row]
        }
      }
      incr row
    }
    lassign $best distance column row
    incr cells [spare_group $column $row [lindex $spot 3]]
    lappend groups [list $column $row $centre_x $centre_y [lindex $spot 0] added]
    spare_cover $centre_x $centre_y
  }
  global_connect

  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
  }
  set out [open $report_file w]
  puts $out "column row x y moved placement"
  foreach group $groups {
    puts $out [format "%d %d %.1f %.1f %.1f %s" {*}$group]
  }
  close $out
  set added [llength [lsearch -all -index 5 $groups added]]
  puts [format "spares: %d groups (%d on the grid, %d added), %d cells, %.0f um2, farthest row site %.1f um" \
    [llength $groups] [expr {[llength $groups] - $added}] $added $cells $area [lindex [spare_farthest] 2]]
  puts [format "spares: grid columns %.1f um apart, rows at %s um" $pitch [join [lmap y $grid_rows {format %.1f $y}] " "]]
}
