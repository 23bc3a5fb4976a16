# Decoupling capacitance of the decap cells on a layout, from the table that scripts/decap_capacitance.py writes

set corners {ss_100C_1v60 tt_025C_1v80}
set power_net VPWR
set ground_net VGND
set misses 0

proc miss {item text} {
  puts "FAIL $item: $text"
  incr ::misses
}

# Capacitance in fF by cell and corner. A line that does not parse stops the report.
proc read_table {path} {
  if {![file readable $path]} {
    error "table $path cannot be read"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  set table {}
  set header {}
  foreach line $lines {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      if {$header ne [concat cell $::corners]} {
        error "table $path has the header '$line', not cell and [join $::corners {, }]"
      }
      continue
    }
    if {[llength $fields] != [llength $header]} {
      error "table $path: unparsed line '$line'"
    }
    foreach value [lrange $fields 1 end] {
      if {![string is double -strict $value] || $value <= 0.0} {
        error "table $path: unparsed line '$line'"
      }
    }
    dict set table [lindex $fields 0] [lrange $fields 1 end]
  }
  if {[dict size $table] == 0} {
    error "table $path holds no cell"
  }
  return $table
}

proc net_name {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return none
  }
  return [[$iterm getNet] getName]
}

set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
set table_path [file join [file dirname [info script]] .. flow decap_cells.tsv]
if {[info exists ::env(DECAP_TABLE)]} {
  set table_path $::env(DECAP_TABLE)
}
set heading "decap report on $database with [file normalize $table_path]"

if {[catch {
  source [file join [file dirname [info script]] .. flow common.tcl]
  set table [read_table $table_path]
  if {![file readable $database]} {
    error "no layout at '$database'"
  }
  if {[file extension $database] eq ".def"} {
    read_def $database
  } else {
    read_db $database
  }
  set block [ord::get_db_block]
  if {[llength [$block getInsts]] == 0} {
    error "layout $database holds no instance"
  }
} message]} {
  puts $heading
  puts "FAIL report could not run: $message"
  exit 2
}
puts $heading

# decap cells by master and by the nets of their rail pins
set masters {}
set areas {}
set pairs {}
set unknown {}
set off_rails {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {decap} $name]} {
    continue
  }
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  dict incr masters $name
  dict set areas $name $area

  set wrong {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [net_name $iterm]
    set rail [expr {$type eq "POWER" ? $power_net : $ground_net}]
    if {$net ne $rail} {
      lappend wrong "[[$iterm getMTerm] getName] on $net"
    }
  }
  if {[llength $wrong] > 0} {
    lappend off_rails "[$inst getName] ($name) [join $wrong {, }]"
  }

  set pair "[net_name [$inst findITerm VPWR]]-[net_name [$inst findITerm VGND]]"
  if {![dict exists $table $name]} {
    if {$name ni $unknown} {
      lappend unknown $name
    }
    continue
  }
  if {![dict exists $pairs $pair]} {
    dict set pairs $pair [list 0 0.0 0.0 0.0]
  }
  lassign [dict get $pairs $pair] count sum_area sum_slow sum_typical
  lassign [dict get $table $name] slow typical
  dict set pairs $pair [list [incr count] [expr {$sum_area + $area}] [expr {$sum_slow + $slow}] \
    [expr {$sum_typical + $typical}]]
}

# by master
puts [format "%-38s %8s %12s %10s %10s" master cells "area um2" "ss pF" "tt pF"]
foreach name [lsort -dictionary [dict keys $masters]] {
  set count [dict get $masters $name]
  set area [expr {$count * [dict get $areas $name]}]
  if {[dict exists $table $name]} {
    lassign [dict get $table $name] slow typical
    puts [format "%-38s %8d %12.1f %10.3f %10.3f" $name $count $area [expr {$count * $slow / 1000.0}] \
      [expr {$count * $typical / 1000.0}]]
  } else {
    puts [format "%-38s %8d %12.1f %10s %10s" $name $count $area - -]
  }
}

# by supply net pair
puts [format "%-38s %8s %12s %10s %10s" "nets of VPWR-VGND pins" cells "area um2" "ss pF" "tt pF"]
foreach pair [lsort [dict keys $pairs]] {
  lassign [dict get $pairs $pair] count area slow typical
  puts [format "%-38s %8d %12.1f %10.3f %10.3f" $pair $count $area [expr {$slow / 1000.0}] [expr {$typical / 1000.0}]]
}

set rails $power_net-$ground_net
lassign {0 0.0 0.0 0.0} count area slow typical
if {[dict exists $pairs $rails]} {
  lassign [dict get $pairs $rails] count area slow typical
}
puts [format "decap capacitance %s %.3f pF (ss) %.3f pF (tt), %d cells, %.1f um2" $rails [expr {$slow / 1000.0}] \
  [expr {$typical / 1000.0}] $count $area]

if {[llength $unknown] > 0} {
  miss masters "[llength $unknown] decap masters not in the table: [join $unknown {, }]"
}
if {[llength $off_rails] > 0} {
  miss supplies "[llength $off_rails] decap cells with a supply pin off $power_net and $ground_net, first\
    [lindex $off_rails 0]"
}
puts "$misses misses"
exit [expr {$misses ? 1 : 0}]
