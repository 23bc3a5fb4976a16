# Scan flops: every flop becomes its scan twin, shift enable on scan_en

source [file join [file dirname [info script]] common.tcl]
load_stage 2_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twins have two more pins, so each flop is made anew under its own
# name and takes over the nets and fence of the old one.
set swapped {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  dict incr swapped $twin
}

# Port buffers. The constraints name the clocks, which keep their ports for
# the tree builder. buffer_ports leaves out the inputs that case analysis holds
# (test_mode, scan_en), which get theirs one at a time. The scan ports get
# theirs at stitching.
read_sdc $::env(SDC_FUNC)
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_2
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0
      || [string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [port_loads $net]
    if {[llength $loads] == 0} {
      continue
    }
    set load [[lindex $loads 0] getInst]
    if {[llength $loads] > 1 || ![regexp {__buf_} [[$load getMaster] getName]]} {
      set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
      set load [insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -buffer_name ${name}_buffer -net_name ${name}_buffered]
      set load [$block findInst [get_full_name $load]]
    }
    lappend port_buffers $load
  }
}

# Later repair leaves the input port buffers as they are. The lane pins are
# the exception, as the clock tree stage moves their loads behind delay cells.
# Output buffers stay free for sizing and for buffering their long wires.
foreach buffer $port_buffers {
  set lane 0
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        set lane [expr {$lane || [string match lane_* [$bterm getName]]}]
      }
    }
  }
  if {!$lane} {
    $buffer setDoNotTouch 1
  }
}
puts "scan: [llength $port_buffers] port buffers"

global_connect

set total 0
dict for {twin count} $swapped {
  puts [format "scan: %6d %s" $count $twin]
  incr total $count
}
puts "scan: $total flops now scan flops, scan input (SCD) left for stitching after placement"

save_stage 3_scan
