# Honfleur-CTE constraints, functional mode

# fclk
create_clock -name fclk -period 10.666 [get_ports fclk]
set_clock_uncertainty -setup 0.25 [get_clocks fclk]
set_clock_uncertainty -hold 0.05 [get_clocks fclk]
# The forwarded clock comes from the front end's clock buffer, taken as a mid-size clock buffer.
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports fclk]

# lanes
# Center-aligned DDR: each bit is valid 1.6 ns either side of every fclk edge at the pins, so it may change from
# 1.6 ns after one edge until 1.6 ns before the next, 5.333 ns on.
set_input_delay -clock fclk -max 3.733 [get_ports lane_data*]
set_input_delay -clock fclk -min 1.6 [get_ports lane_data*]
set_input_delay -clock fclk -clock_fall -add_delay -max 3.733 [get_ports lane_data*]
set_input_delay -clock fclk -clock_fall -add_delay -min 1.6 [get_ports lane_data*]
# HS-active changes on rising edges only and is valid 1.6 ns either side of them.
set_input_delay -clock fclk -max 9.066 [get_ports lane_hs_active*]
set_input_delay -clock fclk -min 1.6 [get_ports lane_hs_active*]
# The front end drives each lane pin through a buffer of about the size of buf_4.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {lane_data* lane_hs_active*}]

# core_clk
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
# The clock generator beside the northeast corner ends in a mid-size clock buffer.
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports core_clk]

# readout
set_input_delay -clock core_clk -max 4.5 [get_ports axis_tready]
set_input_delay -clock core_clk -min 0.0 [get_ports axis_tready]
set_output_delay -clock core_clk -max 4.0 [get_ports {axis_tdata* axis_tkeep* axis_tlast axis_tvalid}]
set_output_delay -clock core_clk -min 0.0 [get_ports {axis_tdata* axis_tkeep* axis_tlast axis_tvalid}]
# Neighbouring blocks drive our inputs from a small buffer. Each output sees about 200 um of met3 at 0.086 fF/um
# and an input buffer of the next block, about 20 fF.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports axis_tready]
set_load 0.020 [get_ports {axis_tdata* axis_tkeep* axis_tlast axis_tvalid}]

# trigger
set_output_delay -clock core_clk -max 5.0 [get_ports trig_out]
set_output_delay -clock core_clk -min 0.0 [get_ports trig_out]
# The cross-trigger matrix buffers the signal next to our pin, so the load is that of the readout outputs.
set_load 0.020 [get_ports trig_out]

# scan chain ends
# Their windows are set at the end of the file, against the registers' mean clock arrival.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports scan_in*]
set_load 0.020 [get_ports scan_out*]

# apb_clk
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.5 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]
# The control bridge's clock buffer, as for the other clocks.
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports apb_clk]

# APB
set_input_delay -clock apb_clk -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay -clock apb_clk -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay -clock apb_clk -max 10.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay -clock apb_clk -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
# Drive and load as for the readout.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_load 0.020 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# propagated clocks
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# crossings
# The three clocks are asynchronous. Every path from one to another ends in a synchronizer's first stage or in a
# register that a synchronized signal enables (lane buffer entries, held APB access and response). We bound each at
# one core_clk period, so that Gray pointer bits arrive in order and held data settle before their qualifier.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks fclk] -to [get_clocks core_clk]
# core_clk to fclk: Gray read pointers and the lane clear, bounded as above.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fclk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fclk]
# apb_clk to core_clk: the APB request and the held access, bounded as above.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# core_clk to apb_clk: the acknowledge, the core's reset state and the held response, bounded as above.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# asynchronous resets
# Each reset port clears its domain's reset synchronizer at any time and is released through it. We bound the port
# to the synchronizer at one core_clk period, like the crossings. In this mode the core reset port reaches nothing
# else: its paths to the local reset stages' bypass muxes end there, as test_mode is 0.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {fclk_rst_n core_rst_n apb_rst_n}]
# The release is synchronized, so the reset ports have no hold check.
set_false_path -hold -from [get_ports {fclk_rst_n core_rst_n apb_rst_n}]
# Reset ports come from the chip's reset controller through a small buffer.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {fclk_rst_n core_rst_n apb_rst_n}]

# test controls
# Test mode off: the clock muxes pass fclk and apb_clk, and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Scan shift off: every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The tester drives the test controls through a small buffer.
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
# The kit allows 1.5 ns. We keep 1.0 ns so that long nets do not set the delay at ss. The SRAM address and mask pins
# carry a 0.04 ns limit that no cell meets; the flow uses a copy of their view without it, and they are held to this one.
set_max_transition 1.0 [current_design]

# scan chain windows
# The chain ends carry no data in this mode, and the specification gives them no budget, so they are timed against the
# registers' mean clock arrival. scan_in settles 1 to 2 ns after the edge, which covers the spread of the tree for hold
# at the chain heads and leaves room for chain 0, whose head is an fclk flop under the 10 ns crossing bound. scan_out,
# the Q of a chain's last flop, must settle 1 ns before the next edge.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 2.0 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 1.0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 1.0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]
