# Reset trees, test control trees and the reset paths of both modes on the routed design: exit 1 if a figure is missing

source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(CHECK_DATABASE)
set misses 0

proc miss {item text} {
  puts "FAIL $item: $text"
  incr ::misses
}

proc finish {} {
  puts "$::misses misses"
  exit [expr {$::misses > 0}]
}

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc passes {cell} {
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc is_mux {cell} {
  return [regexp {__mux2_} [get_property $cell ref_name]]
}

# Latest arrival at a pin, rising or falling, counted from the same edge at
# start; "" where the timer has none
proc arrival_from {start pin} {
  set latest ""
  foreach edge {rise fall} {
    set from [get_property $start arrival_max_$edge]
    set to [get_property $pin arrival_max_$edge]
    if {[string is double -strict $from] && [string is double -strict $to] && abs($from) < 1e9 && abs($to) < 1e9} {
      if {$latest eq "" || $to - $from > $latest} {
        set latest [expr {$to - $from}]
      }
    }
  }
  return $latest
}

# Load pins below a net through every buffer and inverter, diodes aside, the
# buffers and inverters, the nets, and the most of them on one way down
proc walk_tree {net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  set levels 0
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_property $pin instance]
        if {[passes $cell]} {
          lappend buffers $cell
          lappend next [output_net $cell]
        } elseif {![string match *__diode_* [get_property $cell ref_name]]} {
          lappend sinks $pin
        }
      }
    }
    if {[llength $next] > 0} {
      incr levels
    }
    set nets [concat $nets $next]
    set frontier $next
  }
  return [list $sinks $buffers $nets $levels]
}

# Net above a net through the buffers and inverters that repair put in, up
# to a driver that is neither or to a port's input buffer
proc source_net {net} {
  while {[llength [get_ports -quiet -of_objects $net]] == 0} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || ![passes [get_property $driver instance]]} {
      break
    }
    set upper [get_nets -of_objects [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]]
    if {[llength [get_ports -quiet -of_objects $upper]] > 0} {
      break
    }
    set net $upper
  }
  return $net
}

# Where a tree's delay counts from: the port behind its root's input buffer,
# or the flop behind its root's bypass mux
proc tree_start {net} {
  set port [get_ports -quiet -of_objects $net]
  if {[llength $port] == 1} {
    return $port
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_property $driver instance]
  if {[is_mux $cell]} {
    set upper [source_net [get_nets -of_objects [get_pins -of_objects $cell -filter "name == A0"]]]
  } elseif {[passes $cell]} {
    set upper [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  } else {
    return $driver
  }
  set port [get_ports -quiet -of_objects $upper]
  if {[llength $port] == 1} {
    return $port
  }
  if {[passes $cell]} {
    return $driver
  }
  return [get_pins -of_objects $upper -filter "direction == output"]
}

# Length of a net in um: its routed wire, or the half perimeter of its pins
proc net_length {net} {
  set db_net [sta::sta_to_db_net $net]
  set wire [$db_net getWire]
  if {$wire ne "NULL"} {
    return [list [to_um [$wire getLength]] routed]
  }
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [pin_place $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $xs] < 2} {
    return [list 0.0 "pin box"]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {$width + $height}] "pin box"]
}

# Figures of the tree below a net, timed from start, as a dict. A tree
# without sinks or slew, with a sink that start does not reach or with a net
# that has no wire parasitics, fails.
proc tree_figures {stem net start} {
  lassign [walk_tree $net] sinks buffers nets levels
  set others [llength [lsearch -all -inline -not -regexp [names $buffers] "^${stem}_\[0-9\]+_\[0-9\]+\$"]]
  set figures [dict create stem $stem start [get_full_name $start] sinks [llength $sinks] \
    buffers [llength $buffers] others $others levels $levels]

  set latest ""
  set unreached {}
  foreach pin $sinks {
    set arrival [arrival_from $start $pin]
    if {$arrival eq ""} {
      lappend unreached [get_full_name $pin]
    } elseif {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      dict set figures latest_pin [get_full_name $pin]
    }
  }
  dict set figures latest $latest
  if {[llength $sinks] == 0} {
    miss $stem "no sink below [get_full_name $net]"
  } elseif {[llength $unreached] > 0} {
    miss $stem "[llength $unreached] of [llength $sinks] sinks have no arrival from [get_full_name $start],\
      first [lindex $unreached 0]"
  }

  set slew 0.0
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin slew_max] > $slew} {
        set slew [get_property $pin slew_max]
        dict set figures slew_pin [get_full_name $pin]
      }
    }
  }
  dict set figures slew $slew
  if {$slew <= 0.0} {
    miss $stem "no slew on its nets"
  }

  set longest -1.0
  set load -1.0
  set bare {}
  foreach net $nets {
    if {[get_property $net wire_capacitance] <= 0.0} {
      lappend bare [get_full_name $net]
    }
    lassign [net_length $net] length source
    if {$length > $longest} {
      set longest $length
      dict set figures longest_net "[get_full_name $net] ($source)"
    }
    if {[get_property $net capacitance] > $load} {
      set load [get_property $net capacitance]
      dict set figures load_net [get_full_name $net]
    }
  }
  if {[llength $bare] > 0} {
    miss $stem "[llength $bare] of [llength $nets] nets without wire parasitics, first [lindex $bare 0]"
  }
  dict set figures longest $longest
  dict set figures load $load
  return $figures
}

proc tree_line {figures} {
  set text [format "%s from %s: %d sinks, %d buffers" [dict get $figures stem] [dict get $figures start] \
    [dict get $figures sinks] [dict get $figures buffers]]
  if {[dict get $figures others] > 0} {
    append text " ([dict get $figures others] not named for the tree)"
  }
  append text [format " in %d levels" [dict get $figures levels]]
  if {[dict get $figures latest] ne ""} {
    append text [format ", latest arrival %.3f ns at %s" [dict get $figures latest] [dict get $figures latest_pin]]
  }
  if {[dict get $figures slew] > 0.0} {
    append text [format ", worst slew %.3f ns at %s" [dict get $figures slew] [dict get $figures slew_pin]]
  }
  append text [format ", longest net %.0f um, %s" [dict get $figures longest] [dict get $figures longest_net]]
  return $text
}

# the dict of a list with the largest value under key, "" below any number
proc largest {dicts key} {
  set found [lindex $dicts 0]
  foreach item $dicts {
    set value [dict get $item $key]
    if {[dict get $found $key] eq "" || ($value ne "" && $value > [dict get $found $key])} {
      set found $item
    }
  }
  return $found
}

proc clear_pins {cells} {
  set pins {}
  foreach cell $cells {
    set pins [concat $pins [get_pins -quiet -of_objects $cell -filter "name == RESET_B || name == SET_B"]]
  }
  return $pins
}

# worst path end from the objects to the pins, or ""
proc worst_path {from to} {
  return [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack] 0]
}

proc path_text {path} {
  return [format "worst slack %.3f ns, arrival %.3f ns, from %s to %s" [get_property $path slack] \
    [get_property $path arrival] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# design and mode func, with the final parasitics
set loaded [expr {![catch {read_db $database} message]}]
puts "reset report on $database"
if {!$loaded} {
  miss database "$database cannot be read: $message"
  finish
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set spef [file join [file dirname $database] final_ss_100C_1v60.spef]
if {![file readable $spef]} {
  miss parasitics "$spef cannot be read"
  finish
}
if {[catch {read_spef $spef} message]} {
  miss parasitics "$spef: $message"
  finish
}

# reset stages and their bypass muxes
set synchronizers {}
foreach cell [get_cells -quiet u_*_reset.stage2*] {
  if {[get_property $cell is_sequential] && [regexp {^u_([a-z]+)_reset\.} [get_full_name $cell] -> domain]} {
    dict set synchronizers $domain $cell
  }
}
foreach domain {core fclk apb} {
  if {![dict exists $synchronizers $domain]} {
    miss synchronizers "no $domain reset synchronizer"
  }
}
set stages {}
foreach cell [get_cells -quiet {*u_reset*.stage$*}] {
  if {[get_property $cell is_sequential] && [regexp {(^|\.)u_reset(_[a-z]+)?\.stage\$} [get_full_name $cell]]} {
    lappend stages $cell
  }
}
if {[llength $stages] == 0} {
  miss stages "no core local reset stage"
  finish
}
set stage_names [names $stages]
set muxes {}
foreach cell [concat [dict values $synchronizers] $stages] {
  foreach pin [lindex [walk_tree [output_net $cell]] 0] {
    if {[get_name $pin] eq "A0" && [is_mux [get_property $pin instance]]} {
      dict set muxes [get_full_name $cell] [get_property $pin instance]
    }
  }
}

# trees by their buffers' names, each with its root and where it is timed from
set named {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(.+_tree)_[0-9]+_[0-9]+$} [$inst getName] -> stem]} {
    dict lappend named $stem [$inst getName]
  }
}
set trees {}
dict for {stem members} $named {
  set roots {}
  foreach name $members {
    set input [get_pins -quiet $name/A]
    if {[llength $input] != 1} {
      miss $stem "$name has no input A"
      continue
    }
    set net [source_net [get_nets -of_objects $input]]
    dict set roots [get_full_name $net] $net
  }
  if {[dict size $roots] != 1} {
    miss $stem "[dict size $roots] root nets, [join [dict keys $roots] {, }]"
    continue
  }
  set root [lindex [dict values $roots] 0]
  dict set trees $stem [list $root [tree_start $root]]
}

# trees that must be there, each timed from its port or synchronizer
set required [dict create core_rst_n_tree core_rst_n]
foreach domain {core fclk apb} {
  if {[dict exists $synchronizers $domain]} {
    dict set required u_${domain}_reset_tree [get_full_name [dict get $synchronizers $domain]]
  }
}
dict set required test_mode_tree test_mode
dict for {stem source} $required {
  if {![dict exists $trees $stem]} {
    miss $stem "no such tree"
    continue
  }
  set start [lindex [dict get $trees $stem] 1]
  set found [get_full_name [expr {[get_property $start is_port] ? $start : [get_property $start instance]}]]
  if {$found ne $source} {
    miss $stem "timed from $found, not from $source"
  }
}
set locals {}
dict for {stem tree} $trees {
  set start [lindex $tree 1]
  if {![get_property $start is_port] && [get_full_name [get_property $start instance]] in $stage_names} {
    lappend locals $stem
  }
}
if {[llength $locals] == 0} {
  miss local_trees "no tree on any of the [llength $stages] local reset stages"
}

# reset trees in mode func, the local stage trees summed up and the three latest of them in full
set others [lsearch -all -inline -not -regexp [dict keys $trees] {^(core_rst_n|u_[a-z]+_reset|test_mode|scan_en)_tree$}]
foreach stem [concat [dict keys $required] $others] {
  if {$stem eq "test_mode_tree" || $stem in $locals || ![dict exists $trees $stem]} {
    continue
  }
  lassign [dict get $trees $stem] root start
  puts "FIGURE tree [tree_line [tree_figures $stem $root $start]]"
}
set local_figures {}
foreach stem $locals {
  lassign [dict get $trees $stem] root start
  lappend local_figures [tree_figures $stem $root $start]
}
if {[llength $local_figures] > 0} {
  set sinks 0
  set buffers 0
  foreach figures $local_figures {
    incr sinks [dict get $figures sinks]
    incr buffers [dict get $figures buffers]
  }
  set levels [lsort -integer [lmap figures $local_figures {dict get $figures levels}]]
  set by_arrival {}
  set rest $local_figures
  while {[llength $by_arrival] < 3 && [llength $rest] > 0} {
    set next [largest $rest latest]
    lappend by_arrival $next
    set rest [lsearch -all -inline -not -exact $rest $next]
  }
  set latest [lindex $by_arrival 0]
  set slewest [largest $local_figures slew]
  set longest [largest $local_figures longest]
  puts [format "FIGURE local stage trees: %d on %d stages, %d sinks, %d buffers, %d to %d levels,\
    latest arrival %s (%s), worst slew %.3f ns (%s), longest net %.0f um, %s" [llength $local_figures] \
    [llength $stages] $sinks $buffers [lindex $levels 0] [lindex $levels end] \
    [expr {[dict get $latest latest] eq "" ? "none" : [format "%.3f ns" [dict get $latest latest]]}] \
    [dict get $latest stem] [dict get $slewest slew] [dict get $slewest stem] [dict get $longest longest] \
    [dict get $longest longest_net]]
  foreach figures $by_arrival {
    puts "FIGURE tree [tree_line $figures]"
  }
}

# mode func: the core reset port to its synchronizer and to the bypass muxes
set path [worst_path [get_ports core_rst_n] [clear_pins [get_cells -quiet u_core_reset.stage*]]]
if {$path eq ""} {
  miss func "no path from core_rst_n to the core synchronizer's flops"
} else {
  puts "FIGURE func core_rst_n to the core synchronizer: [path_text $path]"
}
set core_stages $stages
if {[dict exists $synchronizers core]} {
  set core_stages [linsert $stages 0 [dict get $synchronizers core]]
}
# The local stages' bypass muxes take the synchronizer's output, so in this
# mode only the synchronizer's own mux has the port on its A1 pin.
set bypass_pins {}
foreach cell $core_stages {
  if {![dict exists $muxes [get_full_name $cell]]} {
    miss func "no bypass mux behind [get_full_name $cell]"
  } elseif {$cell eq [lindex $core_stages 0] && [dict exists $synchronizers core]} {
    lappend bypass_pins [get_pins -of_objects [dict get $muxes [get_full_name $cell]] -filter "name == A1"]
  }
}
set ends [find_timing_paths -from [get_ports core_rst_n] -to $bypass_pins -path_delay max -group_path_count 10000 \
  -endpoint_path_count 1 -sort_by_slack]
set reached {}
foreach path $ends {
  dict set reached [get_full_name [get_property $path endpoint]] 1
}
set unreached {}
foreach name [names $bypass_pins] {
  if {![dict exists $reached $name]} {
    lappend unreached $name
  }
}
if {[llength $unreached] > 0} {
  miss func "no path from core_rst_n to [llength $unreached] of [llength $bypass_pins] bypass mux A1 pins,\
    first [lindex $unreached 0]"
}
if {[llength $ends] > 0} {
  puts "FIGURE func core_rst_n to [dict size $reached] bypass mux A1 pins: [path_text [lindex $ends 0]]"
}

# mode func: recovery of each synchronizer, and of the worst local stage
set clear [all_registers -async_pins]
foreach {domain label to} [list core "into the local stages" [clear_pins $stages] fclk "into its domain" $clear \
  apb "into its domain" $clear] {
  if {![dict exists $synchronizers $domain]} {
    continue
  }
  set path [worst_path [dict get $synchronizers $domain] $to]
  if {$path eq ""} {
    miss recovery "no path from the $domain synchronizer $label"
  } else {
    puts "FIGURE func recovery of the $domain synchronizer $label: [path_text $path]"
  }
}
set path [worst_path $stages $clear]
if {$path eq ""} {
  miss recovery "no path from a local stage into its unit"
} else {
  puts "FIGURE func recovery of the worst of [llength $stages] local stages into its unit: [path_text $path]"
}

# mode shift, which replaces func: each reset port to the clear pins
set_mode shift
read_sdc $::env(SDC_SHIFT)
set clear [all_registers -async_pins]
foreach port {core_rst_n fclk_rst_n apb_rst_n} {
  set ends [find_timing_paths -from [get_ports $port] -to $clear -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    miss shift "no path from $port to a clear pin"
    continue
  }
  set latest [lindex $ends 0]
  foreach path $ends {
    if {[get_property $path arrival] > [get_property $latest arrival]} {
      set latest $path
    }
  }
  puts [format "FIGURE shift %s to %d clear pins: %s; latest arrival %.3f ns at %s" $port [llength $ends] \
    [path_text [lindex $ends 0]] [get_property $latest arrival] [get_full_name [get_property $latest endpoint]]]
}

# test controls with their case analysis lifted
unset_case_analysis [get_ports {test_mode scan_en}]
if {[dict exists $trees test_mode_tree]} {
  lassign [dict get $trees test_mode_tree] root start
  set figures [tree_figures test_mode_tree $root $start]
  puts [format "FIGURE tree %s, largest load %.3f pF on %s" [tree_line $figures] [dict get $figures load] \
    [dict get $figures load_net]]
}
if {[dict exists $trees scan_en_tree]} {
  lassign [dict get $trees scan_en_tree] root start
  set figures [tree_figures scan_en_tree $root $start]
  puts [format "FIGURE tree %s, largest load %.3f pF on %s" [tree_line $figures] [dict get $figures load] \
    [dict get $figures load_net]]
} else {
  set figures [tree_figures scan_en [get_nets -of_objects [get_ports scan_en]] [get_ports scan_en]]
  puts [format "FIGURE scan_en has no named tree, its fanout cone: %d sinks, %d buffers in %d levels,\
    worst slew %.3f ns at %s, largest load %.3f pF on %s" [dict get $figures sinks] [dict get $figures buffers] \
    [dict get $figures levels] [dict get $figures slew] [dict get $figures slew_pin] [dict get $figures load] \
    [dict get $figures load_net]]
}
set latest ""
set unreached {}
foreach mux [dict values $muxes] {
  set pin [get_pins -of_objects $mux -filter "name == S"]
  set arrival [arrival_from [get_ports test_mode] $pin]
  if {$arrival eq ""} {
    lappend unreached [get_full_name $pin]
  } elseif {$latest eq "" || $arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
if {[llength $unreached] > 0 || $latest eq ""} {
  miss test_mode "[llength $unreached] of [dict size $muxes] bypass mux S pins have no arrival from test_mode,\
    first [lindex $unreached 0]"
} else {
  puts [format "FIGURE test_mode to %d bypass mux S pins: latest arrival %.3f ns at %s" [dict size $muxes] $latest \
    $latest_pin]
}

finish
