Release 1.3 sign-off
====================

Release 1.3 is commit a12cf30. It holds the logic groups in placement regions during a first pass of global
placement (floorplan, section Placement regions), and releases the core reset through a local reset stage for each unit
(specification and plan, sections Resets and Reset trees), which takes the core reset synchronizer's leaf out of the
early end of the core_clk tree. On a clean clone of it, ``make signoff SIGNOFF_FLAGS=--record`` (69
minutes) rebuilt the design from the sources to the GDS, wrote and read back the hand-off views, ran the project's
scripts and the sign-off command, and ``make handoff`` then ran on the same build. Sign-off gave SIGNOFF PASS at ``honfleur_cte`` (29 checks passed); ``make signoff`` itself exits non-zero because the project's clock report fails. Every
project script passed but the clock report, which fails on the core_clk skew: 0.716 ns at ss against the
specification's 0.7 ns (0.997 ns in release 1.2). The skew stands in ``signoff/pending`` with what limits it, so
release 1.3 is not signed off. It goes out from this layout, the best of the release 1.3 layouts that passes sign-off
(clock tree record, section "Release 1.3").

The first whole run, of commit ce7c98a, passed 28 checks and failed sign-off's DRC on one hole in met4 (rule m4.7:
0.198 um2 against 0.2 um2, at 537.05, 1563.20 um), closed by a net's own wire and via; the router does not check
holes. Commit a12cf30 adds a search for such holes in met1 to met4 to the closing stage, on a GDS of its layout, and
routes again every net whose wire spans one. The search found that hole on ce7c98a's GDS (its failing input) and, in
a closing stage run by hand on ce7c98a's ECO layout, none after rerouting the 116 nets that span it. Placement, clock
tree and every stage before the closing one are the same in both runs.

.. image:: pictures/regions-a12cf30.png
   :width: 600

The picture shows each cell of the final layout coloured by its region or group: pattern units red, interval checkers
of the north band blue and west of the pattern units light blue, capture green, readout yellow, lanes purple, packet
checker pink, registers brown, the ring and index wrappers' own cells grey, cells of no group dark grey; the SRAMs
are the dark blocks and the regions' boxes are outlined in white. The picture is ``make region-picture``'s.

From the report::

    PASS  lock design size structure equiv grid placement antenna crossings lvs power ir coverage macros rtl
          exceptions clocks constrained sdc routing parasitics electrical slack corners bench drc gatesim mutants goals
    N/A   frozen rebuilt levels faults record
    figures: bench_throughput_pct=100 bench_trigger_latency_cycles=12 synth_cells=73916 power_mw=232.45
             cell_area_um2=1.1618e+06 die_area_um2=4.9124e+06 wire_length_um=6.5482e+06 setup_slack_ns=0.14145
             hold_slack_ns=0.12943
    SIGNOFF PASS honfleur_cte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    coverage  lines 96.8 %, branches 96.6 % (9 points in constant code not counted)
    mutants   all: 28 of 30 caught; control: 19 of 20 caught
              survivor 2 (all): rtl/cte_lane_fifo.sv:99, wr_clear inverted in the logic of nearly_full
              survivor 9 (all): rtl/cte_deskew_merge.sv:88, wait_count[1] inverted in 'wait_count == 3'
              survivor 108 (control): rtl/cte_lane_fifo.sv:90, '!wr_clear' stuck at 1 in the write enable
    ir        VPWR 0.56 % (10.0 mV), VGND 0.54 % (9.7 mV), from the 66 met5 strap ends of each rail
    power     232.5 mW at the workload, clock 65.4 mW (an estimate: the SRAMs' figures are the specification's)
    clocks    clock-pin slew at tt 137.9 ps at worst; port-register figure port_skew_ns 0.678 ns
    equiv     passed with scan_en = 0; rtl passed; gatesim 24 of 24; DRC and LVS clean

The project's own scripts on the same layout::

    clock report   core_clk ss 3.396 to 4.113 ns from the source, skew 0.716 ns FAIL; insertion 3.840 ns from the pin
                   ff 1.139 to 1.381 ns; trig_out and axis_tlast registers 3.40 ns, the other port registers 3.67
                   to 3.68 ns at ss; latest sink an interval checker in the northwest
                   fclk 2.634 ns (2.400 ns from the pin)
                   core_clk spread with early and late derates, shared path credited, for information: 1.040 ns
                   trunk wire 148.3 mm, 27.0% on met4 and met5
                   1 misses against core_clk_insertion 4.0 ns, core_clk_skew 0.7 ns, fclk_insertion 3.5 ns
    lane report    ss: setup margin at least 0.233 ns, hold at least 0.791 ns; spread 0.463 ns within a lane
                   (lane 0), 0.504 ns across lanes; ff: 0.159 and 0.161 ns
    route check    setup +0.142 ns, hold +0.624 ns at ss; setup +1.154 ns, hold +0.130 ns at ff; 0 pins over the
                   slew limit, 0 nets over the load limit, no router marker
                   reset nets at risk found by each analysis of the ECO stage's closing rounds: 80, 39, 19; the
                   first warned of 2 nets that it left at risk, the later two of none; the closing stage ran no
                   such analysis
                   hold cells on the 100 worst setup paths at ss: 82, on 37 paths
                   recovery at ss: core synchronizer into the local stages +0.882 ns; local stages into their units
                   +0.602 ns (readout) to +8.083 ns (timestamp), every stage listed in the route check's log
    spare report   84 groups; every cell within 147.3 um of a group; 0 misses
    decap report   1432.303 pF (ss), 1459.052 pF (tt), 50314 cells, 469196.2 um2; 0 misses
    floorplan      utilization 62.1 % after routing, 8 chains of 2350 and 2351 flops, 168 spare flops left out
    scan-sim       SCAN PASS: 8 chains
    reset-sim      RESET PASS: 1304 checks of 6 control outputs
    hand-off       every read-back PASS; the timing models within 6.8 ps of the routed netlist's own timing
    placement      regions as in the placement regions record; occupancy after placement: north band 84.4%,
                   pattern units 86.0%, west interval checkers 66.2%; band cut 379 nets against 563 tracks

Skew tables
-----------

``runs/skew-table-release-1.3-before-balance.txt`` is the skew table of the repair stage's layout, the balance's
input, on that stage's parasitics (the extractor that sign-off runs): 3.147 to 4.110 ns, 0.963 ns, with 1,155 leaves
more than 0.6 ns before the latest sink and none failing setup once slowed. ``runs/skew-table-release-1.3.txt`` is the
final layout's, on the final parasitics: 3.396 to 4.113 ns, 0.716 ns, with five early leaves. The port registers' leaf
(``trig_out`` and 19 readout registers, 3.396 ns, +0.142 ns of setup on what it launches) is the only one that the
balance held; the next, a readout leaf, is at 3.496 ns. The balance slowed 1,155, 187 and 22 leaves and gate copies
in its three rounds (1,364 cells) and moved six lane pins; its own reading on the flow's parasitics went from 0.963 to
0.721 ns.

What limits the skew: ``trig_out``'s output delay of 5.0 ns and the 0.3 ns uncertainty leave 4.7 ns after the edge;
its register (``sdfrtp_1``, the library's fastest reset flop at that load) and its port buffer take 1.16 ns, so its leaf
can come no later than 3.54 ns, and 3.44 ns with the balance's 0.1 ns margin. The smallest delay cell adds 0.22 ns and
does not fit; a weaker leaf buffer moved the leaf 0.016 ns but slowed the register's launch by 0.05 ns. Without the
port buffer the leaf came to 3.58 ns and the skew to 0.613 ns, but sign-off's electrical check fails a port that meets
logic with no buffer between (clock tree record).

Against releases 1.1 and 1.2
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, bf4e2a9
     - Release 1.2, cc62f49
     - Release 1.3, a12cf30
   * - sign-off verdict
     - PASS (the clock report fails on skew)
     - PASS (the clock report fails on skew)
     - PASS (the clock report fails on skew)
   * - setup / hold slack (sign-off, worst of modes and corners)
     - +0.165 / +0.113 ns
     - +0.139 / +0.126 ns
     - +0.141 / +0.129 ns
   * - core_clk insertion at ss
     - 3.917 ns from the pin
     - 3.898 ns from the pin
     - 3.840 ns from the pin, 4.113 ns from the source
   * - core_clk skew at ss
     - 0.965 ns
     - 0.997 ns
     - 0.716 ns
   * - core_clk spread with early and late derates, shared path credited (for information)
     - not read
     - 1.299 ns
     - 1.040 ns
   * - leaves more than 0.6 ns before the latest sink after the balance (skew table)
     - 573
     - 69
     - 5
   * - clock delay cells of the two balance steps
     - 2,362
     - 2,278 (1,329 of them ``clkbuf_2``)
     - 1,559 (1,143 of them ``clkbuf_2``): 195 in the clock tree stage, 1,364 in the routed balance
   * - clock power at the workload (estimate)
     - 77.4 mW
     - 71.2 mW
     - 65.4 mW
   * - power at the workload (estimate)
     - 244.3 mW
     - 237.9 mW
     - 232.5 mW
   * - reset tree buffers (from each synchronizer and local stage, and the core reset port, to the first pins)
     - not read
     - 1,231
     - 1,142: 1,043 below the local stages, 34 below the synchronizers, 65 on the port's tree to the bypass muxes
   * - recovery slack of the core reset at ss
     - +0.193 ns
     - +0.182 ns
     - +0.882 ns into the local stages, +0.602 ns at worst from a local stage into its unit
   * - reset nets at risk of coupling found in the ECO stage
     - not read
     - 5, none left
     - 80, 39 and 19 in three rounds; 2 left by the first, none by the others
   * - fclk insertion at ss, from the source
     - 2.633 ns
     - 2.584 ns
     - 2.634 ns
   * - lane spread at ss, within / across
     - 0.458 / 0.471 ns
     - 0.442 / 0.483 ns
     - 0.463 / 0.504 ns
   * - hold cells on the 100 worst setup paths at ss
     - 14, on 5 paths
     - 9, on 5 paths
     - 82, on 37 paths
   * - global route, congested places
     - not read
     - 8,899
     - 8,805
   * - layout flow time, floorplan to closing stage
     - not read
     - 16 min
     - 23.1 min, 3.7 of them in the closing stage with its search for holes (detailed routing 1.3 min)
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - coverage, lines / branches
     - 96.8 / 96.0%
     - 96.8 / 96.6%
     - 96.8 / 96.6%

Not run, and what stays open
----------------------------

- The core_clk skew (0.716 ns against 0.7 ns) is in ``signoff/pending``.
- The ECO stage's first closing round found 80 reset nets at risk of coupling, more than release 1.2's largest count
  (48, at its placement), and warned of two that it left; the next two rounds found 39 and 19 and left none. The
  route check counts a warning only when no later analysis in the same log followed it (changed for this release,
  with its failing-input test); the closing stage runs no such analysis, so the last one is the ECO stage's third.
- The hold cells on the 100 worst setup paths rose from 9 to 82: the ECO stage padded hold at 1,102 endpoints, 1,091
  of them for mode shift, and 37 of the worst setup paths pass such a cell.
- The placement regions' occupancy has no limit; the second placement pass moved a third of the west interval
  checkers' cell area out of their box.
- The landing check (``make ci``) was not run on a clean clone of a12cf30 before this record. On ce7c98a's build, whose
  layout differs only in the closing stage's 116 rerouted nets, its parts outside the whole sign-off ran and passed:
  ``clear_torn`` and ``clear_random`` (seeds 2, 7 and 13), every failing-input test of the project's checks (the route
  check's new case included), the early sign-off on the placed design, and the equivalence tool on the routed netlist
  (EQUIVALENT, scan_en held at 0).
- Sequencer sizes other than 11 levels were not built with the placement regions.
- No noise analysis beyond the router's own was run, and no silicon exists.
