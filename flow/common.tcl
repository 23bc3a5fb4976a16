# Libraries, stage databases and the scan cell map, shared by the stage scripts

set flow_dir [file dirname [info script]]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

# Placement times the slow corner alone. From the clock tree on, a stage sets
# both_corners before it sources this file, and times ss and ff together.
if {[info exists both_corners]} {
  define_corners ss_100C_1v60 ff_n40C_1v95
  read_liberty -corner ss_100C_1v60 $::env(CELL_LIB_SLOW)
  read_liberty -corner ff_n40C_1v95 $::env(CELL_LIB_FAST)
  foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner ss_100C_1v60 $lib
    read_liberty -corner ff_n40C_1v95 $lib
  }
} else {
  read_liberty $::env(CELL_LIB_SLOW)
  foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
  }
}

# the layout tool's own repair steps
source $::env(PNR_HOOKS)

set design honfleur_cte
set results $::env(RESULTS_DIR)

proc load_stage {name} {
  read_db [file join $::results $name.odb]
}

proc save_stage {name} {
  write_db [file join $::results $name.odb]
  write_def [file join $::results $name.def]
}

# Scan twin of a flop master, or "" for any other cell. Every flop of the
# netlist must have one, so an unknown flop stops the flow.
proc scan_twin {master_name} {
  set twins {dfrtp sdfrtp dfxtp sdfxtp dfstp sdfstp dfrtn sdfrtn}
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} $master_name -> kind drive]} {
    return ""
  }
  if {[dict exists $twins $kind]} {
    return sky130_fd_sc_hd__[dict get $twins $kind]_$drive
  }
  if {[regexp {^e?df} $kind]} {
    error "flop $master_name has no scan twin in the flow's map"
  }
  return ""
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Core area outside the macros and their halos, in um2 (halos never overlap)
proc free_area {halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set lx [expr {max([to_um [$box xMin]] - $halo, [to_um [$core xMin]])}]
    set ly [expr {max([to_um [$box yMin]] - $halo, [to_um [$core yMin]])}]
    set ux [expr {min([to_um [$box xMax]] + $halo, [to_um [$core xMax]])}]
    set uy [expr {min([to_um [$box yMax]] + $halo, [to_um [$core yMax]])}]
    set area [expr {$area - ($ux - $lx) * ($uy - $ly)}]
  }
  return $area
}

# Standard-cell area, taps included, in um2
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
  }
  return $area
}

# Worst setup and hold slack and setup TNS of each corner, on the parasitics
# at hand, as lines of a stage's timing report
proc corner_timing {} {
  set lines {}
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    lappend lines [format "%-14s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %8.3f ns" $corner \
      [worst_negative_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_negative_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  return $lines
}

# Worst launch slack of the pins' cells
proc launch_slack {pins} {
  set launch 1e9
  foreach pin $pins {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack]} {
        set launch [expr {min($launch, $slack)}]
      }
    }
  }
  return $launch
}

# Load pins of a path from its endpoint back to the first cell after its
# startpoint
proc path_load_pins {path} {
  set pins {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
      set pins [linsert $pins 0 [get_full_name $pin]]
    }
  }
  return $pins
}

# The first of the pins with the setup room (worst setup slack through the pin), or "" where none has it
proc branch_pin {pins room} {
  foreach pin $pins {
    if {[get_property [get_pins $pin] slack_max] >= $room} {
      return $pin
    }
  }
  return ""
}

# Pins that take a hold delay cell: for each endpoint under the hold margin,
# ports aside, the load pin of its short path nearest the endpoint that has
# the setup room. Returns the pins, how many of them lie ahead of their
# endpoint, and the endpoints without room.
proc hold_branch_pins {margin room} {
  set pins {}
  set moved 0
  set no_room {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} {
      continue
    }
    set pin [branch_pin [path_load_pins $path] $room]
    if {$pin eq ""} {
      lappend no_room [get_full_name $endpoint]
    } elseif {[lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
      if {$pin ne [get_full_name $endpoint]} {
        incr moved
      }
    }
  }
  return [list $pins $moved $no_room]
}

# One extraction for each corner, max rules for ss and min rules for ff, by
# the extractor that sign-off runs, from the layout written as DEF. The
# router's own extraction read release 1.0's worst setup path 0.10 ns better
# than sign-off did, and its core_clk tree 0.3 ns earlier, so every stage
# from the repair stage on times the layout as sign-off will.
proc extract_corners {stem} {
  set def [file join $::results ${stem}_extract.def]
  write_def $def
  set runs {}
  foreach corner {ss_100C_1v60 ff_n40C_1v95} rules [list $::env(RC_RULES_SLOW) $::env(RC_RULES_FAST)] {
    set spef [file join $::results ${stem}_$corner.spef]
    file delete $spef
    set log [file join $::results logs extract_${stem}_$corner.log]
    lappend runs "EXTRACT_DEF=$def EXTRACT_CORNER=$corner EXTRACT_RULES=$rules EXTRACT_SPEF=$spef\
      openroad -no_splash -exit [file join $::flow_dir extract.tcl] > $log 2>&1 &"
  }
  exec sh -c "[join $runs "\n"]\nwait"
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    set spef [file join $::results ${stem}_$corner.spef]
    if {![file exists $spef]} {
      error "extraction of $stem at $corner wrote no parasitics, see [file join $::results logs extract_${stem}_$corner.log]"
    }
    read_spef -corner $corner $spef
  }
  file delete $def
}

# Nets of recovery paths and of set_max_delay paths (the reset ports' and the
# clock crossings') with under 1.0 ns of slack at ss are held from the slew
# and coupling repair of the ECO and closing stages, unless a net is over its
# slew or load limit. Buffers that this repair put on the reset paths cost up
# to 2 ns in trials of release 1.4, which sizing could not take back. The
# held nets are set free by the caller after the repair.
proc hold_timed_paths {stage} {
  set over {}
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  foreach line [split [sta::redirect_string_end] \n] {
    if {[string match *VIOLATED* $line]} {
      set pin [get_pins -quiet [lindex $line 0]]
      if {$pin ne ""} {
        dict set over [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  set held {}
  set counts {}
  foreach group [list asynchronous {path delay}] {
    if {[lsearch -exact [sta::path_group_names] $group] < 0} {
      error "$stage: no path group '$group' to hold"
    }
    set count 0
    foreach path [find_timing_paths -path_delay max -path_group [list $group] -slack_max 1.0 -group_path_count 1000 \
        -endpoint_path_count 1 -scenes ss_100C_1v60] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          set net [get_nets -quiet -of_objects [get_ports [get_full_name $pin]]]
        } else {
          set net [get_nets -quiet -of_objects $pin]
        }
        if {$net eq "" || [dict exists $held [get_full_name $net]] || [dict exists $over [get_full_name $net]]} {
          continue
        }
        set odb_net [[ord::get_db_block] findNet [get_full_name $net]]
        if {$odb_net eq "NULL" || [$odb_net isDoNotTouch]} {
          continue
        }
        dict set held [get_full_name $net] 1
        incr count
      }
    }
    lappend counts "$count of group $group"
  }
  foreach name [dict keys $held] {
    set_dont_touch $name
  }
  puts "$stage: [dict size $held] nets of recovery and max-delay paths under 1.0 ns of slack held from slew and coupling\
    repair: [join $counts {, }]"
  return [dict keys $held]
}

# The nets of the reset, test control and scan enable trees, held as built
# since placement, are set free for routed repair, which may then buffer a
# tree net that switching neighbours could flip. Their paths keep about half
# of their bounds, so a buffer cannot break them. The tree buffers stay held:
# set free in a trial, they were sized down to buf_1 and chained for slew,
# and readout's local stage kept 0.47 ns of recovery slack of the 5.8 ns
# that it had. Returns how many nets.
proc release_trees {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_tree_[0-9]+_[0-9]+$} [$inst getName]] && [$inst isDoNotTouch]} {
      foreach pin {A X} {
        set net [[$inst findITerm $pin] getNet]
        if {[$net isDoNotTouch]} {
          $net setDoNotTouch 0
          incr count
        }
      }
    }
  }
  return $count
}

# Endpoint kinds by cell family: scan data, functional data, SRAM inputs and
# the few other pins with a hold check, for the shift hold step and the shift
# padding report
set pin_kinds {
  flop {D D SCD SCD SCE other RESET_B other SET_B other}
  latch {D other}
  gate {GATE other SCE other}
}
proc pin_kind {pin} {
  set master [get_property [get_property $pin instance] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[regexp {^sky130_sram_} $master]} {
    return SRAM
  }
  foreach {family pattern} {flop {^sky130_fd_sc_hd__s?df} latch {^sky130_fd_sc_hd__dlx} gate {^sky130_fd_sc_hd__sdlclkp}} {
    if {[regexp $pattern $master] && [dict exists $::pin_kinds $family $name]} {
      return [dict get $::pin_kinds $family $name]
    }
  }
  error "[get_full_name $pin] ($master) is of no known pin kind"
}

# Instances and their cells, to tell whether a repair changed the layout
proc layout_signature {} {
  return [join [lmap inst [[ord::get_db_block] getInsts] {list [$inst getName] [[$inst getMaster] getName]}] \n]
}

# Counts of a coupling analysis as the logs and the route check give them
proc coupling_text {counts} {
  set text "[dict get $counts found] nets found at risk, [dict get $counts left] left at risk"
  if {[dict get $counts left] > 0} {
    lassign [dict get $counts worst] net share
    append text " (worst $net, $share of the supply)"
  }
  return $text
}

# Free row space takes decap cells, and fill cells only what no decap cell
# fits. A decap cell that abuts the tie cell or the smallest and2 breaks the
# npc spacing rule there, as other cells do, so plain fill cells take its
# place. Returns the number of decap cells so replaced.
proc fill_rows {} {
  filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  set db [ord::get_db]
  set block [ord::get_db_block]
  set by_left {}
  set by_right {}
  foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict set by_left [list [$box yMin] [$box xMin]] $inst
      dict set by_right [list [$box yMin] [$box xMax]] $inst
    }
  }
  set decaps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}} {
      continue
    }
    set box [$inst getBBox]
    foreach {table x} [list $by_left [$box xMax] $by_right [$box xMin]] {
      if {[dict exists $table [list [$box yMin] $x]]} {
        set decap [dict get $table [list [$box yMin] $x]]
        dict set decaps [$decap getName] $decap
      }
    }
  }
  set fills {}
  foreach width {8 4 2 1} {
    lappend fills $width [$db findMaster sky130_fd_sc_hd__fill_$width]
  }
  dict for {name decap} $decaps {
    set sites [expr {[[$decap getMaster] getWidth] / [[$db findMaster sky130_fd_sc_hd__fill_1] getWidth]}]
    lassign [$decap getLocation] x y
    set orient [$decap getOrient]
    odb::dbInst_destroy $decap
    set index 0
    foreach {width master} $fills {
      while {$sites >= $width} {
        set fill [odb::dbInst_create $block $master ${name}_fill_$index]
        $fill setOrient $orient
        $fill setLocation $x $y
        $fill setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        set sites [expr {$sites - $width}]
        incr index
      }
    }
  }
  global_connect
  return [dict size $decaps]
}

# Router markers and antenna violations of the routed design, each with its
# report under the stage's name
proc route_checks {stem} {
  set drc_report [file join $::results reports ${stem}_drc.rpt]
  detailed_route -check_only -output_drc $drc_report -verbose 0
  set file [open $drc_report]
  set markers [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
  return [list $markers [check_antennas -report_file [file join $::results reports ${stem}_antenna.rpt]]]
}

# Antenna repair over every net. Clock and reset tree nets carry dont_touch,
# which would keep diodes off them, so it is lifted for a pass by diodes
# alone; a full pass, which may add repeaters, then leaves those nets as they
# are.
proc repair_all_antennas {args} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  set diodes [repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only]
  foreach net $held {
    $net setDoNotTouch 1
  }
  if {"-diode_only" ni $args} {
    set diodes [concat $diodes [repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 {*}$args]]
  }
  return $diodes
}

# An input pin moved to another net, its cell's dont_touch lifted for the move
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# A new cell in front of one input pin, at the pin's cell, on a new net of the
# same kind as the pin's; the pin's net keeps its dont_touch
proc insert_in_front {input master_name name net_name} {
  set block [ord::get_db_block]
  set upper [$input getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType [$upper getSigType]
  set held [$upper isDoNotTouch]
  $upper setDoNotTouch 0
  move_pin $input $net
  [$cell findITerm A] connect $upper
  [$cell findITerm X] connect $net
  $upper setDoNotTouch $held
  $cell setLocation {*}[[$input getInst] getLocation]
  $cell setPlacementStatus PLACED
  return $cell
}

# Place of a pin in um, or of its instance where the pin has no shape
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [to_um $x] [to_um $y]]
}

# Items {x y payload} cut into count groups of equal size, each cut across
# the longer side of the items' box
proc split_even {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set cut [expr {max(1, round(double([llength $sorted]) * $first / $count))}]
  return [concat [split_even [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_even [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Items {x y payload} cut into groups of at most most items within span um:
# as many groups as the count needs, each cut across the longer side in
# proportion, and groups that still span too far cut in two again.
proc split_groups {items most {span 1e9}} {
  return [split_by_span [split_even $items [expr {([llength $items] + $most - 1) / $most}]] $span]
}

proc split_by_span {groups span} {
  set result {}
  foreach group $groups {
    if {[llength $group] > 1 && [box_side $group] > $span} {
      set result [concat $result [split_by_span [split_even $group 2] $span]]
    } else {
      lappend result $group
    }
  }
  return $result
}

proc box_side {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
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

# Input pins that a net reaches through the buffers that repair put on it;
# the pins are disconnected, and the buffers and their nets removed. Returns
# the pins and the count of buffers removed.
proc take_loads {net} {
  set loads {}
  set buffers {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(buf|bufbuf|clkbuf)_} [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend next [[$inst findITerm X] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set frontier $next
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return [list $loads [llength $buffers]]
}

# Antenna repair and detailed routing in turn, at most three rounds, until a
# repair adds nothing; repair_args go to the repair, route_args to the router
proc repair_antennas_and_route {repair_args route_args} {
  for {set round 1} {$round <= 3} {incr round} {
    if {[llength [repair_all_antennas {*}$repair_args]] == 0} {
      break
    }
    detailed_placement
    check_placement
    detailed_route {*}$route_args
  }
}
