Release 1.7
===========

Release 1.7 is commit bd115a7. Its RTL is release 1.6's. Its flow bounds the span of the core_clk trunk's groups at
every level and groups them where legalization put their loads, and its routed balance takes a round's delay cell out
again when a sink below it comes later than the latest sink. The route check now reads a pending row as one item up
to its figure. ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of bd115a7 with an empty build folder. It
built the design from synthesis to the GDS, wrote and read back the hand-off views with the lane report, ran the
project's scripts and the sign-off command. Sign-off gave **SIGNOFF PASS** at ``honfleur_cte``, 28 checks passed. The
clock report meets the core_clk insertion and skew, and the route check passes with no pending row of its own. Every
target that release 1.4 met holds, the trigger latency (12 cycles) and the throughput (100%) among them. Global
routing's congested places and the layout flow's time stay over the README's targets, as in release 1.6.

.. image:: pictures/final-bd115a7.png
   :width: 600

The picture (``make routed-picture``) shows met3 faintly, met4 and met5 with their power straps, the SRAM outlines in
white and the core_clk trunk, roots to first level, in yellow.

From the report::

    PASS  design size structure grid placement antenna macros equiv bench parasitics electrical slack corners
          crossings coverage rtl exceptions clocks constrained sdc lvs power routing drc ir mutants gatesim goals
    N/A   lock frozen rebuilt levels faults record
    figures: bench_throughput_pct=100 bench_trigger_latency_cycles=12 synth_cells=75178 die_area_um2=4.9124e+06
             core_area_um2=4.8191e+06 cell_area_um2=1.1829e+06 wire_length_um=6.7834e+06 power_mw=225.61
             setup_slack_ns=0.24924 hold_slack_ns=0.049653
    SIGNOFF PASS honfleur_cte: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    electrical 19 of 19 items; slew at ss in both modes: no pin over 1.0 ns
    goals     clock_power_mw 57.49 against at most 58; die area 4.9124e+06 against at most 4.92e+06
    coverage  lines 97.588 %, branches 97.043 %
    mutants   all: 29 of 30 caught, 1 proved equivalent; control: 19 of 20 caught, 1 proved equivalent
    slack     45 of 45 items; worst setup +0.249 ns (trig_out, func, ss), worst hold +0.050 ns (func and shift, ff)
    clocks    clock-pin slew at tt 138.4 ps at worst; port registers' spread about their mean at ss 0.248 ns
              core_clk, 0.216 ns fclk, 0.030 ns apb_clk
    ir        VPWR 0.547 % (9.85 mV), VGND 0.533 % (9.6 mV)
    power     225.6 mW at the workload (an estimate: the SRAMs' figures are the specification's)
    bench 17 of 17, gatesim 24 of 24, equiv and rtl passed, DRC and LVS clean, 0 router violations

Lock was N/A because the clone had no lock folder beside it; ``signoff run --only lock`` from the working checkout of
the same commit passed (2 of 2 items). ``runs/signoff.csv`` is the figure list that the run's ``--record`` wrote.

The project's own scripts on the same layout, from the same run::

    clock report   core_clk ss 3.368 to 4.053 ns from the source, skew 0.686 ns; insertion 3.714 ns from the pin;
                   latest sink a register of gen_unit[30]; ff 1.109 to 1.360 ns; 0 misses
                   fclk 2.006 ns from the pin; apb_clk 2.254 ns from the pin
                   core_clk spread with early and late derates, shared path credited, for information: 1.006 ns
                   trunk by stage at ss: level 2 0.330 pF and 0.510 ns of slew at worst, level 3 0.384 pF and
                   0.576 ns, roots 0.428 pF and 0.655 ns
    lane report    ss: setup margin at least 0.895 ns, hold at least 0.594 ns; spread 0.430 ns within a lane
                   (lane 1), 0.441 ns across lanes; ff: 0.114 and 0.130 ns; fclk 2.130 ns
    route check    func: setup +0.249 ns, hold +0.473 ns at ss; setup +1.313 ns, hold +0.050 ns at ff
                   shift: setup +5.166 ns, hold +0.256 ns at ss; setup +8.182 ns, hold +0.009 ns at ff
                   slew and load at both corners in both modes: no pin over the limits
                   coupling: the second analysis found 9 nets, left none at risk and changed nothing
                   hold cells on the 100 worst setup paths at ss: 1, on 1 path; no router marker; 0 misses
    reset report   core_rst_n to the core synchronizer's bypass mux 1.812 ns, slack +8.188 ns; recovery of the
                   core synchronizer into the local stages +3.817 ns, worst local stage into its unit +2.271 ns
                   (capture); 0 misses
    shift padding  five classes of padded endpoints, 79 cells, core to fclk D worst -0.292 ns before padding and
                   +0.195 ns at ff on this layout
    spare report   84 groups, 1,008 cells; every cell within 147.3 um of a group; 0 misses
    decap report   1380.126 pF (ss), 1405.896 pF (tt), 47,765 cells; 0 misses
    floorplan      utilization 64.3 % after routing, 8 chains of 2,379 flops, 168 spare flops left out; 0 misses
    scan-sim       SCAN PASS: 8 chains
    reset-sim      RESET PASS: 1304 checks of 6 control outputs
    hand-off       every read-back PASS; the timing models within 6.9 ps of the routed netlist's own timing

``runs/skew-table-release-1.7.txt`` is the skew table of the release layout, written by ``scripts/skew_table.tcl``
(``make skew-table``).

While the sign-off command ran, a ``make skew-table`` with another thread count on its command line, started in the
same clone, found the stages' content stamps changed and redid the layout stages there at 2 threads; it was stopped
in the closing stage. Sign-off reads the final DEF, the GDS and the synthesis netlist, and their sums in its report
are those of the files written by the release run before that command started (the final DEF's also equals that of
the trial layout below). The project's scripts and the hand-off views had finished before it. That command did
overwrite the release run's stage logs, so the stage times below come from the trial layout of eaa8138, whose final
DEF is the same.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (1b2acf8)
     - Release 1.6 (f1a15a7)
     - Release 1.7 (bd115a7)
   * - Sign-off verdict
     - PASS, 29 checks
     - FAIL, 27 passed, electrical failed (14 clock pins over the slew limit)
     - PASS, 28 checks
   * - core_clk insertion from the pin; skew at ss
     - 3.831 ns; 0.659 ns
     - 4.180 ns; 1.073 ns
     - 3.714 ns; 0.686 ns
   * - Clock-tree pins over the 1.0 ns slew limit at ss; worst trunk slew
     - none
     - 14, worst 1.402 ns
     - none; 0.655 ns (the roots' stage in the clock report)
   * - Longest level 3 trunk net; longest root net (routed wire)
     - not measured
     - 3.5 mm; 1.8 mm
     - 1.7 mm; 2.3 mm
   * - Worst setup, worst hold (sign-off, both modes, three corners)
     - +0.112 ns, +0.107 ns
     - +0.205 ns, +0.114 ns
     - +0.249 ns, +0.050 ns
   * - Route check, shift hold at ff
     - not judged
     - -0.019 ns at ``trig_out``
     - +0.009 ns
   * - Clock power at the workload; power
     - 53.3 mW; 220.2 mW
     - 56.3 mW; 224.3 mW
     - 57.5 mW; 225.6 mW
   * - Clock-pin slew at tt; port-register spread at ss
     - 142.0 ps; 0.294 ns
     - 135.2 ps; 0.373 ns
     - 138.4 ps; 0.248 ns
   * - IR drop per rail
     - 0.52 % and 0.50 %
     - 0.54 % and 0.53 %
     - 0.55 % and 0.53 %
   * - fclk insertion from the pin at ss
     - 2.532 ns
     - 2.247 ns
     - 2.006 ns
   * - Lane spreads at ss, within and across; pin margins
     - 0.395 and 0.422 ns; 0.780 ns setup, 0.520 ns hold
     - 0.333 and 0.399 ns; 0.793 ns setup, 0.659 ns hold
     - 0.430 and 0.441 ns; 0.895 ns setup, 0.594 ns hold
   * - Hold cells on the 100 worst setup paths at ss
     - 0
     - 8, on 7 paths
     - 1, on 1 path
   * - Congested places after global routing; detailed routing
     - 7,644; 1.1 min
     - 12,492; 3.7 min
     - 13,200; 2.1 min
   * - Layout flow, floorplan to closing stage
     - 24.8 min
     - 56.3 min
     - 26.5 min (placement of the same inputs took 0.8 min here and 1.5 min in release 1.6's run)
   * - Routed balance cells; decap at ss
     - not recorded; 1,518 pF
     - 798; 1,371 pF
     - 630; 1,380 pF

Changes since release 1.6
-------------------------

Trunk groups bounded in span (commit 797722d). The clock tree stage grouped the level 1 buffers under level 2 and
level 2 under level 3 by location alone, on the places planned for them before legalization. In release 1.6 two level
3 nets joined level 2 buffers in three of the ring's row channels, from y = 516 to 1,428 um. The SRAMs block met1 to
met4, so those nets ran round through a column channel with 3.1 and 3.5 mm of wire and 0.72 pF, and their loads saw up
to 1.40 ns of slew. Each level above the first now groups its loads where legalization put them, within 300 um at
level 2, 500 um at level 3 and 1,000 um above and at the roots, and up to 24 buffers feed the roots. The release layout
has 101 level 2 buffers, 19 at level 3 and 7 roots (release 1.6: 80, 14 and 5). Its longest level 3 net carries
1.7 mm of wire.

Routed balance take-back (commits 797722d, 4fcf213, eaa8138 and c9d39d9). In release 1.6 the routed balance put a
0.42 ns cell in front of the first-level branch of a gate copy of ``gen_unit[11]``, and legalization placed it 135 um
away, since the rows beside were full. It added 0.67 ns, and the copy's three sinks became the latest by 0.2 ns. After
each round's routing the balance now takes out every cell of that round on the path of a sink that has come later
than the latest sink before the rounds, and the pin that the cell drove takes no cell in later rounds. Run from
release 1.6's repair database with this rule, the first round's latest sink came at 4.415 ns against 4.210 ns, and the
take-back removed two cells, ``clock_routed_balance_193`` and one in front of another gate copy of ``gen_unit[11]``.
The latest sink then stood at 4.210 ns again. On the release layout no cell came out, since no round moved the latest
sink. c9d39d9 puts the search for the cell above a clock cell in one procedure. Run again with it at 8 threads from the
trial layout's repair database (below), the balance stage wrote the same DEF as the release run's.

Route check pending rows (commits 0a6cf62 to fdd1a20). The route check turned a pending row into a whole category, so
that the one row for ``trig_out``'s hold in mode shift at ff opened every negative slack of both modes, and a
``honfleur_cte:electrical`` row opened every slew and load violation. It now judges each negative endpoint of each
mode, corner and check, and each of sign-off's electrical items at each corner in both modes. A row leaves open one
endpoint, as in ``route_check_slack/shift/ff_n40C_1v95/hold/trig_out``, or one of sign-off's items, as in
``honfleur_cte:electrical:slew/*/ss_100C_1v60``, and only up to the figure that begins its reason (``at worst -0.019
ns.``, or ``at worst 1.402 ns on 14 pins.``). A row without an item or such a figure opens nothing there, and the
check says so. The new test ``test-route-check-items`` runs the check under tight slew and load limits in both modes
and ``tests/cases/shift_tight.sdc``, with ``tests/cases/route_check_pending``. It must leave ``trig_out``'s hold open,
fail on the other endpoints of that item, and fail on rows whose figures are better than the item's or that name fewer
pins. On release 1.6's layout the route check before the change ended with 0 misses there, so the test failed; after
the change it passes, on release 1.6's layout and on the layout of this release (by hand, in the clone of eaa8138).
CI runs it beside ``test-route-check``.

Pending list (commit bd115a7). The rows of the core_clk slew, the clock report and the route check's shift hold came
out, as this layout meets them; global routing and the flow time carry this layout's figures.

Trials
------

The span bounds were judged at the clock tree stage's global route on release 1.6's placement, which is the same as
this release's (the placement stage wrote the same DEF). Mean arrival at ss at the level 1 buffers' inputs and the
largest trunk net load, both on that global route, with each level grouped on the legalized places:

.. list-table::
   :header-rows: 1

   * - Bounds at levels 2, 3 and above; buffers that feed the roots
     - Buffers at levels 2, 3 and 4; roots
     - Mean arrival at level 1
     - Largest trunk load
   * - none; 16
     - 80, 14, none; 5
     - 2.232 ns
     - 0.388 pF
   * - 300, 400 and 800 um; 24
     - 101, 32, 6; 2
     - 2.484 ns
     - 0.395 pF
   * - 300, 430 and 900 um; 30
     - 101, 31, 6; 2
     - 2.549 ns
     - 0.349 pF
   * - 300, 450 and 900 um; 24
     - 101, 23, none; 8
     - 2.310 ns
     - 0.412 pF
   * - 300, 500 and 1,000 um; 24 (taken)
     - 101, 19, none; 7
     - 2.278 ns
     - 0.339 pF

A bound under the row channels' pitch of 469 um left 8 of 31 level 3 groups with one load and needed a fourth level,
0.25 to 0.32 ns later. The global route's load is no guide to the routed one (release 1.6's worst net: 0.38 pF there,
0.72 pF routed), so the choice rests on the span and the added delay.

The first layout of this flow (commit 797722d, a clone that took over release 1.6's synthesis, floorplan, power grid
and scan stages, whose inputs were unchanged, and ran placement on) stopped in the routed balance's second round, where a new cell took the name of one taken out (fixed in 4fcf213). The second
(4fcf213) also took out every cell that legalization put more than 20 um from its pin: 29 cells after the first round
and 87 after the second, none of which had moved the latest sink, and the skew after three rounds was 0.944 ns against
0.733 ns after the first. That run was stopped, and the distance rule came out (eaa8138). The third run, from the
balance stage on, gave the release layout. Its clock report read 3.714 ns and 0.686 ns, and the route check 0 misses
with no pending row of its own, before the release run repeated it from an empty build (the same final DEF).

Stage times of that layout at 8 threads: placement 0.8 minutes, clock tree 3.2, routing 2.7, repair 3.4, balance 5.5,
ECO 4.2, closing 6.6 (two coupling analyses); the 26.5 minutes include 8 s of the floorplan, power grid and scan stages
as release 1.6's build ran them. The same placement took 1.5 minutes in release 1.6's run, so the two
runs' times do not compare.

Not run, and what stays open
----------------------------

- Global routing's congested places (13,200 against 8,899) and the layout flow's time (26.5 minutes against about 16)
  stay over the README's targets, in ``signoff/pending``.
- The skew (0.686 ns) is 0.014 ns inside its limit, and the route check's hold in mode shift at ff (+0.009 ns) is thin:
  a later layout may move either across. Sign-off's worst hold is +0.050 ns.
- The scan enable tree of the clock gate copies still groups its upper levels with no span bound. Its nets pass the
  slew and load limits in the route check, which judges them with the test inputs free.
- The landing checks (``.ci/run``) ran by hand on a clean clone of 3fa8e9a, which adds to bd115a7 the balance
  stage's one-procedure change of c9d39d9, this record and the README and plan text. They passed in 52 minutes, the
  equivalence tool EQUIVALENT on the routed netlist among them, and their layout's final DEF has the same sum as the
  release run's. The route check's change in 2c93c25 (paths from input ports under sign-off's setup and hold items) ran
  afterwards on the trial layout of eaa8138 alone, with its two failing-input tests: 0 misses, and both tests failed
  their bad inputs as they should.
- 47ba770, after the release, reads the clock tree stage's legalized loads through an existing procedure and keeps
  the port step from a front cell on a branch whose cell the take-back removed. Run again at 8 threads from the
  landing checks' placement and repair databases of 3fa8e9a, the clock tree and balance stages wrote the same DEFs;
  the whole flow was not run again on it.
- No noise analysis beyond the router's own was run. No silicon exists.

Weaknesses
----------

- A pin whose balance cell comes out takes no cell in later rounds; on a layout where that happens to an early leaf,
  the skew can stay over the limit, and the clock report then fails.
- The lane spreads grew with the new tree (0.430 ns within lane 1 against the 0.5 ns limit).
- The route check's limit rows bound the worst value and the count of pins, not the pins themselves: a new pin over
  the limit in place of a mended one, at the same count and no worse, would stay open. Its slack judges each endpoint
  at its worst path only. It files an endpoint under sign-off's slack items (``output_setup``, ``output_hold``, ``recovery``,
  ``removal``, else ``setup`` and ``hold``) by the endpoint's kind, as the names in sign-off's report show them,
  not by sign-off's own grouping; where the two part, a sign-off row opens nothing for that endpoint and the check
  fails rather than passes. A routing or coupling row still leaves that
  whole rule open; no such row stands.
- The weaknesses of release 1.6's bench and RTL listed in its record stand: the drain's tight end, the bench's lane
  skews beyond the specification's eight fclk edges, two surviving mutants in the lane buffer's clear logic, and the
  bench's run time.
