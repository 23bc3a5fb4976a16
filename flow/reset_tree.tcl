# Buffer trees on the outputs of the reset synchronizers, after the first global placement

# Left alone, placement and repair buffer each reset net for slew as one
# long chain, which costs the core reset several ns of recovery at ss. We
# build the tree by location instead: clusters of 16 sinks on a buf_8 each,
# then clusters of six buffers on a buf_16, fours above them, and pairs at
# the top, whose buffers lie far apart. Wider clusters gave longer trees,
# since each level's wire then sets its delay at ss, and sixes above the
# second level left 2 ns of slew on the die-wide nets.
set reset_tree_fanouts {16 6 4}
set reset_tree_leaf_master sky130_fd_sc_hd__buf_8
set reset_tree_trunk_master sky130_fd_sc_hd__buf_16
set reset_tree_top_fanout 2

# Net that carries a synchronizer's reset to its domain: the output of the
# test bypass mux behind its last stage, or that stage's own output
proc reset_net {flop} {
  set net [[$flop findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__mux2_} [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# One level of the tree: a buffer for each group, placed on the member
# nearest to the group's centre so that it lands among placed cells and not
# on a macro, driving the group's pins. Returns the new buffers' inputs as
# points for the level above.
proc reset_tree_level {points fanout master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set groups [expr {([llength $points] + $fanout - 1) / $fanout}]
  set inputs {}
  set index 0
  foreach group [split_even $points $groups] {
    set centre_x 0.0
    set centre_y 0.0
    foreach point $group {
      set centre_x [expr {$centre_x + [lindex $point 0] / [llength $group]}]
      set centre_y [expr {$centre_y + [lindex $point 1] / [llength $group]}]
    }
    set nearest [lindex [lsort -real -index 3 [lmap point $group {
      lassign $point x y
      list $x $y {} [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    }]] 0]
    lassign $nearest x y

    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm X] connect $net
    foreach point $group {
      set pin [lindex $point 2]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $net
    }
    $buffer setLocation [um [expr {$x - [to_um [$master getWidth]] / 2}]] [um $y]
    $buffer setPlacementStatus PLACED
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $inputs
}

# Tree for one synchronizer, and one line of the report: sinks, the
# placement buffers that it replaces, and its buffers by level from the root
proc build_reset_tree {flop} {
  set net [reset_net $flop]
  lassign [take_loads $net] loads removed
  set points [lmap iterm $loads {concat [pin_place $iterm] [list $iterm]}]
  set sinks [llength $points]
  set stem [lindex [split [$flop getName] .] 0]_tree

  set widths {}
  set level 0
  set master $::reset_tree_leaf_master
  set fanouts $::reset_tree_fanouts
  while {$level == 0 || [llength $points] > 1} {
    set fanout [lindex $fanouts [expr {min($level, [llength $fanouts] - 1)}]]
    if {$level > 0 && [llength $points] <= $fanout} {
      set fanout $::reset_tree_top_fanout
    }
    set points [reset_tree_level $points $fanout $master ${stem}_$level]
    set widths [linsert $widths 0 [llength $points]]
    set master $::reset_tree_trunk_master
    incr level
  }
  # The root sits beside the bypass mux, which drives it alone.
  set root [lindex $points 0 2]
  $root connect $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$root getInst] setLocation {*}[[$iterm getInst] getLocation]
    }
  }

  # Repair would otherwise resize, remove or chain the tree. The nets above
  # the first level run up to 2 mm, and switching neighbours could pull them
  # far enough to reset registers. Those nets are left to repair, which
  # buffers a net that neighbours could flip, and keep to the thick upper
  # layers; every net above the leaves gets twice the spacing. A few leaf and
  # first-level groups beside the macros and fences spread over more than
  # 400 um, and their nets are left to repair as well.
  set pattern "^${stem}_(\[0-9\]+)_\[0-9\]+\$"
  set_dont_touch [$net getName]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName] -> level]} {
      continue
    }
    set tree_net [[[$inst findITerm X] getNet] getName]
    set_dont_touch [$inst getName]
    set box [[[$inst findITerm X] getNet] getTermBBox]
    if {$level < 2 && [to_um [$box dx]] + [to_um [$box dy]] <= 400} {
      set_dont_touch $tree_net
    } elseif {$level >= 2} {
      keep_net_layers met4-met5 [list $tree_net]
    }
    if {$level >= 1} {
      assign_ndr -ndr reset_tree -net $tree_net
    }
  }
  return [format "%-30s %6d sinks, %4d placement buffers removed, tree buffers from the root: %s" [$flop getName] \
    $sinks $removed [join $widths " "]]
}
