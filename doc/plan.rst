Honfleur-CTE plan
=================

Honfleur-CTE is the capture and trigger engine of a four-lane CSI-2 protocol analyzer. It takes DDR nibbles from the
D-PHY front end, rebuilds the byte stream of each lane, merges the lanes into one 32-bit word per core cycle, checks
every packet, and runs a trigger sequencer of ``LEVELS`` levels with three pattern units each on the stream. Selected
packets go into a 16 KB ring with a 256-entry index, which the host drains over AXI4-Stream. Registers sit on APB.
The block is built in sky130hd as one flat level, ``honfleur_cte``, and is timed at 100 MHz at ss, 1.60 V, 100 C with
5% OCV. What the ports and registers do is in the specification (Honfleur-CTE interface), and this document says how the
block does it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port and edge of die
     - Period
     - Uncertainty, setup / hold
     - Contents
   * - ``fclk``
     - ``fclk``, west, among the lane pins
     - 10.666 ns, both edges
     - 0.25 / 0.05 ns
     - lane capture, the lane buffers' storage and write side, the write side of the clear handshake
   * - ``core_clk``
     - ``core_clk``, northeast corner
     - 10.0 ns
     - 0.30 / 0.05 ns
     - everything else, both ports of all 11 SRAMs, all configuration
   * - ``apb_clk``
     - ``apb_clk``, north
     - 20.0 ns
     - 0.50 / 0.05 ns
     - the APB side of the register bridge

Each domain has a reset synchronizer (``cte_reset_sync``): two flops cleared asynchronously by the reset port and
released by the domain's clock. In test mode the synchronizer passes the port straight through, so that the scan
chains see a controllable reset. In the core domain the synchronizer does not drive the registers itself: it drives
one local reset stage (``cte_reset_stage``) for each unit, as the section Reset trees describes. The clock muxes (``cte_clock_mux``) in front of the fclk and apb_clk trees select
``core_clk`` in test mode.

Every signal that crosses a clock goes through one of four wrappers: ``cte_sync`` (two flops, no reset), the lane
clear handshake, the lane buffers (Gray pointers through ``cte_sync``, entries held and read only when the
synchronized pointer says so) and the APB bridge (level handshake through ``cte_sync``, address and data held).

Lane clear handshake
~~~~~~~~~~~~~~~~~~~~

The four lane buffers and the four lane captures are cleared together by one handshake (``cte_lane_clear``), so that
after a reset all lanes restart on the same fclk edge and at the same group burst. The handshake has four flops that
matter:

- ``wr_request`` (fclk side) is set asynchronously by the fclk domain reset and cleared once the core side is seen
  clearing. It says that the lane side has lost its state.
- ``rd_clear`` (core side) is set asynchronously by the core domain reset, and set while ``wr_request`` is seen.
- ``rd_token`` (core side) is 0 after the core domain reset. Each clear first waits until the echo equals the token
  and then inverts the token, so every clear asks with a value that the lane side has not yet answered.
- ``wr_ack`` (fclk side) is the echo. It takes the token as seen on the fclk side, but only on an fclk edge on which
  ``wr_clear`` is high, which is an edge on which every write pointer is set to 0.

The core side clears ``rd_clear`` when ``wr_request`` is seen low, the echo has matched the new token in an earlier
cycle, and every lane buffer's synchronized write pointer reads 0 (the buffers' ``rd_write_zero`` outputs).

``wr_clear`` and ``wr_ack`` have no reset. An fclk reset therefore leaves the write pointers alone until the core
side has seen the request and stopped reading, and it cannot set an echo that answers a token the lane side never
saw.

The token was added in release 1.2 for row 21 of the design review. Before, ``wr_ack`` simply followed ``wr_clear``,
and the core side let go as soon as it saw that level high. A level left high by an earlier clear, by a start in which
``fclk_rst_n`` was never asserted, or by a clear that was under way when fclk stopped, then ended the new clear
before the lane side had answered it. An echo matches only after the lane side has seen the new token, so a
stale level never ends a clear, and a stopped fclk keeps the clear asserted until fclk runs and the handshake
completes. The pointer check covers the jump of the write pointers to 0, which is not a Gray step. A pointer bit may
reach the core side up to two core cycles after the echo, one cycle for its path (the constraints allow 10 ns) and
one for metastability. The first read used to come one cycle after the acknowledge was seen, which such a bit could
tear. The pointers are now checked one cycle after the match and first read one cycle after that, so no bit can tear
the first sample. After a core reset the clear now ends about 80 ns later than before, and after fclk restarts with an echo left from before it, about 100 ns later. After an fclk reset alone it ends as before, since the echo comes back during the reset. The handshake runs after the reset
and needs no reset length of its own, so the minimum of 400 ns stands.

``wr_clear`` is ``rd_clear`` as seen on the fclk side. While it is high, every lane capture is returned to waiting
for the lanes to go idle, and every buffer's write pointer, its parked end-of-burst marker and its lost-bytes flag are
cleared. ``STATUS.lanes_ready`` is the inverse of ``rd_clear``, read without a further register. While ``rd_clear`` is high, every read pointer is 0, the buffers read as empty and the
merge unit ends any packet in progress with ``lane_error``. A lane capture that leaves ``wr_clear`` waits until all
four HS-active flags have been low together before it takes part in a burst. Because ``wr_request`` is a flop, even a
short fclk reset pulse leads to a full clear. The write pointer is never reset by the fclk reset itself, so the core
side never sees it jump while it is reading.

APB bridge
~~~~~~~~~~

The bridge carries one access at a time with a four-phase level handshake, ``req`` from the APB side and ``ack`` from
the core side, each through ``cte_sync``. Address, write flag and write data are held in flops that have no reset
and change only while ``req`` and the seen ``ack`` are both low, so the core side always samples them stable.

- APB side: in the access phase with no access in progress, and with ``ack`` seen low, it loads the held registers
  and raises ``req``. When it sees ``ack`` high it takes the core's read data and error, which the core holds while
  ``ack`` is high, completes the transfer with ``apb_pready`` and drops ``req``. It then waits for ``ack`` to be seen
  low before taking another access.
- Core side: after its reset it first waits for ``req`` seen low, so a request from before the reset is never
  performed. Seeing ``req`` high, it samples the held registers, performs the access on the register bus in one
  cycle, holds the response and raises ``ack``. Seeing ``req`` low, it drops ``ack``.
- The core domain's reset state reaches the APB side through ``cte_sync``. An access that starts while it shows reset
  completes after one wait state with ``apb_pslverr``; an access waiting for ``ack`` when it shows reset ends with
  ``apb_pslverr`` and drops ``req``.
- The APB reset clears ``req`` and the APB side's state but not the held registers, so an access that the core has
  started finishes with the data that it sampled.

Register bus
~~~~~~~~~~~~

The core side of the bridge drives ``cte_regs`` with a one-cycle ``bus_wr`` or ``bus_rd`` strobe, a word address and
write data, and waits for ``bus_done``, which comes a fixed number of cycles later with ``bus_rdata`` and
``bus_error`` (unmapped address). ``cte_regs`` holds the global registers and counters and forwards every access on a
registered unit bus (``unit_reg_wr``, ``unit_reg_rd``, ``unit_reg_addr``, ``unit_reg_wdata``) to all pattern units
and interval checkers. Each unit decodes its own address. A unit drives its ``reg_rdata`` from a flop in the cycle
after ``unit_reg_rd`` and holds 0 otherwise, and ``cte_regs`` ORs all of them in a pipelined tree. A unit's
configuration flops sit behind one clock gate (``cte_clock_gate``) whose enable is a write to that unit.

The unit bus crosses the die in one cycle from registers in the middle of the pattern array. On release 1.1 the
leaf of those registers was the earliest core_clk sink, at 3.213 ns, and its paths kept 0.419 ns of setup slack,
0.054 ns once slowed to 0.6 ns under the latest sink. The bus therefore needs no pipeline stage for the clock skew,
and its read latency stays as it is. The clock tree record has the table.

Clock trees
~~~~~~~~~~~

The core_clk tree is built by the flow's own script, since the tree builder balanced gated against free branches too
coarsely for a 0.7 ns skew limit over 17,710 sinks. Every register and macro clock pin sees the same five stages from
the corner pin:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Loads
   * - leaf
     - ``clkbuf_4``, ``clkbuf_8`` or ``clkbuf_16`` by load (section Clock power)
     - at most 24 registers within 75 um
   * - clock gate copy
     - ``sdlclkp_4``
     - at most 7 registers of one gate within 45 um; every copy latches the gate's own enable, and its test enable
       comes from ``scan_en`` through a buffer tree of its own
   * - level 1
     - ``clkbuf_16``
     - at most 8 leaves and gate copies within 300 um
   * - level 2
     - ``clkbuf_16``, 30% of the way from its loads' centre to the corner
     - at most 4 level 1 buffers within 300 um
   * - level 3
     - ``clkbuf_16``, placed the same way
     - at most 6 level 2 buffers within 500 um, so that 24 or fewer remain
   * - roots
     - ``clkbuf_16`` at the northeast corner, fed by the ``core_clk`` pin
     - at most 3 level 3 buffers within 1,000 um

Each level above the first groups its loads where legalization put them, since a buffer planned over an SRAM lands
in a channel. The SRAMs block met1 to met4, so a trunk net between two of the ring's row channels runs round through
a column channel. Without a bound on the groups' span, two level 3 nets of release 1.6 joined buffers from y = 516 to
1,428 um and were routed with 3.1 and 3.5 mm of wire, and their loads passed the 1.0 ns slew limit at ss. A bound of
430 um, under the channel pitch of 469 um, left 8 of 31 level 3 groups with a single load and needed a fourth level,
0.3 ns later at the first level on the tree stage's global route; 500 um costs 0.05 ns there.

The registers of ``trig_out`` and ``axis_*`` sit in a fence at the corner with leaves of their own. The trunk, from
the roots down to level 1, is routed with a rule of twice the default spacing on met3 to met5, on the layers that the
router chooses.

Earlier versions of this plan put the trunk on met4 and met5. The flow set that range only in the floorplan stage,
and the router keeps a layer range for the session alone, so the later stages never saw it; in release 1.0, 72% of
the trunk's wire lay on met1 to met3. With the range set in every stage the trunk did keep to it (89% on met4 and
met5, and 99% on met3 and met4 in a second trial), but its wire grew from 165 mm to 187 and 172 mm, as met4 is blocked over
the SRAMs and each layer carries one direction only. Fitted over the trunk's nets, met5 wire carries 0.22 to 0.25 fF
per um (its minimum width is 1.6 um), met3 0.20 and met4 0.13 to 0.15, so the upper layers saved no capacitance.
The upper stages slowed by 0.1 to 0.2 ns each, and the latest sink came at 4.22 and 4.24 ns after the balance step,
over the 4.0 ns limit. The trunk therefore keeps the router's choice of layers, and the clock report prints its
wire by layer with its stages' delay, load and slew.

A shared stage between the pin and the roots would give launch and capture a common clock path, and the timer takes
back the derate on it (reconvergence credit). A ``clkbuf_16`` at the corner that drives the five roots and the test
root would take about 0.39 ns at ss (0.33 ns plus 1.0 ns per pF of about 0.06 pF). The credit is the 10% between
the late and early derates on that stage, about 0.04 ns, while every sink, the port registers included, gets
0.39 ns later. With the latest sink at 3.83 ns against the 4.0 ns limit and the ``trig_out`` register near its
3.7 ns bound, the shared stage costs more than it returns.

The budget comes from the routed fourth tree, which had roots of four and the default rule. At ss with the late derate
a ``clkbuf_16`` stage took about 0.33 ns plus 1.0 ns per pF of load, and routed trunk wire carried 0.18 to 0.23 fF per
um, mostly to neighbouring wires. Its roots drove up to 0.5 pF and took 0.84 ns, and its latest sink came at 4.01 ns
against the 4.0 ns limit. Roots of three and the wider spacing aim at root loads near 0.3 pF and the latest sink near
3.8 ns; the release layout has it at 3.83 ns. Roots of two were tried as well: twelve roots then loaded the port net
to a 0.7 ns slew, which cost more at every root than the smaller loads saved.

Two balance steps follow the tree. When the tree is built, delay cells go in front of first-level buffers whose
registers arrive more than 0.5 ns before the latest on a global route (0.55 ns for the port registers, which the
output budgets need early). After routed repair, on the extracted parasitics, a second step puts a delay cell in
front of every leaf and gate copy whose earliest register is more than 0.6 ns before the latest sink, in three
rounds with routing and extraction in each; since release 1.4 a first-level branch whose leaves and gate copies all
come early takes one cell in front of its buffer instead (section Clock power). Its cells add 0.22 to 0.95 ns. It never brings a sink within 0.35 ns of
the latest, and it keeps 0.1 ns of setup slack on the paths that the slowed registers launch. Those delays hold for
a cell beside the pin that it drives, and legalization puts some cells far off where the rows are full. After each
round's routing, a cell of that round on the path of a sink that now comes later than the latest sink before the
rounds comes out again, and the pin that it drove takes no cell in later rounds. In release 1.6 a cell moved 135 um
added 0.67 ns in front of a gate copy, whose three sinks became the latest by 0.2 ns and set both the insertion and
the skew. A leaf that it cannot
slow is named in its report, and the clock report fails if the skew is then over the limit. Hold is repaired after
this step, in the ECO stage, on the balanced layout.

Up to release 1.2 two groups of registers had to see the clock early and set the early end of the skew: the
``trig_out`` register, with about 0.15 ns of setup slack at 3.3 ns from the source, and the core reset synchronizer,
whose release took about 9.5 ns through one tree to 13,555 reset pins. Release 1.2's skew table showed that every
other leaf lay within 0.611 ns of the latest sink. Since release 1.3 the synchronizer's release reaches only the local
reset stages (section Reset trees), so its leaf is balanced like any other, and only the port registers' output
budgets still pull a leaf early. ``trig_out`` has the tightest: its output delay of 5.0 ns leaves 4.7 ns after the
uncertainty, and its register and port buffer take about 1.16 ns from clock to pin at ss, so its leaf cannot come
later than 3.44 ns from the source with the balance's 0.1 ns setup margin. The register stays a ``sdfrtp_1``, which is the fastest
reset flop of the library at that load (0.87 ns at ss into 25 fF; ``sdfrtp_4`` takes 1.01 ns and ``dfrtp_1`` 0.95 ns).
Without its port buffer the leaf could come 0.08 ns later, but sign-off fails a port that meets logic with no buffer
between, so the buffer stays. The
latest sinks lie in the southwest corner, 4.4 mm from the clock pin, behind three trunk stages that each drive 0.35
to 0.5 pF; the tree is release 1.1's, and release 1.2's trials of shorter groups, a level less for the farthest sinks
and repeaters on the reset tree are in the clock tree record. With the latest sink about 4.1 ns from the source and the
port registers' leaf at most 3.44 ns, the skew meets 0.7 ns only with that leaf between about 3.41 and 3.44 ns, a
window of some 30 ps, which no delay cell can aim into (the smallest adds 0.22 ns), and runs of one design move the
latest sink by up to 0.15 ns. Since release 1.4 the routed balance aims the port leaf into the window with a smaller
buffer at the first level above it (section Clock power); the skew stays in the pending list until a run reads 0.7
ns or less.

The clock report reads insertion and skew at ss with the late derate over all core_clk sinks, the port registers
included, as the targets of the specification define them. Insertion counts from the clock pin, so the delay of the
driving cell that the constraints put outside the pin (0.26 ns at ss) is not in it. Since release 1.1 the report
reads the parasitics of sign-off's extractor. On release 1.0's layout that extractor gives 3.81 ns of insertion from
the pin and 0.85 ns of skew, where the router's own extraction had read 3.83 ns from the clock source and 0.62 ns. The early and late spread of OCV between two sinks is
not part of that figure. It enters every setup and hold check, at ss and ff, which sign-off makes with the 5% derate
on the clock paths too.

The ``trig_out`` register's clock must arrive by about 3.54 ns at ss (10 ns less the 5.0 ns output delay, 0.3 ns of
uncertainty, and 1.16 ns for the flop, its port buffer and the output wire), 3.44 ns with the balance's margin, and the
``axis_*`` registers' by about 4.7 ns, so both stay inside the window. The fclk and apb_clk trees are built by the tree builder behind their clock muxes, in clusters of 20
registers within 80 um. Delay cells behind each lane pin then move the lane data until its setup and hold margins at
the capture flops are even at ss on the placement's estimates. The routed balance step sets them again on the
extracted parasitics, bringing every pin to a common shift within 0.08 ns, and the lane report checks the margins at
ss and ff and the spread within and across lanes. In test mode the muxes take
core_clk from a root of their own through repeaters about 1.2 mm apart, with delay cells that bring their flops near
the middle of the core_clk registers for shift.

Clock power
~~~~~~~~~~~

Release 1.3 spends 65.4 mW of its 232.5 mW in the clock network, as sign-off's power check reads it at the workload
(tt, from the bench's activity). ``make clock-power`` splits sign-off's per-instance table by the flow's instance
names, and fails unless its parts add up to sign-off's clock figure. Release 1.3's parts, in mW, internal power with
leakage and switching of each part's output nets:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Internal
     - Switching
     - Total
   * - leaves (``clkbuf_16``)
     - 947
     - 16.60
     - 13.07
     - 29.66
   * - clock gates and their copies (``sdlclkp_4``)
     - 1,309
     - 3.61
     - 0.03
     - 3.64
   * - trunk level 1
     - 307
     - 5.45
     - 6.62
     - 12.08
   * - trunk level 2
     - 77
     - 1.39
     - 5.04
     - 6.42
   * - trunk level 3 and roots
     - 18
     - 0.32
     - 1.74
     - 2.07
   * - test clock root and repeaters
     - 4
     - 0.07
     - 0.23
     - 0.31
   * - balance cells, clock tree stage
     - 195
     - 0.75
     - 0.51
     - 1.27
   * - balance cells, routed
     - 1,364
     - 4.25
     - 3.16
     - 7.41
   * - fclk and apb_clk trees and their muxes
     - 118
     - 1.03
     - 1.47
     - 2.50
   * - port register leaves
     - 2
     - 0.04
     - 0.05
     - 0.08

Of the 31.9 mW of switching, 15.3 mW charge sink and buffer input pins and 16.6 mW wire: the leaf nets carry 24.6 pF
of pins and 15.7 pF of wire, the first-level nets 9.0 pF and 11.5 pF, the second-level nets 1.5 pF and 14.1 pF. The
gated nets switch only when their unit is written, so a gate copy costs its clock pin's internal power alone. Nearly half
the clock power is the leaves, and the delay cells, 1,559 of them, take another 8.7 mW.

The changes for release 1.4, each with the saving expected at the workload:

- Leaves by load. A ``clkbuf_16`` takes 0.18 pJ a cycle at tt at a leaf's load, a ``clkbuf_8`` 0.09 pJ and a
  ``clkbuf_4`` 0.05 pJ (the kit's tables). Each leaf takes the smallest of the three whose output slew at tt stays
  near 0.115 ns at its load on the clock tree stage's global route: ``clkbuf_4`` up to 0.030 pF (0.103 ns),
  ``clkbuf_8`` up to 0.060 pF (0.116 ns), which leaves 35 ps of the 150 ps clock-pin limit for the wire beyond the
  buffer and what the estimate misses. A smaller buffer at the same load is up to 0.09 ns slower at ss, so a leaf
  within 0.15 ns of the latest sink keeps its ``clkbuf_16``, and so does a leaf whose registers launch with under
  0.2 ns of setup slack, since the smaller buffer delays what they launch. The clock tree stage sizes the leaves on
  its global route, whose wire can be a third to a half short of what the router lays, and its balance may then put a
  smaller leaf near the latest sink; the routed balance therefore sizes every leaf again on the extracted parasitics,
  with the same bounds read at ss, whose rules give more wire capacitance than tt's, before its rounds. There a leaf
  over its bound is sized up, and one under a smaller size's bound is sized down only outside the guards above. A leaf
  near the latest is not sized up for that alone: a trial that gave 15 such leaves their ``clkbuf_16`` back loaded
  their first-level buffers and moved the latest sink out by 0.065 ns.
  The closing stage sizes up a ``clkbuf_4`` or ``clkbuf_8`` leaf whose clock pins still pass 0.22 ns at ss (0.15 ns at
  tt is about 0.64 of the ss slew behind these sizes, 0.59 behind a ``clkbuf_16``). Sized so on release
  1.3's routed layout (416 to ``clkbuf_4``, 224 to ``clkbuf_8``, by load on sign-off's parasitics), the clock power
  read with sign-off's activity fell from 65.43 to 57.10 mW, the worst clock-pin slew at tt stayed 137.9 ps (a gate
  copy's), and the earliest and latest sinks at ss did not move: saving 8.3 mW.
- Routed balance by branch. Release 1.3's routed balance put a cell in front of each of 1,155 early leaves and gate
  copies, most of them under first-level buffers whose every load was early. A branch whose loads all come early now
  takes one cell in front of its buffer, and only the rest take a cell each; a load that the branch's cell leaves
  early takes its own cell in the same round. With 5 to 8 loads a branch, about 1,000
  cells of 1,364 fall away, at about 4 uW each (internal power, own wire and input pin): saving about 4 mW, an
  estimate until a run shows it.
- The port registers' leaf. Its place on the trunk holds it near 3.39 ns from the source, 0.02 to 0.05 ns short of
  the window that the skew limit leaves (section Clock trees). In each round, and once after the last, the routed
  balance times the first-level buffer above it at the five ``clkbuf`` sizes and the port leaves as ``clkbuf_16`` and
  ``clkbuf_8``, and, where those sizes miss the window by more than 0.02 ns, each again with a ``clkbuf_1`` or
  ``clkbuf_2`` in front of the first level, in place on the extracted parasitics. It keeps the choice that brings the
  port leaf's earliest sink nearest 0.68 ns under the latest, provided every register below still launches with 0.1
  ns of setup slack and no sink comes within 0.35 ns of the latest. Sizes alone left a trial's leaf at 3.367 ns, 0.04
  ns short of the window, with the next size 0.1 ns past the launch margin. The round's cells in front of the branch's other loads lighten it, so a
  size chosen before them comes out fast (a trial's ``clkbuf_4`` put the leaf at 3.444 ns, 3.374 ns after the round).
  No power is planned from this.
- Gate copies stay ``sdlclkp_4`` in groups of at most 7 registers within 45 um: 719 of the 1,309 copies drive more
  than 0.025 pF, where a ``sdlclkp_2`` passes 0.115 ns at tt, and copying the lighter ones to ``sdlclkp_1`` and
  ``sdlclkp_2`` on release 1.3's layout saved 0.12 mW. Larger groups would need the same or larger cells.
- The trunk stays. Its stages are ``clkbuf_16``, which at ss takes about 0.33 ns plus 1.0 ns per pF and whose
  output slew grows by about 1.4 ns per pF from an input slew of 0.63 ns (the kit's tables). The second and third
  levels and the roots drive 0.18 to 0.42 pF, 0.5 to 0.75 ns of output slew at ss; a stage held under 0.3 pF would
  need more stages or buffers and the same wire, and the latest sink, 0.16 ns inside the 4.0 ns limit, leaves no room
  for another stage. Its wire, 148.3 mm, is set by the corner root, which the port registers need near: no saving is
  planned there. The smaller leaves' input pins (2.2 and 4.2 fF against 7.9 fF) lighten the first level by about
  3 pF, which the first change's figure includes (0.4 mW).

Together about 12 mW, which brings the clock power near 53 mW against the goal of 58 mW.

The latest sinks lie in the southwest quarter, at the far end of the trunk from the corner pin; in release 1.7 the
latest is a gate copy of ``gen_unit[30]`` at (857, 364) um, 3.714 ns from the pin. The leaves near the latest keep
their size, and a delay cell never brings a sink within 0.35 ns of the latest. The
port registers' leaf keeps its ``clkbuf_16`` and its place on the trunk, and the balance holds it within its bound of
3.44 ns from the source, what ``trig_out``'s output budget leaves with the balance's 0.1 ns margin.

In mode shift the fclk and apb_clk flops take core_clk through the test root, its repeaters, the test clock muxes and
their own trees. On release 1.3's balanced layout the fclk mux's output saw core_clk at 2.517 ns at ss and 0.918 ns
at ff, and the fclk flops at up to 4.379 ns at ss, 0.27 ns after the latest core_clk sink. The crossings into the
fclk flops then missed hold by up to 0.232 ns at ss and 0.165 ns at ff, and the apb_clk crossings into the core by
0.006 ns at ff; no single arrival of the test clock clears both directions with margin at ff (the earlier
direction wants it 0.29 ns earlier, the other allows 0.05 ns), so those endpoints are padded, and setup in shift, with
at least 16 ns of slack at the 40 ns period, never binds. The new core tree is no faster than release 1.3's: its
latest sink stays, and the smaller leaves only slow the sinks that the balance would otherwise delay. The test path
therefore stays as built, and follows the core tree as before.

Hold in mode shift takes the ECO stage's margin of 0.12 ns, as func does. Release 1.3's shift hold step padded every
endpoint under 0.2 ns: 1,091, of which 1,045 lay between 0.12 and 0.2 ns, 1,025 of them on paths within one clock
tree, whose hold slack is the same in both modes and which func's margin already covers. The margin of 0.2 ns was
set for the difference between the flow's extraction and sign-off's, which the flow no longer has: it reads sign-off's
extractor from the repair stage on, and from the balanced layout to the final one the crossings lost at most 3 ps and
the other endpoints at most 62 ps. With 0.12 ns the step pads 46 endpoints of release 1.3's balanced layout, all on
crossings or already under the func margin; its report gives the endpoints by class (launch and capture tree, pin
kind).

The shift padding was not what put hold cells on the worst setup paths. Of the 82 hold cells on release 1.3's 100
worst setup paths at ss, 78 were the router's own, from its hold repair at the clock tree and routing stages, which
by default also pads endpoints that already meet the margin: 45 sat on lane pin paths whose hold at ff was 1.14 ns
or more before the routing stage's repair, 14 on readout paths from ``buffer_count`` that met hold. Hold repair in
the flow now pads only the endpoints under its margin, which in a trial from release 1.3's placement left 7 hold
cells on 3 of the 100 worst paths. A lane pin with a repair cell beside it no longer counts as a pin without delay
cells in the balance, where release 1.3's five such pins held the lanes' common aim at its -0.3 ns clamp.

Reset trees
~~~~~~~~~~~

Release 1.2's skew table showed that the core reset release was the one path that kept a clock leaf early: the core
synchronizer drove 13,555 reset pins over the whole die through seven buffer levels, about 9.5 ns at ss, so its
release met recovery only because its leaf saw the clock 0.8 ns before the latest sink, and once slowed to the skew
limit it missed by 0.215 ns. A synchronous release that must cross the die in one cycle is a long path, and since
release 1.3 it is cut in the RTL.

The core synchronizer now drives one local reset stage for each unit: each of the 33 pattern units, each of the 16
interval checkers, the lane side of the core domain (the lane clear's core side, the four lane buffers' read sides and
byte merge) and each of the packet checker, the timestamp, the broadcast registers, the sequencer, capture, readout,
the APB bridge's core side and the register file: 3 x ``LEVELS`` + 25 stages, 58 at the size built. A stage is one flop, cleared asynchronously by the
synchronizer's output and set on the next core_clk edge after that output rises, followed by the test bypass mux.

- Assertion: ``core_rst_n`` clears the synchronizer, whose output clears every local stage at once, without a clock,
  and each local stage clears its unit. The clear passes three trees (the port's, the synchronizer's and the local
  stage's), two bypass muxes and two flops' clear-to-output delays.
- Release: the synchronizer's last stage rises on the second core_clk edge after ``core_rst_n`` rises, every local
  stage on the third, and every core register leaves reset on that same third edge, since every unit sits behind one
  local stage. No unit is released before or after another.
- Timing: the synchronizer's release reaches 58 clear pins, and each local stage
  reaches only its unit's pins, at most 614 (the register file). Both are recovery checks of an ordinary core_clk
  path, with no exception, and neither has to cross the die with thousands of loads in one cycle. The reset port's
  paths end at the two synchronizer flops and at the bypass muxes' port inputs in functional mode, and keep their
  bound of one core_clk period.
- Test mode: every local stage passes the synchronizer's output, which is then the port itself, straight through, so
  scan sees the reset from the pin in shift and capture. The local stage flops are scan flops in the chains like any
  other. Leaving test mode, they hold shifted values, so the specification asks for a core reset before normal
  operation (Honfleur-CTE interface, Resets).

The fclk and apb_clk synchronizers still drive their domains directly: in release 1.2 they reached 197 and 35
reset pins.

Each reset net is driven through a tree of buffers built by location after the first global placement. In the core
domain there is one tree from the synchronizer to the local stages and one from each local stage to its unit. The core
reset port has a tree of its own to the synchronizer and, for test mode, to every local stage's bypass mux, and
``test_mode`` has one to every bypass mux and clock mux. In release 1.4 these trees were clusters of six, four and two
long nets without repeaters, and the upper nets were left to routed repair, which chained them for slew: the port
then reached the farthest bypass mux in 9.7 ns of its 10 ns, and any buffer that the repair later put on these paths
for coupling broke them. Since release 1.5 the trees are sized from the cells and the die, like the core_clk trunk,
kept as built until the ECO stage, whose routed repair may then buffer a tree net that switching neighbours could
flip. The tree buffers themselves stay as built to the end: set free in a trial, they were sized down as far as
``buf_1`` and chained for slew, and readout's local stage kept 0.47 ns of its 5.8 ns of recovery slack.

The sizes come from the slow corner's tables and the upper layers' wires. At ss a ``buf_16`` with a 0.22 ns input
slew drives 0.05 pF in 0.28 ns and 0.23 pF in 0.47 ns, with output slews of 0.11 and 0.37 ns; a ``buf_8`` takes 0.30
and 0.61 ns. A met4 wire has 0.16 ohm a micron and a met5 wire 0.02; the clock trunk's extraction gives met5 about
0.22 to 0.25 fF a micron, which we take for every upper tree net. Wire resistance then adds under 0.05 ns to a 1 mm
net, and the load sets each stage's delay: a ``buf_16`` driving 1 mm and two buffers (about 0.27 pF) takes about
0.5 ns with a slew of about 0.45 ns, well inside the 1.0 ns limit. The die is 2.42 by 2.03 mm, and ``core_rst_n``
enters at the northeast corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Loads
     - Longest net
     - Load at ss
     - Delay at ss
   * - leaf
     - ``buf_8``
     - up to 16 clear, select or mux pins within 300 um
     - about 600 um
     - about 0.1 pF
     - 0.4 ns
   * - pairs, in the trees from the core reset port, the core synchronizer and ``test_mode``
     - ``buf_16``
     - two buffers, or a repeater halfway to each where they lie over 600 um apart
     - about 600 um
     - up to 0.2 pF
     - 0.3 to 0.55 ns
   * - sixes, then fours, then pairs, in the other local trees
     - ``buf_16``
     - up to six buffers
     - within the unit, under 1 mm
     - 0.1 to 0.2 pF
     - 0.35 to 0.45 ns
   * - root, where the tree's top lies over 200 um from the driver
     - ``buf_16`` beside the driver, and a repeater every 1 mm or less (600 um in the die-wide trees)
     - one buffer
     - 600 um to 1 mm
     - 0.15 to 0.25 pF
     - 0.4 to 0.5 ns

Each buffer sits at the centre of its loads, moved off any macro and its halo, so a parent's net reaches both of its
children about equally. A tree that spans the die has a leaf, five or six levels of pairs with a few repeaters and a
root with up to three repeaters, about 4 to 5 ns at ss, and no net much over 600 um. The repeaters came every 1 mm
until the sixth trial, whose routed analysis left the 1 mm root segments at risk at 0.66 of the supply. Against the bounds that hold the core's
reset paths:

.. list-table::
   :header-rows: 1

   * - Path
     - Bound at ss
     - Expected
   * - ``core_rst_n`` to the synchronizer, and to every bypass mux's port input, where its paths end in mode func
     - 10 ns (``set_max_delay``)
     - about 4 ns (port buffer, root and repeaters, pairs, leaf)
   * - ``core_rst_n`` through the bypass muxes and the local trees to every clear pin (mode shift)
     - 20 ns
     - about 7 ns (4 ns, the mux, and a local tree of up to 3 ns)
   * - synchronizer release to the local stages
     - the core_clk period, less recovery and skew
     - about 4.5 ns (clock to output, the mux, 3.5 to 4 ns of tree)
   * - local stage release to its unit
     - the core_clk period, less recovery and skew
     - 2 to 4 ns

Every die-wide path keeps about half of its bound or more, so a repair buffer cannot break it, and the flow needs no
exception for these nets. Until the ECO stage the trees are held from every repair, since placement's and the clock
tree stage's repairs see only estimated wires and would chain them. The synchronizers, like the local stages, move
to the centre of the pins that they drive before their trees are built, so the core synchronizer sits near the middle
of the die and its tree's root is short. A stage whose pins centre on the packet ring, which is readout's, goes north
to the strip above the ring block instead, and the die-wide trees keep their buffers out of that block, since the
banks leave only met5 over it and the upper trees' spacing was dropped there first. Each bypass mux drives its
tree's root beside it, and is a ``mux2_4``. The route check prints
each stage's recovery slack, and the reset report (``make reset-report``) prints each tree's latest sink, worst slew
and longest net and the port's paths in both modes.

A long reset net that runs beside switching wires can be pulled far enough to clear registers. A glitch on the
synchronizer's tree would clear some local stages and not others, and hold those units in reset for a cycle while the
rest run on, and one on the port's tree or on ``test_mode`` in scan capture resets flops under test. We cure that on
the trees themselves with strong drivers, short nets and space. The three trees that cross the die from the core
reset port, the core synchronizer and ``test_mode`` take pairs from the first level up, so that no net of them drives
more than two far loads, and every net of theirs above the leaves keeps to met4 and met5. The local trees take sixes,
fours and pairs, with a repeater on any group that spans more than 1 mm, and their nets above the first level keep to
met4 and met5. Those upper nets, about 70 mm of them, get twice the default spacing. Leaf and first-level nets stay on
the router's layers with the default spacing. Held to met4 and met5 with their many pins, they took the tracks along
the north edge from the other nets, and the spacing on them cost more than it gave: in the second and third trials of
release 1.5, with about 130 to 150 mm of nets at twice the spacing, detailed routing stood at thousands of faults
after ten minutes, and the same layout without the spacing routed clean in 1.3 minutes. Where global routing runs
short of room it drops the spacing of some nets and says so; the routing log counts them.

``test_mode`` and ``scan_en`` are constant in both modes, so the timer gives their nets no slew and placement's repair
leaves them as they are; global placement had chained them through pairs of inverters. Both now get a tree at
placement from their port buffer, built as above after those buffers and inverters are taken out. ``test_mode``
reaches 63 select pins and is treated as a reset tree. ``scan_en`` reaches 18,855 scan enables and clock gate enables
and carries no timed path, so it takes the local trees' clusters and gets neither spacing nor repeaters. Its buffers
are held like the others, since placement's setup repair removed four in five of them from the constant net, but its
nets stay free, as the clock tree stage hangs the gate copies' enables on them. Their slew and load are judged with the case analysis lifted, in each ECO round, in the closing stage and
in the route check, as sign-off judges them.

The router's repair of slew and load also analyses every net ahead of set or reset pins, and every net into a macro,
for switching neighbours. It buffers those at risk that it may touch and warns of those ahead of set or reset pins
that it must leave, such as a held net. It is the only such analysis that the flow has, it runs only inside that
repair, and it prints nothing when it finds nothing. The ECO stage sets the trees' nets free and runs it in its first
round whatever the limits, with the case analysis of ``test_mode`` and ``scan_en`` lifted, so that its setup repair
and rerouting follow whatever it buffers. Held as built to the end, the trees of the fifth trial left 25 nets at risk,
the worst at 0.74 of the supply, most of them nets whose spacing global routing had dropped. The closing stage ends
with the same analysis as a confirmation. Each round lifts the case analysis, holds the nets of recovery and
``set_max_delay`` paths with under 1.0 ns of slack at ss, and runs the repair. Those paths are timed with the case
analysis in place, as sign-off's mode func times them: lifted, the port's paths through the bypass muxes and the local
trees come under func's 10 ns bound, which holds nothing there, and a trial held 314 of their nets, which the analysis
then left at risk. A round that changed the layout gets setup repair, routing, fill and the search for holes, and the
analysis runs again, up to four rounds. When one changes nothing, the last analysis is of the layout that is handed
off, and the closing stage's log gives each analysis's counts on one line. The repair here keeps no slew margin, as the route
check and sign-off keep none: in release 1.5's run, at the ECO stage's 10%, the rounds buffered or resized 60, 7, 2
and 2 cells and never settled. With no margin (commit b5c4fd3) the third round changed nothing and left one net at risk,
``test_mode_tree_3_3_out`` at 0.62 of the supply, so that rule is open. The route check fails unless that log has an analysis and the last one left nothing at risk and
the layout unchanged; nets into the SRAMs that it found at risk but could not buffer are a figure. The held nets of
the ECO and closing stages are since release 1.5 those of the asynchronous and path delay groups only, by name;
release 1.4's list of groups was split at the space and held near-critical nets of every group.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``cte_lane_capture`` x4
     - fclk
     - DDR input flops, sync search, byte alignment, lane burst start and end, one end marker a lane and group burst
   * - ``cte_lane_clear``
     - fclk and core_clk
     - clear handshake of the lane side
   * - ``cte_lane_fifo`` x4
     - fclk to core_clk
     - 16-entry asynchronous buffer of 10-bit entries; drops data, never an end marker, when nearly full
   * - ``cte_deskew_merge``
     - core_clk
     - waits a bounded time for all four lanes, pops them together, builds words with byte enables; drains all
       lanes to their end markers on any disagreement
   * - ``cte_packet_checker``
     - core_clk
     - header ECC, word count, CRC-16 over 1 to 4 bytes a cycle, packet status
   * - ``cte_timestamp``
     - core_clk
     - 48-bit cycle count
   * - ``cte_interval_checker`` x16
     - core_clk
     - start and end events, interval against bounds
   * - ``cte_broadcast``
     - core_clk
     - registered copies of word, header and index, one for each group of four levels
   * - ``cte_pattern_unit`` x3 a level
     - core_clk
     - own configuration, masked compares, registered match, event counter, fire
   * - ``cte_sequencer``
     - core_clk
     - one-hot level, actions, counter clears, trigger, ``trig_out`` register
   * - ``cte_capture``
     - core_clk
     - filter, truncation, ring and index writes, retirement, readout claim, pre- and post-trigger states
   * - ``cte_readout``
     - core_clk
     - index and ring reads, frame assembly, AXI4-Stream with skid buffer
   * - ``cte_apb_bridge``
     - apb_clk and core_clk
     - APB slave and handshake
   * - ``cte_regs``
     - core_clk
     - global registers, counters, unit bus, read tree

Lane capture
~~~~~~~~~~~~

A rising-edge flop and a falling-edge flop sample each lane's nibble, and the HS-active flag is sampled on the rising
edge. On each rising edge the two nibbles of the past cycle form one 8-bit chunk, the rising-edge nibble in the low
bits, qualified by the flag sampled with its rising nibble. The current chunk and the one before form a 16-bit
window, the older chunk in the low bits. The sync byte is searched at window offsets 1 to 8 (bits o+7 to o), the
lowest offset first; offsets 1 to 7 need both chunks in the burst, offset 8 only the current one. A match counts only
while every earlier bit of the burst is 0, which a flag kept from chunk to chunk and the window bits below the offset
decide. Once found, the
offset is held and each following chunk in the burst gives one byte, window bits o+7 to o, so every byte contains at
least one bit of the current chunk and the last byte leaves with the last chunk of the burst.

Buffer entries are ``{marker, flag, byte}``. A data entry has marker 0, and flag 1 on the first byte of the lane
burst. An end marker has marker 1, flag 1 when any of its error bits is set, and error bits in its byte: bit 0 no
sync byte found, bit 1 silent (the lane was not in a burst during this group burst), bit 2 bytes lost to a full
buffer (set by the buffer). Every lane writes exactly one end marker for each group burst: when its own burst ends,
or, if it had none, when the group burst ends. This keeps the four buffers in step whatever a lane does, so a drain
always stops at the end of the same packet on all lanes.

Lane buffers
~~~~~~~~~~~~

Each buffer has 16 entries of 10 bits in flops on fclk, and the read side's head entry and fill level on core_clk.
The write pointer crosses to core_clk as a 5-bit Gray count, and the read side takes an entry only once that count
shows it written. The read position crosses back as a 4-bit Gray count of pairs of entries that steps once a core
cycle, so the write side sees the buffer one entry fuller than it is while the lane runs, and after a drain fuller by
the entries discarded until the count has caught up. The write side keeps the last free entry for an end marker: a data
entry that finds one or no entry free is dropped and sets the lost-bytes bit of the next end marker; an end marker
that finds the buffer full waits in a pending flop, and data entries are dropped while it waits.

A drain discards in one core cycle every entry that the synchronized write pointer shows written, up to and
including the first end marker among them, which the read side finds from those entries' marker bits. Until it has
reached a marker it discards again in each cycle, and the lane clear resets that state with the pointers. The position sent back to the write side then steps one pair a
cycle until it has caught up, faster than a lane writes. A drain popping one entry a cycle would not do: the lanes
write one byte an fclk cycle (0.94 of a core cycle) through the 8-cycle wait and the drain, so a backlog of 8 to 12
entries would fall by one entry in about 16 core cycles, and two or three failed packets in a row at the least gaps
left the next good packet's bytes to a nearly full buffer, losing some of them and delaying its trigger.

Byte merge
~~~~~~~~~~

In idle, the merge unit starts a packet when any lane shows an entry and then waits up to 8 core cycles for all four
lanes. If all four heads are first bytes, it runs; anything else (a marker, a timeout) drains. Running, it pops all
four lanes together whenever all have an entry. Four data bytes make a full word. Data bytes on lanes 0 to k-1 with
end markers on lanes k to 3 make a last word of k bytes, after which all four heads must be end markers. Four end
markers end the packet with an end beat. Any other combination or a buffer at or above 12 entries drains: every lane
buffer discards its entries up to and including its end marker, as above, and the packet ends with ``lane_error`` once
all four have done so. The lane clear empties the buffers and ends a packet in progress with ``lane_error`` at once. The output is a beat
stream ``{valid, data, keep, first, last, lane_error}``: the header word has ``first``, and every packet ends with a
separate end beat with ``last`` and no bytes. A packet whose lanes never agreed is a single beat with ``first`` and
``last``.

Packet checker
~~~~~~~~~~~~~~

The checker registers each beat once. On the header word it corrects the header (one level of XOR trees and a decode
of the syndrome) and keeps the corrected header and its error flag for the rest of the packet. It counts payload
words, updates the CRC over the 1 to 4 payload bytes of each word in one cycle, picks the two CRC bytes out of the
words wherever they fall, and compares them at the end beat, where the status is complete. Its outputs feed the
broadcast, the interval checkers, capture and the counters.

Trigger path
~~~~~~~~~~~~

``cte_broadcast`` registers the checker's word, corrected header, payload index and word kind once more, in one copy
for each group of four levels, placed beside that group. Each pattern unit registers its match. In the next cycle
each unit's fire is its registered match, its level's bit of the one-hot level register and its count reaching the
target, and the sequencer, on the same edge, updates the level, clears the counters of the level that it selects and
registers the trigger. ``trig_out`` is one more register next to the east edge.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - input flops, byte assembly, alignment, buffer write (3 fclk)
     - 3.2
   * - write pointer synchronizer and buffer read
     - 3
   * - deskew and merge
     - 1
   * - ECC correction and word index
     - 1
   * - broadcast register
     - 1
   * - compare
     - 1
   * - fire, counters, level and trigger
     - 1
   * - trigger-out register
     - 1
   * - total
     - 12.2 against 18

Capture and readout
~~~~~~~~~~~~~~~~~~~

Capture reserves ring word 0 of a record at the header, writes the packet's words behind it, and at the end beat
writes word 0 (byte count and status) and the three index words in the same cycle. A discarded packet restores the
write pointer. Capture keeps the start address of every live record in a table of 256 12-bit flops, so it always
knows the length of the oldest record and can retire one record in any cycle. The oldest live record can be claimed
by readout: readout asks while the frame before is still being fetched, capture grants in a cycle in which it
retires nothing, and a claimed record is never retired until readout consumes it. Readout fetches the claimed record
into its buffer behind the frame at the port, and lets the first beat of the new frame into its output register, and
so onto the port, only while it is enabled. As soon as the enable is low, even while the frame before still waits at
the port, it gives back a claim whose first beat has not reached the output register, so that capture may retire the
record again, and claims the oldest live record once enabled. It then drops that record's reads in flight and its
beats in the buffer, which are those from its first beat on: the claim was granted only after the frame before had
been consumed, so the beats ahead of it belong to the frame in progress, which is still sent whole. A record is
consumed only once its last ring word has been read and its first beat has appeared at the port, both in the fetch
that sends it, so a dropped fetch loses nothing. Readout keeps its rate this way, and clearing the enable stops it
after the frame in progress. Readout reads the three index words, then ring word 0 and the record's words, and
streams them through an eight-entry buffer into the output register; each ring bank's port 1 output is registered
beside the bank before the 8-to-1 select.

Sequencer size
~~~~~~~~~~~~~~

The requirements accept 7 to 18 levels and ask for about 90,000 placed cells. We placed the full design at four
sizes with the flow at commit 9327559 (placed cells without taps, scan flops and placement repair included):

.. list-table::
   :header-rows: 1

   * - LEVELS
     - Synthesized cells
     - Placed cells
     - Core (um)
   * - 10
     - 71,137
     - 87,708
     - 2,388 x 1,991
   * - 11
     - 74,326
     - 91,737
     - 2,404 x 2,005
   * - 12
     - 76,918
     - 94,935
     - 2,420 x 2,018
   * - 16
     - 88,628
     - 110,521
     - 2,488 x 2,075

A level costs about 3,700 placed cells. LEVELS = 11 comes nearest 90,000 and is the build's value. The units
outside the trigger path came out larger than the plan's estimates (capture with its start-address table about
13,000 cells against 2,500, the interval checkers about 18,500 against 9,000), which is why fewer levels fit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - packet ring
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 8
     - 4,096 words, bank = word address bits 11 to 9; port 0 written by capture, port 1 read by readout
   * - packet index
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 3
     - 256 entries of three words; port 0 written by capture, port 1 read by readout

Each macro sits behind a wrapper (``cte_sram_512x32``, ``cte_sram_256x32``) that ties port 0 to writes, port 1 to
reads, and registers the port 1 data on the rising edge after the read. The kit gives these macros a typical Liberty
view only, so every figure on a path through an SRAM is an estimate.

Spare cells
-----------

The layout carries groups of spare cells, so that a late change of function can be made in the metal layers alone.
Each group holds two scan flops without reset (``sdfxtp_1``), a ``nand2_2``, a ``nand3_1``, a ``nor2_2``, a
``nor3_1``, an ``a21oi_1``, an ``o21ai_1``, a ``mux2_1``, an ``inv_4``, a ``buf_4`` and a tie cell (``conb_1``).
The groups sit on a grid over the standard-cell area, so that every placed cell has a group within 150 um (84
groups, 1,008 cells, about 1.1% of the placed cells). Every input is on the low output of its group's tie cell and
every output is open, so the spares are constant. The flops' clock pins are on core_clk, so the clock tree takes them
as sinks and a change can use them without new clock wiring; their clock pins are the only spare load that switches.
A change that uses a spare adds contacts and metal (the cells' pins are on li1) and leaves the base layers as they
are. The cells are fixed before
global placement and carry dont_touch from the clock tree on, so no repair resizes or moves them. The flops stay out
of the scan chains. Their names, ``spare_<column>_<row>_<kind>_<n>``, let a script find them, and the spare report
lists each one with its kind and place. The floorplan document gives the grid.
