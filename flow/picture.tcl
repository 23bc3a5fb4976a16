# Picture of a saved layout: cells and macros, no wires

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set options {}
foreach layer {li1 met1 met2 met3 met4 met5 mcon via via2 via3 via4} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list Misc/Instances/Names false]
lappend options -display_option [list Misc/Instances/Pins false]
lappend options -display_option [list "Misc/Scale bar" true]
save_image -resolution 2.5 {*}$options $::env(PICTURE)
