Release 1.1 sign-off
====================

Release 1.1 is commit bf4e2a9. On a clean clone of it, ``make signoff SIGNOFF_FLAGS=--record`` (58 minutes) rebuilt
the design from the sources to the GDS and gave SIGNOFF PASS at ``honfleur_cte``, and ``make handoff`` wrote the hand-off
views and read them back. Every project script passed but the clock report, which fails on the core_clk skew
(0.965 ns at ss against the specification's 0.7 ns). The skew stands in ``signoff/pending``, so release 1.1 is not
signed off. The same reading of release 1.0's layout gives 0.852 ns: its record gave 0.615 ns because the flow then
timed the tree with the router's own extraction, which sign-off does not use.

The whole run of the commit before it, da2d46a (54 minutes), gave SIGNOFF FAIL on one check: the kit's DRC deck found
four npc.2 spacing faults, each where a decap cell of the new fill abutted an ``and2_0``. Commit bf4e2a9 puts plain
fill cells in place of any decap cell that abuts an ``and2_0`` or a tie cell, as stood there in release 1.0 (57 such
cells on that layout), and changes nothing else in the layout. All other figures of that run equal this run's.

.. image:: pictures/final-bf4e2a9.png
   :width: 600

The picture shows met3 faintly, met4 and met5 with their power straps, the SRAM outlines in white and the core_clk
trunk, roots to first level, in yellow.

From the report::

    PASS  lock design size structure equiv crossings bench coverage grid placement antenna power parasitics
          electrical slack corners exceptions constrained clocks sdc ir lvs rtl macros routing drc gatesim mutants goals
    N/A   frozen rebuilt levels faults record
    figures: setup_slack_ns=0.16497 hold_slack_ns=0.11267 power_mw=244.29 cell_area_um2=1.1899e+06
             die_area_um2=4.9124e+06 wire_length_um=6.606e+06 bench_trigger_latency_cycles=12
    SIGNOFF PASS honfleur_cte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    coverage  lines 96.8 % (1103 of 1140), branches 96.0 % (477 of 497)
    mutants   all: 28 of 30 caught (2 proved equivalent); control: 19 of 20 caught (2 proved equivalent)
    ir        VPWR 0.574 % (10.3 mV), VGND 0.567 % (10.2 mV), from the 66 met5 strap ends of each rail
    power     244.3 mW at the workload, tt_025C_1v80, clock 77.4 mW (an estimate: the SRAMs' figures are the
              specification's)
    clocks    clock-pin slew at tt 133.6 ps at worst; port registers within 0.381 ns of the mean at ss

The project's own scripts on the same layout::

    clock report   core_clk ss 3.213 to 4.179 ns from the source, skew 0.965 ns FAIL; insertion 3.917 ns from the pin
                   ff 1.090 to 1.396 ns; trig_out and axis_* registers 3.31 to 3.60 ns at ss
                   fclk 2.633 ns (2.426 ns from the pin), apb_clk 1.893 ns at ss
                   trunk wire 166.8 mm, 24.2% on met4 and met5; worst stage delay at ss: root 0.786 ns (0.516 pF),
                   level 3 0.880 ns (0.397 pF), level 2 0.836 ns (0.372 pF), level 1 0.604 ns (0.134 pF)
                   1 misses against core_clk_insertion 4.0 ns, core_clk_skew 0.7 ns, fclk_insertion 3.5 ns
    lane report    ss: setup margin at least 0.688 ns, hold at least 0.569 ns; spread 0.458 ns within a lane
                   (lane 2), 0.471 ns across lanes; ff: 0.130 and 0.141 ns
    route check    setup +0.165 ns, hold +0.569 ns at ss; setup +1.285 ns, hold +0.113 ns at ff; no coupling
                   warning in the ECO and closing stages' logs; 0 pins over the slew limit
                   hold cells on the 100 worst setup paths at ss: 14, on 5 paths
    spare report   84 groups, 1008 cells, 9564 um2; every cell within 147.3 um of a group; 0 misses
    decap report   1352.188 pF (ss), 1377.443 pF (tt), 47912 cells, 443799.4 um2; 0 misses
    floorplan      utilization 62.2 % after routing, 8 chains of 2342 and 2343 flops, 168 spare flops left out
    scan-sim       SCAN PASS: 8 chains
    reset-sim      RESET PASS: 1304 checks of 6 control outputs
    hand-off       every read-back PASS; the timing models within 5.7 ps of the routed netlist's own timing

The lane report that ``make handoff`` writes beside the views has a line for every lane pin and capture edge; its
summary, capture time from the fclk edge at the pins in ns::

    ss_100C_1v60   lane  earliest   latest   spread        ff_n40C_1v95   lane  earliest   latest   spread
                   0       -0.088    0.238    0.326                       0        0.022    0.109    0.087
                   1       -0.082    0.185    0.267                       1        0.002    0.097    0.095
                   2       -0.233    0.225    0.458                       2       -0.032    0.099    0.130
                   3       -0.227    0.205    0.431                       3       -0.022    0.103    0.124
                   all     -0.233    0.238    0.471                       all     -0.032    0.109    0.141

Against release 1.0
-------------------

Release 1.0's column has both readings of its layout where they differ: the router's extraction that its record used,
and the extractor that sign-off runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, e9d0e37
     - Release 1.1, bf4e2a9
   * - sign-off verdict
     - PASS
     - PASS (the project's clock report fails on skew)
   * - setup / hold slack (sign-off, worst of modes and corners)
     - +0.046 / +0.094 ns
     - +0.165 / +0.113 ns
   * - flow against sign-off, worst setup at ss; 100 worst endpoints
     - +0.149 against +0.046 ns; up to 0.22 ns apart
     - +0.165 against +0.165 ns; within 7 ps (setup at ss), 1 ps (hold at ff) and 2 ps (hold at ss)
   * - core_clk insertion at ss
     - 3.829 ns from the clock source (router's extraction); 4.112 from the source, about 3.81 ns from the pin
       (sign-off's)
     - 3.917 ns from the pin, 4.179 ns from the source
   * - core_clk skew at ss
     - 0.615 ns (router's extraction); 0.852 ns (sign-off's)
     - 0.965 ns
   * - fclk insertion at ss, from the source
     - 2.578 ns (router's); 2.607 ns (sign-off's)
     - 2.633 ns (2.426 ns from the pin)
   * - lane spread at ss, within / across
     - 0.323 / 0.462 ns
     - 0.458 / 0.471 ns
   * - reset nets that switching neighbours could flip, final stage
     - 7, the worst by 0.71 of the supply
     - 0 in every stage
   * - hold cells on the 100 worst setup paths at ss
     - 131, on 35 paths
     - 14, on 5 paths
   * - core_clk trunk wire on met4 and met5 (the clock report's nets)
     - 35%
     - 24%, the router's choice
   * - spare cells
     - none
     - 1,008 in 84 groups
   * - decap capacitance, VPWR to VGND
     - none
     - 1,352 pF at ss, 1,377 pF at tt (47,912 cells)
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - power at the workload (estimate)
     - 225.8 mW, clock 59.8 mW
     - 244.3 mW, clock 77.4 mW
   * - static drop (estimate)
     - 0.49% per rail
     - 0.57% VPWR, 0.57% VGND
   * - sign-off clock-pin slew at tt
     - passed
     - 133.6 ps, passed (the closing stage gave one gate copy's registers a buffer of their own)

What changed and why
--------------------

Reset nets and coupling. In every stage of release 1.0 the router's repair warned that switching neighbours could flip
up to seven nets ahead of set or reset pins, the worst, ``u_core_reset_tree_4_2_out``, by 0.71 of the supply. The
tree's upper nets run 1 to 2 mm, since its groups are made by count. Twice the spacing and met4 and met5 on those
nets left two nets warned about, the worst the root's own output (0.71); the cure that held is to leave the nets above
the first level, and the few leaf nets that spread over 400 um, to repair, which buffers a net that it finds at risk.
A trial at placement that left the first level and all leaves to repair chained them for slew, up to seven buffers a
branch, about 4 ns on the core reset's path; with the release's choice the worst recovery slack at ss is 0.193 ns. No stage of release 1.1 warns, and the route
check fails on the warning, as it does on release 1.0's ECO log.

Trunk layers. The floorplan stage set the clock layer range, which the router keeps for the session only, so no
routing stage saw it. Set in every stage, the range held (89% of the trunk on met4 and met5, 99% on met3 and met4 in a
second trial), but the trunk grew from 165 mm to 187 and 172 mm and its upper stages slowed by 0.1 to 0.2 ns each:
the latest sink came at 4.22 and 4.24 ns after the balance, over the limit. met5's 1.6 um wire carries 0.22 to 0.25 fF
per um against 0.20 on met3 and 0.13 to 0.15 on met4. The trunk keeps the router's choice; the clock tree record has
the tables, and the plan answers the shared-stage question (0.39 ns more insertion for 0.04 ns of credit).

Timing that agrees with sign-off. On release 1.0's layout the flow's timer read the worst setup path at +0.045 ns
with sign-off's parasitics and at +0.149 ns with the router's own, so the gap was all in extraction: the router's
extractor priced the trunk nets 5 to 17% under sign-off's and most data nets 9% over it. From the repair stage on,
every extraction is now made by the extractor that sign-off runs, from the layout written as DEF, and a last stage
repairs setup, hold and clock-pin slew on those parasitics. On the release layout the flow's route check and sign-off
read the same worst slacks, and on sign-off's 100 worst endpoints of each kind the two lie within 7 ps (setup at ss),
1 ps (hold at ff) and 2 ps (hold at ss); the comparison matched each endpoint's slack in sign-off's timing table with
the flow's timer on the final parasitics, run by hand and not a check of the project.

Hold cells. The worst path of release 1.0 ended in a 0.52 ns hold cell at its endpoint, put there because the ECO
stage asked for 0.5 ns of setup room for a cell that takes 0.52 ns. Each hold cell now goes on the branch of its short
path nearest the endpoint that has 0.8 ns of setup room. On the 100 worst setup paths at ss, release 1.0 carried 131
hold cells on 35 paths; release 1.1 carries 14 on 5 paths. Two are single cells of the ECO stage at register read endpoints whose paths kept
0.37 and 0.44 ns of setup after them. The other twelve are chains that the router's own hold repair put on three
readout paths (``u_readout.reserved[2]``, ``[3]`` and ``axis_tdata[19]``), whose short and long paths were not
examined; no capture-clock change was tried.

The core_clk tree read with sign-off's extractor. With the same parasitics as sign-off, the latest sink comes 0.3 ns
later than the router's extraction said, and the balance stage, now judging on them, cannot bring the skew under
0.7 ns: the earliest sinks, the register read path of ``u_regs``, are held back by their setup slack, and the latest,
capture's start table in the southwest corner, lies five buffer stages from the northeast pin. The balance step was
also found to push the latest sink out by up to 0.09 ns, and now keeps 0.35 ns from it. Insertion is now read from the
clock pin, without the 0.26 ns of the driving cell outside it, as the specification states the target.

fclk insertion. The rise from 2.16 to 2.58 ns came from one more tree level after the clock layer range of commit
7f39abc changed the placement of the fclk mux; the clock tree record has the stages. Release 1.1 reads 2.633 ns from the clock source and 2.426 ns from the pin.

Spare cells and decap. 84 groups, 1,008 cells, every placed cell within 150 um of a group; the spare report passes and
sign-off's equiv, rtl and structure checks pass with them in place. Decap cells fill the free rows: 47,912 cells, 1,352 pF from VPWR to VGND at ss and 1,377 pF at tt, by
the decap report.

Timestamp mutant. The bench has a run through the carry into bit 21 (fclk and apb_clk paused for most of the 2^21
cycles); sign-offs mutants check now catches 28 of 30 (27 before). The bench takes about 17 s more.

After the release
-----------------

A landing check of the release's flow (on 5c8d8de, which adds only a tools note to bf4e2a9) stopped at the spare
report's failing-input test: the script that plants the faults moved a spare flop's clock pin off its leaf net, which
carries dont_touch. Commit cbb1cc7 lifts that net's dont_touch in the test's copy of the layout; the test then passed
on the release layout. The landing checks after that step (hand-off read-back, early sign-off, netlist simulations,
equivalence) were not reached in that run; the whole sign-off run above covers them but for the equivalence tool.
The landing check on a922717, the record's commit, then passed in 32 minutes, the equivalence tool included.

Commit 211387f puts the ECO and closing stages' choice of hold cell pins into one procedure. Rerun by hand from the
release's balanced layout and parasitics, the two stages wrote the same hold counts and a closing-stage DEF identical
to the release run's; no whole run was made of it.

Not met, not run, and weaknesses
--------------------------------

* core_clk skew, 0.965 ns at ss against 0.7 ns, in the pending list. It was also over the limit in release 1.0 when
  read with sign-off's extractor (0.852 ns). A faster tree to the southwest corner, or register read paths with the
  setup slack to let their leaves be slowed, would be needed; neither was tried.
* The trunk's layer range held when set in every stage, but cost 0.4 ns of insertion in both trials; the trunk keeps
  the router's layers, so the plan's met4 and met5 for it are given up.
* The review of the clock, reset and spare-cell sections gave nine cases (review table, rows 20 to 28). Row 20 (skew
  read with OCV) and row 21 (the lane clear handshake, in the frozen RTL) are open.
* The coupling check of the reset nets is the router's own analysis; no other noise analysis was run, and sign-off's
  timing counts coupling as ground.
* Hold chains of the router's own repair remain on three readout paths among the 100 worst setup paths; where
  their short paths part from the long ones was not examined, and no capture-clock change was tried.
* The balance stage adds about 2,000 delay cells to the core_clk tree and cannot meet the skew limit; clock power rose
  from 59.8 to 77.4 mW, part of it from those cells.
* Two mutants of all and one of control survive; the records of release 1.0 explain them.
* All paths through the SRAMs, power and drop rest on the SRAMs' typical-only views, so those figures are estimates.
* The lane spread within a lane is 0.458 ns against 0.5 ns, closer than in release 1.0 (0.323 ns).
