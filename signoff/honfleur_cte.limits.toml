# Honfleur-CTE sign-off limits, from the specification (Requirements, items 4 to 8).
kind = "block"
kit = "sky130hd"
cells = 180000                 # ceiling: twice the planned 90,000 placed cells

[limits]
ir_drop_pct = 2                # static drop per rail at the sustained workload

[routing]
top_layer = "met5"             # signals and clocks on met1 to met5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.5

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clocks: the three are mutually asynchronous. Hold uncertainty 50 ps for all.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 10.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

# Scan shift at 25 MHz: every flop shifts from the core_clk pin.
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Lanes: valid 1.6 ns either side of every fclk edge at the pins (center-aligned DDR, 5.333 ns interval).
[[timing.port]]
name = "lane_data*"
modes = ["func"]
against = "pin"
both_edges = true
input_ns = [1.6, 3.733]

# HS-active changes on rising edges only.
[[timing.port]]
name = "lane_hs_active*"
modes = ["func"]
against = "pin"
input_ns = [1.6, 9.066]

# Readout to the host bridge, east edge.
[[timing.port]]
name = "axis_t*"
modes = ["func"]
against = "pin"
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]

# Trigger-out to the cross-trigger matrix.
[[timing.port]]
name = "trig_out"
modes = ["func"]
against = "pin"
output_ns = [0.0, 5.0]

# APB, north edge.
[[timing.port]]
name = "apb_p*"
modes = ["func"]
against = "pin"
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

# Sustained workload figures printed by the testbench.
[[goal]]
figure = "bench_throughput_pct"
min = 100

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 18

# Outline at RTL freeze: 2,424.2 x 2,026.4 um, the core sized for 55% standard-cell utilization outside the macros
# and their halos, at 1.2 to 1.
[[goal]]
figure = "die_area_um2"
max = 4920000

# Clock power recovery: the clock network's power at the workload, 11% under the 65.4 mW of the released tree.
[[goal]]
figure = "clock_power_mw"
max = 58
