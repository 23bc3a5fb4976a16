Release 1.2 sign-off
====================

Release 1.2 is commit cc62f49. It mends the lane clear handshake in the RTL (review row 21), with bench tests that
fail on release 1.1's RTL, and changes the routed balance of the clock tree and of the lane pins. On a clean clone of
it, ``make signoff SIGNOFF_FLAGS=--record`` (58 minutes) rebuilt the design from the sources to the GDS, wrote
and read back the hand-off views, ran the project's scripts and the sign-off command. Sign-off gave SIGNOFF PASS at ``honfleur_cte`` (29 checks passed). Every
project script passed but the clock report, which fails on the core_clk skew: 0.997 ns at ss against the
specification's 0.7 ns. The skew stands in ``signoff/pending`` with the table that limits it, so release 1.2 is not
signed off. It goes out from this layout, which is the only one of the trials below that passes everything else.

.. image:: pictures/final-cc62f49.png
   :width: 600

The picture shows met3 faintly, met4 and met5 with their power straps, the SRAM outlines in white and the core_clk
trunk, roots to first level, in yellow.

From the report::

    PASS  lock design size structure placement antenna bench grid equiv crossings parasitics electrical slack
          corners power macros coverage ir rtl exceptions clocks constrained sdc lvs routing drc gatesim mutants goals
    N/A   frozen rebuilt levels faults record
    figures: setup_slack_ns=0.13933 hold_slack_ns=0.12621 power_mw=237.94 cell_area_um2=1.1773e+06
             die_area_um2=4.9124e+06 wire_length_um=6.5218e+06 bench_trigger_latency_cycles=12 synth_cells=73872
    SIGNOFF PASS honfleur_cte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    coverage  lines 96.8 %, branches 96.6 % (9 points in constant code not counted)
    mutants   all: 28 of 30 caught; control: 19 of 20 caught
              survivor 2 (all): rtl/cte_lane_fifo.sv:99, wr_clear inverted in the logic of nearly_full
              survivor 9 (all): rtl/cte_deskew_merge.sv:88, wait_count[1] inverted in 'wait_count == 3'
              survivor 107 (control): rtl/cte_lane_fifo.sv:90, '!wr_clear' stuck at 1 in the write enable
    ir        VPWR 0.61 % (11.1 mV), VGND 0.61 % (11.0 mV), from the 66 met5 strap ends of each rail
    power     237.9 mW at the workload, clock 71.2 mW (an estimate: the SRAMs' figures are the specification's)
    clocks    clock-pin slew at tt 139.3 ps at worst; port-register figure port_skew_ns 0.652 ns

The project's own scripts on the same layout::

    clock report   core_clk ss 3.176 to 4.173 ns from the source, skew 0.997 ns FAIL; insertion 3.898 ns from the pin
                   ff 1.071 to 1.397 ns; trig_out and axis_* registers 3.31 to 3.59 ns at ss
                   fclk 2.584 ns (2.421 ns from the pin), apb_clk 1.883 ns at ss
                   trunk wire 159.7 mm, 26.7% on met4 and met5; worst stage delay at ss: root 0.734 ns (0.421 pF),
                   level 3 0.982 ns (0.535 pF), level 2 0.878 ns (0.387 pF), level 1 0.637 ns (0.159 pF)
                   1 misses against core_clk_insertion 4.0 ns, core_clk_skew 0.7 ns, fclk_insertion 3.5 ns
    lane report    ss: setup margin at least 0.540 ns, hold at least 0.727 ns; spread 0.442 ns within a lane
                   (lane 3), 0.483 ns across lanes; ff: 0.191 and 0.191 ns
    route check    setup +0.141 ns, hold +0.622 ns at ss; setup +1.196 ns, hold +0.140 ns at ff; no coupling
                   warning in the ECO and closing stages' logs; 0 pins over the slew limit
                   hold cells on the 100 worst setup paths at ss: 9, on 5 paths
    spare report   84 groups, 1008 cells, 9564 um2; every cell within 147.3 um of a group; 0 misses
    decap report   1370.230 pF (ss), 1395.836 pF (tt), 49660 cells, 452004.8 um2; 0 misses
    floorplan      utilization 62.0 % after routing, 8 chains of 2343 and 2344 flops, 168 spare flops left out
    scan-sim       SCAN PASS: 8 chains
    reset-sim      RESET PASS: 1304 checks of 6 control outputs
    hand-off       every read-back PASS; the timing models within 5.6 ps of the routed netlist's own timing

The lane report's summary, capture time from the fclk edge at the pins in ns::

    ss_100C_1v60   lane  earliest   latest   spread        ff_n40C_1v95   lane  earliest   latest   spread
                   0       -0.418   -0.020    0.398                       0       -0.090    0.018    0.108
                   1       -0.350    0.020    0.371                       1       -0.064    0.023    0.087
                   2       -0.351    0.032    0.382                       2       -0.077    0.047    0.124
                   3       -0.377    0.065    0.442                       3       -0.139    0.051    0.191
                   all     -0.418    0.065    0.483                       all     -0.139    0.051    0.191

Against releases 1.0 and 1.1
----------------------------

Insertion and skew of all three layouts are read with the parasitics of the extractor that sign-off runs; release
1.0's other figures come from its record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, e9d0e37
     - Release 1.1, bf4e2a9
     - Release 1.2, cc62f49
   * - sign-off verdict
     - PASS
     - PASS (the clock report fails on skew)
     - PASS (the clock report fails on skew)
   * - setup / hold slack (sign-off, worst of modes and corners)
     - +0.046 / +0.094 ns
     - +0.165 / +0.113 ns
     - +0.139 / +0.126 ns
   * - core_clk insertion at ss
     - 4.112 ns from the source, about 3.81 ns from the pin
     - 3.917 ns from the pin, 4.179 ns from the source
     - 3.898 ns from the pin, 4.173 ns from the source
   * - core_clk skew at ss
     - 0.852 ns
     - 0.965 ns
     - 0.997 ns
   * - leaves more than 0.6 ns before the latest sink (skew table)
     - not read
     - 573, 2 failing setup once slowed
     - 69, 1 failing setup once slowed
   * - clock delay cells of the two balance steps
     - not read
     - 2,362
     - 2,278 (1,329 of them ``clkbuf_2``)
   * - clock power at the workload (estimate)
     - 59.8 mW
     - 77.4 mW
     - 71.2 mW
   * - power at the workload (estimate)
     - 225.8 mW
     - 244.3 mW
     - 237.9 mW
   * - fclk insertion at ss, from the source
     - 2.607 ns
     - 2.633 ns
     - 2.584 ns
   * - lane spread at ss, within / across
     - 0.323 / 0.462 ns
     - 0.458 / 0.471 ns
     - 0.442 / 0.483 ns
   * - recovery slack of the core reset at ss
     - not read
     - +0.193 ns
     - +0.182 ns
   * - hold cells on the 100 worst setup paths at ss
     - 131, on 35 paths
     - 14, on 5 paths
     - 9, on 5 paths
   * - decap capacitance, VPWR to VGND, at ss
     - none
     - 1,352 pF
     - 1,370 pF
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - coverage, lines / branches
     - 96.8 / 96.0%
     - 96.8 / 96.0%
     - 96.8 / 96.6%
   * - static drop (estimate)
     - 0.49% per rail
     - 0.57% VPWR, 0.57% VGND
     - 0.61% VPWR, 0.61% VGND

What changed and why
--------------------

Lane clear handshake. Review row 21 named three ways in which the core side could let go of the lane clear before
the lane side had cleared: an acknowledge seen in the same core cycle as a torn write pointer sample, an acknowledge
left high from a start without the fclk reset, and one left from before fclk stopped. Each clear now sends a token
from the core side, which the lane side echoes only on an fclk edge on which it holds every write pointer at 0, and
the core side lets go once the echo matches the new token and, from the next cycle, every synchronized write pointer
reads 0. The specification (section Resets, Lane clear) states what the handshake guarantees in each case and the
times: ``STATUS.lanes_ready`` falls within 50 ns of a reset and rises at most 200 ns after the last reset ends or
fclk restarts; the minimum reset length stays 400 ns. The plan gives the reason. Three bench tests cover it, each seen
to fail on release 1.1's RTL (a saved copy of its ``rtl/``) and to pass on release 1.2's:

.. list-table::
   :header-rows: 1

   * - Test
     - What it does
     - On release 1.1's RTL
   * - ``clear_torn``
     - write pointer synchronizer bits each shown 0, 1 or 2 core cycles late and handshake bits 0 or 1, around
       lane and core resets with data in the buffers; RTL only, since it reaches inside the design
     - fails for every seed tried (1 to 40): "lane buffers show entries (valid 0x9) after the clear, with no burst
       sent"
   * - ``clear_random``
     - a random start in every flop, only the core and APB resets asserted, fclk stopped through the core reset on
       odd seeds
     - fails on some odd seeds (7 and 13 of 1 to 24): "power-up with fclk stopped: STATUS.lanes_ready is 1 while
       fclk is stopped"
   * - ``clear_stopped``
     - 16 core resets with fclk stopped, in a packet or 0 to 84 ns after a clear
     - fails in rounds 1 to 11: "STATUS.lanes_ready is 1 while fclk is stopped"

Sign-off's bench takes twelve runs at most and no run that reaches inside the design, so a run may now name several
tests: sign-off's bench runs ``clear_random,lanes`` from a random start (seed 7) and ``resets,clear_stopped``; CI also
runs ``clear_torn`` and ``clear_random`` on three seeds from the project's make targets. A second review of the
changed handshake, made from the requirements, the plan and the specification's section Resets only, gave rows 29 to 31 of the review table: the plan had
not said that the clear also drops a parked end-of-burst marker and the lost-bytes flag, which the RTL already does.

The skew table. ``make skew-table`` reads the final layout with sign-off's parasitics and lists every leaf and gate
copy more than 0.6 ns before the latest sink with the setup slack of what it launches, now and slowed to the latest
less 0.6 ns, and the stages of the latest leaves. Release 1.1's table (``runs/skew-table-release-1.1.txt``) and
release 1.2's (``runs/skew-table-release-1.2.txt``) are committed; the clock tree record discusses them.

.. list-table::
   :header-rows: 1

   * - Layout
     - Sinks (ns from the source)
     - Early leaves
     - Failing once slowed
     - Latest leaves
   * - release 1.1
     - 3.213 to 4.179
     - 573
     - the core reset synchronizer's leaf (recovery +0.187 ns, -0.144 ns slowed); the port registers' leaf
       (``trig_out``, +0.165 ns, -0.105 ns slowed)
     - southwest corner, root 0.516 pF, level 3 0.397 pF, level 2 0.372 pF
   * - release 1.2
     - 3.176 to 4.173
     - 69
     - the leaf of the core reset synchronizer and 22 checker registers (recovery +0.182 ns, -0.215 ns slowed)
     - southwest corner, root 0.421 pF, level 3 0.430 pF, level 2 0.386 pF

The register bus of ``u_regs`` is not what holds the early end: on release 1.1 its leaf keeps +0.054 ns when slowed,
so no pipeline stage was added and its read latency stands. The paths that would fail are the core reset's release,
which crosses about 30 buffers (9.5 ns) to the farthest reset pins, and ``trig_out``'s output budget. A faster tree to
the southwest corner was tried in eight routed trials (the clock tree record has the table): shorter groups, a level
less for the farthest sinks, more roots, repeaters on the reset tree kept as built or left to repair. The latest sink
came down to 4.05 to 4.07 ns at best, but each such trial broke another target: nine or more roots slowed every sink
on the port net, heavier roots passed the 1.0 ns slew limit, the core reset's recovery went negative, or the router
warned of coupling on reset nets kept as built. The release keeps release 1.1's tree. What it adds is a 0.22 ns step
(``clkbuf_2``) in the routed balance, which took the early leaves from 573 to 69 with fewer balance cells than
before, but the skew is set by one leaf that recovery holds, at 3.176 ns.

Lane pins. The first whole run of release 1.2 (623280a) stopped in the hand-off's lane report: 0.633 ns within lane
0 and 0.714 ns across lanes at ss. The routed balance had left ``lane_data[1]``, with two 1.26 ns delay gates, 0.29 ns
from its aim, since every single edit overshot it. It now also has a 0.86 ns cell and may swap a cell and add another
in one edit; the spread came to 0.442 and 0.483 ns. That run also showed that a failing hand-off check kept ``make
signoff`` from running the sign-off command, since the hand-off views were a prerequisite; the recipe now builds them
itself and goes on.

Hold on the readout paths. The router's hold chains on ``u_readout.reserved[2]``, ``[3]`` and ``axis_tdata[19]``
protect paths from ``axis_tready``, which the constraints time with 0 ns of minimum input delay, while the registers
see the clock 1.1 to 1.4 ns later at ff. The short paths part from the long ones (from ``u_readout.bytes_left``) at
the ``axis_tready`` branch ahead of the byte-count adder. Delay behind the ``axis_tready`` input buffer, ahead of every
branch, was tried: the input's own paths to the ``axis_*`` registers have too little setup room for it (three missed
setup after routing with 0.5 ns of margin at placement; with 1.2 ns one cell fitted and the input still lacked
0.085 ns of hold at ff). The release keeps the router's repair there; 9 hold cells sit on 5 of the 100 worst setup
paths (14 on 5 in release 1.1).

Recovery and lane spread. The recovery slack of the core reset at ss is +0.182 ns (release 1.1: 0.193 ns). The lane
spread within a lane at ss is 0.442 ns (lane 3) against 0.5 ns (release 1.1: 0.458 ns, lane 2).

Landing check
-------------

``bash .ci/run`` on a clean clone of c467f81 (the release commit with this record, the plan, the clock tree record and
the README) passed in 51 minutes: sign-off's lock, design, bench (the twelve runs with the two merged lane clear runs),
coverage and mutants; ``clear_torn`` and ``clear_random`` on seeds 2, 7 and 13 on the RTL; the flow to the GDS with the
route, floorplan, clock, lane, decap, spare and hand-off checks, each failing-input test failing as it should; early
sign-off; scan and reset simulations of the routed netlist; the equivalence tool EQUIVALENT on the routed netlist; and
sign-off's equiv and rtl PASS (5 of 56,960 compare points, CRC bits, rest on 20,000 random cycles). Release 1.1's
landing check took 32 minutes; in this one sign-off's function checks took 16 minutes (mutants 948 s) and the
RTL-only bench build about 5 minutes. Their times in release 1.1's check were not compared.

Not met, not run, and weaknesses
--------------------------------

* core_clk skew, 0.997 ns at ss against 0.7 ns, in the pending list with its cause. The three things that set it
  (the core reset's recovery, ``trig_out``'s output budget and the loads of the three upper trunk stages toward the
  southwest corner) are each fixed only by a change that the trials did not finish: a pipelined reset release with
  its own proof, a faster ``trig_out`` launch, and a trunk that reaches the far corner without loading the port net.
* The trials read their layouts at the routed balance or the ECO stage; none went through a whole sign-off run.
* ``clear_torn`` reaches inside the design, so it runs in CI and on the RTL only, not in sign-off's bench and not on
  the netlists. ``clear_random`` runs in sign-off's bench from one random start (seed 7), and on three seeds in CI.
* The case in which the read pointer's jump to 0 crosses one fclk edge ahead of ``wr_clear`` (review row 29) has no
  run of its own.
* The review of the changed handshake was made once, on the plan; the RTL was not reviewed against it by a second
  reader.
* The same three mutants survive as in release 1.1: two on the lane buffers' write side while ``wr_clear`` is high
  (its full flags, and its write enable), which no test within the specification reaches since the lane captures are
  idle then and the bounded wait of byte merge keeps the buffers from filling, and one in byte merge's wait counter.
  Sign-off did not prove them equivalent.
* All paths through the SRAMs, power and drop rest on the SRAMs' typical-only views, so those figures are estimates.
