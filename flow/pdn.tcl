# Power grid: met1 rails, met4 straps over the cells, met5 straps over everything

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]

# supplies
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# core grid
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 56.0 -offset 14.0
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 60.0 -offset 30.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAMs bring their supply rings up to met4, and the met5 straps that
# cross them take them in.
define_pdn_grid -name srams -macro -cells {sky130_sram_.*} -starts_with POWER
add_pdn_connect -grid srams -layers {met4 met5}

pdngen -dont_add_pins

# The chip grid joins the block at the ends of the met5 straps on the west
# and east edges, so only those ends become pins.
set die [$block getDieArea]
set core [$block getCoreArea]
set met5 [[ord::get_db_tech] findLayer met5]
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5} {
        continue
      }
      if {[$box xMin] == [$die xMin]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 [$die xMin] [$box yMin] [$core xMin] [$box yMax]
        $pin setPlacementStatus FIRM
        incr ends
      }
      if {[$box xMax] == [$die xMax]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 [$core xMax] [$box yMin] [$die xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  if {$ends == 0} {
    error "no met5 strap of $net_name reaches the west or east edge"
  }
  puts "pdn: $net_name fed at $ends strap ends"
}

foreach net_name {VPWR VGND} {
  check_power_grid -net $net_name
}

save_stage 2_pdn
