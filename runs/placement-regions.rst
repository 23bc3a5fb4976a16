Placement regions
=================

Release 1.3 holds the logic groups in regions during a first pass of global placement (floorplan, section Placement
regions, part Logic groups). This record has the trials that led to that plan and the runs that show it on release
1.2's netlist, on release 1.3's netlist with local reset stages, and with a second placer seed.

Each trial ran the placement stage on a saved scan-stitched design (release 1.2's, or release 1.3's from the same
flow), by hand, with the commit's scripts or an uncommitted state of them as named, on 4 threads unless the row says
8. Global routes marked "trial" were run by hand on the placed design, before the clock tree, with the flow's layer
adjustments and ``-allow_congestion``; they count the entries of the router's congestion report (the report stops at
20,000). Runs marked "flow" went through the flow's clock tree and routing stages, whose global route stops on an
overflow. Release 1.2's own flow counted 8,899 congested places at its routing stage (release 1.2's record); a rebuild
of release 1.2 on this machine counted 9,038, and the trial global route of its placement 3,142. Placed setup is the
worst core_clk slack at ss on estimated wires; release 1.2's placement had -0.059 ns and -12.9 ns of total negative
slack.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Plan and code
     - Placed core_clk setup (TNS)
     - Global route
   * - A
     - five regions over all logic groups at the average fill, one timing-driven pass; uncommitted
     - +0.098 ns (0)
     - flow: overflow, 37% of the die over, up to 810% of the tracks over the top index macro
   * - B
     - A with the pattern region off the index column
     - +0.268 ns (0)
     - trial: 20,000 entries, up to 762% at the same place
   * - C
     - regions 5% over the average fill, interval checkers in a north band
     - -0.107 ns (-7.7)
     - trial: 20,000 entries, up to 186%
   * - D
     - three regions (north band, pattern units, west interval checkers), the rest free, one timing-driven pass
     - +0.485 ns (-1.1)
     - trial: 20,000 entries, up to 551% in the channels
   * - E
     - D with two passes: wire length with regions, then timing without (commit 1d49a5b)
     - +0.326 ns (-1.7)
     - trial: 3,396 entries; flow on 8 threads: 8,237 congested places, detailed route 1.3 min, no DRC marker
   * - F
     - D with one pass by wire length alone, no timing pass
     - -0.106 ns (-12.9)
     - trial: 8,392 entries
   * - G
     - E on release 1.3's netlist, 8 threads
     - +0.425 ns (0)
     - flow: overflow in the strip above the ring's northwest bank, 1,008 nets against 658 tracks
   * - H
     - E with placer seed 2
     - -0.254 ns (-5.1)
     - trial: 7,080 entries
   * - I
     - E with a slot of its own for each interval checker of the band (commit f8bbd8b), release 1.2's netlist
     - +0.422 ns (0)
     - trial: 3,886 entries; flow: 10,277 congested places, detailed route 2.0 min
   * - J
     - I on release 1.3's netlist, 8 threads
     - +0.407 ns (0)
     - trial: 2,829 entries; flow: 8,745 congested places, detailed route 9.4 min and 1.8 min of antenna checks
   * - K
     - I with votes by group before unit (commit 8bb166f), release 1.2's netlist
     - +0.282 ns (-1.1)
     - trial: 3,974 entries

What the trials showed:

- With the timing-driven pass inside the regions (A to D), the placer's own buffers, which belong to no group, went
  outside every region, into the index and ring channels and the west channel, and the routes over the macros
  overflowed. A, B and D differ in the regions, not in that. A first wire-length pass with the regions and a
  timing-driven pass without them (E) placed as well as release 1.2 and routed with fewer congested places.
- A wire-length pass alone (F) loses 0.4 ns of placed setup.
- One region for the whole north band (E on release 1.3's netlist, G) let each interval checker spread along it, and
  the strip's west part could not carry their nets. Slots (I, J) routed.
- A cell between two groups went to the label that sorted first; voting by group first (K and the runs below) made
  the trial route of release 1.3's netlist lighter (1,444 entries against 2,829) and its detailed route shorter.

The plan on release 1.2's netlist
---------------------------------

Commit 8bb166f's flow on release 1.2's netlist, 8 threads (``make``, stages to detailed routing):

- placed core_clk setup +0.282 ns, total negative slack -1.142 ns (release 1.2: -0.059 and -12.875 ns);
- global route without overflow, 7,944 congested places (release 1.2: 8,899);
- detailed routing 1.7 min (release 1.2: 1.1 min), no DRC marker, no antenna violation;
- the band cut at the ring's west edge: 439 nets against 563 tracks.

The arrangement under another netlist and another seed
------------------------------------------------------

Occupancy after placement: the share of each group's cell area whose cells lie in its region's boxes. After the first
pass it was 98.7% to 100% in every run. The release 1.3 rows are the flow of release 1.3's commit, whose placement
(8 threads) is the release layout's; the seed 2 rows ran the same placement stage on 4 threads.

.. list-table::
   :header-rows: 1

   * - Netlist, seed
     - North band
     - Pattern units
     - West interval checkers
     - Placed core_clk setup (TNS)
     - Band cut
     - Global route
   * - release 1.2, default seed, 8 threads (commit 8bb166f)
     - 88.2%
     - 85.8%
     - 69.3%
     - +0.282 ns (-1.1)
     - 439 nets
     - flow: 7,944
   * - release 1.2, seed 2 (commit 8bb166f)
     - 87.2%
     - 85.3%
     - 76.9%
     - +0.141 ns (0)
     - not recorded
     - trial: 1,732
   * - release 1.3, default seed, 8 threads (release commit)
     - 84.4%
     - 86.0%
     - 66.2%
     - +0.469 ns (0)
     - 379 nets
     - flow: 8,805; detailed route 1.3 min, no DRC marker
   * - release 1.3, seed 2 (release commit's scripts)
     - 83.7%
     - 86.4%
     - 66.3%
     - +0.481 ns (-1.0)
     - not recorded
     - trial: 2,474

Every run put the same groups in the same regions, with the same units in each (interval checkers 0 to 10 in the
band, 11 to 15 west of the pattern units, all 33 pattern units in one region). The second pass moves about 14% of the
band's and the pattern units' cell area out of their boxes, and about a third of the west interval checkers', mostly
across the boundary with the lanes and registers below them, as the region picture of the release layout shows. Two
earlier states of release 1.3's scripts placed the same netlist with the same occupancy within 0.4 points (trial J,
and a run with votes by group that routed with 6,438 congested places and 1.8 min of detailed routing); the release
adds the local reset stages' move to their pins, which does not touch the regions.
