Clock tree
==========

Four designs of the core_clk tree missed the requirements' 4.0 ns insertion and 0.7 ns skew at ss, the fourth by
much less than the others: it met the insertion in one whole run of four. The fifth, below, keeps the fourth's
stages, routes the trunk at twice the spacing with roots of three, and adds a balance on the routed layout's own
parasitics. It met both targets in the release run. All routed with no router marker. The figures come from the clock report on the final layout
with extracted parasitics, over the 17,710 core_clk sinks.

.. list-table::
   :header-rows: 1

   * - Tree
     - ss insertion / skew (ns)
     - ff insertion / skew (ns)
     - Setup WNS ss (ns)
   * - 19 hand-placed taps under a trunk that the tree builder made
     - 5.05 / 0.79
     - 1.65 / 0.24
     - -2.27 (trig_out, axis_*)
   * - the tree builder alone, gated nets listed, clkbuf_8 and clkbuf_16 only
     - 7.64 / 2.48
     - 2.44 / 0.78
     - -2.26
   * - hand trunk: root at the corner, three levels with at most four loads a net, 64 taps of about 166 sinks, gates
       fed from the level above the taps, output registers fenced at the corner (in the flow now)
     - 4.93 / 1.58
     - 1.60 / 0.49
     - 0 (met at ss and ff)

The tree builder alone strings 11 to 16 cells from the pin to a flop, many of them single-load stages of 0.2 to
0.25 ns that it adds to balance the gated branches against the free ones. The hand trunk cuts that to the pin, the
root, three trunk levels, a tap and its leaves, and the corner fence brings the trig_out and axis_* registers' clock to
3.7 ns, which meets their output budgets.

What stops it now, on the latest sink of the hand trunk at ss:

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay (ns)
     - Load (pF)
   * - root
     - 0.55
     - 0.342
   * - trunk level 3
     - 0.62
     - 0.225
   * - trunk level 2
     - 0.69
     - 0.376
   * - trunk level 1
     - 0.86
     - 0.457 (four taps across the ring)
   * - tap
     - 0.67
     - 0.20, input slew 0.69 ns
   * - two levels below the tap
     - 0.32 to 0.35 each
     -

Routed trunk nets carry 1.5 to 2 times their estimated capacitance, and the tree builder puts two or three buffers
behind each clock gate, which leaves gated flops about 1 ns later than free ones; that gap is most of the skew. The
next attempt should keep routed trunk nets near 0.2 pF (two or three loads in the ring area, or a wider rule on
upper metal) and take a level out behind the gates. Until then the item stays open in the pending list with these
figures.

Fourth design: one depth for every register
-------------------------------------------

A look at the routed third tree (commit 5e38ffc) with a script that walks each sink's clock path showed that the
latest sinks were free registers, not gated ones: the tree builder had given the trees below the 64 taps one to three
levels by the taps' spread, so tap 62's registers saw the clock at 3.29 ns and tap 47's at 4.95 ns. Repair before the
tree had also buffered the clock gates' outputs, so gated registers sat behind chains of slew buffers.

The fourth design builds every level by hand, so that every register sees the same five stages from the port:

- a leaf (clkbuf_16) for each group of at most 24 registers within 75 um, found by cutting the registers' box in
  proportion until each group fits;
- a copy of the clock gate for each group of at most 7 of its registers within 45 um (8 within 50 um in the
  whole runs of 55270cb to de608d8), in place of a leaf, with the buffers that repair had put behind the gate taken
  out; the copies share the gate's enable, and their scan enables get a buffer tree of their own;
- a first level over up to 8 leaves and copies within 300 um, a second over 4, upper levels over 6, and roots at the
  corner with 4 loads each;
- first-level branches whose registers come early get a delay cell at their input, judged on a global route with
  the routing stage's settings, until they come within 0.5 ns of the latest; the port registers' branch is left
  early for the output budgets;
- the test clock muxes hang from a root of their own through repeaters, so that the fclk and apb_clk flops see
  core_clk in shift at about the same time as the others.

The leaf and copy sizes come from the clock-pin slew limit of 150 ps at tt: a clkbuf_16 or a gate copy with 0.1 pF
gave 200 to 350 ps. Trials on routed layouts, each changing what the one before showed:

.. list-table::
   :header-rows: 1

   * - Trial
     - ss insertion / skew (ns)
     - Sign-off items that failed
   * - leaves of 24 registers on clkbuf_8, gate copies of 24, one root
     - 4.14 / 0.80
     - not run
   * - as above with slower leaves for balance, gate copies of 16, three roots
     - 4.30 / 0.91
     - clock-pin slew 355 ps at tt (11,099 pins); setup -0.03 ns into an SRAM read register
   * - leaves of 32 on clkbuf_16, gate copies of 12, muxes on their own root
     - 4.24 / 0.82
     - clock-pin slew 202 ps (2,085 pins); port-register skew 0.52 ns; trig_out -0.03 ns; shift hold -0.12 ns
   * - leaves of 24 within 75 um, gate copies of 8, four roots
     - 4.11 / 1.02
     - clock-pin slew 221 ps (79 pins); shift hold -0.84 ns and port skew 1.31 ns from the muxes' late clock

The second trial's slower leaves bought little skew and cost slew, so only delay cells remain. The shift misses of
the last trial came from the test muxes' repeaters, 600 um apart, which made the fclk flops 1.3 ns late in shift;
the repeaters are now 1.2 mm apart. Its earliest sinks, which set its skew, were not examined.

Whole runs of the fourth design
-------------------------------

.. list-table::
   :header-rows: 1

   * - Run, commit
     - ss insertion / skew (ns)
     - trig_out and axis_* registers at ss (ns)
   * - `second sign-off <second-signoff.rst>`_, 55270cb
     - 3.98 / 1.42
     - 2.60, their branch left out of the balance
   * - `third sign-off <third-signoff.rst>`_, 451d47f
     - 4.14 / 0.97
     - 3.21, balanced to 0.65 ns under the latest
   * - `fourth sign-off <fourth-signoff.rst>`_, de608d8
     - 4.06 / 0.93
     - 3.25, balanced to 0.55 ns under the latest
   * - `fifth sign-off <fifth-signoff.rst>`_, ee0882a
     - 4.008 / 0.845
     - 3.24, gate copies of seven registers

The latest registers move between runs with placement by about 0.15 ns, and the balance, judged on a global route,
leaves 0.3 to 0.4 ns more spread on the routed layout than it aimed for. A balance on the routed layout's own
parasitics, in the ECO stage, is the next step for the skew. This is the fourth well-founded design to miss these two
targets, so they stay in the pending list with these figures while hand-off goes on from this layout.

Fifth design: trunk rule and a routed balance
---------------------------------------------

The routed fourth tree (layout of 227ee31, the same by content as that of ee0882a) was read stage by stage with its
extracted parasitics. Its 102 trunk nets above level 1 carried 0.235 fF per um of wire on average, and its stages ran
at about 0.33 ns plus 1.0 ns per pF. The roots drove 0.22 to 0.50 pF, and the latest sink (4.008 ns) came through the
root of 0.50 pF (0.84 ns), a third-level net of 0.43 pF (0.98 ns) and a second-level net of 0.31 pF (0.91 ns). The
earliest sinks (3.16 ns) hung from short branches near the corner whose first-level balance, judged on a global route,
had come out 0.3 ns early.

The plan's fifth design (Honfleur-CTE plan, section Clock trees, and its review) was tried first as written, then in
two variants, each from the same placement through the ECO stage:

.. list-table::
   :header-rows: 1

   * - Layout
     - Trunk
     - Trunk wire (fF/um), root input slew (ns)
     - ss insertion / skew before the routed balance (ns)
   * - fourth tree, 227ee31
     - levels of 4 and 6, roots of four, default rule, met3 to met5
     - 0.235, 0.30
     - 4.008 / 0.845
   * - trial 1
     - levels of 4, roots of two (twelve roots), twice the width and spacing, met4 and met5 asked for
     - 0.241, 0.70
     - 4.391 / 1.161
   * - trial 2
     - levels of 4 and 6, roots of three, default rule, met3 to met5
     - 0.234, 0.35
     - 4.222 / 1.045
   * - trial 3 (in the flow now)
     - levels of 4 and 6, roots of three, twice the spacing, met4 and met5 asked for
     - 0.210, 0.38
     - 3.826 / 0.675

Twelve roots loaded the port net to a 0.70 ns slew, which cost every root 0.15 to 0.2 ns, and twice the width added as
much ground capacitance as the spacing took from the neighbours. Twice the spacing alone cut the trunk's wire
capacitance by a tenth. The layer range did not take hold: on the release layout 72% of the trunk's wire (all
``clock_trunk_*`` and ``clock_test_*`` nets, 165 mm) lies on met1 to met3, 47% on met3, and 28% on met4 and met5, so
trials 2 and 3 differ in effect by the rule alone. The latest sink moved 0.4 ns between them, more than the tenth
explains; runs of one design have moved the latest sink by about 0.15 ns with placement, so part of that gain may not
repeat. Why the router left the range is in the next section.

The routed balance (``flow/balance.tcl``) puts a delay cell in front of each leaf and gate copy whose earliest
register is more than 0.6 ns before the latest sink, never past the latest less 0.05 ns, and keeping 0.15 ns of setup
on what the slowed registers launch. On the fourth tree it took the skew from 0.846 to 0.611 ns in two rounds with
659 and 235 cells. Its first version cost one axis_tdata output path 0.35 ns of setup, which the setup guard now
prevents; the port registers' leaf then stays early, since its output paths had 0.29 ns of slack. On trial 3 it took
the skew from 0.675 to 0.611 ns with 36 cells, two leaves held back by setup.

The same stage now centres the lane pins again on the routed layout. The lane delay cells, set on the placement's
estimates, left pins up to 0.5 ns off centre once the fclk tree was routed (fclk insertion 2.58 ns against 2.16 ns
on the fourth tree, a rise explained in the next section), and the lane report read 0.79 ns of spread within lane 1 on trial 3. A first try, with the
cells' thresholds of the clock tree script taken for their delays, overshot to 1.18 ns; with their routed delays and
a common aim for the pins that have no cell to remove, the spread came to 0.32 ns within a lane and 0.46 ns across
lanes at ss.


In the whole sign-off runs of 7f39abc and of release 1.0 (e9d0e37), both of this design, the clock report read
3.829 ns of insertion and 0.615 ns of skew at ss, the port registers at 3.34 to 3.35 ns, and sign-off's clocks
check passed (clock-pin slew at tt, port-register spread). See the `release record <release-1.0.rst>`_.

Trunk layers and the fclk rise
------------------------------

The floorplan stage set the clock layer range (``set_routing_layers -clock``), but the router keeps that setting in
the session, not in the database, so the stages that route never saw it. We set the range in every stage and routed
the fifth tree twice, without other changes: once with met4 and met5 for the trunk as the plan asked, and once with
met3 and met4. The range held both times. ``clock_trunk_*`` nets only, at ss on the routed layout before the balance
step:

.. list-table::
   :header-rows: 1

   * - Trunk layers
     - Trunk wire
     - On the range
     - Root, level 3, level 2: worst delay (ns) and load (pF)
     - Latest sink after the balance
   * - router's choice (release 1.0)
     - 165 mm
     - 28% on met4 and met5
     - 0.71 / 0.37, 0.79 / 0.40, 0.75 / 0.31
     - 3.83 ns
   * - met4 and met5
     - 187 mm
     - 89%
     - 0.91 / 0.52, 1.00 / 0.49, 0.88 / 0.38
     - 4.22 ns
   * - met3 and met4
     - 172 mm
     - 99%
     - 0.73 / 0.41, 0.90 / 0.53, 0.87 / 0.42
     - 4.24 ns

A fit of each trunk net's extracted capacitance to its wire by layer gave 0.22 to 0.25 fF per um on met5, whose
minimum width is 1.6 um, 0.20 on met3 and 0.13 to 0.15 on met4. The upper layers save no capacitance, and held to the
range the wire grew by 4 to 13%, as met4 is blocked over the SRAMs and each layer runs one way. Both trials
missed the 4.0 ns insertion limit, so the trunk keeps the router's choice of layers, and the plan says so. The clock
report now prints the trunk's wire by layer and its stages' delay, load and slew. The stage delays of 0.6 to 0.8 ns
at the root and level 3 remain; shorter stages would need more levels, each about 0.35 ns, against 0.17 ns of room
under the limit.

The fclk insertion rose from 2.16 ns on the fourth tree (ee0882a) to 2.58 ns on release 1.0 (e9d0e37). We read both
routed trees stage by stage at ss with their final parasitics. The whole tree moved, not one branch: the 972 sinks
arrive at 2.03 to 2.16 ns on the fourth tree and at 2.45 to 2.58 ns on release 1.0. The release tree has one buffer
level more (0.36 ns): its root drives a single buffer 361 um away, and the wire from the fclk pin to the test clock
mux is 262 um long instead of 149 um (0.07 ns). The change that set this off is the clock layer range in the
floorplan stage, met3 to met5 before 7f39abc and met4 and met5 since. Placement estimates clock wires on those
layers, so timing-driven placement took another course, and the fclk mux, which nothing holds in place, moved 283 um
north of its sinks' centre. Placed with the range set back to met3 to met5, release 1.0's scan-stage database gives
exactly the placement of ee0882a. The figure itself is not tied to that setting: rebuilt from controlled inputs
through routing, the same sinks gave 2.16 to 2.83 ns with four or five levels, and moving the mux back made the tree
slower. The rise costs little against the targets. The insertion stays 0.92 ns under its limit, and the routed
balance keeps the lane spread at 0.32 ns within and 0.46 ns across lanes at ss, though the pins lose 0.15 to 0.18 ns
of their setup and hold window at ss and carry 54 lane delay cells instead of 28. A hand-built top of the fclk tree,
with the mux beside the fclk pin, would make the figure repeatable; it has not been tried.


Release 1.2: what sets the skew
-------------------------------

The skew table (``make skew-table``, ``scripts/skew_table.tcl``) reads the final layout with the parasitics of
sign-off's extractor at ss. For every leaf and gate copy whose earliest register comes more than 0.6 ns before the
latest sink it gives the registers' count and units, the place, the worst setup slack of the paths that its
registers launch (recovery included) now and with the leaf slowed to the latest less 0.6 ns, and the worst hold
slack of the paths into them. For the leaves within 0.1 ns of the latest sink it gives every stage of the clock path
with its cell delay, wire delay, load and slew. Release 1.1's table is in ``runs/skew-table-release-1.1.txt``.

On release 1.1 the sinks arrive from 3.213 to 4.179 ns after the clock source. 573 leaves and gate copies start more
than 0.6 ns before the latest; 571 of them keep positive setup slack when slowed to 3.579 ns, and the balance step held
them back only because its smallest delay cell (0.30 ns) would have brought their latest register too near the
latest sink. Two would fail:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Registers, place (um)
     - Arrival
     - Setup slack now / slowed
     - What holds it
   * - ``clock_leaf_760``
     - the core reset synchronizer's last stage, 926, 1763
     - 3.247 ns
     - +0.187 / -0.144 ns
     - recovery through the core reset tree, 9.9 ns from the synchronizer to the farthest reset pin, about 30
       buffers deep, most of them put in by repair on the long upper nets
   * - ``clock_port_leaf_0``
     - 19 ``u_readout`` output registers and the ``trig_out`` register, 2347, 1950
     - 3.309 ns
     - +0.165 / -0.105 ns
     - the ``trig_out`` output budget (0.919 ns clock to output of its flop and 0.302 ns of output buffer against
       4.7 ns from the clock pin)

The register bus of ``u_regs`` is not among them. Its earliest leaf, ``clock_leaf_609`` at 3.213 ns (17 ``u_regs``
registers with three pattern units' and two checkers'), launches paths with +0.419 ns of setup slack and keeps
+0.054 ns when slowed to 3.579 ns. So the table gives no cause for a pipeline stage on the register bus, and the RTL
keeps its read latency.

The latest sinks all sit in the southwest corner, under ``clock_trunk_3_0`` and two of its second-level buffers. Their
path from the source:

.. list-table::
   :header-rows: 1

   * - Stage
     - Place (um)
     - Load
     - Output slew
     - Cell delay
     - Wire delay before it
   * - port and driving cell
     - 2424, 2026
     -
     -
     - 0.261 ns
     -
   * - root ``clock_trunk_root_0``
     - 2386, 2005
     - 0.516 pF
     - 0.782 ns
     - 0.786 ns
     - 0.000 ns
   * - level 3 ``clock_trunk_3_0``
     - 1641, 1213
     - 0.397 pF
     - 0.609 ns
     - 0.880 ns
     - 0.166 ns
   * - level 2 ``clock_trunk_2_0``
     - 765, 843
     - 0.372 pF
     - 0.573 ns
     - 0.836 ns
     - 0.153 ns
   * - level 1 ``clock_trunk_1_5``
     - 27, 541
     - 0.114 pF
     - 0.200 ns
     - 0.578 ns
     - 0.093 ns
   * - leaf ``clock_leaf_71``
     - 10, 588
     - 0.041 pF
     - 0.095 ns
     - 0.327 ns
     - 0.007 ns

The three upper stages each drive more than 0.35 pF over 1.4 to 1.7 mm, and the slow slew that each hands on makes
the next slower too.

Release 1.2: trees tried
------------------------

We rebuilt the release 1.1 netlist from its placement (or from the floorplan where the trial changed placement)
through routing and the routed balance, each time with one set of changes to the tree script, and read every routed
layout with sign-off's extractor and the skew table. The scripts of the trials were working copies and are not
committed; their changes are described here.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Routed, before the balance
     - After the routed balance
     - Stopped by
   * - release 1.1
     - none
     - 2.988 to 4.172 ns
     - 3.214 to 4.178 ns (0.964 ns)
     -
   * - spans
     - level 2 groups within 500 um, level 3 within 600 um, a root's loads within 700 um (6 roots)
     - 3.117 to 4.072 ns
     - 3.160 to 4.073 ns (0.913 ns); 426 leaves held, each needing under 0.1 ns, which no cell of 0.30 ns or
       more fits
     - the balance's smallest cell
   * - reach
     - groups cut until the driver's wire reaches under 900 um (level 2), 1,100 um (level 3) and 2,200 um (roots)
     - 3.046 to 4.466 ns
     - not run
     - nine roots on the port net: the roots' input arrived 0.445 ns after the source instead of 0.26 ns, and a
       root drove 0.627 pF
   * - spans, far first level
     - first-level buffers over 3.3 mm from the corner hang from level 3 directly (8 roots)
     - 3.489 to 4.604 ns; the far sinks 3.72 to 3.87 ns
     - not run
     - the global-route balance put 1.07 ns of delay cells on a gate copy that the routed wire then made late
   * - spans, smallest cell
     - spans, a clkbuf_2 step of 0.22 ns in the routed balance, delay cells behind the data inputs for hold
     - 3.171 to 4.067 ns
     - 3.287 to 4.071 ns (0.784 ns)
     - recovery of the core reset -0.451 ns: the global-route balance slowed the synchronizer's first-level buffer
       by 0.64 ns; three ``axis_tready`` paths short of setup after routing
   * - far first level, reset repeaters
     - as above, first level over 3.2 mm from level 3, core reset tree repeaters every 700 um left to repair, the
       global-route balance aiming 0.6 ns under the latest and keeping 0.3 ns from it
     - 2.998 to 4.052 ns
     - 3.237 to 4.061 ns (0.824 ns); held: the core reset synchronizer (recovery +0.206 ns) and the port registers
       (``trig_out``, +0.165 ns)
     - roots driving 0.55 pF over long wires: 1.14 ns of slew at the third-level inputs, over the 1.0 ns limit,
       through the ECO stage
   * - as above, far from 2.6 mm
     - first level over 2.6 mm from level 3 (11 roots), repeater nets kept as built
     - 3.211 to 4.703 ns
     - not run
     - 1.63 ns of slew on a second-level net after the global-route balance; roots' input 0.50 ns after the source
   * - spans, reset repeaters kept as built
     - spans, core reset repeater nets under 800 um kept as built
     - 3.203 to 4.279 ns
     - 3.242 to 4.275 ns (1.034 ns)
     - a second-level net of 0.43 pF whose wire took 0.54 ns to a delay cell; the router warned that switching
       neighbours could flip up to three of the kept reset nets, the worst by 0.70 of the supply

The reset tree was also tried alone on release 1.1's clock tree, with repeaters every 500 um kept as built and
three times the spacing on every reset net above the leaves: the router still warned of one to two repeater nets
(0.65 to 0.69 of the supply), the release still crossed about 30 buffers, and the recovery slack of the core reset
came to -0.044 ns after routed repair.

Three things bind in every trial. The ``trig_out`` register leaves the tree near 3.3 ns, since its output budget
leaves about 0.15 ns; the core reset synchronizer must launch early, since its release takes about 9.5 ns through
the reset tree to the farthest reset pins; and a faster way to the far corner needs either more roots, which slow
every sink on the port net, or heavier roots, whose slew then passes the limit. The trials that moved the latest sink
under 4.07 ns broke one of the other two. The release keeps release 1.1's tree and adds the balance's 0.22 ns cell,
which lets the earliest leaf of release 1.1 (``u_regs``, 0.27 ns of room) be slowed. On the release 1.2 layout
(``runs/skew-table-release-1.2.txt``) the leaves more than 0.6 ns before the latest fell from 573 to 69, with 2,278
balance cells against 2,362, but the sinks span 3.176 to 4.173 ns (0.997 ns): the earliest is the leaf of the core
reset synchronizer and 22 checker registers, which recovery holds (+0.182 ns, -0.215 ns once slowed), and the latest
still sit in the southwest corner.

Delay cells behind the data inputs were tried for the hold of ``axis_tready``, which the router's repair had put on
paths that the input shares with register paths (item 5 of the release record). The input's own paths to the
``axis_*`` registers leave it too little setup room: with 0.5 ns of margin at placement, three of them missed setup
after routing, and with 1.2 ns one cell went in and the input still needed 0.085 ns of hold at ff before the ECO
stage. The release keeps the router's repair there.

Release 1.3 attempt: the reset release pipelined, withdrawn
-----------------------------------------------------------

Release 1.2's table showed that the core reset synchronizer's leaf was the one leaf that recovery held early. The
attempt at release 1.3 had the synchronizer drive 58 local reset stages, one per unit, each a flop cleared by the
synchronizer's output and set on the next edge, with a test bypass mux, and each stage drove its unit through its
own reset tree (commits dd08487 to cf9ccaa, with the specification, plan, review rows, bench and flow changes). A
reviewer who had no part in it read the changed plan and specification first and found six faults, none serious (the
APB window after a core reset, the coupling rule for the die-wide tree to the stages, the stale clock tree text,
short reset pulses, the untimed clear, a core reset with fclk stopped), and the texts were fixed after it. The bench
checked the release edge at the ports and failed, as it should, with the model one edge off and on release 1.2's RTL.
The trials below ran the whole flow or part of it on copies of the working tree at 8 threads unless stated, and
their layouts were not kept; E was a release run of db50c2f stopped in the balance stage.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Trial
     - What it changed
     - What it showed
   * - A
     - local stages in the RTL; the trees built as in release 1.2, long nets left to placement's repair
     - placement's repair chained the long tree nets for slew: the readout stage's release took 12.7 ns to its
       farthest pin (recovery -0.42 ns with ideal clocks), and the core reset port's net became a chain of about 30
       buffers, 8.8 ns of its 10 ns bound; stopped in detailed routing
   * - B
     - every tree kept as built until routed repair, a tree for the core reset port, long leaf nets on met4 and met5,
       port registers ``sdfrtp_4``
     - global routing failed: 1,107 nets had to cross 672 tracks above the north row of banks, where the placer had
       put twelve pattern units (release 1.2 had interval checkers there); the same with the long leaf nets on the
       router's layers, at 6 and at 8 threads, and with the reset pins held out of global placement (1,127 nets,
       674 tracks)
   * - C
     - as B, with the strip north of the ring block held to 50% in global placement
     - routed: 11,408 congestion entries at global route against 8,899 for release 1.2, and detailed routing took
       26.2 minutes to no violation against 1.1 minutes; after routed repair no setup or hold miss and the worst core
       recovery +2.319 ns (the readout's local stage); the balance took the spread from 3.137-4.045 ns (0.908 ns) to
       3.159-4.043 ns (0.884 ns) and held three leaves: the port registers' (``trig_out``, 0.28 to 0.33 ns of output
       slack), and two register bus leaves with 0.11 and 0.36 ns of launch slack, which the 0.15 ns margin and the
       0.22 ns smallest cell left no room
   * - D
     - as C, the north strip at 30%, 6 threads
     - routed globally; stopped in detailed routing once C had shown the way
   * - E (a release attempt of db50c2f)
     - as C, with ``trig_out``'s port buffer taken out in the scan stage and the balance's setup margin at 0.1 ns
     - the changed netlist moved global placement again: the latest sink came at 4.214 ns before the balance (C:
       4.045 ns), the balance put 1,897 delay cells in and moved it to 4.550 ns (3.376 to 4.550 ns, 1.174 ns), over
       the insertion limit; stopped
   * - C, balance again
     - C's repaired layout, with the buffer taken out in the balance's first round and the margin at 0.1 ns
     - 3.137 to 4.045 ns before the balance, 3.174 to 4.046 ns after the first round, 3.370 to 4.047 ns after the
       second, with the port registers' leaf free, and 3.445 to 4.047 ns (0.602 ns) after the third, with 1,218
       delay cells

From the trials' logs::

    B  [WARNING GRT-1285] 1107 nets must cross the edge of the area from (952.2, 1876.8) to (1621.5, 2026.4) um,
       but at these settings the router counts 672 tracks across it, so the route can't finish.
    C  route: detailed route took 26.2 min
       balance: before the balance     earliest 3.137 ns  latest 4.045 ns  skew 0.908 ns
       balance: after round 3          earliest 3.445 ns  latest 4.047 ns  skew 0.602 ns   (balance again, margin 0.1)
       eco: round 1: 108 slew misses, worst slew slack -1.738 ns, 12 load misses, setup -3.646 ns, 0 antennas
       eco: round 2: 54 slew misses, worst slew slack -1.758 ns, 3 load misses, setup -0.666 ns, 0 antennas
       eco: round 3: 52 slew misses, worst slew slack -1.837 ns, 1 load misses, setup -1.827 ns, 2 antennas
       [WARNING RSZ-9971] Switching neighbours could flip 9 net(s) ahead of set or reset pins: net37717 may move
       by 0.72 of the supply.
    E  balance: before the balance     earliest 3.093 ns  latest 4.214 ns  skew 1.121 ns
       balance: after round 3          earliest 3.376 ns  latest 4.550 ns  skew 1.174 ns

The skew tables of trial C, before and after that balance, are ``runs/skew-table-trial-1.3-before-balance.txt`` and
``-after-balance.txt`` (``scripts/skew_table.tcl`` on the flow's own parasitics of the repair and balance stages). Before
the balance 1,093 leaves lay more than 0.6 ns before the latest sink and none failed setup once slowed; after it 12
did, each within 0.002 ns of the window, and the latest sinks sat on the west edge behind a trunk loaded as in
release 1.2 (root 0.47 pF, level 3 0.34 pF).

The skew target was within reach, but the layout was not usable. The ECO stage of trial C inserted hold cells at
1,473 endpoints (release 1.2: 1,621) and then did not close: its three closing rounds left 108, 54 and 52 slew misses
(worst -1.84 ns of slew slack), -3.65, -0.67 and -1.83 ns of setup, and the router warned of up to nine reset nets
that switching neighbours could flip (0.64 to 0.72 of the supply); detailed routing had left a violation after 40
rounds in the first. A fourth round had 217 setup misses when it was stopped. The repair counted 95 to 360 nets ahead of set or
reset pins at risk of coupling, against 48 at most in release 1.2, and 517 to 735 nets with a
non-default rule could not keep it near their pins.

What did it: the new netlist changed global placement. In release 1.2 interval checkers 0 to 7 lay in the strip
north of the ring block and the pattern units in the west channel; in every trial of the new netlist twelve pattern
units moved into that strip or the north-west corner, whether the reset pins took part in global placement on the
stages' nets (A, B), were held out (B, C) or were joined on one net as before release 1.3 (a further trial, which
overflowed the strip like B). With the strip held to half its area (C) the units went to the west and the north-west
corner, and global routing reported 28% more congested places than in release 1.2 (11,408 against 8,899). The flow of
such a layout ran over two hours and had not finished, against 16 minutes for release 1.2, which the landing check
could not hold. The design was therefore returned to release 1.2's
RTL and flow (commit da89059), and release 1.3 was not made.

A last trial on cf9ccaa's files put interval checkers 0 to 7 in a fence along the north strip and 8 to 15 in one in
the north-west corner, where release 1.2's placement had them, with the strip free of its partial blockage and the
spare cells allowed into the fences. The
pattern units then went to the west channel and the north-west corner, but setup at placement came to -2.906 ns
(-4,484 ns in all): a fence spreads each checker's registers along 1.4 mm while its logic stays free. It was stopped
there.

Next: a placement plan for the pattern units and interval checkers (a compact region for each group, as release
1.2's arrangement had them) so that the netlist with local stages places as routably as release 1.2's; then the local
stages, the port register without its buffer in the routed balance, and the 0.1 ns balance margin, which met the skew
in trial C.

Release 1.3: placement regions, the local stages back in
--------------------------------------------------------

The placement plan (floorplan, section Placement regions; trials in the placement regions record) held the pattern
units and interval checkers in regions during a first pass of global placement, and the withdrawn work went back in
on top of it. Every layout below is the local stage netlist on the flow of the named commit, 8 threads; insertion and
skew are the clock report's, on the parasitics of the extractor that sign-off runs, unless the row says "balance",
which gives the routed balance's own reading on the flow's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Layout
     - Change
     - Clock tree
   * - first (merge of 5ec153b, votes by group in 8bb166f)
     - the regions with a slot for each interval checker; ``trig_out``'s port buffer out in the balance's first round;
       port registers as ``sdfrtp_4``
     - balance 1.158 to 0.746 ns; clock report 0.744 ns of skew, 4.015 ns of insertion from the pin (both over); latest
       sink in capture's start table at the southwest, 4.279 ns from the source, behind trunk stages of 0.47 and 0.55 pF
   * - the same, ``trig_out``'s register a ``sdfrtp_4`` in the balance
     - 
     - port leaf held at 3.497 ns with 0.092 ns of launch slack, earlier than before: at 25 fF and ss the ``sdfrtp_4``
       takes 1.01 ns from clock to output and the ``sdfrtp_1`` 0.87 ns. Not kept
   * - the same, upper trunk levels of four
     - 
     - a fourth trunk level (20, then 5 buffers, 2 roots); stopped before routing, as the extra level adds a stage to
       every sink. Not kept
   * - 202e690
     - local stages moved to the middle of their reset pins; port registers as synthesized
     - balance 0.963 to 0.621 ns; clock report 0.613 ns of skew, 3.836 ns of insertion; latest sink an interval
       checker in the northwest (4.108 ns). Sign-off's electrical check failed ``port_buffers``: ``trig_out`` met
       logic with no buffer between
   * - 645073c (release 1.3 is this layout with a12cf30's search for holes)
     - ``trig_out`` keeps its port buffer
     - balance 0.963 to 0.721 ns, the port registers' leaf held at 3.392 ns with 0.140 ns of launch slack; clock report
       0.716 ns of skew, 3.840 ns of insertion; sign-off's slack and electrical checks passed
   * - the same, weaker leaf buffers in the balance for held leaves
     - 
     - on the port registers' leaf a ``clkbuf_8`` moved the sinks 0.016 ns later, but its 0.208 ns of slew took
       0.050 ns from ``trig_out``'s launch slack, and a ``clkbuf_4`` left -0.061 ns. Not kept

The local stages took the core reset synchronizer's leaf out of the early end, as trial C had shown: the worst
recovery of a local stage into its unit at ss is +0.602 ns on the release layout (the readout's) and of the
synchronizer into the stages +0.882 ns. What holds the skew now is ``trig_out``'s output budget. Its 5.0 ns output delay and the 0.3 ns
uncertainty leave 4.7 ns; the register (``sdfrtp_1``, the fastest reset flop at that load) and its port buffer take
1.16 ns, so the port registers' leaf cannot come later than about 3.44 ns with the balance's 0.1 ns margin, and the
smallest delay cell (0.22 ns) does not fit the 0.14 ns of slack that it has. Without the port buffer the leaf came to
3.58 ns and the skew to 0.613 ns, but sign-off requires the buffer. The latest sinks lie at the far ends of the
trunk: the interval checkers west of the pattern units in the northwest, and capture in the southwest.

Next: 0.02 ns would pass the limit, and 0.2 ns more of launch slack on ``trig_out`` would let the smallest delay cell
move the port registers' leaf. Where that could come from: a lighter load on the register's output, which also feeds
the next flop of its scan chain (15 fF in all); a port buffer sized for the pin's 35 fF; or a faster way to the
latest sinks, a trunk stage less to the northwest and southwest corners, which the trials of release 1.2 did not find
without breaking another limit.
