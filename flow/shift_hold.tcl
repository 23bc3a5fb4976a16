# Hold in mode shift on the balanced layout: the endpoints that the ECO stage pads, with their paths' load pins

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
load_stage 7_balance

set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  read_spef -corner $corner [file join $results 7_balance_$corner.spef]
}

# Shift takes the ECO stage's func margin. A path within one clock tree has
# the same hold slack in both modes, so func's padding already covers it. A
# path between the core tree and the fclk or apb_clk flops has no hold check
# in func and is padded for shift alone; its slack rests on the test clock
# path, which the later stages leave as it is.
set margin 0.12

# Clock tree of a register as shift times it: core, or the fclk or apb_clk
# tree behind the test input of its clock mux. Any other cell on the clock
# path, or any clock but core_clk, stops the step.
set test_muxes {u_fclk_mux.u_mux fclk u_apb_clk_mux.u_mux apb_clk}
set trees {}
proc clock_tree {cell} {
  set name [get_full_name $cell]
  if {[dict exists $::trees $name]} {
    return [dict get $::trees $name]
  }
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pins] == 0} {
    error "shift hold: $name has no register clock pin"
  }
  set found {}
  foreach clock_pin $clock_pins {
    set clocks [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]
    if {$clocks ne "core_clk"} {
      error "shift hold: [get_full_name $clock_pin] is clocked by '$clocks', not core_clk alone"
    }
    set tree core
    set pin $clock_pin
    while {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] == 0} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "shift hold: the clock net at [get_full_name $pin] has [llength $driver] drivers"
      }
      set driver_cell [get_property $driver instance]
      set driver_name [get_full_name $driver_cell]
      set master [get_property $driver_cell ref_name]
      if {[dict exists $::test_muxes $driver_name] && $tree eq "core"} {
        set tree [dict get $::test_muxes $driver_name]
        set pin [get_pins $driver_name/A1]
      } elseif {[regexp {__(clkbuf|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
        set pin [get_pins $driver_name/A]
      } elseif {[regexp {__sdlclkp_[0-9]+$} $master]} {
        set pin [get_pins $driver_name/CLK]
      } else {
        error "shift hold: $driver_name ($master) on the clock path of [get_full_name $clock_pin]"
      }
    }
    set port [get_full_name [get_ports -of_objects [get_nets -of_objects $pin]]]
    if {$port ne "core_clk"} {
      error "shift hold: the clock path of [get_full_name $clock_pin] starts at port $port"
    }
    lappend found $tree
  }
  if {[llength [lsort -unique $found]] != 1} {
    error "shift hold: the clock pins of $name lie on the trees $found"
  }
  dict set ::trees $name $tree
  return $tree
}

# Endpoints under the margin by class. Ports are timed against the tester and
# take no delay cell.
set lines {}
set classes {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  if {[get_property $start is_port]} {
    set launch port
  } else {
    set launch [clock_tree [get_property $start instance]]
  }
  if {[get_property $pin is_port]} {
    dict lappend classes [list $launch port port no] $slack
    continue
  }
  dict lappend classes [list $launch [clock_tree [get_property $pin instance]] [pin_kind $pin] yes] $slack
  lappend lines [format "%s %.3f %s" [get_full_name $pin] $slack [lrange [path_load_pins $path] 1 end]]
}

set out [open [file join $results reports 7_shift_hold.txt] w]
foreach line $lines {
  puts $out $line
}
close $out

set out [open [file join $results reports 7_shift_hold_classes.txt] w]
puts $out [format "shift hold endpoints under %.2f ns on the balanced layout, by class" $margin]
puts $out [format "%-8s %-8s %-6s %-6s %9s %9s %9s" launch capture pin padded endpoints "worst ns" "best ns"]
foreach class [lsort [dict keys $classes]] {
  set slacks [dict get $classes $class]
  puts $out [format "%-8s %-8s %-6s %-6s %9d %9.3f %9.3f" {*}$class [llength $slacks] \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks]]
}
close $out

puts "shift hold: [llength $lines] endpoints under $margin ns to pad, [dict size $classes] classes"
foreach line [corner_timing] {
  puts "shift hold: $line"
}
