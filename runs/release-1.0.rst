Release 1.0 sign-off
====================

Release 1.0 is commit e9d0e37. On a clean clone of it, ``make signoff SIGNOFF_FLAGS=--record`` (41 minutes) rebuilt
the design from the sources to the GDS and gave SIGNOFF PASS at ``honfleur_cte``, with every project script passing, and
``make handoff`` then wrote the hand-off views and read them back. The whole run of commit 7f39abc, which has the same
flow but for a comment, gave the same figures and also SIGNOFF PASS. The release run recorded its figures in
``runs/signoff.csv`` (the same file, by content, as that of 7f39abc). The design is signed off.

.. image:: pictures/final-e9d0e37.png
   :width: 600

The picture shows met3 faintly, met4 and met5 with their power straps, the SRAM outlines in white and the core_clk
trunk, roots to first level, in yellow.

From the report::

    PASS  lock design size structure equiv crossings bench placement grid coverage antenna parasitics electrical
          corners slack power macros constrained clocks exceptions sdc ir lvs rtl routing gatesim mutants drc goals
    N/A   frozen rebuilt levels faults record
    figures: setup_slack_ns=0.046026 hold_slack_ns=0.094489 power_mw=225.76 cell_area_um2=1.1367e+06
             die_area_um2=4.9124e+06 wire_length_um=6.3412e+06 bench_trigger_latency_cycles=12
    SIGNOFF PASS honfleur_cte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    coverage  lines 96.8 % (1103 of 1140), branches 96.0 % (477 of 497)
    mutants   all: 27 of 30 caught (2 proved equivalent); control: 19 of 20 caught (2 proved equivalent)
    ir        VPWR 0.492 % (8.86 mV), VGND 0.487 % (8.76 mV), from the 66 met5 strap ends of each rail
    power     225.8 mW at the workload, tt_025C_1v80 (an estimate: the SRAMs' figures are the specification's)

The project's own scripts on the same layout::

    clock report   core_clk ss 3.214 to 3.829 ns, skew 0.615 ns; ff 1.035 to 1.252 ns
                   trig_out and axis_* registers 3.34 to 3.35 ns at ss; fclk 2.578 ns, apb_clk 1.865 ns at ss
                   0 misses against core_clk_insertion 4.0 ns, core_clk_skew 0.7 ns, fclk_insertion 3.5 ns
    lane report    ss: setup margin at least 0.419 ns, hold at least 0.793 ns; spread 0.323 ns within a lane
                   (lane 3), 0.462 ns across lanes; ff: 0.123 and 0.153 ns
    route check    setup +0.149 ns, hold +0.664 ns at ss; setup +1.189 ns, hold +0.157 ns at ff;
                   0 pins over the slew limit (worst slack 0.155 ns, test_mode and scan_en nets included)
    floorplan      utilization 61.3 % after routing, core 2404.0 x 2004.6 um, 8 chains of 2342 and 2343 flops
    scan-sim       SCAN PASS: 8 chains
    reset-sim      RESET PASS: 1304 checks of 6 control outputs
    hand-off       every read-back PASS; the timing models within 5.3 ps of the routed netlist's own timing

The lane report that ``make handoff`` writes beside the views (``honfleur_cte_lane_report.txt``) has a line for
every lane pin and capture edge; its summary, capture time from the fclk edge at the pins in ns::

    ss_100C_1v60   lane  earliest   latest   spread        ff_n40C_1v95   lane  earliest   latest   spread
                   0       -0.285    0.012    0.298                       0       -0.064    0.020    0.084
                   1       -0.407   -0.138    0.269                       1       -0.101   -0.027    0.073
                   2       -0.333   -0.025    0.308                       2       -0.084    0.006    0.090
                   3       -0.450   -0.127    0.323                       3       -0.133   -0.010    0.123
                   all     -0.450    0.012    0.462                       all     -0.133    0.020    0.153

Against the fifth run
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth run, ee0882a
     - Release, e9d0e37
   * - sign-off verdict
     - FAIL (two stale pending rows), electrical open
     - PASS
   * - slew at ss (sign-off electrical)
     - 15 pins over, worst 1.153 ns
     - none over
   * - setup / hold slack (sign-off, worst of modes and corners)
     - +0.118 / +0.082 ns
     - +0.046 / +0.094 ns
   * - core_clk insertion / skew at ss
     - 4.008 / 0.845 ns
     - 3.829 / 0.615 ns
   * - trig_out and axis_* registers at ss
     - 3.24 ns
     - 3.34 to 3.35 ns
   * - fclk insertion at ss
     - 2.16 ns
     - 2.58 ns
   * - lane spread at ss, within / across (pairing setup and hold of one capture edge)
     - 0.455 / 0.477 ns
     - 0.323 / 0.462 ns
   * - mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - power at the workload
     - 226.6 mW
     - 225.8 mW
   * - static drop, VPWR
     - 0.50 %
     - 0.49 %
   * - equivalence of the routed netlist by the equivalence tool
     - no answer
     - proved (landing checks)

What changed and why
--------------------

The slew misses came from two causes. Diodes put on after routed repair loaded nets that repair had left near the
limit, and the nets of ``test_mode`` and ``scan_en`` had no slew in the flow's timer at all, since both modes hold
those ports constant, while sign-off checks them. The ECO stage now ends with closing rounds on extracted parasitics:
slew and load with the two ports out of case analysis, setup, and antennas, repaired and routed again until they hold.
On this layout it took three rounds. An input at the end of a 1.9 mm met5 wire (the data input of the ``trig_out``
register) kept its antenna violation through every diode pass, and now gets a ``buf_16`` in front of it. The route
check reads slew and load the same way, and fails on the layout that the ECO stage made before that change (5 pins
at 1.086 ns, which sign-off read at 1.082 ns).

The core_clk figures come from the fifth tree and the routed balance stage, recorded in the clock tree record: roots
of three, a trunk rule of twice the spacing, and delay cells in front of early leaves and gate copies, judged on the
routed layout's own parasitics. The same stage brings the lane pins to a common shift, which the new fclk tree
timing had thrown up to 0.5 ns off centre.

The setup slack fell from +0.118 to +0.046 ns at sign-off, while the flow's own extraction read +0.149 ns. The
margin of the flow's repairs (0.15 ns) no longer covers the difference on every path, and the next layout change
should look at that first.

Not met, not run, and weaknesses
--------------------------------

* Four mutants survive, as the mutants check allows. Three cannot change anything that the specification defines:
  lane 0's nearly-full flag held low outside a clear (the buffer reaches 14 of 16 entries at most within the
  specification), the deskew timeout cut from 8 to 6 cycles (the specification's 4-cycle skew never reaches it),
  and a lane buffer write during the clear, which is written again before it can be read. Their only visible effect
  is the timestamp of a record without bytes, which the specification leaves undefined. The fourth, bit 21 of the
  timestamp's low count stuck at 0, shows only after 2^21 core cycles. A bench check for it was written and caught
  the mutant, but it makes the bench's runs three times as long and would run on the netlists too, so it is not in
  the bench.
* The floorplan asks for met4 and met5 for the trunk, but 72% of its wire lies on met1 to met3.
* The router warned that coupling from neighbours could move seven reset tree nets by 0.71 of the supply. No noise
  analysis was run.
* All paths through the SRAMs rest on their typical-only timing views, so their figures are estimates.
* The fifth tree was reviewed in a version with roots of two and a wider rule; the built version differs in those two
  points (review table, rows 14 to 19).
* The equivalence tool gave no answer, rather than a difference, on a routed netlist with one gate copy's enable tied
  to another unit's; the landing checks fail on that as they should, but without a trace.

After the release
-----------------

Commit c6569dd merges the insertion of a cell in front of a pin and the move of a pin between nets into two
procedures that the balance and ECO stages share. Its landing check built the layout again: the balanced and final
DEFs are the release's, line for line, once the pins within each net are sorted (the new cells' nets list their pins
in another order). Not merged: the per-edge lane margins that the balance stage and the lane report both compute (the
report loads one corner per session and sources no flow file), and the report-writing lines at the end of each stage
script.

