First whole sign-off
====================

The first routed design (commit 8a70142, flow floorplan to GDS in 3.5 minutes on 8 threads) went through a whole
sign-off run in both modes, which took 21 minutes. It gave SIGNOFF FAIL with 20 checks passing, among them equiv,
rtl, gatesim, lvs, routing, grid, ir, power, placement, macros, parasitics, constrained and exceptions.

What failed, from the report::

    FAIL  slack        output_setup/func/ss_100C_1v60: -1.4961 ns, u_sequencer.trig_out to trig_out
                       setup/func/ss_100C_1v60: -1.1158 ns, u_readout.buffer_count[3] to u_readout.axis_tdata[9]
                       recovery/func/ss_100C_1v60: -0.31382 ns, u_core_reset.stage2 to u_readout.beat_data[1]/RESET_B
                       hold/func/ff_n40C_1v95: -0.090583 ns, axis_tready to u_readout.axis_tdata[10]
    FAIL  clocks       slew/func/tt_025C_1v80: 196.97 ps (at most 150); 4722 of 18745 pins over
    FAIL  crossings    u_apb_reset.stage2 (apb_clk) to scan_out[7] (core_clk), unlisted
                       rd_pointer_sync.stage1[2] feeds scan_lockup_0_0
    FAIL  structure    2 latches not listed: scan_lockup_0_0, scan_lockup_7_0
    FAIL  antenna      10 nets, ratios up to 4% over
    FAIL  electrical   14 ports meet logic with no buffer
    FAIL  drc          7 markers of npc.2
    FAIL  sdc          own scan and shift port budgets read against the mean clock arrival

Causes and fixes
----------------

The core_clk tree is the main cause. The clock report on the final layout gives 5.05 ns of insertion at ss against
4.0 ns allowed and 3.5 ns planned, and 0.79 ns of skew: the tree builder put a binary trunk of about six levels over
19 hand-placed taps, taps carried up to 3,576 sinks, and the 49 clock gates got deep trees that the free branches
were delayed to match. The trig_out and readout output registers also sat far from the clock corner (their clock
arrived at 4.5 to 4.9 ns). The reset net reached its 17,000 flops through a chain of about 15 small buffers that
repair made. Both are being rebuilt: a fence for the output registers at the corner, a shallower tree, and a
balanced buffer tree for the reset nets.

The scan chains ended in the apb_clk domain and put a lockup latch right after a synchronizer's first stage; the
chains are reordered fclk, apb_clk, core_clk, with each synchronizer's stages adjacent. The lockup latches are now
listed as allowed. Ports get buffers, antenna repair gets a margin, the conb_1 padding applies at every legalisation,
and hold repair at ff gets a margin. The project's own scan and shift port entries now say that they are timed
against the clock pin.

The mutants item of this run used the bench before the four new runs; the bench now catches 26 of 30 and 19 of 20.

Figures: 73,747 synthesized cells, cell area 1.068 mm2, core 4.82 mm2, wire length 5.89 m, power 202 mW at the
workload (SRAM power from the specification's figures, so an estimate), static IR drop within the limit.
