# Region or group of every cell of a saved design, with the region boxes
# that the placement stage reported, for the region picture

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow regions.tcl]
read_db $::env(GROUPS_INPUT)

# regions, boxes and the units they hold, from the placement stage's report
set boxes {}
set owner [dict create]
set region ""
set report [open $::env(GROUPS_REPORT)]
gets $report header
if {![string match "region *" $header]} {
  error "region groups: $::env(GROUPS_REPORT) does not start with the region table"
}
proc numbers {items} {
  foreach item $items {
    if {![string is double -strict $item]} {
      return 0
    }
  }
  return 1
}
while {[gets $report line] >= 0 && ![string match "the movable cells fill *" $line]} {
  if {[llength $line] == 4 && [numbers $line]} {
    if {$region eq ""} {
      error "region groups: unparsed line: $line"
    }
    lappend boxes [list $region {*}$line]
    continue
  }
  if {[llength $line] < 10 || ![numbers [lrange $line 1 8]]} {
    error "region groups: unparsed line: $line"
  }
  set region [lindex $line 0]
  lappend boxes [list $region {*}[lrange $line 1 4]]
  foreach item [lrange $line 9 end] {
    if {[regexp {^([a-z]+)(\d+)-(\d+)$} $item -> group first last]} {
      for {set unit $first} {$unit <= $last} {incr unit} {
        dict set owner [list $group $unit] $region
      }
    } elseif {[regexp {^([a-z]+)(\d+)$} $item -> group unit]} {
      dict set owner [list $group $unit] $region
    } elseif {[regexp {^[a-z]+$} $item]} {
      dict set owner [list $item {}] $region
    } else {
      error "region groups: unparsed unit list item $item"
    }
  }
}
close $report
if {[llength $boxes] == 0} {
  error "region groups: no regions in $::env(GROUPS_REPORT)"
}

set labels [region_labels]
set out [open $::env(GROUPS_OUTPUT) w]
foreach box $boxes {
  puts $out "box $box"
}
set held 0
dict for {name label} $labels {
  if {[dict exists $owner $label]} {
    puts $out "cell [dict get $owner $label] $name"
    incr held
  } else {
    puts $out "cell [lindex $label 0] $name"
  }
}
close $out
puts "region groups: [dict size $labels] cells with a group, $held of them in a region"
