# Spare cells of a saved layout (CHECK_DATABASE, .odb), listed in SPARE_REPORT: exit 1 on a miss, 2 if it cannot run

source [file join [file dirname [info script]] .. flow spares.tcl]

set misses 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::misses
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# first few items of a list of faults, and their count
proc faults {items} {
  set text [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append text ", and [expr {[llength $items] - 5}] more"
  }
  return "[llength $items]: $text"
}

proc load_design {} {
  set input $::env(CHECK_DATABASE)
  if {[file extension $input] ne ".odb"} {
    error "$input is not a database, and a DEF holds no dont_touch"
  }
  if {![file exists $input]} {
    error "no design at $input"
  }
  read_db $input
  puts "spare report on $input"
}

# groups of spare cells by column and row, with their cells
proc find_spares {} {
  global block
  set groups {}
  set unnamed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {![regexp {^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$} $name -> column row kind index]} {
      lappend unnamed $name
      continue
    }
    dict lappend groups "$column $row" [list $inst $kind]
  }
  verdict names [expr {[dict size $groups] > 0 && [llength $unnamed] == 0}] \
    [expr {[llength $unnamed] ? "unparsed [faults $unnamed]" : "[dict size $groups] groups"}]
  return $groups
}

# the cells that a group must hold, as a count by master
proc make_up {} {
  set masters {}
  foreach cells $::spare_rows {
    foreach cell $cells {
      dict incr masters [lindex $cell 1]
    }
  }
  return $masters
}

proc check_cells {groups table_file} {
  set expected [make_up]
  set unfixed {}
  set untouched {}
  set untied {}
  set unclocked {}
  set driving {}
  set unsupplied {}
  set incomplete {}
  set kinds {}
  set area 0.0
  set table [open $table_file w]
  puts $table "instance\tgroup\tkind\tmaster\tx\ty\torient\tstatus"
  dict for {key members} $groups {
    lassign $key column row

    # the group's tie net is the one on its tie cell's low output
    set tie_net NULL
    foreach member $members {
      set inst [lindex $member 0]
      if {[[$inst getMaster] getName] eq $::spare_tie_master} {
        set tie_net [[$inst findITerm LO] getNet]
      }
    }
    if {$tie_net ne "NULL" && ![$tie_net isDoNotTouch]} {
      lappend untouched [$tie_net getName]
    }

    set masters {}
    foreach member $members {
      lassign $member inst kind
      set name [$inst getName]
      set master [$inst getMaster]
      set master_name [$master getName]
      dict incr masters $master_name
      dict incr kinds "$kind $master_name"
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      lassign [$inst getLocation] x y
      puts $table [format "%s\t%s_%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $name $column $row $kind $master_name \
        [um $x] [um $y] [$inst getOrient] [$inst getPlacementStatus]]
      if {![$inst isFixed]} {
        lappend unfixed "$name [$inst getPlacementStatus]"
      }
      if {![$inst isDoNotTouch]} {
        lappend untouched $name
      }
      foreach iterm [$inst getITerms] {
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
          if {$net eq "NULL"} {
            lappend unsupplied $pin
          }
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          if {$net eq "NULL" || ![string match clock_* [$net getName]] && [$net getName] ne "core_clk"} {
            lappend unclocked $pin
          }
        } elseif {[$iterm isInputSignal]} {
          if {$tie_net eq "NULL" || $net ne $tie_net} {
            lappend untied $pin
          }
        } elseif {$net ne "NULL" && !($master_name eq $::spare_tie_master && [[$iterm getMTerm] getName] eq "LO")} {
          lappend driving "$pin on [$net getName]"
        }
      }
    }
    set same [expr {[dict size $masters] == [dict size $expected]}]
    dict for {master count} $expected {
      if {![dict exists $masters $master] || [dict get $masters $master] != $count} {
        set same 0
      }
    }
    if {!$same} {
      lappend incomplete "group $column $row"
    }
  }
  close $table

  verdict make_up [expr {[llength $incomplete] == 0}] \
    [expr {[llength $incomplete] ? "groups that differ from the flow's make-up [faults $incomplete]" : "every group as the flow makes it"}]
  verdict ties [expr {[llength $untied] == 0}] \
    [expr {[llength $untied] ? "inputs off their group's tie [faults $untied]" : "every input on its group's tie"}]
  verdict clocks [expr {[llength $unclocked] == 0}] \
    [expr {[llength $unclocked] ? "flop clocks off the core_clk tree [faults $unclocked]" : "every spare flop on the core_clk tree"}]
  verdict outputs [expr {[llength $driving] == 0}] \
    [expr {[llength $driving] ? "outputs on a net [faults $driving]" : "every output open but the ties'"}]
  verdict dont_touch [expr {[llength $untouched] == 0}] \
    [expr {[llength $untouched] ? "without dont_touch [faults $untouched]" : "on every spare cell and tie net"}]
  verdict fixed [expr {[llength $unfixed] == 0}] \
    [expr {[llength $unfixed] ? "not fixed [faults $unfixed]" : "every spare cell fixed"}]
  verdict supplies [expr {[llength $unsupplied] == 0}] \
    [expr {[llength $unsupplied] ? "supply pins on no net [faults $unsupplied]" : "every supply pin connected"}]

  set cells 0
  foreach item [lsort [dict keys $kinds]] {
    puts [format "  %-6s %-28s %5d" {*}$item [dict get $kinds $item]]
    incr cells [dict get $kinds $item]
  }
  puts [format "spares: %d groups, %d cells, %.0f um2" [dict size $groups] $cells $area]
}

# Largest distance from a placed cell's centre to the centre of the nearest
# group, over every cell but spares, taps and fill. Groups are binned by
# 150 um and searched outwards from the cell's bin.
proc check_reach {groups} {
  global block
  set bin 150.0
  set bins {}
  dict for {key members} $groups {
    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    foreach member $members {
      set box [[lindex $member 0] getBBox]
      set x0 [expr {min($x0, [um [$box xMin]])}]
      set y0 [expr {min($y0, [um [$box yMin]])}]
      set x1 [expr {max($x1, [um [$box xMax]])}]
      set y1 [expr {max($y1, [um [$box yMax]])}]
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    dict lappend bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] [list $x $y $key]
  }
  set die [$block getDieArea]
  set most_rings [expr {int(max([um [$die dx]], [um [$die dy]]) / $bin) + 1}]

  set worst {-1 "" ""}
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]
        || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set i [expr {int($x / $bin)}]
    set j [expr {int($y / $bin)}]
    set best 1e18
    set nearest ""
    for {set ring 0} {$ring <= $most_rings && $best > ($ring - 1) * $bin} {incr ring} {
      for {set a [expr {$i - $ring}]} {$a <= $i + $ring} {incr a} {
        for {set b [expr {$j - $ring}]} {$b <= $j + $ring} {incr b} {
          if {max(abs($a - $i), abs($b - $j)) != $ring || ![dict exists $bins [list $a $b]]} {
            continue
          }
          foreach group [dict get $bins [list $a $b]] {
            set distance [expr {hypot([lindex $group 0] - $x, [lindex $group 1] - $y)}]
            if {$distance < $best} {
              set best $distance
              set nearest [lindex $group 2]
            }
          }
        }
      }
    }
    if {$best > [lindex $worst 0]} {
      set worst [list $best [$inst getName] $nearest [format "%.1f %.1f" $x $y]]
    }
  }
  lassign $worst distance name nearest place
  verdict reach [expr {$cells > 0 && $distance >= 0 && $distance <= $::spare_reach}] \
    [format "farthest of %d cells %.1f um from a spare group (at most %.0f): %s at %s, group %s" \
      $cells $distance $::spare_reach $name $place $nearest]
}

if {[catch {
  if {![info exists ::env(SPARE_REPORT)]} {
    error "SPARE_REPORT names no table file"
  }
  load_design
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [find_spares]
  if {[dict size $groups] > 0} {
    check_cells $groups $::env(SPARE_REPORT)
    check_reach $groups
  }
} message]} {
  puts "FAIL check could not run: $message"
  exit 2
}

puts "$misses misses"
exit [expr {$misses ? 1 : 0}]
