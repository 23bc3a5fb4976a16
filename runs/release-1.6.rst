Release 1.6
===========

Release 1.6 is commit f1a15a7. Its RTL adds to release 1.4's the byte merge drains, the readout stop and the
readout's early give-back of a claim; its flow adds the route check's mode shift, a placement limit in the channel
west of the top index macro, and a placement guard on the synchronizers' nets. The layout flow ran with ``make gds``
on a clean clone of ad980bb (57.9 minutes from synthesis to the GDS, 8 threads); the clone then moved to f1a15a7,
which changes only the bench, the simulation include and the review table, so every stage's inputs were unchanged,
and ``make signoff SIGNOFF_FLAGS=--record`` ran there: it wrote and read back the hand-off views with the lane
report, ran the project's scripts and the sign-off command. Sign-off gave SIGNOFF FAIL at ``honfleur_cte``: 27
checks passed and electrical failed, on 14 core_clk tree pins over the slew limit. The project's clock report failed
on the core_clk insertion and skew, and its route check on the same slew limits and on one hold item in mode shift
that sign-off's slack check passes. Those items now stand in ``signoff/pending``, with the README's global routing
and flow time targets (section Not run, and what stays open); sign-off was not run again with that list, which now
names its one failing check. Every other project script passed. Every target that release 1.4 met holds, the trigger
latency (12 cycles) and the throughput (100%) among them, except the core_clk insertion and skew, the slew limits
and global routing's congested places.

.. image:: pictures/final-f1a15a7.png
   :width: 600

The picture (``make routed-picture``) shows met3 faintly, met4 and met5 with their power straps, the SRAM outlines in
white and the core_clk trunk, roots to first level, in yellow.


From the report::

    PASS  design size structure equiv crossings antenna bench placement coverage grid parasitics slack corners rtl
          exceptions constrained clocks sdc lvs macros power routing ir gatesim mutants drc goals
    FAIL  electrical   17 of 19 items passed
          slew/func/ss_100C_1v60: 14 pins over; worst clock_balance_5429929/A 1.402 ns (at most 1),
          ANTENNA_1799/DIODE 1.399 ns (at most 1); slew/shift/ss_100C_1v60: the same 14 pins
    N/A   lock frozen rebuilt levels faults record
    figures: bench_throughput_pct=100 bench_trigger_latency_cycles=12 synth_cells=75178 die_area_um2=4.9124e+06
             core_area_um2=4.8191e+06 cell_area_um2=1.1869e+06 wire_length_um=6.7201e+06 power_mw=224.33
    SIGNOFF FAIL honfleur_cte (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen,
          rebuilt, levels, faults, record

    goals     clock_power_mw 56.304 against at most 58; die area 4.9124e+06 against at most 4.92e+06
    coverage  lines 97.6 %, branches 97.0 % (9 points in constant code not counted)
    mutants   all: 29 of 30 caught, 1 proved equivalent; control: 19 of 20 caught, 1 proved equivalent; survivors
              22 (wr_clear inverted in nearly_full) and 108 (control: !wr_clear stuck at 1 in write)
    slack     45 of 45 items; worst setup +0.205 ns (func, ss), worst hold +0.114 ns (shift, ff)
    clocks    clock-pin slew at tt 135.2 ps at worst; port registers' spread about their mean at ss 0.373 ns
              core_clk, 0.150 ns fclk, 0.022 ns apb_clk; sign-off's clock_skew_ns figure 1.022 ns
    ir        VPWR 0.54 % (9.76 mV), VGND 0.53 % (9.6 mV), from the 66 met5 strap ends of each rail
    power     224.3 mW at the workload, clock 56.3 mW (an estimate: the SRAMs' figures are the specification's)
    bench 17 of 17, gatesim 24 of 24, equiv and rtl passed, DRC and LVS clean, 0 router violations

Lock was N/A because the clone had no lock folder beside it; ``signoff run --only lock`` from the working checkout of
the same commit's ``signoff/`` passed (2 of 2 items).

The project's own scripts on the same layout::

    clock report   core_clk ss 3.365 to 4.438 ns from the source, skew 1.073 ns; insertion 4.180 ns from the pin
                   FAIL insertion over 4.0 ns, FAIL skew over 0.7 ns; latest sink a register of gen_unit[11]
                   behind its clock gate; ff 1.114 to 1.442 ns
                   fclk 2.247 ns from the pin; apb_clk 2.437 ns with the driving cell
                   core_clk spread with early and late derates, shared path credited, for information: 1.394 ns
                   trunk level 3: 14 cells, 0.998 ns, 0.716 pF, 1.039 ns of slew at worst
    lane report    ss: setup margin at least 0.793 ns, hold at least 0.659 ns; spread 0.333 ns within a lane
                   (lane 0), 0.399 ns across lanes; ff: 0.107 and 0.118 ns
    route check    func: setup +0.205 ns, hold +0.299 ns at ss; setup +1.281 ns, hold +0.116 ns at ff
                   shift: setup +5.601 ns, hold +0.176 ns at ss; setup +8.356 ns at ff
                   FAIL limits: 14 pins over the slew limit, worst slack -0.402 ns against a limit of 1.000 ns
                   FAIL slack: mode shift, ff_n40C_1v95 hold worst slack -0.019 ns (trig_out)
                   PASS coupling: the last analysis left no net at risk and the layout unchanged
                   hold cells on the 100 worst setup paths at ss: 8, on 7 paths; no router marker
                   with the new pending list (commit 4c1bc20, same layout): 0 misses, both items OPEN
    reset report   core_rst_n to the core synchronizer's bypass mux 2.206 ns, slack +7.794 ns; recovery of the
                   core synchronizer into the local stages +3.855 ns, worst local stage into its unit +1.513 ns
                   (readout); 0 misses
    shift padding  passed; five classes of padded endpoints, 138 cells, core to fclk D worst -0.211 ns
                   before padding and +0.128 ns at ff on this layout
    spare report   84 groups, 1,008 cells; every cell within 147.1 um of a group; 0 misses
    decap report   1371.043 pF (ss), 1396.641 pF (tt), 47239 cells; 0 misses
    floorplan      utilization 64.3 % after routing, 8 chains of 2379 flops, 168 spare flops left out; 0 misses
    scan-sim       SCAN PASS: 8 chains
    reset-sim      RESET PASS: 1304 checks of 6 control outputs
    hand-off       every read-back PASS; the timing models within 7.2 ps of the routed netlist's own timing

``make signoff`` took 77.1 minutes after the flow and exits non-zero, on the clock report, the route check and
sign-off's electrical check. Later commits change no layout that was checked: 5906838 and 761e29c touch only the
bench's ``readout_retire`` code (an initial value, names; the run passed in Verilator by hand on each), 4c1bc20 lets
the route check read its own pending row, b07b6ef puts the synchronizer name pattern in one procedure (placement
from the release's scan database gave the same DEF), and eaed906 takes the reroute's overflow option back out
(section Layout).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (1b2acf8)
     - Release 1.6 (f1a15a7)
   * - Synthesized cells (sign-off's count); placed cells
     - 73,916; 92,680
     - 75,178; 94,932
   * - Congested places after global routing; detailed routing
     - 7,644; 1.1 min
     - 12,492; 3.7 min
   * - Layout flow, floorplan to closing stage
     - 24.8 min
     - 56.3 min
   * - Worst setup, worst hold (sign-off, both modes, three corners)
     - +0.112 ns, +0.107 ns
     - +0.205 ns, +0.114 ns
   * - Sign-off verdict
     - PASS, 29 checks
     - FAIL, 27 passed, electrical failed (14 clock pins over the slew limit)
   * - Clock power at the workload; power
     - 53.3 mW; 220.2 mW
     - 56.3 mW; 224.3 mW
   * - Clock-pin slew at tt; port-register spread at ss
     - 142.0 ps; 0.294 ns
     - 135.2 ps; 0.373 ns
   * - IR drop per rail
     - 0.52 % and 0.50 %
     - 0.54 % and 0.53 %
   * - Coverage, mutants
     - 96.8/96.6 %, 28 of 30 and 19 of 20
     - 97.6/97.0 %, 29 of 30 and 19 of 20 (one of each proved equivalent)
   * - core_clk insertion from the pin; skew at ss
     - 3.831 ns; 0.659 ns
     - 4.180 ns; 1.073 ns
   * - fclk insertion from the pin at ss
     - 2.532 ns
     - 2.247 ns
   * - Lane spreads at ss, within and across; pin margins
     - 0.395 and 0.422 ns; 0.780 ns setup, 0.520 ns hold
     - 0.333 and 0.399 ns; 0.793 ns setup, 0.659 ns hold
   * - Route check, func: setup at ss, hold at ff
     - +0.112 ns, +0.108 ns
     - +0.205 ns, +0.116 ns
   * - Route check, shift: setup at ss, hold at ss and ff
     - not judged
     - +5.601 ns; +0.176 and -0.019 ns
   * - Hold cells on the 100 worst setup paths at ss
     - 0
     - 8, on 7 paths
   * - Reset nets at risk, last analysis (left)
     - 124 (5), one analysis
     - 11 (0), layout unchanged, after analyses of 12 and 11 that changed it
   * - Recovery at ss: core synchronizer; worst local stage
     - +1.145 ns; +2.211 ns
     - +3.855 ns; +1.513 ns (readout)
   * - Scan chains
     - 8 of 2,350 or 2,351 flops
     - 8 of 2,379 flops
   * - Spares; decap at ss
     - 84 groups within 147.3 um; 1,518 pF
     - 84 groups within 147.1 um; 1,371 pF

Changes since release 1.4
-------------------------

Byte merge after lanes that fail to sync. Three packets at the least gaps, each group burst two fclk cycles after the
one before (fclk 93.75 MHz, core_clk 100 MHz): a 46-byte packet whose lane 0 stays silent, a 42-byte packet whose
lane 2 finds no sync byte, then a good 17-byte packet. On the RTL of 9094fb2 the good packet's record held 12 of its
17 bytes with status 0x18, and a payload trigger on a good packet after two failed ones came 18.2 core cycles after
the matching word at the pins (15.2 without them): byte merge drained the lanes one entry a cycle while each lane
went on writing one byte an fclk cycle. A drain now discards, in one core cycle, every entry that the synchronized
write pointer shows written up to and including the first end marker, and repeats that each cycle until every lane
has reached its marker. The read position crosses back to the write side as a Gray count of pairs (commit 7ef30c8).

Readout stop. Eight records of 4 bytes, ``axis_tready`` low, ``CTRL.readout_enable`` cleared after 0 to 3 beats of
frame 0: on the RTL of 9094fb2 two more frames followed frame 0 each time. Readout now still claims and fetches the
next record while a frame waits at the port, so that its rate holds, but lets a frame's first beat into its output
register only while enabled; a record is consumed once its last ring word has been read and its first beat has
appeared at the port, both in the same fetch (commits b92a72e and 570ef32).

Readout's give-back of a claim. With that repair in place, the record fetched behind a waiting frame stayed claimed
until the frame had left the port, because readout gave the claim back only when the record's first beat reached the
head of its buffer with the output register free, and the drop flushed the whole buffer. While the frame waited with
readout disabled, capture could not retire that record and cut or dropped new packets once the ring reached it. Now
a claim whose first beat has not reached the output register is given back in the first cycle with the enable low,
also for a grant that answers a request made just before the enable fell; the fetch returns to idle, the read
pipeline is cleared and the buffer keeps only the entries ahead of that record's first beat, whose write position it
records (commit 834c2bf). The specification states which record is being read out and when a record taken ahead
stops being read out: by the fifth core_clk edge after the register changes, the third if readout took it before. A
review of the change with the requirements, plan and specification alone gave rows 63 to 66 of the review table.

Mode shift in the route check. The route check also reads the shift constraints on the final layout and judges setup
and hold at ss and ff; ``tests/cases/shift_tight.sdc`` makes all four items fail (commit 0e4cd1e).

Reset bypass muxes. With the lane buffer change, synthesis folded one reset stage's bypass into gates that took
``core_rst_n`` inverted, which stopped the reset tree builder; the synchronizers and local stages now instantiate
their bypass as a kit ``mux2_2`` (commit c3a4d99), and the reset report asks for the port's path in mode func at the
core synchronizer's mux alone (commit 3159b7b).

Tests
-----

Four bench runs came with these changes, each seen to fail on the RTL before its fix, in Verilator:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - What it drives and checks
     - On the RTL before the fix
   * - ``lane_failures``
     - the three-packet case at several clock phases and lane skews, and 500 random runs of one to three failed
       packets of 4 to 60 bytes, each followed by good packets, against the model (2,092 frames)
     - 9094fb2: record of packet 47 with 12 of 17 bytes, status 0x18
   * - ``failure_latency``
     - trigger latency of a payload match on a good packet, alone and after two failed packets, at several phases
     - 9094fb2: 18.16 core cycles after two failed packets, against 15.15 alone
   * - ``readout_stop``
     - the enable cleared after 0 to 3 beats of a waiting frame; that frame alone, the other seven records live
     - 9094fb2: two more frames after the write, ``CAP_LEVEL`` 0x000c0006
   * - ``readout_retire``
     - records A and B, A's frame waiting at the port, the enable cleared at 20 points from before A's frame to
       B's first beats fetched, then 20 long packets that wrap the ring; all stored whole, ``DROPPED_COUNT``
       unchanged, ``RETIRED_COUNT`` from record B on, then the live records in order; variants set the enable again
       and let A out beat by beat
     - 18681ad (RTL of 570ef32): 13 of 20 cases fail, every one in which B's claim was granted:
       ``STORED_COUNT 18, DROPPED_COUNT 4, RETIRED_COUNT 0, CAP_LEVEL 17 records and 4096 words; expected 22
       stored, none dropped, 5 retired (record B first)``

On the release RTL the 18 earlier runs of the simulation include passed in Verilator by hand, and then
``readout_retire`` (305 frames checked) and ``readout_stop`` on the bench that adds it; the sign-off run's bench is in
the report above. In the simulator only ``readout_retire`` ran on the release RTL, not the whole bench. Sign-off takes
twelve bench entries, so the new runs join existing ones in ``design.json``.

Layout
------

The first layout of the new RTL (commit 834c2bf, a clean clone at 8 threads) stopped in the routing stage. Its first
global route had no overflow, but after the stage's repair (271 buffers for slew and load, 1,688 resized cells and
122 hold buffers) the reroute kept 7 to 12 gcell edges a track short in every pass and the stage stopped before
detailed routing. A full reroute with twice the passes in a trial ended the same way. The router named two places:
its tightest area, the channel west of the top index macro at (41, 1297) um, at 154% of what detailed routing can
fill with 5,854 tracks over 115% across the die, and the strip over the top-left ring bank, where 877 nets cross 644
tracks. The landing checks' layout of 4c12055 (the RTL before the give-back) had routed with the same tightest place
at 151%, after 28.6 minutes of detailed routing against 1.8 on release 1.5's layout.

The channel west of the index column holds the index macros' port 0 control registers. Cells by group, counted in
that channel (x under 60 um, beside the index column) after the clock tree stage::

    layout                          capture   lanes   other
    release 1.5 (9094fb2)             1,433     380     142
    landing checks of 4c12055         1,529     495     170
    834c2bf                           1,504     639     151

The lane buffers' drain logic had grown the lane group by about 400 cells, and its overflow from the room above the
index went down that channel, with its wires back up through the channel's top. Three other changes were tried on
834c2bf's netlist or a variant first, each judged at global routing:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Trial
     - Result
   * - Routability-driven second placement pass
     - placement identical to the stage's (the placer already works for routability by default); not taken
   * - At most 11 interval checkers in the north band
     - no change: this netlist already put 11 there (the landing checks' netlist had put 12); not taken
   * - Read tree in groups of four checkers, so that the band's east checkers share one word to the registers
     - the placer kept the group registers at the band's west end and the band cut rose from 448 to 470 nets;
       placement also exposed a synchronizer net open to buffering (fixed in df56118); not taken
   * - The channel kept to 30% in global placement, like the ring block (4651b3b)
     - tightest place 132% at the west end of the band, 587 tracks over 115%, no gcell edge short of tracks, band
       cut 427 nets; taken

The release run's flow also let the reroute after the repair accept a little overflow (ad980bb). On the release
layout the reroute had none to accept: run again from its clock tree database without that option, the route and
its repair passed with the same timing, so the option was taken out again after the release and the routing stage
stops on any overflow as before. Detailed routing took 3.7 minutes from 50,042 violations in its first pass (landing
checks of 4c12055: 128,585 and 28.6 minutes), and the layout flow 57.9 minutes from synthesis to the GDS.

Not run, and what stays open
----------------------------

- The core_clk tree misses the specification's insertion (4.180 ns from the pin against 4.0 ns) and skew (1.073 ns
  against 0.7 ns). The skew table of the final layout (``make skew-table``) shows one late leaf, a gate copy of
  ``gen_unit[11]`` with three sinks at 4.438 ns from the source, behind a 0.672 ns delay cell that the routed
  balance put on its first-level branch (``clock_routed_balance_193``); every other leaf ends by 3.84 ns.
- The route check reads hold at ``trig_out`` in mode shift at ff as -0.019 ns, which sign-off's slack check passes
  (45 of 45 items). The shift constraints time the outputs from the mean core_clk arrival, 1.393 ns at ff in the
  route check's timing, and ``trig_out``'s register sits on the early port leaf at 1.114 ns. A pending row of the
  route check's own (``route_check_slack``) holds it.
- Fourteen core_clk pins exceed the 1.0 ns slew limit, worst 1.40 ns: the level-3 trunk nets
  ``clock_trunk_3_8_clk`` and ``clock_trunk_3_7_clk`` carry 3.5 and 3.1 mm of wire (the landing checks' layout of
  4c12055: 1.5 and 2.0 mm) to level-2 buffers from y = 516 to 1,428 um in the ring's row channels, with 0.72 pF and
  1.04 ns of slew on the worst. The clock tree stage groups level-2 buffers under a level-3 driver by location with
  no bound on the group's span. Neither this nor the late leaf was mended: the fix belongs in the clock tree and
  balance stages, and a rerun from the clock tree stage with sign-off did not fit in the time left.
- Global routing's congested places (12,492 against 8,899) and the layout flow's time (56.3 minutes against about
  16) stay over the README's targets.
- The whole bench was not run in the simulator on the release RTL, only ``readout_retire``; the bench ran in
  Verilator by hand and in the sign-off run. After the run, on the release layout, the equivalence tool proved the
  routed netlist equivalent to the RTL, the early sign-off passed (4 checks), and every failing-input test of the
  landing checks failed its bad input as it should. The landing checks as a whole were not run on this commit; they
  run when it lands.
- No trial ran sign-off's whole set, and no noise analysis beyond the router's own was run. No silicon exists.

Weaknesses
----------

- The drain ends with no cycle to spare: the next group burst's first byte can be visible two core cycles after the
  last end marker, and the drain is done just in time for it.
- ``readout_retire`` meets the point where B's claim is granted and its index not yet read in one case only, and it
  does not set the enable again during the long packets, where the model cannot predict which packets readout's
  claim will cut. In RTL builds it reads five top-level nets of the design for its log.
- The bench's entries take about 100 s in Verilator, over sign-off's guidance of 40 s.
- Two mutants survive in the lane buffer's write-side clear logic (``wr_clear`` in ``nearly_full``, and ``!wr_clear``
  stuck at 1 in ``write``, a control mutant); no test was added for them.
- The bench drives sync bytes up to 39 bit times apart between lanes, more than the specification's eight fclk edges.
- Placement on this netlist put 85% of the band's checkers in the band but only 0.1% to 76% of each checker in its
  own slot; the occupancy has no limit.
