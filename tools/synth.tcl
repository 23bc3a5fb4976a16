# Synthesis of honfleur_cte with gatesyn at the slow corner
# Words: the output folder and the thread count, as tools/synth.mk passes them.

lassign $argv out threads
if {$out eq "" || ![string is integer -strict $threads]} {
  puts stderr "usage: gatesyn tools/synth.tcl OUTPUT_FOLDER THREADS"
  exit 2
}
file mkdir $out
set_thread_count $threads

# libraries
# The SRAMs have a typical view only. Their files come last, since the first library sets the units.
set kit $env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# The technology LEF gives the wires, in place of the library's wire load model.
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# cells
# Only flops that have a scan twin in the kit (sdfrtp, sdfstp, sdfxtp, sdfrtn), so that scan insertion can swap every
# one. No latches, no scan cells before scan insertion, no three-state or power-management cells. Clock buffers and
# delay cells are left to the clock tree and hold repair.
set_dont_use {
  sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_*
  sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__edfxtp_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlrbn_* sky130_fd_sc_hd__dlrbp_* sky130_fd_sc_hd__dlrtn_* sky130_fd_sc_hd__dlrtp_*
  sky130_fd_sc_hd__dlxbn_* sky130_fd_sc_hd__dlxbp_* sky130_fd_sc_hd__dlxtn_* sky130_fd_sc_hd__dlxtp_*
  sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_*
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__macro_sparecell
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_* sky130_fd_sc_hd__clkdlybuf4s*
  sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
}

# registers
# Every register of the RTL keeps its name, so that sign-off can pair it, and the broadcast copies stay apart.
# Registers hold the RTL's value, never its complement. Clock gates are only those that the RTL instantiates.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# design
read_rtl -top honfleur_cte [lsort [glob rtl/*.sv]]
link_design

# The RTL instantiates the clock gates, clock muxes and reset bypass muxes as kit cells; they stay as written.
set placed [get_cells -hierarchical * -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4 || ref_name == sky130_fd_sc_hd__mux2_2"]
if {![llength $placed]} {
  puts stderr "no instantiated clock gate or clock mux found"
  exit 1
}
set_dont_touch $placed
set placed_names [lmap cell $placed { get_full_name $cell }]

# The constraints source the sign-off procedures for their port windows.
read_sdc -read_dir /opt/signoff constraints/func.sdc

# build
file delete -force $out/stages
synthesize -stages $out/stages
write_netlist $out/honfleur_cte.v

# reports
report_cell_usage > $out/cells.txt
report_results > $out/timing.txt

# cell classes
set count [dict create flops 0 latches 0 buffers 0 inverters 0 ties 0 clock_cells 0 macros 0 logic 0]
set area [dict create flops 0.0 latches 0.0 buffers 0.0 inverters 0.0 ties 0.0 clock_cells 0.0 macros 0.0 logic 0.0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  switch -glob -- $name {
    sky130_fd_sc_hd__df* { set class flops }
    sky130_fd_sc_hd__dl* { set class latches }
    sky130_fd_sc_hd__buf_* { set class buffers }
    sky130_fd_sc_hd__inv_* { set class inverters }
    sky130_fd_sc_hd__conb_* { set class ties }
    sky130_fd_sc_hd__sdlclkp_* -
    sky130_fd_sc_hd__mux2_2 {
      set class [expr {[get_full_name $cell] in $placed_names ? "clock_cells" : "logic"}]
    }
    sky130_sram_* { set class macros }
    default { set class logic }
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [get_property $cell area]}]
}

set summary [open $out/summary.txt w]
puts $summary [format "%-12s %8s %14s" class cells "area (um2)"]
set total_cells 0
set total_area 0.0
foreach class [dict keys $count] {
  puts $summary [format "%-12s %8d %14.1f" $class [dict get $count $class] [dict get $area $class]]
  incr total_cells [dict get $count $class]
  set total_area [expr {$total_area + [dict get $area $class]}]
}
puts $summary [format "%-12s %8d %14.1f" total $total_cells $total_area]
close $summary

# slack per clock
# report_checks times ideal clocks and wires by fan-out before repair; the estimate behind FLOW-040 is in estimate.txt.
report_estimate > $out/estimate.txt
foreach clock [all_clocks] {
  set name [get_name $clock]
  set timing [open $out/timing.txt a]
  puts $timing "\n# $name"
  close $timing
  report_checks -to $clock -path_count 5 >> $out/timing.txt
}
