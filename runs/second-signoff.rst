Second whole sign-off
=====================

The second whole run (commit 55270cb, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone, 28 minutes from
synthesis to the verdict) was the first on the fourth core_clk tree and the layout fixes that the first run called
for. It gave SIGNOFF FAIL with 23 checks passing. Four checks failed only because the pending list still named them:
crossings, antenna, drc and record had nothing left to fail. Three stayed open.

.. image:: pictures/final-55270cb.png
   :width: 600

From the report::

    PASS  lock design size structure equiv bench placement coverage parasitics corners power grid ir rtl routing
          constrained exceptions sdc macros lvs gatesim mutants goals
    FAIL  crossings, antenna, drc, record    nothing fails under the pending row: remove the row
    OPEN  clocks      port_skew/func/ss_100C_1v60/core_clk: 1.0388 ns (at most 0.5), u_readout.buffer_entry[6][33]
                      at 2.471, mean 3.51; 47 of 64 port registers over
                      slew/func/tt_025C_1v80: 174.82 ps (at most 150), gen_lane[1].u_capture.nibble_fall[1]/CLK_N;
                      209 of 18745 pins over
    OPEN  electrical  slew/func/ss_100C_1v60: 175 pins over; worst clock_gate_enable_6529642/A 1.47 ns (at most 1)
    OPEN  slack       output_hold/shift/tt_025C_1v80: -0.10651 ns, u_apb_bridge.apb_prdata[30] to apb_prdata[30];
                      37 of 81 endpoints miss
    figures: power_mw=224.35 setup_slack_ns=0.36651 hold_slack_ns=-0.10651 cell_area_um2=1.1322e+06

The project's own scripts on the same layout::

    clock report   core_clk ss 2.556 to 3.977 ns, skew 1.421 (FAIL skew over 0.7 ns); ff 0.847 to 1.277 ns
                   trig_out and axis_* registers 2.60 ns at ss
    lane report    spread within a lane at most 0.311 ns, across lanes 0.381 ns at ss; setup margin at least 0.570 ns,
                   hold margin at least 0.883 ns at the pins
    route check    setup +0.443 ns, hold +0.630 ns at ss; setup +1.214 ns, hold +0.168 ns at ff
    scan-sim       SCAN PASS: 8 chains
    reset-sim      RESET PASS: 1304 checks of 6 control outputs

Against the first run (commit 8a70142), func timing closed at every corner, the core_clk insertion came within the
requirements' 4.0 ns, and the scan chain order, antennas, port buffers and npc.2 spacing passed.

Causes and fixes
----------------

The port registers' branch had been left out of the skew balance to keep trig_out safe, so it came 1.4 ns ahead of
the latest register. That shows twice: as the tree's skew in the clock report and as port-register skew in sign-off.
It is now balanced like the rest, to 0.65 ns under the latest instead of 0.5, which keeps about 0.3 ns for trig_out.

In shift, core_clk reached the apb_clk flops through their test clock mux straight from a root at the corner, about
0.4 ns before the mean of the core_clk registers, so the apb_prdata outputs missed hold against the port window.
Each mux now gets delay cells at its core_clk input until its flops come near the mean. The fclk and apb_clk trees
used clusters of 64 registers within 500 um, which gave 175 ps of clock-pin slew on the lane capture flops; they now
take 20 within 80 um. The scan enables of the 1,404 clock gate copies hung from one buffer for each gate, which
drove a whole pattern unit at 1.47 ns of slew; the buffers now go in groups of four.

Power at the workload rose from 202 to 224 mW, mostly from the gate copies and leaves of the new tree (SRAM power
from the specification's figures, so an estimate).
