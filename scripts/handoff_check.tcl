# Hand-off views read back against the ports of the RTL top: exit 1 on a miss, 2 if the check cannot run

set routing_layers {met1 met2 met3 met4 met5}
set misses 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::misses
  }
}

# Ports of a view against the RTL's: missing, reversed and unknown ports
proc compare_ports {name found {supplies {}}} {
  set missing {}
  set reversed {}
  dict for {port direction} $::ports {
    if {![dict exists $found $port]} {
      lappend missing $port
    } elseif {[dict get $found $port] ne $direction} {
      lappend reversed "$port ([dict get $found $port])"
    }
  }
  set unknown {}
  dict for {port direction} $found {
    if {![dict exists $::ports $port] && $port ni $supplies} {
      lappend unknown $port
    }
  }
  set problems {}
  foreach {label list} [list missing $missing "wrong direction" $reversed "not in the RTL" $unknown] {
    if {[llength $list] > 0} {
      lappend problems "[llength $list] $label: [join [lrange $list 0 7] {, }][expr {[llength $list] > 8 ? ", ..." : ""}]"
    }
  }
  if {[llength $problems] > 0} {
    verdict $name 0 [join $problems "; "]
  } else {
    verdict $name 1 "[dict size $::ports] ports"
  }
}

proc view_file {name file} {
  if {![file readable $file]} {
    verdict $name 0 "cannot read $file"
    return 0
  }
  return 1
}

# ports of the RTL top, one bit each, with their directions
if {[catch {
  set rtl $::env(HANDOFF_RTL)
  set file [open $rtl]
  set lines [split [read $file] \n]
  close $file
  set top ""
  set state header
  set ports {}
  foreach line $lines {
    set line [string trim [regsub {//.*} $line ""]]
    if {$state eq "header" && [regexp {^module\s+(\w+)\s*(#?)\s*\($} $line -> top parameters]} {
      set state [expr {$parameters eq "#" ? "parameters" : "ports"}]
    } elseif {$state eq "parameters" && [regexp {^\)\s*\($} $line]} {
      set state ports
    } elseif {$state eq "ports" && $line eq ");"} {
      set state done
      break
    } elseif {$state eq "ports" && $line ne ""} {
      # Only plain declarations with numeric ranges are understood.
      if {![regexp {^(input|output|inout)\s+(?:(?:logic|wire)\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*,?$} $line \
        -> direction msb lsb name]} {
        error "unparsed port line in $rtl: $line"
      }
      if {$msb eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    }
  }
  if {$state ne "done" || [dict size $ports] == 0} {
    error "no port list found in $rtl"
  }

  # kit views that the netlists and constraints need
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(CELL_LIB_SLOW)
  foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
  }
} message]} {
  puts "FAIL check could not run: $message"
  exit 2
}
puts "hand-off check against $top in $rtl, [dict size $ports] port bits"

if {[catch {
  # abstract
  set lef $::env(HANDOFF_LEF)
  set supplies {}
  if {[view_file "lef $lef" $lef]} {
    if {[catch {read_lef $lef} message]} {
      verdict "lef $lef" 0 "cannot read: $message"
    } elseif {[set master [[ord::get_db] findMaster $top]] eq "NULL"} {
      verdict "lef $lef" 0 "no macro $top"
    } else {
      set found {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend supplies [$mterm getName]
        } else {
          dict set found [$mterm getName] [string tolower [$mterm getIoType]]
        }
      }
      compare_ports "lef $lef" $found
      set blocked {}
      foreach box [$master getObstructions] {
        dict set blocked [[$box getTechLayer] getName] 1
      }
      set open {}
      foreach layer $routing_layers {
        if {![dict exists $blocked $layer]} {
          lappend open $layer
        }
      }
      verdict "lef obstructions" [expr {[llength $open] == 0}] \
        [expr {[llength $open] ? "none on [join $open {, }]" : "on [join $routing_layers {, }]"}]
      if {[llength $supplies] == 0} {
        verdict "lef supplies" 0 "no power or ground pin"
      }
    }
  }

  # netlists, each with the constraints of every mode
  foreach netlist $::env(HANDOFF_NETLISTS) {
    if {![view_file "netlist $netlist" $netlist]} {
      continue
    }
    if {[catch {
      read_verilog $netlist
      link_design $top
    } message]} {
      verdict "netlist $netlist" 0 "cannot read: $message"
      continue
    }
    set found {}
    foreach port [get_ports *] {
      set direction [get_property $port direction]
      dict set found [get_full_name $port] [expr {$direction eq "bidirect" ? "inout" : $direction}]
    }
    compare_ports "netlist $netlist" $found $supplies
    foreach sdc $::env(HANDOFF_SDCS) {
      if {![view_file "sdc $sdc" $sdc]} {
        continue
      }
      # The hand-off constraints must stand alone, and a constraint that finds
      # no object only warns, so both count as misses here. Each file is read
      # into a mode of its own, so that no mode redefines another's clocks.
      set file [open $sdc]
      set sourced [regexp -all -inline -line {^\s*source\s.*$} [read $file]]
      close $file
      set text ""
      if {[catch {with_output_to_variable text {read_sdc -mode [file rootname [file tail $sdc]] $sdc}} message]} {
        verdict "sdc $sdc" 0 "cannot read on [file tail $netlist]: $message"
        continue
      }
      set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $text]
      if {[llength $sourced] > 0} {
        verdict "sdc $sdc" 0 "needs another file: [lindex $sourced 0]"
      } elseif {[llength $warnings] > 0} {
        verdict "sdc $sdc" 0 "[llength $warnings] warnings on [file tail $netlist], first [lindex $warnings 0]"
      } else {
        verdict "sdc $sdc" 1 "read on [file tail $netlist]"
      }
    }
  }

  # timing models
  foreach liberty $::env(HANDOFF_LIBS) {
    if {![view_file "liberty $liberty" $liberty]} {
      continue
    }
    set before [lmap library [get_libs *] {get_name $library}]
    if {[catch {read_liberty $liberty} message]} {
      verdict "liberty $liberty" 0 "cannot read: $message"
      continue
    }
    set cell ""
    foreach library [get_libs *] {
      if {[get_name $library] ni $before} {
        set cell [get_lib_cells -quiet [get_name $library]/$top]
      }
    }
    if {$cell eq ""} {
      verdict "liberty $liberty" 0 "no cell $top"
      continue
    }
    set found {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      dict set found [get_name $pin] [expr {$direction eq "bidirect" ? "inout" : $direction}]
    }
    compare_ports "liberty $liberty" $found
  }
} message]} {
  puts "FAIL check could not run: $message"
  exit 2
}

puts "$misses misses"
exit [expr {$misses ? 1 : 0}]
