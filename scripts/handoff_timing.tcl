# Hand-off views of one corner read back on the routed netlist: each mode's constraints with the corner's parasitics,
# and the timing model of the ports against the netlist's own timing; exit 1 on a miss, 2 if the check cannot run

set design honfleur_cte
set misses 0

# A model value may stand 10 ps from the netlist's own, a fifth of the 50 ps hold uncertainty of every clock, so that a
# model error that passes takes at most a fifth of the smallest margin kept at a port.
set tolerance 0.010

proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::misses
  }
}

# The view of this corner among the hand-off files, by its name
proc corner_view {files suffix} {
  set found [lsearch -all -inline -glob $files *_$::corner$suffix]
  if {[llength $found] != 1} {
    error "no single file of corner $::corner among $files"
  }
  return [lindex $found 0]
}

# Constraints and parasitics are read into a freshly linked design, with what
# the timer prints kept apart. Warnings and errors are the objects that the
# parasitics or the constraints name and the netlist lacks.
proc read_mode {spef sdc} {
  link_design $::design
  set text ""
  set failed [catch {
    with_output_to_variable text {
      read_spef $spef
      read_sdc $sdc
    }
  } message]
  set unmatched [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
  if {$failed} {
    lappend unmatched "read stopped: $message"
  }
  return $unmatched
}

# Timing model: the first value of each table of each arc of the ports, with
# the first index of each of its axes. Early times stand in the arcs with an
# sdf_cond, late ones in the others.
proc read_model {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set templates {}
  set arcs {}
  set groups {}
  set table ""
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> kind name]} {
      lappend groups [list $kind $name]
      switch $kind {
        lu_table_template {
          set template $name
          dict set templates $template {}
        }
        pin {
          set pin $name
        }
        timing {
          set arc [dict create pin $pin related "" type "" side late]
        }
        rise_constraint - fall_constraint - cell_rise - cell_fall {
          set table $kind
          dict set arc $kind template $name
        }
      }
    } elseif {$line eq "\}"} {
      if {[lindex $groups end 0] eq "timing"} {
        lappend arcs $arc
      }
      set groups [lrange $groups 0 end-1]
      set table ""
    } elseif {[lindex $groups end 0] eq "lu_table_template" &&
        [regexp {^(variable_\d|index_\d)\s*[:(]\s*"?([^";)]*)} $line -> key value]} {
      dict set templates $template $key [lindex [split $value ,] 0]
    } elseif {[lindex $groups end 0] eq "timing" &&
        [regexp {^(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]*)} $line -> key value]} {
      switch $key {
        related_pin { dict set arc related $value }
        timing_type { dict set arc type $value }
        sdf_cond { dict set arc side early }
      }
    } elseif {$table ne "" && [regexp {^values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
      dict set arc $table value $value
    }
  }
  if {[llength $groups] != 0 || [llength $arcs] == 0} {
    error "$file: no arcs or unbalanced groups"
  }
  return [list $templates $arcs]
}

# Whether a model table starts at zero slew on each of its slew axes, where the
# netlist is timed
proc at_zero_slew {templates template} {
  if {$template eq "scalar"} {
    return 1
  }
  if {![dict exists $templates $template]} {
    error "template $template is not defined"
  }
  foreach axis {1 2} {
    if {[dict exists $templates $template variable_$axis] &&
        [string match *transition [dict get $templates $template variable_$axis]] &&
        [dict get $templates $template index_$axis] != 0} {
      return 0
    }
  }
  return 1
}

# Input constraints of the routed netlist at zero slew, worst over the
# registers that a port reaches, by data edge and capturing clock edge: the
# setup time is the data's delay from the port plus the library setup less the
# capture clock's insertion, and the hold time the insertion plus the library
# hold less the data's delay, both counted from the clock pin.
proc block_constraints {port clock} {
  set values {}
  foreach delay {max min} check {setup hold} {
    foreach data {rise fall} {
      set paths [find_timing_paths -${data}_from [get_ports $port] -path_delay $delay -group_path_count 10000 \
        -endpoint_path_count 1]
      foreach path $paths {
        if {[$path check_role] ne $check || [get_name [get_property $path endpoint_clock]] ne $clock} {
          continue
        }
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set delay_ns [expr {[get_property $path arrival] - $start}]
        set margin [expr {[$path margin] * 1e9}]
        set insertion [expr {([$path target_clk_delay] - [$path check_crpr]) * 1e9}]
        set value [expr {$check eq "setup" ? $delay_ns + $margin - $insertion : $insertion + $margin - $delay_ns}]
        set edge [expr {[[$path target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set key [list ${check}_$edge $data]
        if {![dict exists $values $key] || $value > [dict get $values $key]} {
          dict set values $key $value
        }
      }
    }
  }
  return $values
}

# Clock-to-output times of the routed netlist from the rising edge at the
# clock pin, latest and earliest, by output edge. The port registers of these
# interfaces are all on the rising edge, launched at 0 and captured one period
# later; a falling-edge one would part from the model's arc.
proc block_outputs {port clock} {
  set period [get_property [get_clocks $clock] period]
  set values {}
  foreach delay {max min} side {late early} {
    foreach data {rise fall} {
      set paths [find_timing_paths -${data}_to [get_ports $port] -path_delay $delay -group_path_count 10 \
        -endpoint_path_count 1]
      foreach path $paths {
        if {![$path is_output_delay] || [get_name [get_property $path startpoint_clock]] ne $clock} {
          continue
        }
        set launch [expr {[$path target_clk_time] * 1e9 - ($delay eq "max" ? $period : 0)}]
        set value [expr {[get_property $path arrival] - $launch}]
        set key [list rising_edge $data $side]
        if {![dict exists $values $key] || ($side eq "late") == ($value > [dict get $values $key])} {
          dict set values $key $value
        }
      }
    }
  }
  return $values
}

if {[catch {
  set corner $::env(HANDOFF_CORNER)
  set libraries [dict create ss_100C_1v60 CELL_LIB_SLOW ff_n40C_1v95 CELL_LIB_FAST tt_025C_1v80 CELL_LIB_TYPICAL]
  if {![dict exists $libraries $corner]} {
    error "unknown corner $corner"
  }
  set netlist [lindex $::env(HANDOFF_NETLISTS) 0]
  set spef [corner_view $::env(HANDOFF_SPEFS) .spef]
  set model [corner_view $::env(HANDOFF_LIBS) .lib]

  # This corner's libraries alone. With several corners in one session the
  # fast view took the slow delays.
  read_liberty $::env([dict get $libraries $corner])
  foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
  }
  read_verilog $netlist
} message]} {
  puts "FAIL check could not run: $message"
  exit 2
}
puts "hand-off timing check at $corner on $netlist with $spef"

if {[catch {
  # each mode's constraints on the netlist and the parasitics
  foreach sdc $::env(HANDOFF_SDCS) {
    set mode [regsub "^${design}_" [file rootname [file tail $sdc]] ""]
    set unmatched [read_mode $spef $sdc]
    set text ""
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set names [lmap line [regexp -all -inline -line {^\s+\S+\s*$} $text] {string trim $line}]
    set count 0
    if {![regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] && [string trim $text] ne ""} {
      error "unparsed check of unconstrained endpoints: [lindex [split [string trim $text] \n] 0]"
    }
    set detail "$count unconstrained endpoints"
    if {$count > 0} {
      append detail " ([join [lrange $names 0 3] {, }][expr {$count > 4 ? ", ..." : ""}])"
    }
    if {[llength $unmatched] > 0} {
      set detail "warnings on reading: [llength $unmatched], first [lindex $unmatched 0]; $detail"
    } else {
      set detail "no warning on reading, every object found on [file tail $netlist] and [file tail $spef]; $detail"
    }
    verdict "sdc $mode at $corner" [expr {[llength $unmatched] == 0}] $detail
  }

  # The model was written from the func constraints without their driving
  # cells and at the first load of each output table, so the netlist is timed
  # alike: inputs at zero slew and outputs at their own load alone. Its setup
  # and hold arcs hold the block's derated paths, since a chip's timer derates
  # no timing check, but its clock-to-output arcs are nominal, for the chip's
  # derate on the block's arcs to give the OCV. The outputs are therefore
  # timed with the derates taken out.
  set sdc [lsearch -inline -glob $::env(HANDOFF_SDCS) *_func.sdc]
  set channel [open $sdc]
  set func [regsub -all -line {^set_driving_cell .*\n} [read $channel] ""]
  close $channel
  set model_sdc [file join $::env(RESULTS_DIR) handoff_check_$corner.sdc]
  lassign [read_model $model] templates arcs
  set interfaces {
    lanes fclk {lane_data* lane_hs_active*} {setup_rising hold_rising setup_falling hold_falling}
    registers apb_clk {apb_p*} {setup_rising hold_rising rising_edge}
    readout core_clk {axis_t*} {setup_rising hold_rising rising_edge}
    trigger core_clk {trig_out} {rising_edge}
  }

  # model values of the ports of each interface
  set model_values {}
  foreach {interface clock patterns required} $interfaces {
    foreach pattern $patterns {
      foreach arc $arcs {
        set name [dict get $arc pin]
        set type [dict get $arc type]
        if {![string match $pattern $name] ||
            $type ni {setup_rising setup_falling hold_rising hold_falling rising_edge falling_edge}} {
          continue
        }
        if {[dict get $arc related] ne $clock} {
          dict set model_values $interface $name [list $type "against [dict get $arc related]"] 0
          continue
        }
        foreach table {rise_constraint fall_constraint cell_rise cell_fall} data {rise fall rise fall} {
          if {![dict exists $arc $table]} {
            continue
          }
          if {![at_zero_slew $templates [dict get $arc $table template]]} {
            error "table $table of $name [dict get $arc type] does not start at zero slew"
          }
          set key [list [dict get $arc type] $data]
          if {[string match *_edge [dict get $arc type]]} {
            lappend key [dict get $arc side]
          }
          dict set model_values $interface $name $key [dict get $arc $table value]
        }
      }
    }
  }

  # netlist values, inputs with the derates and outputs without
  set block_values {}
  foreach direction {input output} strip {{set_driving_cell} {set_driving_cell set_timing_derate}} {
    set channel [open $model_sdc w]
    puts -nonewline $channel [regsub -all -line "^(?:[join $strip |]) .*\n" $func ""]
    close $channel
    set unmatched [read_mode $spef $model_sdc]
    if {[llength $unmatched] > 0} {
      error "model constraints: [lindex $unmatched 0]"
    }
    set_load 0 [all_outputs]
    foreach {interface clock patterns required} $interfaces {
      foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne $direction} {
          continue
        }
        dict set block_values $interface $name \
          [expr {$direction eq "input" ? [block_constraints $name $clock] : [block_outputs $name $clock]}]
      }
    }
  }

  # model against netlist
  foreach {interface clock patterns required} $interfaces {
    if {![dict exists $block_values $interface]} {
      error "no ports $patterns"
    }
    set compared 0
    set worst {0 ""}
    set problems {}
    set found {}
    dict for {name values} [dict get $block_values $interface] {
      set modelled {}
      if {[dict exists $model_values $interface $name]} {
        set modelled [dict get $model_values $interface $name]
      }
      foreach key [lsort -unique [concat [dict keys $modelled] [dict keys $values]]] {
        if {![dict exists $modelled $key]} {
          lappend problems "$name [join $key { }] in the netlist only"
          continue
        }
        if {![dict exists $values $key]} {
          lappend problems "$name [join $key { }] in the model only"
          continue
        }
        set expected [dict get $modelled $key]
        set measured [dict get $values $key]
        set difference [expr {$expected - $measured}]
        incr compared
        dict set found [lindex $key 0] 1
        if {abs($difference) >= abs([lindex $worst 0])} {
          set worst [list $difference "$name [join $key { }]"]
        }
        if {abs($difference) > $tolerance} {
          lappend problems [format "%s %s: model %.4f, netlist %.4f ns" $name [join $key { }] $expected $measured]
        }
      }
    }
    foreach type $required {
      if {![dict exists $found $type]} {
        lappend problems "no $type arc compared"
      }
    }
    set shown [format %.4f [lindex $worst 0]]
    if {$shown == 0} {
      set shown [format %.4f 0]
    }
    set detail [format "%d values of %d ports, worst difference %s ns (%s), at most %.3f ns" $compared \
      [dict size [dict get $block_values $interface]] $shown [lindex $worst 1] $tolerance]
    if {[llength $problems] > 0} {
      append detail "; [llength $problems] misses, first [lindex $problems 0]"
    }
    verdict "model $corner $interface" [expr {[llength $problems] == 0}] $detail
  }
  file delete $model_sdc
} message]} {
  puts "FAIL check could not run: $message"
  exit 2
}

puts "$misses misses"
exit [expr {$misses ? 1 : 0}]
