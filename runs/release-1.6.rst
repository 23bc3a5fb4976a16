Release 1.6 attempt: byte merge drains, readout stop, mode shift in the route check
===================================================================================

Two RTL faults against the specification are mended, the route check now judges mode shift, and the specification
states the outcomes that it had left open. Release 1.6 is not made: no whole sign-off run was made on the new RTL's
layout within the session, so release 1.4 (commit 1b2acf8) stays the signed-off design and the source of the
hand-off views. The layout figures below are those of the landing checks on a clean clone of the commit named in the
run table, and none of them is sign-off's.

Byte merge after lanes that fail to sync
----------------------------------------

Three packets at the least gaps, each group burst two fclk cycles after the one before (fclk 93.75 MHz, core_clk
100 MHz): a 46-byte packet whose lane 0 stays silent, a 42-byte packet whose lane 2 finds no sync byte, then a good
17-byte packet. On the RTL of 9094fb2 the good packet's record held 12 of its 17 bytes with status 0x18, and a
payload trigger on a good packet after two failed ones came 18.2 core cycles after the matching word at the pins
(15.2 without them). In idle, byte merge waits up to 8 core cycles for the missing lane and then drained every lane
to its end marker one entry a cycle, while each lane went on writing one byte an fclk cycle. The backlog of 8 to 12
entries then fell by about one entry in 16 core cycles, so the second failed packet's wait began on the first one's
remainder and the good packet's bytes reached nearly full buffers.

A drain now discards, in one core cycle, every entry that the synchronized write pointer shows written up to and
including the first end marker, found from those entries' marker bits, and repeats that each cycle until every lane
has reached its marker. The read position crosses back to the write side as a Gray count of pairs that steps once a
cycle, so that one bit changes at a time and the count still catches up at two entries a cycle. The same drain serves
the timeout, a marker disagreement and the high-water mark; the lane clear empties the buffers and needed no change.
Synthesis gives 75,271 cells against 73,986 for the same RTL without the change (19,027 registers against 18,807).

Readout stop
------------

Eight records of 4 bytes, ``axis_tready`` low, ``CTRL.readout_enable`` cleared after 0 to 3 beats of frame 0. On the
RTL of 9094fb2 two more frames followed frame 0 each time and ``CAP_LEVEL`` had dropped their records. Readout had
claimed, fetched and consumed the next record while frame 0 still waited at the port. It now still claims and fetches
ahead, so that its rate holds, but lets a frame's first beat into its output register only while enabled. Otherwise
it drops the fetched beats and the reads in flight and gives the claim back to capture, which may then retire the
record as usual. A record is consumed once its last ring word has been read and its first beat has appeared at the
port, both in the same fetch. A first version claimed only once the port was empty; it passed the readout case but
left readout slower than back-to-back failed packets, and the lane failures run then lost records to retirement. A
review of both changes (review table, rows 58 to 62) found that the second version kept the claim of a dropped fetch,
so that capture could not retire that record with readout off; the claim is now given back.

Tests
-----

Three runs were added to the bench and to the simulation include. Sign-off takes twelve bench entries and had
twelve, so they join existing entries in ``design.json`` (``sequencer,failure_latency``, ``capture,readout_stop`` and
``clear_random,lanes,lane_failures``). With every lane of the three packets starting together, the good packet kept
its bytes at every phase tried in this bench and only its timestamp came late, so ``lane_failures`` also runs the
three packets with packet 1's lanes starting 0, 0, 2 and 2 fclk cycles apart and packet 2's 0, 1, 2 and 1, within
the specification's lane skew, where bytes are lost. ``failure_latency`` uses leaders that keep the good packet whole
on the old RTL, so that its latency is what fails, and allows one core cycle plus the phase difference between the
two cases, for a lane buffer entry taken one core_clk edge later. On the RTL of 9094fb2 with
the new bench, in Verilator::

    lane_failures    BENCH FAIL: frame (count 12, status 0x18) against record of packet 47: count 12, expected 17
                     BENCH FAIL: three packets with skew: packet 47 (DI 0x2B, WC 11) after the two failed packets
                     was not read out whole; LANE_ERR_COUNT reads 3, expected 2 (41 failures in all)
    failure_latency  good packet alone: trigger latency 15.15 core cycles, timestamp 8 cycles after the header word
                     BENCH FAIL: trigger on packet 4 word 4 after 18.16 core cycles (after two failed packets),
                     timestamp 11 cycles after the header word
    readout_stop     BENCH FAIL: readout_enable cleared after 0 beats of frame 0: 2 frames sent after the write,
                     expected frame 0 alone; CAP_LEVEL reads 0x000c0006, expected 0x000e0007

On the new RTL (commit 570ef32), in Verilator, all three pass: ``lane_failures`` checks 2,092 frames (the three-packet
case at several clock phases and 500 random runs of one to three failed packets of 4 to 60 bytes), and
``failure_latency`` gives 15.15 to 15.92 core cycles with and without the failed packets, the two within 0.02 cycles,
and the same timestamp delay. By hand in Verilator: every existing run passed on the RTL with the first readout version
and without the drain change; lanes, packets, sequencer, intervals, capture, saturation, workload, registers and
resets passed with the drain change and the second readout version; on the final RTL, readout_stop, lane_failures,
failure_latency, capture, saturation, workload, registers, resets and testmode passed. The whole bench runs in the
landing checks' function sign-off.

Mode shift in the route check
-----------------------------

The route check read mode func alone. It now also reads the shift constraints on the final layout and judges setup
and hold at ss and ff, failing on a negative slack that the pending list does not name. Its failing-input test adds
``tests/cases/shift_tight.sdc``, whose clock uncertainty exceeds the shift period, and expects all four shift items
to fail. On the layout flow of 9094fb2 (a rebuild at 8 threads on this machine, identical to the landing checks'
layout of d3b1ec8 with the ECO and closing stages of b5c4fd3)::

    PASS slack: mode shift, ss_100C_1v60 setup worst slack 6.403 ns
    PASS slack: mode shift, ss_100C_1v60 hold worst slack 0.376 ns
    PASS slack: mode shift, ff_n40C_1v95 setup worst slack 8.681 ns
    PASS slack: mode shift, ff_n40C_1v95 hold worst slack 0.052 ns

and under ``shift_tight.sdc`` all four fail (setup -31.920 and -30.019 ns, hold -19.574 and -19.898 ns).

Reset bypass muxes
------------------

With the lane buffer change, synthesis folded one unit's reset stage bypass and the core synchronizer's into and-or
gates that took ``core_rst_n`` inverted, and the reset tree builder stopped at placement. The reset synchronizers and
local stages now instantiate their bypass as a kit ``mux2_2``, as the test clock muxes do, and synthesis keeps it.

Layout
------

The landing checks (``make ci`` with an empty home folder) on a clean clone of commit 4c12055, whose design is that
of 570ef32, at the flow's 8 threads. Synthesis gave 75,271 cells; placement put 94,737 cells and 23,347 taps at
64.2% utilization (release 1.5's layout: 93,015 cells, 63.3%) and took 1.2 minutes, the clock tree stage 4.9. Global routing left no
overflow but 12,391 congested places (release 1.5's layout: 9,325; release 1.2's: 8,899), with setup at -1.728 ns
at ss before its repair and 0 after. Detailed routing took 28.6 minutes (release 1.5: 1.8) and ended with no router
marker. The routed balance brought the core_clk skew from 0.964 to 0.658 ns on the flow's parasitics. The ECO stage's
coupling analyses found 99 nets at risk and left 5 (worst 0.71 of the supply), then 44 and 1; its last round met the
slew and load limits with setup at +0.164 ns. The closing stage's first analysis found 13 and left none, and changed
the layout by 6 buffers and 4 resized cells.

The closing stage's second analysis found 9 nets at risk, left none and changed nothing, so the coupling rule passes
on this layout (release 1.5's layout left one net). The route check on it::

    PASS placement, supplies, nets (99691 routed), routing (no router marker)
    PASS coupling: the last analysis left no net at risk and the layout unchanged
    PASS slack: mode func, ss setup +0.164 ns, ss hold +0.534 ns, ff setup +1.298 ns, ff hold +0.118 ns
    FIGURE hold cells on the 100 worst setup paths at ss: 6, on 5 paths
    PASS limits: 0 pins over the slew limit (worst slack 0.185 ns of 1.0), 0 nets over the load limit
    PASS slack: mode shift, ss setup +4.675 ns, ss hold +0.332 ns, ff setup +8.487 ns, ff hold +0.047 ns

The reset report then failed: it asked for paths in mode func from ``core_rst_n`` to all 59 bypass muxes' A1 pins,
and with the bypass muxes as kit cells each local stage's mux takes the synchronizer's output, so only the
synchronizer's own mux has the port there. The report now asks that of the synchronizer's mux alone (commit
3159b7b); run again on the same layout it passed (port to that pin at 1.917 ns, slack +8.083 ns). The shift padding,
decap, spare and clock power checks then passed on the same build by hand, in the landing checks' order. The
session ended before the hand-off views, the early sign-off, the netlist simulations, the equivalence runs and the
clock report were seen on this layout; the pending rows keep release 1.5's figures for the skew. The function sign-off of the same
run passed: bench 17 of 17 entries, coverage, and mutants with the two survivors below, with ``FIGURE throughput_pct
100`` and ``FIGURE trigger_latency_cycles 12``.

What was not run
----------------

- A whole sign-off run (``make signoff``) on the new RTL, and so ``make handoff``, sign-off's power, IR drop,
  clock-pin slew, port skew, DRC and LVS on its layout.
- The bench in the simulator on the final RTL; the new runs are in the simulation include for it.
- A test of the ring wrapping in Pre with readout off after a dropped fetch (review row 58).
- A later version of the lane buffer from the same work, which holds the read position in fewer registers and was
  run through the whole bench in Verilator and the simulator on its own branch, was not taken, since it had not been
  run with this readout before the landing checks had to start. That work measured 10 idle cycles between frames
  with ``axis_tready`` high, as before the change, and no frame starting while disabled with the enable and
  ``axis_tready`` toggled at random; neither measurement was repeated on the landed RTL.

Weaknesses
----------

- Global routing on the new RTL reports more congested places than on release 1.5's layout, most of the increase
  around the lane buffers' read side and in the north band, and detailed routing took far longer (section Layout).
- The drain ends with no cycle to spare: the next group burst's first byte can be visible two core cycles after
  the last end marker, and the drain is done just in time for it. One more cycle in that path would cost the next
  packet a cycle.
- If the enable is cleared while frame N waits at the port, the record fetched behind it stays claimed until frame
  N leaves, and capture cuts or drops new packets rather than retire it in that time.
- Sign-off's mutants check passed in the landing checks with two survivors, both in the lane buffer's write-side
  clear logic (``wr_clear`` in ``nearly_full``, and ``!wr_clear`` stuck at 1 in ``write``, a control mutant); no test
  was added for them.
- The bench drives sync bytes up to 39 bit times apart between lanes, more than the eight fclk edges that the
  specification's lane skew allows, so some runs test beyond the specification.
