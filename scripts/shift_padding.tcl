# Shift hold padding on the routed design, by the shift hold step's classes: exit 1 if a figure is missing

proc stop {text} {
  puts "FAIL $text"
  exit 1
}

# design and parasitics
set database $::env(CHECK_DATABASE)
set failed [catch {
  set both_corners 1
  source [file join [file dirname [info script]] .. flow common.tcl]
  read_db $database
} message]
puts "shift padding report on $database"
if {$failed} {
  stop "design $database cannot be read: $message"
}
set corners {ss_100C_1v60 ff_n40C_1v95}
set spefs {}
foreach corner $corners {
  set spef [lsearch -inline -glob $::env(SPEF) *_$corner.spef]
  if {$spef eq "" || ![file readable $spef]} {
    stop "no parasitics at $corner among '$::env(SPEF)'"
  }
  dict set spefs $corner $spef
}

# endpoints that the shift hold step listed, with their slack on the balanced layout
set list_file $::env(SHIFT_HOLD_LIST)
if {![file readable $list_file]} {
  stop "shift hold list $list_file cannot be read"
}
set file [open $list_file]
set text [string trimright [read $file] \n]
close $file
if {$text eq ""} {
  stop "$list_file lists no endpoint"
}
set before {}
foreach line [split $text \n] {
  if {![regexp {^(\S+/\S+) (-?[0-9]+\.[0-9]+)( \S+/\S+)* ?$} $line -> endpoint slack]} {
    stop "unparsed line in $list_file: '$line'"
  }
  if {[llength [get_pins -quiet $endpoint]] != 1} {
    stop "endpoint $endpoint of $list_file not found in $database"
  }
  dict set before $endpoint $slack
}

# The step's count of each padded class, which the classes found here must match
set classes_file $::env(SHIFT_HOLD_CLASSES)
if {![file readable $classes_file]} {
  stop "shift hold classes $classes_file cannot be read"
}
set file [open $classes_file]
set lines [lrange [split [string trimright [read $file] \n] \n] 2 end]
close $file
set step_counts {}
foreach line $lines {
  set pattern {^(\S+) +(\S+) +(\S+) +(yes|no) +([0-9]+) +-?[0-9.]+ +-?[0-9.]+$}
  if {![regexp $pattern $line -> launch capture kind padded count]} {
    stop "unparsed line in $classes_file: '$line'"
  }
  if {$padded eq "yes"} {
    dict set step_counts [list $launch $capture $kind] $count
  }
}

# Padding cells: the ECO and closing stages' hold cells, and any delay cell
# but the lane delay chains, which belong to the lane capture timing
proc delay_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_property $pin instance]
    set name [get_full_name $cell]
    if {[string match lane_delay_* $name]} {
      continue
    }
    if {[regexp {^(eco|close)_hold_} $name] || [regexp {__dly(gate|metal)} [get_property $cell ref_name]]} {
      dict set cells $name [get_full_name $pin]
    }
  }
  return $cells
}

proc hold_path {pin args} {
  set path [lindex [find_timing_paths -to $pin -path_delay min {*}$args] 0]
  if {$path eq ""} {
    stop "no hold path to [get_full_name $pin]"
  }
  return $path
}

# mode shift: hold at both corners and setup at ss of each endpoint
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
dict for {corner spef} $spefs {
  if {[catch {read_spef -corner $corner $spef} message]} {
    stop "parasitics $spef cannot be read: $message"
  }
}
set figures {}
set starts {}
set delays {}
dict for {endpoint slack} $before {
  set pin [get_pins $endpoint]
  set worst [hold_path $pin]
  set start [get_property $worst startpoint]
  dict set starts $endpoint [expr {[get_property $start is_port] ? "" : [get_full_name [get_property $start instance]]}]
  set cells [delay_cells $worst]
  foreach corner $corners {
    set path [hold_path $pin -scenes $corner]
    dict set figures $endpoint hold_$corner [get_property $path slack]
    set cells [dict merge $cells [delay_cells $path]]
  }
  dict for {cell output} $cells {
    if {[dict exists $delays $cell]} {
      continue
    }
    set path [hold_path $pin -through [get_pins $output] -scenes ss_100C_1v60]
    set points [get_property $path points]
    set index [lsearch -exact [lmap point $points {get_full_name [get_property $point pin]}] $output]
    if {$index < 1} {
      stop "no delay of $cell at ss on the hold path to $endpoint"
    }
    dict set delays $cell [expr {[get_property [lindex $points $index] arrival] - \
      [get_property [lindex $points [expr {$index - 1}]] arrival]}]
  }
  dict set figures $endpoint cells [dict keys $cells]
  set path [lindex [find_timing_paths -to $pin -path_delay max -scenes ss_100C_1v60] 0]
  if {$path eq ""} {
    stop "no shift setup path to $endpoint"
  }
  dict set figures $endpoint shift_setup [get_property $path slack]
}

# Mode func, which replaces shift and drops its constraints but keeps the
# parasitics. Its clocks give each register's tree: the fclk and apb_clk
# flops take core_clk in shift through the test clock muxes.
set_mode func
read_sdc $::env(SDC_FUNC)
set trees {core_clk core fclk fclk apb_clk apb_clk}
proc tree {cell_name} {
  if {$cell_name eq ""} {
    return port
  }
  set clocks {}
  foreach pin [get_pins -of_objects [get_cells $cell_name] -filter "is_register_clock == 1"] {
    foreach clock [get_property $pin clocks] {
      dict set clocks [get_full_name $clock] 1
    }
  }
  if {[dict size $clocks] != 1 || ![dict exists $::trees [dict keys $clocks]]} {
    stop "$cell_name is clocked by '[dict keys $clocks]' in mode func, not by one clock"
  }
  return [dict get $::trees [dict keys $clocks]]
}

# classes, with the crossings' setup under their 10 ns bound
set classes {}
dict for {endpoint slack} $before {
  set pin [get_pins $endpoint]
  set launch [tree [dict get $starts $endpoint]]
  set capture [tree [get_full_name [get_property $pin instance]]]
  if {[catch {pin_kind $pin} kind]} {
    stop $kind
  }
  set class [list $launch $capture $kind]
  dict lappend classes $class $endpoint
  if {$launch ni {core fclk apb_clk} || $launch eq $capture} {
    continue
  }
  set clock [dict get {core core_clk fclk fclk apb_clk apb_clk} $launch]
  set path [lindex [find_timing_paths -from [get_clocks $clock] -to $pin -path_delay max -scenes ss_100C_1v60] 0]
  if {$path eq "" || ![$path is_path_delay]} {
    stop "no path from $clock to $endpoint under a max delay bound in mode func"
  }
  dict set figures $endpoint func_setup [get_property $path slack]
}

set counts [dict map {class endpoints} $classes {llength $endpoints}]
if {[lsort -stride 2 $counts] ne [lsort -stride 2 $step_counts]} {
  stop "classes found here ([lsort -stride 2 $counts]) differ from those of $classes_file\
    ([lsort -stride 2 $step_counts])"
}

# table
proc worst {values} {
  if {[llength $values] == 0} {
    return -
  }
  return [format %.3f [tcl::mathfunc::min {*}$values]]
}
puts "Delay cells on the shortest shift hold paths of the listed endpoints, their delay at ss, and the worst slack"
puts "in ns: shift hold before padding and on this layout, and the crossings' setup at ss, in mode func under the"
puts "10 ns bound and in mode shift"
puts [format "       %-7s %-7s %-5s %9s %5s %8s %8s %8s %8s %10s %11s" launch capture pin endpoints cells "ss delay" \
  "before" "ff hold" "ss hold" "func setup" "shift setup"]
foreach class [lsort [dict keys $classes]] {
  set endpoints [dict get $classes $class]
  set cells {}
  set slacks {before {} ff {} ss {} func {} shift {}}
  foreach endpoint $endpoints {
    foreach cell [dict get $figures $endpoint cells] {
      dict set cells $cell 1
    }
    dict lappend slacks before [dict get $before $endpoint]
    dict lappend slacks ff [dict get $figures $endpoint hold_ff_n40C_1v95]
    dict lappend slacks ss [dict get $figures $endpoint hold_ss_100C_1v60]
    if {[dict exists $figures $endpoint func_setup]} {
      dict lappend slacks func [dict get $figures $endpoint func_setup]
      dict lappend slacks shift [dict get $figures $endpoint shift_setup]
    }
  }
  set delay 0.0
  foreach cell [dict keys $cells] {
    set delay [expr {$delay + [dict get $delays $cell]}]
  }
  puts [format "FIGURE %-7s %-7s %-5s %9d %5d %8.3f %8s %8s %8s %10s %11s" {*}$class [llength $endpoints] \
    [dict size $cells] $delay {*}[lmap key {before ff ss func shift} {worst [dict get $slacks $key]}]]
}
