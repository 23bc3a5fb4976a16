# Balance on the routed design: delay cells at the early core_clk leaves and gate copies, lane pins centred again

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
load_stage 7_repair

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_extraction_rules_file $::env(RC_RULES_SLOW)
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  read_spef -corner $corner [file join $results 7_repair_$corner.spef]
}

set db [ord::get_db]
set block [ord::get_db_block]
set reports [file join $results reports]
file mkdir $reports
set started [clock seconds]
set summary {}

# The sinks are those of the clock report: register and macro clock pins on
# core_clk, less the fclk and apb_clk flops behind the test clock muxes.
set others {}
foreach clock {fclk apb_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set others [get_full_name $pin] 1
  }
}
set sinks {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {![dict exists $others [get_full_name $pin]]} {
    dict set sinks [get_full_name $pin] 1
  }
}

# Late arrival at ss of every sink, grouped by the tree cell that drives its
# clock pin: a leaf buffer or a gate copy. Every sink must be found below one.
proc driver_spans {} {
  global block sinks
  set spans [dict create]
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {__(clkbuf|sdlclkp)_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {![dict exists $sinks [get_full_name $pin]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      set launch [launch_slack [list $pin]]
      set name [$inst getName]
      if {![dict exists $spans $name]} {
        dict set spans $name [list $arrival $arrival $launch]
      }
      lassign [dict get $spans $name] low high least
      dict set spans $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [expr {min($least, $launch)}]]
      incr found
    }
  }
  if {$found != [dict size $sinks]} {
    error "found $found of [dict size $sinks] core_clk sinks below leaves and gate copies"
  }
  return $spans
}

proc spread_line {label spans} {
  set lows [lmap span [dict values $spans] {lindex $span 0}]
  set highs [lmap span [dict values $spans] {lindex $span 1}]
  set earliest [tcl::mathfunc::min {*}$lows]
  set latest [tcl::mathfunc::max {*}$highs]
  return [format "%-22s earliest %.3f ns  latest %.3f ns  skew %.3f ns" $label $earliest $latest \
    [expr {$latest - $earliest}]]
}

# Delay that each cell adds in front of a leaf at ss with the late derate,
# from the kit's tables at a light load, less what the leaf gains from the
# sharper slew that the cell gives it. Cells of drive 2 and 4 keep near it
# where legalization has to put them some way off. The smallest serves
# leaves with little room: release 1.1's earliest leaf had setup room for
# 0.27 ns and was held, and a trial tree held 426 leaves that needed under
# 0.1 ns, since every larger cell would have brought them too near the latest.
set delay_cells {0.95 sky130_fd_sc_hd__clkdlybuf4s50_2 0.58 sky130_fd_sc_hd__clkdlybuf4s25_2
  0.42 sky130_fd_sc_hd__clkdlybuf4s18_2 0.30 sky130_fd_sc_hd__clkbuf_4 0.22 sky130_fd_sc_hd__clkbuf_2}

# Every sink should arrive within a window under the latest sink as the tree
# was routed, 0.1 ns inside the skew limit of 0.7 ns for what the tables
# miss. A driver whose sinks come early gets the cell that brings its
# earliest sink 40% of the way into the room between the window's start and
# the latest, and never a cell that would bring its latest sink within
# 0.35 ns of the latest: with the extractor that sign-off runs, a cell in
# front of a gate copy added up to 0.3 ns more than the tables, and margins
# of 0.05 and 0.2 ns let the latest sink move out by 0.08 and 0.09 ns. The
# cell also delays what its registers launch, so it must leave those paths
# a setup margin. The flow's extraction has read the worst setup paths within
# 0.01 ns of sign-off's since release 1.1, so 0.1 ns suffices; at 0.15 ns a
# register bus leaf with 0.36 ns of launch slack was held in release 1.3's
# first trial, since the smallest cell adds 0.22 ns. trig_out keeps its port
# buffer: sign-off fails a port that meets logic with no buffer between, as a
# trial that took it out showed.
set window 0.6
set latest_margin 0.35
set setup_margin 0.1
set balance_cells {}
set spans [driver_spans]
set latest [tcl::mathfunc::max {*}[lmap span [dict values $spans] {lindex $span 1}]]
lappend summary [spread_line "before the balance" $spans]
puts "balance: [lindex $summary end]"

# The delay cells behind each lane pin were chosen on the placement's
# estimates, before the fclk tree was routed, and pins came out up to 0.5 ns
# off centre on the routed layout. Each pin's chain of delay cells is
# shortened, made smaller or lengthened until its shift (half its setup less
# half its hold margin at ss, averaged over its capture edges) is within
# 0.08 ns of a common aim. The aim is
# even margins, or the lowest shift of a pin without delay cells, which can
# only go lower, but no lower than -0.3 ns. A cell in place counts at its
# delay on the routed layout, a new one at its delay at ss from the kit's
# tables at a light load, with the late derate. The cell of 0.86 ns fills the
# step between the two gates, without which a pin with two 1.26 ns cells stood
# 0.29 ns from the aim, since every edit overshot it.
set lane_cells {1.26 sky130_fd_sc_hd__dlygate4sd3_1 0.86 sky130_fd_sc_hd__clkdlybuf4s50_1 0.58 sky130_fd_sc_hd__dlygate4sd1_1
  0.29 sky130_fd_sc_hd__buf_1}
set lane_ports [lmap port [concat [get_ports lane_data*] [get_ports lane_hs_active*]] {get_full_name $port}]
set lane_added 0

# Shift of a lane pin: for each fclk edge that captures it, half its setup
# less half its hold margin at ss, averaged over the edges
proc lane_shift {port} {
  set margins {}
  foreach delay {max min} {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay $delay -scenes ss_100C_1v60 \
        -group_path_count 64 -endpoint_path_count 8] {
      set edge [[$path target_clk_edge] transition]
      set slack [get_property $path slack]
      if {![dict exists $margins $edge $delay] || $slack < [dict get $margins $edge $delay]} {
        dict set margins $edge $delay $slack
      }
    }
  }
  if {[dict size $margins] == 0} {
    error "no path from $port at ss"
  }
  set sum 0.0
  dict for {edge slack} $margins {
    set sum [expr {$sum + ([dict get $slack max] - [dict get $slack min]) / 2}]
  }
  return [expr {$sum / [dict size $margins]}]
}

# A pin whose net reaches its capture flops with no cell between. A repair
# cell at the pin hides the delay chain behind it, and such a pin must not
# set the aim.
proc lane_bare {port} {
  global block
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential] \
        && ![string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Delay cells behind a lane pin, from the pin on
proc lane_chain {port} {
  global block
  set cells {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match lane_delay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $cells
    }
    lappend cells $next
    set net [[$next findITerm X] getNet]
  }
}

# The change to a pin's chain that brings its shift nearest zero: add a
# cell, remove one, or give one a smaller master and perhaps add another,
# since a pin with two 1.26 ns cells can need less than any one swap takes off
proc lane_edit {port shift aim} {
  global lane_cells
  set best [list $shift keep]
  set options {}
  if {$shift > $aim} {
    foreach {delay master} $lane_cells {
      lappend options [list [expr {$shift - $delay}] add $master]
    }
  } else {
    foreach cell [lane_chain $port] {
      set table [dict get [lreverse $lane_cells] [[$cell getMaster] getName]]
      set delay [expr {[get_property [get_pins [$cell getName]/X] arrival_max_rise] \
        - [get_property [get_pins [$cell getName]/A] arrival_max_rise]}]
      lappend options [list [expr {$shift + $delay}] remove $cell]
      foreach {smaller master} $lane_cells {
        if {$smaller < $table} {
          set swapped [expr {$shift + $delay * (1 - $smaller / $table)}]
          lappend options [list $swapped swap $cell $master]
          foreach {added extra} $lane_cells {
            lappend options [list [expr {$swapped - $added}] swapadd $cell $master $extra]
          }
        }
      }
    }
  }
  foreach option $options {
    if {abs([lindex $option 0] - $aim) < abs([lindex $best 0] - $aim) - 0.04} {
      set best $option
    }
  }
  return [lrange $best 1 end]
}

# A delay cell at a lane pin, ahead of its chain
proc lane_add {port master_name} {
  global block db lane_added
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else {continue}}]
  set cell [odb::dbInst_create $block [$db findMaster $master_name] lane_delay_routed_$lane_added]
  set delayed [odb::dbNet_create $block lane_delay_routed_${lane_added}_out]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  foreach iterm $loads {
    move_pin $iterm $delayed
  }
  $cell setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $cell setPlacementStatus PLACED
  incr lane_added
}

# Edits on the routed layout: every placed cell is locked, so that only new
# and resized cells move in legalization, then the touched nets are routed
# again, antennas mended, the rows filled and the layout extracted.
proc start_edits {} {
  global block placed
  remove_fillers
  global_route -start_incremental
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
}

proc end_edits {} {
  global placed reports
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met5 \
    -output_drc [file join $reports 7_balance_drc.rpt]
  repair_antennas_and_route -diode_only \
    [list -bottom_routing_layer met1 -top_routing_layer met5 -output_drc [file join $reports 7_balance_drc.rpt]]
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
  check_placement
  extract_corners 7_balance
}

# The delay cell for sinks from low to high ns whose registers launch with
# the given setup slack, or "" where none fits
proc balance_cell {low high launch} {
  global latest window latest_margin setup_margin delay_cells
  set need [expr {$latest - $window - $low}]
  set room [expr {min($latest - $latest_margin - $high, $launch - $setup_margin)}]
  set aim [expr {$need + 0.4 * max(0.0, $room - $need)}]
  set best ""
  foreach {delay master} $delay_cells {
    if {$delay <= $room && ($best eq "" || abs($delay - $aim) < abs([lindex $best 0] - $aim))} {
      set best [list $delay $master]
    }
  }
  return [lindex $best 1]
}

# The cell that drives a clock cell's input, or ""
proc cell_above {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  set above ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set above [$iterm getInst]
    }
  }
  return $above
}

# The first-level trunk buffer above a leaf or gate copy, through the delay
# cells of earlier rounds, or ""
proc first_level {driver} {
  global block
  set inst [$block findInst $driver]
  while {1} {
    set above [cell_above $inst]
    if {$above eq ""} {
      return ""
    }
    if {[string match clock_trunk_1_* [$above getName]]} {
      return [$above getName]
    }
    if {![string match clock_routed_balance_* [$above getName]]} {
      return ""
    }
    set inst $above
  }
}

# The first-level buffer that a port step edit belongs to
proc first_level_or_self {inst} {
  if {[string match clock_trunk_1_* [$inst getName]]} {
    return [$inst getName]
  }
  return [first_level [$inst getName]]
}

# A clock cell of the tree given another size; the cells stay held from repair
proc swap_held {inst master_name} {
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  $inst setDoNotTouch 1
}

# Leaves by load again, on the extracted parasitics, with the bounds of the
# clock tree stage, whose global route saw less wire than the router laid.
# The load is read at ss, whose extraction rules give more wire capacitance
# than tt's. A leaf over its bound takes the size that its load allows; a
# leaf under the bound of a smaller size takes it, unless its latest sink
# lies within 0.15 ns of the latest or its registers launch with under 0.2 ns
# of setup slack. A leaf near the latest is not sized up for that alone: a
# trial that gave 15 such leaves their clkbuf_16 back loaded their
# first-level buffers and moved the latest sink out by 0.065 ns.
set leaf_sizes {0.030 sky130_fd_sc_hd__clkbuf_4 0.060 sky130_fd_sc_hd__clkbuf_8 1e9 sky130_fd_sc_hd__clkbuf_16}
set leaf_guard 0.15
set leaf_launch 0.2
set resized {}
dict for {driver span} $spans {
  if {![string match clock_leaf_* $driver]} {
    continue
  }
  lassign $span low high launch
  set inst [$block findInst $driver]
  set load [expr {[sta::Net_capacitance [get_nets [[[$inst findITerm X] getNet] getName]] [sta::cmd_scene] max] * 1e12}]
  set current [[$inst getMaster] getName]
  foreach {most master} $leaf_sizes {
    if {$load <= $most} {
      set fit $master
      break
    }
  }
  set order [lmap {most master} $leaf_sizes {set master}]
  if {[lsearch $order $current] < [lsearch $order $fit]} {
    lappend resized [list $inst $fit]
  } elseif {[lsearch $order $current] > [lsearch $order $fit] && $high <= $latest - $leaf_guard && $launch >= $leaf_launch} {
    lappend resized [list $inst $fit]
  }
}
set sizes [dict create]
foreach item $resized {
  dict incr sizes [lindex $item 1]
}
puts "balance: leaves resized on the extracted parasitics: [llength $resized] $sizes"
lappend summary "leaf sizes             [llength $resized] leaves resized $sizes"
if {[llength $resized] > 0} {
  start_edits
  foreach item $resized {
    lassign $item inst size
    swap_held $inst $size
    $inst setPlacementStatus PLACED
  }
  end_edits
  set spans [driver_spans]
  set latest [tcl::mathfunc::max {*}[lmap span [dict values $spans] {lindex $span 1}]]
  lappend summary [spread_line "after the leaf sizes" $spans]
  puts "balance: [lindex $summary end]"
}

# The port registers' leaf is held early by the output budgets, closer to
# their bound than the smallest delay cell allows. Other sizes of the
# first-level buffer above it and of the port leaves themselves, with or
# without a small buffer in front of that first level, move it in steps of a
# few hundredths of a ns: the choice that brings its earliest sink nearest
# 0.68 ns under the latest is taken, if every register below still launches
# with the setup margin and no sink comes within 0.35 ns of the latest. Each
# choice is timed in place on the extracted parasitics and put back; it is
# made again in every round and once after the last, as the cells that a
# round puts in front of the branch's other loads lighten the branch. Sizes
# alone left the leaf 0.04 ns short of the window or 0.1 ns past the launch
# margin in a trial.
set port_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set port_leaf_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
set port_fronts {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}

# A cell put in front of a pin by insert_in_front, taken out again
proc remove_front {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  set held [$input isDoNotTouch]
  $input setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $cell} {
      move_pin $iterm $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  $input setDoNotTouch $held
}

proc port_step {} {
  global spans block latest setup_margin latest_margin port_sizes port_leaf_sizes port_fronts
  set edits {}
  set port_branches [lsort -unique [lmap driver [dict keys $spans] {
    if {[string match clock_port_leaf_* $driver] && [first_level $driver] ne ""} {first_level $driver} else {continue}}]]
  foreach branch $port_branches {
    set inst [$block findInst $branch]
    set drivers [lmap driver [dict keys $spans] {if {[first_level $driver] eq $branch} {set driver} else {continue}}]
    set leaves [lmap driver $drivers {if {[string match clock_port_leaf_* $driver]} {$block findInst $driver} else {continue}}]
    set sinks_below {}
    foreach driver $drivers {
      set output [[$block findInst $driver] findITerm X]
      if {$output eq "NULL"} {
        set output [[$block findInst $driver] findITerm GCLK]
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks_below [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    # A front cell already put in by an earlier round stays.
    set fronts [list ""]
    set above [[[$inst findITerm A] getNet] getITerms]
    set has_front 0
    foreach iterm $above {
      if {[$iterm isOutputSignal] && [string match clock_routed_balance_* [[$iterm getInst] getName]]} {
        set has_front 1
      }
    }
    if {!$has_front && ![dict exists $::barred $branch]} {
      set fronts [concat $fronts $port_fronts]
    }
    set originals [lmap cell [concat [list $inst] $leaves] {[$cell getMaster] getName}]
    set best ""
    set best_gap 1e9
    foreach front $fronts {
      if {$front ne "" && $best_gap <= 0.02} {
        continue
      }
      set trial ""
      if {$front ne ""} {
        set trial [insert_in_front [$inst findITerm A] $front clock_port_trial clock_port_trial_clk]
      }
      foreach size $port_sizes {
        foreach leaf_size $port_leaf_sizes {
          swap_held $inst $size
          foreach leaf $leaves {
            swap_held $leaf $leaf_size
          }
          set arrivals [lmap pin $sinks_below {get_property $pin arrival_max_rise}]
          set launch [launch_slack $sinks_below]
          set low [tcl::mathfunc::min {*}$arrivals]
          set high [tcl::mathfunc::max {*}$arrivals]
          puts [format "balance: port branch %s as %s, leaves %s, front %s, sinks %.3f to %.3f ns, launch slack %.3f ns" \
            $branch [string range $size 17 end] [string range $leaf_size 17 end] \
            [expr {$front eq "" ? "none" : [string range $front 17 end]}] $low $high $launch]
          set gap [expr {abs($latest - 0.68 - $low)}]
          if {$launch >= $setup_margin && $high <= $latest - $latest_margin && $gap < $best_gap} {
            set best [list $front [concat [list $size] [lrepeat [llength $leaves] $leaf_size]]]
            set best_gap $gap
          }
        }
      }
      if {$trial ne ""} {
        remove_front $trial
      }
    }
    foreach cell [concat [list $inst] $leaves] original $originals {
      swap_held $cell $original
    }
    if {$best ne ""} {
      lassign $best front sizes
      foreach cell [concat [list $inst] $leaves] original $originals size $sizes {
        if {$size ne $original} {
          lappend edits [list swap $cell $size]
        }
      }
      if {$front ne ""} {
        lappend edits [list front $inst $front]
      }
    }
  }
  return $edits
}

# A port step edit: a new size, or a cell in front of the first level
proc port_edit {edit} {
  global balance_cells
  lassign $edit kind inst value
  if {$kind eq "swap"} {
    swap_held $inst $value
    $inst setPlacementStatus PLACED
  } else {
    set name clock_routed_balance_[llength $balance_cells]
    insert_in_front [$inst findITerm A] $value $name ${name}_clk
    lappend balance_cells $name
  }
}


# A round's cell comes out again, and the pin that it drives takes no cell
# in later rounds, if a sink below it now comes later than the latest sink
# before the rounds. The tables time a cell beside its pin, and legalization
# puts some far off where the rows are full: in release 1.6 a cell moved
# 135 um added 0.67 ns in front of a gate copy of three sinks, which became
# the latest by 0.2 ns and set the insertion delay and the skew. Taking out
# every cell over 20 um from its pin instead took 29 and 87 cells of two
# rounds and left their early leaves unslowed, 0.94 ns of skew.
set barred [dict create]
# names stay taken, so new cells never reuse one
set removed_cells {}

# The routed balance cells in front of a driver's clock input, through one
# another
proc cells_in_front {inst} {
  set cells {}
  while {1} {
    set above [cell_above $inst]
    if {$above eq "" || ![string match clock_routed_balance_* [$above getName]]} {
      return $cells
    }
    lappend cells [$above getName]
    set inst $above
  }
}

proc take_back {round_cells} {
  global block spans latest barred removed_cells summary
  set taken [dict create]
  dict for {driver span} $spans {
    if {[lindex $span 1] <= $latest} {
      continue
    }
    set inst [$block findInst $driver]
    set path [cells_in_front $inst]
    set branch [first_level $driver]
    if {$branch ne ""} {
      set path [concat $path [cells_in_front [$block findInst $branch]]]
    }
    foreach name $path {
      if {$name in $round_cells && ![dict exists $taken $name]} {
        set target [lindex [lmap iterm [[[[$block findInst $name] findITerm X] getNet] getITerms] {
          if {[$iterm isInputSignal]} {[$iterm getInst] getName} else {continue}}] 0]
        dict set taken $name $target
        puts [format "balance: %s in front of %s, whose sinks now end at %.3f ns past the latest %.3f ns, taken out" \
          $name $target [lindex $span 1] $latest]
      }
    }
  }
  if {[dict size $taken] == 0} {
    return
  }
  start_edits
  dict for {name target} $taken {
    set cell [$block findInst $name]
    set ::placed [lsearch -all -inline -not -exact $::placed $cell]
    remove_front $cell
    lappend removed_cells $name
    dict set barred $target 1
  }
  end_edits
  set spans [driver_spans]
  lappend summary [spread_line "[dict size $taken] cells taken out" $spans]
  puts "balance: [lindex $summary end]"
}

for {set round 1} {$round <= 3} {incr round} {
  set edits {}
  set held 0

  # A first-level branch whose leaves and gate copies all come early takes
  # one cell in front of its buffer. Release 1.3 put a cell in front of each
  # of 1,155 early leaves and gate copies, 7.4 mW of the clock power at the
  # workload, most of them under branches that were early as a whole.
  set branches [dict create]
  dict for {driver span} $spans {
    dict lappend branches [first_level $driver] $driver
  }
  set branch_edits 0
  set handled [dict create]
  set port_edits [port_step]
  set resized_branches [lmap edit $port_edits {first_level_or_self [lindex $edit 1]}]
  dict for {branch drivers} $branches {
    if {$branch eq "" || [dict exists $barred $branch]} {
      continue
    }
    if {$branch in $resized_branches} {
      foreach driver $drivers {
        dict set handled $driver 1e9
      }
      continue
    }
    set lows [lmap driver $drivers {lindex [dict get $spans $driver] 0}]
    set highs [lmap driver $drivers {lindex [dict get $spans $driver] 1}]
    set launches [lmap driver $drivers {lindex [dict get $spans $driver] 2}]
    if {[tcl::mathfunc::max {*}$lows] >= $latest - $window} {
      continue
    }
    set master [balance_cell [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
      [tcl::mathfunc::min {*}$launches]]
    if {$master ne ""} {
      lappend edits [list $branch $master]
      incr branch_edits
      set delay [dict get [lreverse $delay_cells] $master]
      foreach driver $drivers {
        dict set handled $driver $delay
      }
    }
  }

  # Drivers that the branch's cell leaves early take a cell of their own in
  # the same round, counted from after the branch's cell.
  dict for {driver span} $spans {
    lassign $span low high launch
    set ahead 0.0
    if {[dict exists $handled $driver]} {
      set ahead [dict get $handled $driver]
    }
    if {$ahead >= 1e9 || $latest - $window - $low - $ahead <= 0 || [dict exists $barred $driver]} {
      continue
    }
    set master [balance_cell [expr {$low + $ahead}] [expr {$high + $ahead}] [expr {$launch - $ahead}]]
    if {$master eq ""} {
      incr held
      puts [format "balance: %s held, sinks %.3f to %.3f ns, launch slack %.3f ns" $driver $low $high $launch]
    } else {
      lappend edits [list $driver $master]
    }
  }
  set lane_edits {}
  set shifts [dict create]
  set aim 0.0
  foreach port $lane_ports {
    dict set shifts $port [lane_shift $port]
    if {[llength [lane_chain $port]] == 0 && [lane_bare $port]} {
      set aim [expr {max(-0.3, min($aim, [dict get $shifts $port]))}]
    }
  }
  dict for {port shift} $shifts {
    if {abs($shift - $aim) > 0.08} {
      set edit [lane_edit $port $shift $aim]
      if {[lindex $edit 0] ne "keep"} {
        lappend lane_edits [concat [list $port] $edit]
      }
    }
  }
  set slowed [expr {[llength $edits] - $branch_edits}]
  puts [format "balance: round %d, %d first-level branches and %d drivers slowed, %d early ones without room, %d lane pins moved to %.3f ns" \
    $round $branch_edits $slowed $held [llength $lane_edits] $aim]
  lappend summary "round $round                $branch_edits first-level branches and $slowed drivers slowed, [llength $port_edits] port branches resized, [llength $lane_edits] lane pins moved"
  if {[llength $edits] + [llength $lane_edits] + [llength $port_edits] == 0} {
    break
  }

  start_edits

  # Each cell goes in front of the driver's clock input, beside it; only the
  # new cells move in legalization.
  set first_cell [llength $balance_cells]
  foreach edit $edits {
    lassign $edit driver master_name
    set inst [$block findInst $driver]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set name clock_routed_balance_[llength $balance_cells]
    insert_in_front $input $master_name $name ${name}_clk
    lappend balance_cells $name
  }
  foreach edit $port_edits {
    port_edit $edit
  }
  set round_cells [lrange $balance_cells $first_cell end]
  foreach edit $lane_edits {
    lassign $edit port action target master_name extra
    if {$action eq "add"} {
      lane_add $port $target
    } elseif {$action eq "remove"} {
      $target setDoNotTouch 0
      set input [[$target findITerm A] getNet]
      set output [[$target findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $target} {
          move_pin $iterm $input
        }
      }
      set ::placed [lsearch -all -inline -not -exact $::placed $target]
      odb::dbInst_destroy $target
      odb::dbNet_destroy $output
    } else {
      $target setDoNotTouch 0
      $target swapMaster [$db findMaster $master_name]
      $target setPlacementStatus PLACED
      $target setDoNotTouch 1
      if {$action eq "swapadd"} {
        lane_add $port $extra
      }
    }
  }
  end_edits
  set spans [driver_spans]
  lappend summary [spread_line "after round $round" $spans]
  puts "balance: [lindex $summary end]"
  take_back $round_cells
}

# The port step once more, after the last round's cells
set port_edits [port_step]
lappend summary "port step              [llength $port_edits] clock cells resized after the last round"
if {[llength $port_edits] > 0} {
  set first_cell [llength $balance_cells]
  start_edits
  foreach edit $port_edits {
    port_edit $edit
  }
  end_edits
  set spans [driver_spans]
  lappend summary [spread_line "after the port step" $spans]
  puts "balance: [lindex $summary end]"
  take_back [lrange $balance_cells $first_cell end]
}

set shifts [lmap port $lane_ports {lane_shift $port}]
lappend summary [format "lane pins              shifts from even margins %.3f to %.3f ns at ss" \
  [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
puts "balance: [lindex $summary end]"

# The cells keep their place through later repair.
set balance_cells [lmap name $balance_cells {if {$name in $removed_cells} {continue} else {set name}}]
foreach name $balance_cells {
  set_dont_touch $name
  set_dont_touch ${name}_clk
}
for {set index 0} {$index < $lane_added} {incr index} {
  set_dont_touch lane_delay_routed_$index
}
if {$round == 1} {
  extract_corners 7_balance
}
foreach line [corner_timing] {
  lappend summary "after the balance      $line"
}

lassign [route_checks 7_balance] drc_count antennas

set report [file join $reports 7_balance_timing.rpt]
set out [open $report w]
puts $out [format "balance runtime        %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
puts $out "delay cells            [llength $balance_cells]"
puts $out "router DRC markers     $drc_count"
puts $out "antenna violations     $antennas"
foreach line $summary {
  puts $out $line
}
puts $out ""
close $out

save_stage 7_balance
