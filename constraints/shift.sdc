# Honfleur-CTE constraints, scan shift mode

# core_clk
# The only clock. In test mode it reaches the fclk and apb_clk flops through the clock muxes, falling-edge flops too.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports core_clk]

# scan chains
# The port windows are set at the end of the file, against the registers' mean clock arrival.
# The tester's drive and load are taken as those of a neighbouring block in functional mode.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports scan_in*]
set_load 0.020 [get_ports scan_out*]

# functional ports
# Drive and load as in functional mode.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {lane_data* lane_hs_active*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {axis_tready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_load 0.020 [get_ports {axis_tdata* axis_tkeep* axis_tlast axis_tvalid trig_out apb_prdata* apb_pready apb_pslverr}]

# functional clock ports
# Their clock muxes select core_clk, so they carry no clock here.
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {fclk apb_clk}]

# propagated clocks
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# asynchronous resets
# In test mode the reset synchronizers and the core domain's local reset stages pass their ports straight through,
# so each reset port reaches the clear pin of every flop in its domain. The tester holds them inactive during shift;
# we bound them at half the shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {fclk_rst_n core_rst_n apb_rst_n}]
# The tester releases the resets well away from any shift edge, so they have no hold check.
set_false_path -hold -from [get_ports {fclk_rst_n core_rst_n apb_rst_n}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {fclk_rst_n core_rst_n apb_rst_n}]

# test controls
# Test mode on: core_clk drives every flop through the clock muxes, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Scan shift on: every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {test_mode scan_en}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# design rules
# As in functional mode, the SRAM address and mask pins included.
set_max_transition 1.0 [current_design]

# port windows
# Budgets count from the mean clock arrival at the registers, once the tree is built. The tester changes scan_in 5 to
# 10 ns after the falling edge and strobes the outputs 10 ns before the next rising edge. Chain 0 begins with the
# falling-edge lane flops, which would take a bit changed after the rising edge half a cycle early and shorten the
# chain by one shift; changing after the falling edge gives every chain head, rising or falling, a whole cycle. The
# functional inputs are held and the outputs masked during shift; they get the same window, so that every path
# stays timed and no hold repair is spent on them here.
source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival core_clk]
set shift_inputs [get_ports {lane_data* lane_hs_active* axis_tready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set shift_outputs [get_ports {scan_out* axis_tdata* axis_tkeep* axis_tlast axis_tvalid trig_out apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$shift_outside -clock_fall -max 10.0 [get_ports scan_in*]
set_input_delay {*}$shift_outside -clock_fall -min 5.0 [get_ports scan_in*]
set_input_delay {*}$shift_outside -max 10.0 $shift_inputs
set_input_delay {*}$shift_outside -min 5.0 $shift_inputs
set_output_delay {*}$shift_outside -max 10.0 $shift_outputs
set_output_delay {*}$shift_outside -min 0.0 $shift_outputs
