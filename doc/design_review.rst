Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it. A second
set of cases was found later by reading the plan and the requirements, and a third (rows 20 to 28) by a review of
the plan's clock, reset and spare-cell sections for release 1.1, made with only the requirements and the plan. Rows 29 to 31 come from the same kind of review of the lane clear handshake as changed for release 1.2. Rows 32 to 37 come from the same kind of review of the core reset release through local reset stages, before its RTL was written for release 1.3. Rows 38 to 43 come from a review of the placement plan of the logic (floorplan, section Placement regions) and its scripts, made with the requirements, the plan and the floorplan only, after the plan's trials on release 1.2's netlist and before release 1.3's layout. Rows 44 to 50 come from a review of the plan's clock power changes for release 1.4 (plan, section Clock power) and the scripts that carry them, made with the requirements, the specification, the plan and this table only, after the plan was written and before its trials were judged. Rows 51 to 57 come from the same kind of review of the reset tree changes for release 1.5 (plan, section Reset trees), with the constraints and the reset tree, ECO, closing and route check scripts, made while the first trial ran and without its results. Rows 58 to 62 come from a review of the byte merge drain and the readout claim as changed after release 1.5 (plan, sections Lane buffers, Byte merge, and Capture and readout), made with the requirements, the plan and the specification only, after the RTL of both was written and before the layout. Rows 63 to 66 come from the same kind of review of the readout's early give-back of a claim when the enable falls (plan, section Capture and readout), made with the requirements, the plan and the specification only, after its RTL was written and before the layout. Every case below held for the plan as it then
stood; the fix is in the specification (Honfleur-CTE interface) and the plan (Honfleur-CTE plan). The last column names the
bench run (``+test=NAME``) or layout run that shows the fix. The state of each test is in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A unit of level 0 matches payload word k (next level) and a unit of level 1 matches word k+1 (trigger). With
       compare, count and level in three register stages, the level changes two words late and the trigger is missed.
     - serious
     - The compare is registered; one stage then forms each unit's fire from the registered match, its level bit and
       its count, and updates level, counters and trigger on the same edge.
     - ``sequencer``: sequence on words k and k+1; go-to into a level with nonzero counts
   * - 2
     - With 25 um halos the ring channels held no rows, and the read registers landed far enough away that a
       ``dout1`` net exceeded the macro's 27.6 fF output load.
     - serious
     - 10 um halos, 30 um of rows in each 50 um channel, a write channel below row 0, a channel between the east
       column and the core edge, and read registers beside their pins.
     - floorplan check script; no max-capacitance violation on a ``dout1`` net after placement
   * - 3
     - With a toggle handshake, an APB reset alone looked like a new request to the core, and a core reset alone let
       the core replay a write that the host had been told failed.
     - serious
     - Four-phase level handshake with an idle reset state on both sides; the core side waits for the request to be
       seen low after its reset; an access in flight at a core reset ends with ``apb_pslverr``.
     - ``resets``: each reset alone during a write and a read, access in the first cycle after each reset
   * - 4
     - Scan chains stitched by location lose one stage at every rising-edge flop that feeds a falling-edge flop.
     - serious
     - Falling-edge flops first in every chain; lockup latches where a chain changes clock tree.
     - scan shift simulation: shift cycles per chain equal its flop count
   * - 5
     - A sync error on one lane leaves the other lanes' buffers full, their end markers lost, and the next packet
       merged with stale bytes; a dead lane stops merging without an error.
     - serious
     - Bounded wait of 8 core cycles and a high-water mark; on either, all lanes drain to their end markers and the
       packet ends with ``lane_error``; the buffer keeps its last entry for an end marker.
     - ``lanes``: sync error on each lane, dead lane, HS-active lost mid-packet, each followed by a good packet
   * - 6
     - At 4.0 ns core_clk insertion the ``trig_out`` register misses its 5.0 ns output budget by 0.5 ns at ss.
     - serious
     - The core_clk tree is planned with the port registers' leaf at most 3.44 ns from the clock source at ss (what
       ``trig_out``'s output budget leaves with the routed balance's 0.1 ns setup margin) and the latest sink at most
       4.0 ns from the pin; the balance holds the port leaf to its bound, and the clock report gives the insertion at
       the port registers and over all sinks.
     - setup at ss on ``trig_out`` and ``axis_*`` after clock tree synthesis
   * - 7
     - The fclk domain holds about 900 flops with the buffer storage, not the few hundred planned.
     - minor
     - The buffer storage sits beside the capture region inside the fclk tree's reach; the tree is sized for it.
     - fclk insertion and spread in the lane report
   * - 8
     - Two index macros in a column with the third beside them need 1,010 um west of the ring, where about 974 um
       remain.
     - minor
     - One column of three at the south end of the west edge, lane pins above it.
     - floorplan check script
   * - 9
     - Lane 3 stays silent for packet A. The drain after the wait takes lane 3's bytes of packet B up to B's end
       marker, B's other lanes then start another drain that needs C's marker, and every later packet is lost.
     - serious
     - Every lane writes exactly one end marker per group burst, a silent one if it had no burst, so a drain always
       stops at the same packet on all lanes.
     - ``lanes``: one lane silent for packet A only
   * - 10
     - After 300 whole 1,920-byte lines the index holds 256 entries but the ring only the last 8 lines, so readout
       sends about 248 headers with other lines' data and no error.
     - serious
     - Capture retires the oldest record before overwriting any of its words, limits a record to the ring, and
       never retires the record under readout; readout sends live records only.
     - ``capture``: index and ring wrap with long lines
   * - 11
     - An APB reset alone, falling while the core decodes the held address and data, clears them inside the core's
       setup window and can write a wrong register or part of one.
     - serious
     - Held address and data have no reset and change only while the handshake is idle; the core samples them once
       and performs the access whole. The lane buffers' write pointer is never reset asynchronously either.
     - ``resets``: APB reset at every phase of a write, register contents checked after
   * - 12
     - The 96-bit index entry has no room for the stored length, so readout would derive it from the header's word
       count and send other packets' bytes after a short burst or a bad header.
     - serious
     - Ring word 0 of each record holds the stored byte count and status, written when the packet ends; readout takes
       the length from it.
     - ``capture``: short bursts and uncorrectable headers read out with their stored length
   * - 13
     - Two units of the current level fire on one word with different level actions; the plan gives no order, and an
       AND-OR of the targets would make two levels current.
     - serious
     - The lowest numbered firing unit with a level action decides; any trigger action takes effect.
     - ``sequencer``: every combination of simultaneous fires

Clock tree change
-----------------

The fifth core_clk tree (Honfleur-CTE plan, section Clock trees) changed the plan's clocking, so that section was
reviewed the same way, against the requirements and the rest of the plan. The version reviewed had roots of two,
levels of four above the first, and a trunk rule of twice the width and spacing. The layout of that version routed
its latest sink at 4.39 ns, so the built tree keeps the fourth tree's levels with roots of three and a rule of twice
the spacing alone; the fixes below apply to both.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - Skew read with the late derate at both ends leaves out OCV. With separate roots from the pin, sinks share no
       path, and late minus early arrival at a latest sink of 3.6 ns is 0.34 ns more than the plan's figure, so a
       0.6 ns window reads 0.94 ns.
     - serious
     - None to the figure: the targets of the specification define skew as the spread of the sinks at ss, and the
       clock report reads it so. OCV enters every setup and hold check, which sign-off makes with the 5% derate on
       clock paths too; the plan now says so.
     - sign-off ``slack`` in both modes at ss and ff; clock report
   * - 15
     - The routed balance refuses a leaf whose launched paths lack setup slack, and nothing then keeps the skew
       under 0.7 ns.
     - moderate
     - The stage names every such leaf in its report, and the clock report fails when the skew is over the limit.
     - ``7_balance_timing.rpt``; clock report
   * - 16
     - The routed balance delays capture clocks after hold repair, so a zero-logic scan stitch into a slowed leaf
       can miss hold at ff by 0.03 to 0.06 ns.
     - moderate
     - Hold is repaired after the balance: the shift hold step and the ECO stage work on the balanced layout.
     - sign-off ``slack`` in mode shift and func at ff
   * - 17
     - The fclk tree has no insertion bound that keeps hold at the lane pins; a tree of four stages behind the mux
       gives about -0.4 ns of hold at the pins.
     - moderate
     - Delay cells behind each lane pin even the setup and hold margins at ss after the tree is built; the plan now
       says so, and the lane report checks every pin and edge at ss and ff.
     - lane report
   * - 18
     - The gate copies have no stated shift override; an enable that toggles with scan data would corrupt the
       chains.
     - minor
     - Each copy's test enable comes from ``scan_en`` through a buffer tree of its own; the plan now says so.
     - scan shift simulation of the routed netlist, all eight chains
   * - 19
     - The test clock path to the fclk flops may not reach the middle of the core_clk registers, with the lanes low
       on the west edge.
     - minor
     - The pins' place is in the floorplan document, and the delay cells of the test path are set from the tree as
       built; shift timing shows the result.
     - sign-off ``slack`` in mode shift
   * - 20
     - Skew read with OCV: the latest sink late at 3.83 ns against an early arrival of a leaf left 0.6 ns early
       gives 0.91 ns.
     - serious
     - None to the figure, as in row 14: the clock report reads the spread of the sinks at ss, and OCV enters every
       setup and hold check. The reading is the project's and is listed as an open question in the README.
     - sign-off ``slack``; clock report
   * - 21
     - The lane clear handshake can leave clear on a ``wr_ack`` seen high in the same core cycle as a torn pointer
       sample, or on a ``wr_ack`` left high from a random start, or with fclk stopped.
     - moderate
     - Release 1.2: each clear sends a new token from the core side, which the lane side echoes only on an fclk edge
       on which it holds every write pointer at 0. The core side lets go once the echo matches and, from the next
       cycle, every synchronized write pointer reads 0. A level left from before never matches, so with fclk stopped
       the clear stays asserted until fclk runs and the handshake completes.
     - ``clear_torn``: pointer and handshake bits late at random; ``clear_random``: random start with only the core
       reset; ``clear_stopped``: fclk stopped during a clear
   * - 22
     - The met4 straps, a pair every 56 um, cannot put both supplies into every 30 to 40 um channel row, which
       would leave a rail floating; the count of 67 strap ends for each supply is odd.
     - moderate
     - None: sign-off's grid check finds every supply pin on a supply net in one piece, which a floating rail
       piece would fail, and its drop check reads 2% at most. The strap-end count was not examined.
     - sign-off ``grid`` and ``ir``
   * - 23
     - The reset coupling cure leaves out the net from the reset port to the synchronizer, the synchronizer's own
       output net, driven by a flop about seven times weaker than a ``buf_16``, and the leaf nets; the route check
       reads only the repair's warnings. The plan's level counts (six, four, two) reach 6,144 pins, not 13,555.
     - moderate
     - The synchronizer's output drives the bypass mux beside it, and the root buffer sits beside the mux, so those
       nets are short; leaf and first-level nets that spread over 400 um are now left to repair as well. The check
       still rests on the repair's own analysis, and the README lists that. The plan now gives the levels as built.
     - route check (coupling)
   * - 24
     - A metal-only change that uses a spare fails the spare report (input off its tie, output on a net), and a
       spare flop used in a change does not shift.
     - moderate
     - The report describes the release layout; a change brings its own list of used spares. The spare flops stay
       out of the chains, as the plan states, so a change that uses one adds a flop that does not shift.
     - spare report
   * - 25
     - The plan's trunk root counts and root loads cannot be derived from the text, and the spacing rule covers
       met3 to met5 while most of the trunk lay on met1 to met3.
     - minor
     - The clock report now prints the trunk's stages by level with their loads, and its wire by layer.
     - clock report
   * - 26
     - Spare outputs are on li1 with no contact, so a change from met1 up needs contacts; nor3_1 can exceed its load
       limit at the grid's longest distance; the spare flops' clocks draw power.
     - minor
     - The plan now says which masks a change touches (contacts and metal) and that the spare flops load the
       core_clk tree. Loads are checked by sign-off on each change.
     - sign-off ``electrical`` on a change
   * - 27
     - The ``trig_out`` launch bound of 3.7 ns assumes a port load that the plan does not state.
     - minor
     - None: sign-off's port budgets use the constraints' load of 20 fF on every output.
     - sign-off ``slack``, ``sdc``
   * - 28
     - The floorplan document's region sizes (485, 726 and 194 um) belong to an earlier, larger core.
     - minor
     - Corrected from the frozen outline.
     - floorplan document
   * - 29
     - The changed lane clear, read from the plan: a clear from ``core_rst_n`` alone resets only the write pointers
       and holds the lane captures, so a parked end-of-burst marker or a lost-bytes flag left from a random start,
       or set when the read pointer's jump to 0 crosses one fclk edge ahead of ``wr_clear``, reaches byte merge after
       the clear and puts one lane a burst out of step.
     - serious
     - None to the RTL, which already clears the parked marker and the lost-bytes flag and returns every lane capture
       to waiting for idle lanes while ``wr_clear`` is high. The plan said less than the RTL does and now says it.
     - ``clear_random`` (lane side from a random state, only the core reset); the mid-burst case of the read
       pointer crossing first has no run of its own
   * - 30
     - The 50 ns bound for ``STATUS.lanes_ready`` falling after ``fclk_rst_n`` has no margin if the flag is
       registered once more on the core side.
     - minor
     - The plan now states that ``lanes_ready`` is the inverse of ``rd_clear`` with no further register.
     - ``resets``, ``clear_stopped``
   * - 31
     - The plan's "the clear ends about 80 ns later" holds only after a core reset.
     - minor
     - The plan gives the figure for each case.
     - plan
   * - 32
     - The APB side's window after a core reset, "about 70 ns", is neither a bound nor recomputed: with the core's
       reset state changing on the fourth core_clk edge (fifth if its synchronizer resolves late) and two or three
       apb_clk edges to cross, an access sees the core in reset for 50 to 110 ns after the rise.
     - moderate
     - The specification gives the window in edges, 50 to 110 ns, and says that an access that starts within 50 ns of
       the rise always ends with ``apb_pslverr``.
     - ``resets``: an access in the first cycle after each reset, and the exact release edge
   * - 33
     - The synchronizer's tree to the 58 local stages spreads over the die, but the coupling rule leaves leaf and
       first-level nets as built; a glitch there would clear some local stages and not others and hold those units
       in reset for a cycle while the rest run on.
     - moderate
     - Every net of that tree (and of the core reset port's tree) gets twice the spacing, keeps to met4 and met5 and
       is left to routed repair, which buffers a net that neighbours could flip; so are the upper nets of every reset
       tree, and its leaf and first-level nets that spread over more than 400 um are left to routed repair too.
     - route check (coupling) in the ECO and closing stages
   * - 34
     - The plan's clock tree section still says that the core reset synchronizer must see the clock early, which the
       new reset trees no longer require, and does not say whether the skew limit is now expected to be met.
     - moderate
     - The section now says that only the port registers' budgets pull a leaf early and gives the aim of 0.65 ns.
     - clock report and skew table of release 1.3
   * - 35
     - The specification says that a reset pulse of any length clears every core register, beside a minimum length
       below which pulses are outside the specification; a runt shorter than the flops' minimum clear width can
       leave some local stages cleared and others not.
     - minor
     - The specification now says that a pulse of at least one core_clk period, shorter than the minimum, still
       clears every core register and is followed by the whole release; shorter pulses stay outside it.
     - None: a simulation without delays cannot show a runt
   * - 36
     - The clear from the port through the synchronizer, a local stage and two buffer trees is not timed, so a
       transfer can complete on a core_clk edge after ``core_rst_n`` falls, against "its ports accept no transfer".
     - minor
     - The specification now says that the clear takes effect some ns after the fall and that a transfer before it
       may complete. Not bounded: the timer's setting for clear arcs was tried and did not carry paths through them.
     - None
   * - 37
     - The minimum reset length asks for all three clocks running, which puts a core reset with fclk stopped outside
       the specification although the design handles it; the plan's 58 stages hold only for 11 levels.
     - minor
     - The specification says that fclk may stop during a core reset and that apb_clk must run through it; the plan
       gives the count as 3 x ``LEVELS`` + 25.
     - ``clear_stopped``
   * - 38
     - The interval checkers sit in the band along the north edge, yet all their connections are to the west: the
       packet signals (36 wires), the timestamp (48) and the unit register bus (44) in, 32 read-data bits each out to
       the registers. With the APB bus, 241 to 433 wires then cross the band at the ring's west edge, where met3 and
       met5 give 211 tracks and met1 353 more; the plan also said wrongly that the checkers' match bits reach the
       sequencer.
     - serious
     - Partly taken. The plan states the checkers' connections and that they have no part in the trigger. The room
       north of the index cannot hold them with the lanes, the checker, the registers and a third of the pattern units
       (the same arrangement as release 1.2's placer chose), so most stay in the band, each in a slot of its own. The
       placement report gives the band cut (379 to 439 nets against 563 tracks on the runs of the placement regions
       record), and global routing, which stops the routing stage on an overflow, is the check that fails.
     - routing stage's global route on every layout since; placement report's band cut
   * - 39
     - Votes are counted per unit and a tie goes to the label that sorts first: a buffer driving 12 pattern units and
       one interval checker is held in the checker's slot, far from 12 of its loads.
     - moderate
     - Votes go to a group first and then to a unit of that group; a tie between groups leaves the cell free.
     - placement regions record, trial K and the release 1.3 runs (trial global route of release 1.3's netlist: 1,444
       congested places against 2,829)
   * - 40
     - The crossing figure counts no port and no net that passes over a region, and sums the tracks over the whole
       boundary, so it cannot show congestion, and nothing fails on it.
     - moderate
     - Ports count as outside; the report gives the band cut at the ring's west edge as well; the floorplan says what
       the figure does not show and that the global route is the check. No limit is set on the figure.
     - placement report of every layout since
   * - 41
     - Nothing holds the arrangement in the second placement pass, and the occupancy, written once after repair,
       cannot tell the second pass's drift from repair; the report printed the average share as the regions' size.
     - moderate
     - The report gives the occupancy after each pass and after placement, and both the average share and the size of
       the regions. No limit is set on the occupancy; the second pass moved 12% to 34% of a group's area out of its
       boxes in every run.
     - placement regions record, occupancy table
   * - 42
     - A cap of 0.645 on the movable cells' share left room for 1.4% more cells: 12 sequencer levels, which the plan's
       sizes allow, would stop the placement stage.
     - moderate
     - The cap is 0.665, which holds 12 levels (0.661); the floorplan states that 13 levels and more need a larger
       core, which the frozen outline does not allow.
     - not run at 12 levels
   * - 43
     - Errors in the floorplan's text (the registers' wires, the APB's 81 wires, the readout's index read missing), and
       name patterns that match no cell pass unseen.
     - minor
     - Text corrected; the placement stage stops when a group's name pattern matches no cell (seen to stop on release
       1.2's netlist, which has no local reset stages).
     - placement stage of every layout since
   * - 44
     - The latest sink stays near 4.1 ns from the source and the port registers' leaf must stay at most 3.44 ns, so
       the skew meets 0.7 ns only with the port leaf in a window of 27 to 40 ps; release 1.3's sat at 3.397 ns (0.716
       ns of skew), and the smallest delay cell adds 0.22 ns. The plan did not say whether release 1.4 meets the skew.
     - serious
     - The routed balance times the first-level buffer above the port leaf at five sizes and the port leaves at two,
       with or without a ``clkbuf_1`` or ``clkbuf_2`` in front of that first level, in place, and keeps the choice
       that brings the leaf nearest 0.68 ns under the latest with 0.1 ns of launch slack, in each round and once after
       the last; the plan states the window, and the skew stays in the pending list until a run reads 0.7 ns or less.
     - clock report skew at ss; the balance report's port branch lines; sign-off setup on ``trig_out``
   * - 45
     - Leaves are sized on the clock tree stage's global route, whose wire came out 1.5 to 2 times lighter than routed
       on trunk nets. A ``clkbuf_8`` at its 0.060 pF bound with 0.020 to 0.025 pF of estimated wire may reach 0.070 to
       0.085 pF routed, 132 to 156 ps at tt; the flow never times tt.
     - serious
     - The routed balance sizes every leaf again on the extracted parasitics (ss rules, which give more wire than
       tt's) with the same bounds, before its rounds.
     - sign-off's clock-pin slew at tt; the balance report's leaf size line
   * - 46
     - The closing stage, the flow's last guard on clock slew, takes the tt slew as 0.59 of ss, true behind a
       ``clkbuf_16`` but 0.63 to 0.64 behind a ``clkbuf_4`` or ``clkbuf_8``, so its 0.24 ns trigger lets 151 to 154 ps
       at tt through; where it fires it adds a ``clkbuf_8`` stage, 0.16 to 0.21 ns at ss, after hold was padded.
     - serious
     - A ``clkbuf_4`` or ``clkbuf_8`` leaf whose pins pass 0.22 ns at ss is sized up in place rather than given a
       stage; other drivers keep release 1.3's trigger of 0.24 ns and the added buffer (at 0.22 ns a trial found 10
       such nets behind ``clkbuf_16`` leaves, one with a spare flop that takes no buffer). The route check times func
       at ss and ff on the final layout, and sign-off both modes.
     - the closing report's clock buffers line; route check; sign-off's clock-pin slew and hold
   * - 47
     - The guard that keeps leaves within 0.15 ns of the latest at ``clkbuf_16`` acts before both balance steps, on
       estimates; the clock tree stage's balance may bring a branch to 0.05 ns under the latest, so a smaller leaf (up
       to 0.106 ns slower at ss) can end beside the latest sink and move it out.
     - moderate
     - The routed balance applies the guard again on the extracted parasitics: no leaf within 0.15 ns of the latest
       is sized down there. Giving such leaves their ``clkbuf_16`` back, as first planned, loaded their first-level
       buffers and moved the latest sink out by 0.065 ns in a trial (4.108 to 4.173 ns), so they keep their size
       unless their load is over its bound.
     - clock report latest sink; skew table
   * - 48
     - Leaf sizing ignored the setup slack of the paths that the leaf's registers launch, which the balance checks for
       every cell it adds: a register bus leaf with 0.36 ns of launch slack would lose 0.08 to 0.11 ns.
     - minor
     - A leaf whose registers launch with under 0.2 ns of setup slack keeps its ``clkbuf_16``, at both stages.
     - setup at ss after the clock tree stage; sign-off setup
   * - 49
     - A branch's cell is bounded by its latest sink, so a branch spread over 0.25 ns gets a cell too small for its
       earliest load, whose own cell then waits a round; and the count of whole branches was taken on release 1.3's
       arrivals, before the smaller leaves slowed some.
     - minor
     - Loads that the branch's cell leaves early take their own cell in the same round; the count is read on the
       trial layouts.
     - the balance report's round lines; the clock power split's routed balance row
   * - 50
     - The plan's clock tree section gave the port leaf's bound as about 3.5 ns and ``trig_out``'s launch as about
       3.7 ns, where the clock power section and row 6 give 3.44 ns, and aimed at a skew of 0.65 ns, which the fixed
       ends rule out.
     - minor
     - One bound, 3.44 ns from the source with the balance's margin, and the skew window stated once.
     - plan text
   * - 51
     - The closing stage's new analysis is the flow's last change: once the trees meet the limits, the ECO stage's
       first round exits without a repair, so the closing stage's first round is the first coupling repair on the
       routed layout (release 1.4's found 124 nets and inserted 250 buffers), with no held nets, no setup or hold
       repair after it, and no error if its fourth round still changes the layout.
     - serious
     - The ECO stage runs the repair in its first round whatever the limits, so its setup repair follows. The closing
       rounds hold the ECO stage's nets and repair setup after a change. A fourth round that still changed the
       layout first stopped the flow with an error, which stopped release 1.5's run; since commit d3b1ec8 the stage
       ends there and the route check fails on it (pending in release 1.5).
     - the ECO and closing logs' coupling lines; route check slack and coupling on the release layout
   * - 52
     - A held tree can end over a limit or at risk with no stage allowed to repair it: the core synchronizer, never
       moved at placement, sat 2.8 mm of root net from its loads' far side (about 0.95 ns of slew at ss), and release
       1.4's logs named the net from a bypass mux (a ``mux2_1``) to its root at 1.00 of the supply.
     - moderate
     - The synchronizers move to the centre of their loads like the local stages, the bypass muxes are ``mux2_4``,
       the root gets repeaters every 1 mm, and the placement report gives each tree's longest net. A held net over a
       limit or at risk fails the route check's limits or coupling rule; no stage stops on it earlier.
     - placement reset tree report; route check limits and coupling
   * - 53
     - Each buffer sat on one member of its group, so pairs joined across the die: a 2.76 mm pair net of about
       0.54 pF, sinks 470 um from the driver reached through 6.4 mm and six buffers, and single-member groups got
       pass-through buffers. The plan's 0.15 fF a micron left out met5's measured 0.22 to 0.25.
     - moderate
     - Buffers at the centre of their loads, off the macros; a group of one passes up; a repeater halfway to each
       member of a group that spans over 1 mm; the plan's table redone with met5's capacitance.
     - placement reset tree report (longest net); reset report on the release layout
   * - 54
     - The ECO stage's held set passed ``{path delay}`` as a list of groups, which the timer split into two unknown
       groups and then returned paths of every group: release 1.4's 2,116 held nets were near-critical nets of every
       clock, not the crossings.
     - moderate
     - Each group is passed by name, the stage stops when a group does not exist, and the log gives the held count by
       group.
     - the ECO and closing logs' held lines
   * - 55
     - With release 1.4's pending row in place, every coupling fault prints OPEN and passes, including a last
       analysis that changed the layout, and no test case had such a last line.
     - moderate
     - Release 1.4's row went; a last analysis that changed the layout fails the check, and a test case has that
       line. Release 1.5's run ended on such an analysis, which its own pending row now holds.
     - ``make test-route-check``
   * - 56
     - The analysis's found count includes nets into the SRAMs, which it may find and not buffer, while the loop's
       stop test counted only inserted and resized cells, not the buffers that it puts behind tie cells; a clean last
       round could fail the check with a message about reset nets.
     - moderate
     - The loop stops when a round leaves the instances and their cells unchanged, and the check passes on exactly
       that with no net left at risk; the found count is a figure.
     - the closing log's coupling lines; ``make test-route-check``
   * - 57
     - Text: the synchronizer's release reaches 58 clear pins, not 116; the clear passes three trees and two bypass
       muxes, not two trees; only ``core_rst_n`` enters at the northeast corner. The review also held that the
       bypass muxes' port inputs are not timed in mode func; the timer ends the port's paths there as internal path
       endpoints under the 10 ns bound (0.265 ns of slack on release 1.4's layout), so that row of the plan stands.
     - minor
     - Plan and specification corrected.
     - plan and specification text
   * - 58
     - Readout kept its claim on a record whose fetched beats it dropped when the enable fell, so capture could
       never retire that record: with capture in Pre and readout off, the ring fills up to it, later packets are cut
       or dropped, and Post never ends.
     - serious
     - A dropped fetch gives the claim back, capture may retire the record again, and readout claims the oldest
       live record once enabled.
     - ``readout_stop`` (records stay live); ``readout_retire`` (the ring wraps in Pre with readout off after the
       claim is given back)
   * - 59
     - The two conditions of consume (last ring word read, first beat at the port) must come from the same fetch, or
       a record read in a dropped fetch is consumed by the first beat of its next fetch while capture overwrites it.
     - moderate
     - Both conditions are cleared when a fetch is dropped, and the reads in flight are discarded with it.
     - ``readout_stop``
   * - 60
     - Where the enable is checked was open: checked too early, a first beat could reach the port while disabled or
       be withdrawn with ``axis_tvalid`` high.
     - moderate
     - The enable is checked when the first beat enters the output register, so ``axis_tvalid`` never rises for a
       frame of a disabled readout and never falls before its handshake.
     - ``readout_stop``
   * - 61
     - The plan said a record is consumed once its first beat has gone out, the specification once it has appeared at
       the port; built as the handshake, ``CAP_LEVEL`` would lag the specification under a low ``axis_tready``.
     - minor
     - Both say "appeared at the port", which is the output register's load.
     - plan and specification text
   * - 62
     - The plan said the write side sees a lane buffer at most one entry fuller than it is, which does not hold
       while the returned read count catches up after a drain; the clear's reset of a drain's state was not stated.
     - minor
     - Plan corrected. No byte is lost to the lag: the largest view at a drain leaves two entries free, and the next
       burst's first entry comes at least three fclk cycles after the last marker.
     - ``lane_failures``
   * - 63
     - The plan streamed the beats through a skid buffer, whose second register is neither the buffer nor the output
       register: a new frame's first beat caught there when the enable falls would either go out alone, without
       ``axis_tlast``, or go out ahead of the next frame.
     - serious, if built as written
     - The plan names what is built: an eight-entry buffer and the output register, and a first beat moves only from
       the buffer's head into the output register, so a give-back drops every beat of the record.
     - ``readout_retire`` (the enable falls with the record's first beats in the buffer behind the waiting frame,
       also while that frame goes out beat by beat)
   * - 64
     - The specification ended a live record once readout had sent it in one section and once its last word was read
       and its first beat was at the port in another, so ``CAP_LEVEL`` and the cut of a wrapping packet could be
       predicted two ways while a frame waits at the port.
     - moderate
     - One definition: a record is live until readout is done with it (section Readout), and is being read out from
       the time readout takes it until then.
     - specification text; ``readout_stop`` and ``readout_retire`` read ``CAP_LEVEL``
   * - 65
     - A record that readout takes from idle, with no frame before it, was not named as being read out, so capture
       could be expected to retire it between the grant and its first beat at the port.
     - minor
     - The specification counts every record that readout has taken as being read out, and gives the give-back's
       timing for any such record whose frame has not started.
     - specification text
   * - 66
     - "Its frame is not sent" read as never sent, while the section Readout sends every live record once enabled
       again; a grant after the enable falls was not allowed for.
     - minor
     - Reworded: the frame does not start until the enable is 1 again, and until then capture retires the record as
       usual; the give-back comes by the fifth core_clk edge after the register changes, the third if the record was
       taken before.
     - specification text; ``readout_retire`` (enable set again while the frame before waits)
