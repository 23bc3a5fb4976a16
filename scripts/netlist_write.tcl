# Netlist and scan chain table of a saved layout, for the gate-level simulations

set design_file $::env(NETSIM_DESIGN)
set netlist_file $::env(NETSIM_NETLIST)
set chains_file $::env(NETSIM_CHAINS)
set order_file $::env(NETSIM_ORDER)
set report_file [expr {[info exists ::env(NETSIM_SCAN_REPORT)] ? $::env(NETSIM_SCAN_REPORT) : ""}]

if {![file exists $design_file]} {
  error "no layout at $design_file"
}
if {[file extension $design_file] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]

# netlist without the cells that have no signal pins (taps, fill, decaps)
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $physical $name] || [$master isBlock]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    dict set physical $name 1
  }
}
write_verilog -remove_cells [dict keys $physical] $netlist_file

# Chain elements reached from a net through buffers and inverters: scan data
# pins of flops, data pins of lockup latches, and scan_out ports.
proc chain_loads {net} {
  set found {}
  set pending [list $net 0]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    # Antenna repair leaves load buffers with open outputs on some nets.
    if {$net eq "NULL"} {
      continue
    }
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {$pin eq "D" && [regexp {__dlx} $master]} {
        lappend found [list lockup $inst $inverted]
      } elseif {$pin eq "A" && [regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_} $master]} {
        lappend pending [[$inst findITerm X] getNet] $inverted
      } elseif {$pin eq "A" && [regexp {__(inv|clkinv|clkinvlp|bufinv)_} $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return $found
}

# each chain from its scan_in port to its scan_out port
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "no scan_in ports"
}

set chains [open $chains_file w]
set order [open $order_file w]
puts $chains "chain flops lockups falling inverted first last"
puts $order "chain position instance master edge"
for {set c 0} {$c < $chain_count} {incr c} {
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set flops 0
  set lockups 0
  set falling 0
  set inverted 0
  set first ""
  set last ""
  set visited {}
  while {1} {
    if {$net eq "NULL"} {
      error "chain $c is open after [expr {$flops + $lockups}] elements"
    }
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "chain $c has [llength $loads] next elements after [expr {$flops + $lockups}]: $loads"
    }
    lassign [lindex $loads 0] kind element parity
    set inverted [expr {$inverted ^ $parity}]
    if {$kind eq "port"} {
      if {$element ne "scan_out\[$c\]"} {
        error "chain $c ends at $element"
      }
      break
    }
    set name [$element getName]
    if {[dict exists $visited $name]} {
      error "chain $c passes $name twice"
    }
    dict set visited $name 1
    set master [[$element getMaster] getName]
    if {$kind eq "lockup"} {
      incr lockups
      puts $order "$c - $name $master latch"
      set net [[$element findITerm Q] getNet]
      continue
    }
    incr flops
    if {$first eq ""} {
      set first $name
    }
    set last $name
    set edge [expr {[$element findITerm CLK_N] ne "NULL" ? "falling" : "rising"}]
    if {$edge eq "falling"} {
      incr falling
    }
    puts $order "$c $flops $name $master $edge"
    set net [[$element findITerm Q] getNet]
  }
  puts $chains "$c $flops $lockups $falling $inverted $first $last"
  puts "chain $c: $flops flops, $lockups lockup latches, $falling falling-edge flops"
}
close $chains
close $order

# The stitching report must tell the same chains as the database.
if {$report_file ne ""} {
  if {![file exists $report_file]} {
    error "no stitching report at $report_file"
  }
  set traced {}
  set in [open $chains_file]
  gets $in
  while {[gets $in line] >= 0} {
    lassign $line c flops lockups falling inverted first last
    dict set traced $c [list $flops $lockups $falling $first $last]
  }
  close $in
  set reported {}
  set in [open $report_file]
  gets $in
  while {[gets $in line] >= 0} {
    lassign $line c flops lockups falling first last
    dict set reported $c [list $flops $lockups $falling $first $last]
  }
  close $in
  if {[dict size $reported] != $chain_count} {
    error "the stitching report lists [dict size $reported] chains, the database has $chain_count"
  }
  dict for {c values} $traced {
    if {[dict get $reported $c] ne $values} {
      error "chain $c is [dict get $reported $c] in the stitching report and $values in the database"
    }
  }
  puts "chains agree with the stitching report"
}
