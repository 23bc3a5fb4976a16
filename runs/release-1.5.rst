Release 1.5: reset trees and coupling
======================================

Release 1.5 rebuilds the reset and test control trees so that the router's repair can buffer their nets for coupling
without breaking a path, and ends the closing stage with that repair's analysis (plan, section Reset trees). RTL,
bench, outline, placement plan and the core_clk tree are release 1.4's. It is not released: release 1.4 (commit
1b2acf8) stays the signed-off design, and the coupling rule stays open (section Closing repair without a margin). The release run on a clean clone of commit 7ef9d82 stopped in the closing stage,
whose fourth analysis still changed the layout by one buffer and one resized cell; the flow then stopped with an
error, so ``make signoff`` never reached the sign-off command. From commit d3b1ec8 the closing stage ends after the
fourth round instead and the route check lists that fault, which stands in ``signoff/pending``. No whole sign-off
run was made on the new layout, since it would not have ended within the session; the figures below are the flow's
and the project's scripts', from the landing checks on commit d3b1ec8, and none of them is sign-off's.

Cause
-----

Release 1.4's route check failed its coupling rule: the ECO stage's one analysis found 124 nets ahead of set or reset
pins at risk of being flipped by switching neighbours and left 5. The reset trees were clusters of six, four and two
long nets with no repeaters, and routed repair chained their upper nets for slew: the core reset port reached the
farthest bypass mux in 9.735 ns of its 10 ns at ss (the reset report on release 1.4's layout), so any buffer that the
repair put on them for coupling broke a path, and the ECO stage held their nets from it. Its held set was also wrong:
the group list ``{asynchronous {path delay}}`` was split at the space into unknown groups, and the timer then returned
near-critical paths of every group, 2,116 nets in release 1.4. ``test_mode`` and ``scan_en`` had no tree at all; global
placement had chained them through pairs of inverters, and only the ECO stage, with their case analysis lifted, saw
their nets.

Fix
---

- Trees by location from the cells' tables and the die: ``buf_8`` leaves of up to 16 pins within 300 um, ``buf_16``
  levels above, each buffer at its loads' centre off the macros, pairs in the three die-wide trees (the core reset
  port's, the core synchronizer's and ``test_mode``'s) with repeaters every 600 um and off the packet ring's block,
  sixes and fours in the local trees with repeaters every 1 mm; synchronizers and local stages moved to the centre of
  their pins, readout's north of the ring block; bypass muxes ``mux2_4``.
- Spacing and met4 and met5 only on the upper nets (about 70 mm); leaf and first-level nets on the router's layers.
- ``test_mode`` and ``scan_en`` trees at placement, after the placement cells on them are taken out.
- Trees held from every repair until the ECO stage, which sets their nets free; their buffers stay held.
- The ECO stage's first round always runs the repair and its analysis; the held set takes its two groups by name and
  is found with the case analysis in place.
- The closing stage ends with rounds of the analysis, and the route check reads the last one and fails without one.

.. image:: pictures/final-d3b1ec8.png
   :width: 600

The picture (``make routed-picture`` on the landing checks' build of d3b1ec8) shows met3 faintly, met4 and met5 with
their power straps, the SRAM outlines in white and the core_clk trunk in yellow.

What was run
------------

- The release run: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 7ef9d82. The flow stopped in the
  closing stage, whose fourth analysis still changed the layout; sign-off never ran. (A first run on ccf6b01 had
  stopped in the ECO stage, on a hold cell for a clear pin behind a held tree net.)
- The landing checks (``.ci/run``) on a clean clone of d3b1ec8, whose flow is the release run's with the closing
  stage allowed to end after its fourth round. It failed at the floorplan check, whose scan path walk stopped after 12
  buffers and inverters where placement's setup repair had left 13 between two capture registers
  (``u_capture.write_pointer[0]`` to ``[5]``). With that walk's guard raised (b107570), the floorplan check passed on
  the same placed design, and the checks that had not run were run on the same build by hand, in the landing checks'
  order (times below).
- ``make clock-report`` and ``make routed-picture`` on that build.
- Not run: a whole sign-off on the new layout, ``make handoff`` alone and ``make skew-table``; no sign-off figure
  (power, IR drop, clock-pin slew, port skew, DRC, LVS) exists for it.

The route check on that layout::

    PASS placement, supplies, nets (97566 routed), routing (no router marker)
    FIGURE coupling: analysis 1: 50 found, 0 left, 38 buffers, 22 resized, layout changed
                     analysis 2: 18 found, 0 left, 4 buffers, 3 resized, layout changed
                     analysis 3: 15 found, 0 left, 1 buffer, 1 resized, layout changed
                     analysis 4: 15 found, 0 left, 1 buffer, 1 resized, layout changed
    OPEN coupling: the last analysis changed the layout, listed as pending
    PASS slack: ss setup +0.102 ns, ss hold +0.466 ns, ff setup +1.270 ns, ff hold +0.079 ns (mode func)
    FIGURE hold cells on the 100 worst setup paths at ss: 3, on 1 path
    FIGURE recovery at ss: core synchronizer +1.723 ns, fclk synchronizer +3.167 ns, apb synchronizer +17.053 ns
    PASS limits: 0 pins over the slew limit (worst slack 0.220 ns of 1.0), 0 nets over the load limit

The clock report::

    core_clk  ss  17939 sinks  earliest 3.441  latest 4.147  skew 0.706  insertion 3.872 ns from the pin
              FAIL skew over 0.7 ns; latest sink gen_index[0].u_index.u_macro/clk0
    core_clk trunk wire 126.4 mm, 30.6% on met4 and met5

The lane report passed at both corners: at ss, setup margin at least 0.812 ns, hold 0.556 ns, spread 0.376 ns within a
lane and 0.414 ns across lanes, fclk insertion 2.759 ns; at ff 0.158 and 0.182 ns.

Reset trees against release 1.4
-------------------------------

``make reset-report`` at ss, on release 1.4's layout (1b2acf8; the report fails there for want of a ``test_mode`` tree,
after printing these) and on the landing checks' layout of d3b1ec8. Buffers
"from repair" are those that no tree named: on release 1.4 the routed repair's chains, on 1.5 the ECO stage's
buffers on the freed nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5 layout
   * - ``core_rst_n`` to the farthest bypass mux (mode func, 10 ns)
     - 9.735 ns, slack +0.265 ns; 130 buffers (127 from repair) in 32 levels
     - 6.941 ns, slack +3.059 ns; 104 buffers (47 from repair) in 21 levels; worst slew 0.305 ns
   * - ``core_rst_n`` to the clear pins through the bypass muxes (mode shift, 20 ns)
     - 11.869 ns, slack +8.523 ns
     - 13.932 ns, slack +6.514 ns
   * - core synchronizer's release into the local stages (recovery)
     - 8.166 ns from its output, slack +1.145 ns
     - slack +1.723 ns; 91 buffers (27 from repair) in 23 levels
   * - worst local stage into its unit (recovery)
     - +2.211 ns (readout)
     - +2.047 ns (capture)
   * - ``test_mode`` to the bypass muxes' selects
     - 17.251 ns, no tree
     - 6.287 ns, 111 buffers (59 from repair), worst slew 0.420 ns, largest load 0.205 pF
   * - ``scan_en``, case analysis lifted
     - no tree; worst slew 0.736 ns
     - 1,780 buffers (295 from repair), worst slew 0.749 ns, largest load 0.479 pF

The trees as built kept about half of their bounds: on trial 5's layout, where they stayed held, the port reached the
farthest bypass mux in 4.865 ns and the core synchronizer's release kept +4.641 ns. The ECO stage's buffering of the
freed nets took much of that back (the port's paths reach 6.9 ns, the release keeps +1.7 ns), since the repair also
buffers for slew, and in mode shift the port's paths grew by 2 ns. Every path still meets its bound, but the plan's
aim of half the bound after repair is not met on the die-wide trees.

Shift padding
-------------

``make shift-padding`` on the landing checks' layout (times in ns; delay is the padding cells' sum at ss; setup is
the worst slack of the same endpoints' paths, in mode func under the crossings' 10 ns ``set_max_delay`` and in mode
shift)::

    launch  capture  pin  endpoints  cells  ss delay  before  ff hold  ss hold  func setup  shift setup
    core    apb_clk  D            3      3     1.313   0.032    0.178    0.712       6.747       35.540
    core    core     D            4      4     1.635   0.084    0.210    1.041           -            -
    core    core     SCD         39     39    15.994   0.080    0.197    0.820           -            -
    core    fclk     D           22     22    23.734  -0.412    0.146    0.645       7.170       37.296

The crossings into the fclk flops missed shift hold by up to 0.412 ns before their padding (release 1.4: 0.480 ns),
and keep at least 7.170 ns of room under the 10 ns bound in mode func after it. As the plan's section Clock power
shows, no arrival of the test clock clears both crossing directions at ff, so the padding stays.

Landing checks by step
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - sign-off lock, design, bench, coverage and mutants (beside the next two)
     - 1,239
   * - lane clear simulations
     - 426
   * - layout flow to the closing stage (after the simulations)
     - 2,741
   * - route, floorplan, lane and clock checks, reset and shift padding reports
     - 90 until the floorplan check failed; the rest 23
   * - decap, spare and clock power checks
     - 13
   * - hand-off views
     - 74
   * - early sign-off
     - 55
   * - scan and reset simulations, and their tests
     - 8 and 4
   * - equivalence tool
     - 38
   * - sign-off equiv and rtl
     - 232

The steps add up to about 62 minutes (3,700 s; the function checks ran beside the simulations and the flow), against
the requirements' aim of 30 and release 1.4's 62 (3,734 s). The layout flow is the
longest step: 45.4 minutes by its stage logs, of which the closing stage with its four rounds took 21.6, against 24.8
minutes for release 1.4's whole flow; the function checks now run beside the simulations and the flow. Every check that the requirements
ask of the landing checks stays: the function sign-off with coverage and mutants, the flow at full size through
detailed routing with its route check, the equivalence tool on the routed netlist, the early sign-off and the
floorplan and scan check. What keeps it over 30 minutes is the flow, and in it the closing stage's rounds.

Closing repair without a margin
-------------------------------

A what-if on the landing checks' final layout ran the closing repair twice: at the 10% slew margin it resized one
slew buffer (``buf_1`` to ``buf_2``) and added another, as each of the last two rounds had done; right after, with no
margin, it changed nothing and left nothing at risk. The route check and sign-off keep no margin, so since commit
b5c4fd3 the closing rounds keep none either. That flow's ECO and closing stages were run on the landing checks'
balanced layout of d3b1ec8 (the stages before are the same code), with the final extraction, the route check and the
reset report after them; the whole flow, the other reports and sign-off were not run on it.

::

    ECO stage      round 1: 90 found, 4 left (u_core_reset_tree_4_6_out, 0.65); round 2: limits met, no repair
    closing stage  analysis 1: 50 found, 0 left, 37 buffers, 22 resized, layout changed
                   analysis 2: 19 found, 0 left, 4 buffers, 2 resized, layout changed
                   analysis 3: 14 found, 1 left (test_mode_tree_3_3_out, 0.62 of the supply), layout unchanged
    route check    OPEN coupling (1 net left, pending); slack ss setup +0.102, hold +0.468, ff setup +1.269,
                   hold +0.079 ns; 0 pins over the slew limit (worst slack 0.207 ns); 3 hold cells on the 100 worst
                   setup paths; recovery: core synchronizer +1.670 ns, worst local stage +1.960 ns
    reset report   core_rst_n to the farthest bypass mux 6.955 ns (func); to the clear pins 14.043 ns (shift);
                   test_mode to the selects 5.841 ns

So the last analysis is now of the final layout. It leaves one net at risk, a pair net of ``test_mode``'s tree that
the repair neither buffered nor could leave safe; why is not known.

Coupling analyses
-----------------

Every analysis runs with ``test_mode``'s and ``scan_en``'s case analysis lifted, which is release 1.4's scope (both
modes). "Found" is what the repair found at risk and may buffer, nets into the SRAMs included; "left" is what it warned
of and left at risk, ahead of set or reset pins.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Release 1.4
     - Release 1.5 run (7ef9d82; the landing checks on d3b1ec8 gave the same lines)
   * - ECO stage, round 1
     - 124 found, 5 left (net33633, 0.68 of the supply)
     - 90 found, 4 left (``u_core_reset_tree_4_6_out``, 0.65)
   * - ECO stage, round 2
     - no repair (limits met)
     - no repair (limits met)
   * - closing stage, round 1
     - none
     - 50 found, 0 left; 38 buffers inserted, 22 cells resized
   * - closing stage, round 2
     - none
     - 18 found, 0 left; 4 and 3
   * - closing stage, round 3
     - none
     - 15 found, 0 left; 1 and 1
   * - closing stage, round 4
     - none
     - 15 found, 0 left; 1 and 1, so the layout still changed

The first count fell from 124 to 90, not as far as hoped: with the trees' nets set free, the repair also finds the
nets that it may now buffer, and it buffered most of them in the same round. No analysis after the ECO stage's first
left a net at risk. The closing rounds did not settle: the last two each inserted one buffer and resized one cell,
and the log does not say which cells they were. A likely cause, not checked, is the closing repair's 10% slew margin,
which may resize a cell near its limit that the next round's rerouting moves back; the analyses themselves left
nothing at risk. That is the open item.

Held nets
---------

The ECO stage's held set (nets of recovery and ``set_max_delay`` paths under 1.0 ns of slack at ss, kept from the slew
and coupling repair):

.. list-table::
   :header-rows: 1

   * - Run
     - Held nets
   * - release 1.4
     - 2,116, near-critical nets of every clock group, since the group list was split at the space
   * - release 1.5 run, ECO rounds 1 and 2
     - 0 of group asynchronous, 0 of group path delay
   * - release 1.5 run, closing rounds 1 to 4
     - 0 and 0 in each
   * - trial 6, first ECO run (held set found with the case analysis lifted)
     - 945 in the closing stage, 314 of them the port's paths through the bypass muxes

Trials
------

Each trial ran the flow from placement on release 1.4's netlist and floorplan at eight threads, in a folder of its
own. Trial 1 started before the plan's new text was committed, and the review (rows 51 to 57) was made while it ran,
without its results.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - The plan's first trees: leaves of 16 within 300 um, pairs above them in every tree over 1 mm wide, each buffer on
       the member nearest its group's centre, every net of such a tree on met4 and met5 at twice the spacing;
       ``test_mode`` and ``scan_en`` trees at placement
     - Placement: the trees replaced 13 placement cells on ``core_rst_n``, 7 on ``test_mode`` and 1,352 on
       ``scan_en``; 62.6% utilization. Detailed routing stood at 45 to 280 faults after 18 minutes (release 1.4:
       1.1 minutes) and was stopped.
   * - 2
     - The review's fixes: buffers at the centre of their loads off the macros, a repeater halfway to each member of
       a group over 1 mm wide and every 1 mm on the root's way, groups of one passed up, synchronizers moved to their
       loads, bypass muxes ``mux2_4``, leaf nets on the router's layers
     - Longest placed net 2,461 um before the repeaters, 1,195 to 1,580 um after. Detailed routing again stood at
       about 50 faults, mostly met4 spacing, after 17 minutes, and was stopped.
   * - 3
     - Spacing and met4 and met5 only on the upper nets of the three die-wide trees; pairs kept in the local trees
       over 1 mm wide
     - 147 mm of nets at twice the spacing (release 1.4: 82 mm). Detailed routing stood at 1,742 faults after
       9 minutes. The same clock tree layout routed with the spacing taken off every reset net: clean in
       1.3 minutes. The spacing was the cause.
   * - 4
     - Pairs only in the three die-wide trees
     - 132 mm at twice the spacing; stopped at the start of detailed routing for trial 5.
   * - 5
     - Spacing only on the nets kept to met4 and met5 (73 mm); trees held to the end
     - Detailed routing 1.8 minutes, clean. Global routing dropped the spacing of 172 nets, 78 of them in the three
       die-wide trees. The ECO stage's analysis left 25 held nets at risk (the worst ``core_rst_n_tree_1_13_out``,
       0.74 of the supply, a pair net through the ring block); 0.455 pF, 42% of it coupling. Placement's setup
       repair had taken out 1,188 of ``scan_en``'s 1,484 tree buffers, whose net it holds constant, so the ECO
       stage met 1,041 slew misses on the scan enables. Route check: setup +0.110 ns, hold +0.064 ns at ff, 18 hold
       cells on the 100 worst setup paths (readout's ``axis_tready`` hold padding), core synchronizer recovery
       +4.641 ns.
   * - 6
     - Readout's local stage moved north of the ring block, the die-wide trees' buffers kept off it, ``scan_en``'s
       buffers held through placement, and the trees set free for the ECO stage's repair, buffers included
     - The ECO stage's held set, found with the case analysis lifted, held 314 nets of the port's paths through the
       bypass muxes, and the closing analysis left 9 of them at risk. Found with the case analysis in place (commit
       25ad7ef), it held none in the first two rounds, and the analyses found 116, 67 and 18 nets and left 5, 0 and
       0; the closing analysis found 17 (nets into the SRAMs), left none and changed nothing, so the route check
       passed its coupling rule. But the repair had sized tree buffers down to ``buf_1`` and chained the readout
       tree for slew: readout's local stage kept +0.465 ns of recovery slack, the core synchronizer +1.488 ns.
   * - 6b
     - Trial 6's ECO and closing stages again, with the tree buffers held and only their nets free
     - Analyses 103, 66 and 28 found, 3, 1 and 2 left; the closing analysis left 2 (``core_rst_n_tree_6_1_out``, a
       1 mm root segment, at 0.66). Recovery: readout +1.780 ns, core synchronizer +2.304 ns.
   * - release
     - Repeaters every 600 um in the three die-wide trees
     - The first release run stopped in the ECO stage: a hold cell for a clear pin came before the trees' nets were
       set free (fixed in 7ef9d82). The second is the release.

Not run, and what stays open
----------------------------

- Release 1.5 is not signed off: no whole sign-off run was made on its layout, so it has no sign-off figure. Release
  1.4 stays current.
- The coupling rule (pending): with the closing repair at no margin (b5c4fd3), the last analysis is of the final
  layout and leaves one net at risk (``test_mode_tree_3_3_out``, 0.62 of the supply); that flow was run from the
  ECO stage only.
- core_clk skew 0.706 ns against 0.7 ns in the clock report (pending), with release 1.4's clock tree scripts on the
  new placement; not looked into.
- The die-wide trees keep about 30% of their bounds after the ECO stage's buffering, not half.
- Hold cells on the 100 worst setup paths: 3 on 1 path (release 1.4: 0); trial 5 had 18, readout's ``axis_tready``
  hold padding on paths that had come among the 100 worst.
- Global routing drops the spacing of about 170 upper tree nets where room runs short (172 in trial 5), and the
  release 1.5 layout has 9,325 congested places after global routing, over release 1.2's 8,899 (release 1.4: 7,644).
- The reset coupling check rests on the router's own analysis; no other noise analysis was run.
- The held-group check in the ECO and closing stages (a group that does not exist stops the stage) was not run on a
  bad input.
