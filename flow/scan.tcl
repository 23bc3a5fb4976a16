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

global_connect

set total 0
dict for {twin count} $swapped {
  puts [format "scan: %6d %s" $count $twin]
  incr total $count
}
puts "scan: $total flops now scan flops, scan input (SCD) left for stitching after placement"

save_stage 3_scan
