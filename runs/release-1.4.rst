Release 1.4 sign-off
====================

Release 1.4 is commit 1b2acf8. It recovers clock power in the core_clk network and the hold padding around it (plan,
section Clock power); RTL, bench, outline and placement plan are release 1.3's. On a clean clone of it,
``make signoff SIGNOFF_FLAGS=--record`` (68 minutes) rebuilt the design from the sources to the GDS, wrote and
read back the hand-off views, ran the project's scripts and the sign-off command, and ``make handoff`` then ran on
the same build. Sign-off gave SIGNOFF PASS at ``honfleur_cte`` (29 checks passed), with
the clock power at 53.33 mW against the specification's goal of 58 mW (release 1.3: 65.43 mW) and the core_clk skew at
0.659 ns against 0.7 ns (release 1.3: 0.716 ns), so the skew's pending row is gone. ``make signoff`` itself exits
non-zero because the project's route check fails its coupling rule: the ECO stage's analysis found 124 reset nets at
risk and left 5. That item stands in ``signoff/pending`` with its cause (section Not run, and what stays open).
Every other project script passed, and every other target that release 1.3 met holds on this layout.

.. image:: pictures/final-1b2acf8.png
   :width: 600

The picture (``make routed-picture``) shows met3 faintly, met4 and met5 with their power straps, the SRAM outlines in
white and the core_clk trunk, roots to first level, in yellow.

From the report::

    PASS  lock design size structure grid equiv placement bench crossings antenna coverage lvs macros rtl power
          parasitics electrical slack corners constrained clocks exceptions sdc ir routing drc gatesim mutants goals
    N/A   rebuilt frozen levels faults record
    figures: bench_throughput_pct=100 bench_trigger_latency_cycles=12 synth_cells=73916 die_area_um2=4.9124e+06
             cell_area_um2=1.1344e+06 wire_length_um=6.5223e+06 power_mw=220.25 setup_slack_ns=0.11237
             hold_slack_ns=0.1069
    SIGNOFF PASS honfleur_cte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    goals     clock_power_mw 53.33 against at most 58
    coverage  lines 96.8 %, branches 96.6 % (9 points in constant code not counted)
    mutants   all: 28 of 30 caught; control: 19 of 20 caught (the same three survivors as release 1.3)
    ir        VPWR 0.52 % (9.35 mV), VGND 0.50 % (9.07 mV), from the 66 met5 strap ends of each rail
    power     220.2 mW at the workload, clock 53.3 mW (an estimate: the SRAMs' figures are the specification's)
    clocks    clock-pin slew at tt 142.0 ps at worst (release 1.3: 137.9 ps), at a register of gen_unit[13];
              port registers' spread about their mean at ss 0.294 ns core_clk, 0.195 ns fclk, 0.036 ns
              apb_clk
    slack     45 of 45 items, both modes at ss, tt and ff; worst setup +0.112 ns, worst hold +0.107 ns
    equiv     passed with scan_en = 0; rtl passed; gatesim 24 of 24; DRC and LVS clean

The project's own scripts on the same layout::

    clock report   core_clk ss 3.445 to 4.104 ns from the source, skew 0.659 ns; insertion 3.831 ns from the pin
                   ff 1.140 to 1.368 ns; trig_out and axis_tlast registers 3.45 ns, the other port registers 3.69 ns
                   at ss; latest sink a pattern unit's register behind its clock gate (gen_unit[17])
                   fclk 2.729 ns (2.532 ns from the pin); apb_clk 2.593 ns
                   core_clk spread with early and late derates, shared path credited, for information: 0.987 ns
                   trunk wire 128.2 mm, 30.4% on met4 and met5
                   0 misses against core_clk_insertion 4.0 ns, core_clk_skew 0.7 ns, fclk_insertion 3.5 ns
    lane report    ss: setup margin at least 0.780 ns, hold at least 0.520 ns; spread 0.395 ns within a lane
                   (lane 0), 0.422 ns across lanes; ff: 0.165 and 0.165 ns
    route check    setup +0.112 ns, hold +0.498 ns at ss; setup +1.290 ns, hold +0.108 ns at ff (func); 0 pins over
                   the slew limit, 0 nets over the load limit, no router marker
                   FAIL coupling: the ECO stage's one analysis found 124 reset nets at risk and warned of 5 that it
                   left (net33633 at 0.68 of the supply); its later round ran no repair, so no later analysis
                   hold cells on the 100 worst setup paths at ss: 0, on 0 paths
                   recovery at ss: core synchronizer into the local stages +1.145 ns; local stages into their units
                   +2.211 ns (readout) to +8.151 ns (timestamp)
    spare report   84 groups; every cell within 147.3 um of a group; 0 misses
    decap report   1518.382 pF (ss), 1546.737 pF (tt), 52741 cells; 0 misses (release 1.3: 1432.3 pF, 50314 cells)
    floorplan      utilization 62.1 % after routing, 8 chains of 2350 and 2351 flops, 168 spare flops left out
    scan-sim       SCAN PASS: 8 chains
    reset-sim      RESET PASS: 1304 checks of 6 control outputs
    hand-off       every read-back PASS; the timing models within 7.0 ps of the routed netlist's own timing

``make signoff`` exits non-zero because the route check fails its coupling rule; that item stands in
``signoff/pending`` with its cause. Since commit bf384f9 the route check reads a pending row for itself as leaving
that rule open, as it does for the sign-off checks' rows: on this layout it then reports ``OPEN coupling`` and passes
(run on the release build), and it still fails on its failing inputs, read with no pending list.

Clock power by part
-------------------

``make clock-power`` on the release run's power table, in mW at the workload (tt, the bench's activity), against
release 1.3's run (plan, section Clock power):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.3 cells
     - Release 1.3 mW
     - Release 1.4 cells
     - Release 1.4 mW
   * - leaves
     - 947
     - 29.66
     - 947
     - 22.50
   * - port register leaves
     - 2
     - 0.08
     - 2
     - 0.08
   * - clock gates and their copies
     - 1,309
     - 3.64
     - 1,309
     - 3.63
   * - trunk level 1
     - 307
     - 12.08
     - 307
     - 12.00
   * - trunk level 2
     - 77
     - 6.42
     - 77
     - 6.35
   * - trunk level 3
     - 13
     - 1.47
     - 13
     - 1.49
   * - trunk roots
     - 5
     - 0.60
     - 5
     - 0.59
   * - test clock root and repeaters
     - 4
     - 0.31
     - 4
     - 0.31
   * - balance cells, clock tree stage
     - 195
     - 1.27
     - 201
     - 1.04
   * - balance cells, routed
     - 1,364
     - 7.41
     - 603
     - 3.02
   * - fclk and apb_clk trees and muxes
     - 118
     - 2.50
     - 102
     - 2.33
   * - total (sign-off's clock_power_mw)
     - 
     - 65.43
     - 
     - 53.33

Leaf and gate-copy cells by size: release 1.3 had 947 ``clkbuf_16`` leaves; release 1.4 has 419 ``clkbuf_4``, 216 ``clkbuf_8`` and 312 ``clkbuf_16``. The
1,309 gate copies stay ``sdlclkp_4`` in both. The port registers' two leaves are ``clkbuf_16``; the first-level buffer
above them stays a ``clkbuf_16``, with a ``clkbuf_1`` in front of it that the port step put in during the first round.

Delay cells: 201 at the clock tree stage and 603 in the routed balance, 804 in all (release 1.3: 195 and 1,364,
1,559). The routed balance slowed 148 first-level branches and 227 leaves and gate copies in its first round, 4 and
203 in its second and 20 leaves in its third; before it the tree read 3.127 to 4.110 ns (0.983 ns, 1,277 leaves more
than 0.6 ns early), after it 3.445 to 4.106 ns on the flow's parasitics. The latest sink is 3.831 ns from the pin
(release 1.3: 3.840 ns): a register behind a pattern unit's clock gate in the southwest, at about (550, 400) um, with
capture leaves at the southwest corner within 0.015 ns of it (release 1.3: an interval checker in the northwest).

Skew tables
-----------

``runs/skew-table-release-1.4-before-balance.txt`` is the skew table of the repair stage's layout, the balance's
input, on that stage's parasitics: 3.127 to 4.110 ns, 0.983 ns, with 1,277 leaves more than 0.6 ns early and none
failing setup once slowed. ``runs/skew-table-release-1.4.txt`` is the final layout's on the final parasitics: 3.445 to
4.104 ns, 0.659 ns, with four early leaves: the port registers' leaf (3.445 ns, +0.112 ns of setup on what it
launches) and three gate copies at 3.503 to 3.504 ns, all within the 0.7 ns limit.

Hold padding
------------

The shift hold step's class report (``7_shift_hold_classes.txt``, balanced layout, margin 0.12 ns)::

    launch   capture  pin    padded endpoints  worst ns   best ns
    apb_clk  core     D      yes            3     0.095     0.114
    core     core     D      yes            3     0.106     0.119
    core     core     SCD    yes           35     0.041     0.119
    core     fclk     D      yes           22    -0.480    -0.174
    core     port     port   no             1     0.103     0.103

The ECO stage put 84 hold cells in, 25 of them for mode shift alone (the others' endpoints were under the margin in
func as well), against 1,124 and 1,091 in release 1.3. With the router's hold repair at the misses only, no hold
cell sits on the 100 worst setup paths at ss (release 1.3: 82 on 37 paths, 78 of them the router's padding). The
crossings into the fclk flops miss hold in shift by up to 0.480 ns at the balanced layout (release 1.3: 0.232 ns) and
take the longer delay cell; sign-off's slack check passed both modes at every corner.

Trials
------

Every trial started from release 1.3's placement (commit a12cf30's ``4_place`` database, 8 threads), since the RTL,
the netlist and the placement plan stay as in release 1.3, and ran the layout flow to the closing stage unless the
row says otherwise. Each row gives its cause and its figures. Figures at ss with the late derate are read with the
parasitics of sign-off's extractor; clock power is sign-off's ``--only power`` check on the trial's final layout.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Trial
     - Change and cause
     - Figures
   * - 1
     - Leaves sized by load at the clock tree stage only (408 ``clkbuf_4``, 216 ``clkbuf_8``); the routed balance
       puts one cell in front of a first-level branch whose loads are all early. Shift hold and hold repair as in
       release 1.3.
     - Clock power 53.01 mW (release 1.3: 65.43), total 219.75 mW; routed delay cells 447 (1,364), clock tree stage
       198. Skew 0.726 ns (port leaf 3.368, latest 4.094 ns), insertion 3.821 ns from the pin. Setup -1.077 ns at ss:
       the core synchronizer's release into a local stage, -0.739 ns, after the ECO stage's repair found 177 reset
       nets at risk and buffered them. Hold cells on the 100 worst setup paths: 35 on 19 paths.
   * - 2
     - The review's rows 45, 47 and 48: leaves sized again on the extracted parasitics, those near the latest given
       their ``clkbuf_16`` back; launch guard; shift hold at 0.12 ns.
     - Giving 15 leaves near the latest their ``clkbuf_16`` back loaded their first-level buffers: the latest sink went
       from 4.108 to 4.173 ns, and the skew read 0.797 ns after the second round. Stopped there by an error (a port
       leaf behind a delay cell had no first-level buffer in reach); not continued. Leaves near the latest now keep
       their size.
   * - 3
     - Leaves sized up on the extracted parasitics only for load; port branch at five sizes of the first level and two
       of the port leaves, chosen in each round.
     - Balance: skew 0.697 ns. ECO stage: setup -0.87 ns at ss, the core synchronizer's release (its first repair
       found 86 reset nets at risk). The closing stage stopped: at a 0.22 ns trigger for every leaf it tried to put a
       buffer on a ``clkbuf_16`` leaf that drives a spare flop; the trigger stays 0.24 ns behind such leaves.
   * - 4
     - Trial 3's balanced layout through the ECO and closing stages again, with that trigger.
     - Clock power 52.93 mW, total 219.85 mW; skew 0.699 ns, insertion 3.837 ns. Setup -0.802 ns: the core reset
       port's path to a bypass mux, 10.802 ns against its 10 ns bound, from 10.001 ns before the ECO stage.
   * - 5
     - Hold repair at the misses only; a lane pin with a repair cell no longer sets the lanes' aim.
     - Hold cells on the 100 worst setup paths: 0. Lanes at ss at least 0.78 ns of setup margin. Port leaf held at
       3.367 ns by the sizes alone (the next size was 0.1 ns past the launch margin): skew 0.764 ns after closing,
       insertion 3.840 ns. Setup -0.241 ns on the core reset port's path to another bypass mux; the ECO stage's first
       repair found 148 reset nets at risk.
   * - 5b
     - Trial 5's repaired layout through the balance alone, with a ``clkbuf_1`` or ``clkbuf_2`` allowed in front of
       the port branch's first level.
     - Skew 0.661 ns at the balance (port leaf 3.445 ns, 0.099 ns of launch slack).
   * - 5c
     - Trial 5's balanced layout through the ECO stage (at 6 threads), with the nets of recovery and set_max_delay
       paths under 1.0 ns of slack held from its slew and coupling repair.
     - Setup +0.155 ns at ss after the ECO stage; its first repair found 124 nets at risk and left 5.
   * - 6
     - All of the above: the flow of the release commit, from the floorplan.
     - Skew 0.659 ns, insertion 3.831 ns; setup +0.112 ns and hold +0.498 ns at ss, setup +1.290 ns and hold
       +0.108 ns at ff (func, the route check); hold cells on the 100 worst setup paths 0; lanes at ss at least
       0.780 ns of setup and 0.520 ns of hold margin, spreads 0.395 and 0.422 ns; the core synchronizer's release
       +1.145 ns. The route check failed only its coupling rule (124 found, 5 left).

Two analyses ran beside the trials, on release 1.3's layouts. One replayed the routing stage's hold repair from
release 1.3's clock tree stage: it padded 787 endpoints that met the margin, and in a trial from release 1.3's
placement with the misses-only repair the 100 worst setup paths passed 7 hold cells on 3 paths (router hold cells
577 against 1,480; func setup +0.146 ns at ss, hold +0.122 ns at ff). The other replayed the ECO stage's first
closing round on release 1.3's balanced layout: 80 nets at risk as the flow runs it, 27 with ``test_mode``'s case
analysis kept during the repair; three trials at 4 threads of reset and ``test_mode`` trees built by span found 111
to 157, and two of them ended the ECO stage short on the reset paths (-3.41 and -0.63 ns), so none went further.
The first of these analyses ran at 2 threads.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (a12cf30)
     - Release 1.4 (1b2acf8)
   * - Clock power at the workload (sign-off)
     - 65.43 mW
     - 53.33 mW
   * - Power at the workload (sign-off)
     - 232.5 mW
     - 220.2 mW
   * - core_clk skew at ss (clock report)
     - 0.716 ns
     - 0.659 ns
   * - core_clk insertion from the pin at ss
     - 3.840 ns
     - 3.831 ns
   * - fclk insertion at ss, from the source (from the pin)
     - 2.634 ns (2.400 ns)
     - 2.729 ns (2.532 ns)
   * - core_clk spread with derates, shared path credited
     - 1.040 ns
     - 0.987 ns
   * - Trunk wire
     - 148.3 mm
     - 128.2 mm
   * - Delay cells of the clock tree (tree stage, routed)
     - 1,559 (195, 1,364)
     - 804 (201, 603)
   * - Hold cells of the ECO stage (for mode shift)
     - 1,124 (1,091)
     - 84 (25)
   * - Hold cells on the 100 worst setup paths at ss
     - 82 on 37 paths
     - 0
   * - Worst setup and hold (sign-off)
     - +0.141 and +0.129 ns
     - +0.112 and +0.107 ns
   * - Lane margins at ss, setup and hold
     - 0.233 and 0.791 ns
     - 0.780 and 0.520 ns
   * - Lane spreads at ss, within and across
     - 0.463 and 0.504 ns
     - 0.395 and 0.422 ns
   * - Clock-pin slew at tt (sign-off)
     - 137.9 ps
     - 142.0 ps
   * - Recovery at ss: core synchronizer; worst local stage
     - +0.882 ns; +0.602 ns
     - +1.145 ns; +2.211 ns
   * - Reset nets at risk, ECO stage's first analysis (left)
     - 80 (2), later rounds 39 and 19 (0)
     - 124 (5), no later analysis
   * - IR drop per rail (sign-off)
     - 0.56 % and 0.54 %
     - 0.52 % and 0.50 %
   * - Coverage, mutants
     - 96.8/96.6 %, 28 of 30 and 19 of 20
     - the same
   * - Spares; decap at ss
     - 84 groups within 147.3 um; 1,432 pF
     - 84 groups within 147.3 um; 1,518 pF

Not run, and what stays open
----------------------------

- The route check's coupling rule fails and stands in ``signoff/pending``: the ECO stage's one analysis found 124
  reset nets at risk of being flipped by switching neighbours (the job's aim was at most 48) and left 5, the worst at
  0.68 of the supply. The ECO stage lifts ``test_mode``'s case analysis for its slew repair, which counts the nets
  behind the test bypass muxes too (27 with it kept, on release 1.3's layout); and since this release the nets of
  recovery and set_max_delay paths (the reset paths and the crossings) with under 1.0 ns of slack are held from that
  repair, which had broken their timing in four trials.
  A ``test_mode`` tree built at placement, so that its slew no longer needs the case analysis lifted, and local
  stages kept out of the ring block are the next steps; neither was run.
- The port-register spread figure ``port_skew_ns`` in sign-off's report reads 0.793 ns (release 1.3: 0.678 ns); every
  port-register item of the clocks check passed, 0.294 ns about the mean at worst.
- The crossings into the fclk flops miss hold in shift by up to 0.480 ns on the balanced layout before their padding
  (release 1.3: 0.232 ns): the test clock path was left as built, and its arrival against the new tree was not
  retuned.
- Trials 1, 3, 4 and 5 failed on the reset paths or the skew and were not taken further; trial 2 stopped on an error.
  No trial ran sign-off's whole set; trials 1 and 4 ran its power check alone.
- The landing check (``make ci``) was not run on 1b2acf8, whose route check fails its coupling rule and so fails
  the landing check. ``.ci/run`` on a clean clone of bf384f9 passed in 3,734 s, with the route check reporting the
  coupling rule open.
- No noise analysis beyond the router's own was run, and no silicon exists.
