Honfleur-CTE floorplan
======================

The block is a rectangle of about 1.2 to 1 with the packet ring in its east part and the packet index in the
southwest corner. Lanes enter at the west edge above the index, readout and trigger leave at the east edge beside the
clock corner, and the registers sit on the north edge. The logic takes the region between and around the macro
blocks. Only the lane flops are fenced, and the placer arranges the rest of the data flow by its connections. The
floorplan script finds macros, ports and register groups by their names, and derives every size below from the kit's
views, except the core outline. That outline was derived from the netlist at RTL freeze (22,133 flops and 88,808
cells), as the table below shows, and is frozen in the script, so that later netlists and closure cannot move it.

Core outline
------------

Utilization is the standard-cell area, taps included, over the core area outside the macros and their 10 um halos.
The core was sized for 55% on the frozen netlist with every flop already counted as its scan twin. The floorplan
script now sets this outline as it stands and prints the utilization that a netlist gives in it, and the floorplan
check holds that utilization and the aspect ratio to their limits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - cell area with scan flops
     - 0.924 mm2
     - netlist at ``LEVELS`` = 11, each flop at its scan twin's size
   * - taps
     - 1.68% of the free area
     - a first tap insertion on a trial core
   * - free area
     - 1.738 mm2
     - 0.924 / (0.55 - 0.0168), rounded up to whole sites and rows
   * - macros with halos
     - 3.08 mm2
     - 8 x 703.1 x 436.5 um and 3 x 499.8 x 417.5 um
   * - core
     - 2,404.0 x 2,004.6 um (1.199 to 1)
     - 4.82 mm2 (free area and macros) at 1.2 to 1
   * - die
     - 2,424.2 x 2,026.4 um
     - a margin of about 10 um (22 sites, 4 rows)

The script stops if the outline leaves less than a 100 um strip above the ring block or less than 200 um of logic
region between the macro blocks.

Macros
------

All 11 macros are in R0 and fixed. A bank's read pins (``dout1``) are on its north edge, its write pins (``din0``,
``wmask0``) on its south edge, and most of its port 0 and port 1 control pins on its west and east sides.

The ring is two columns of four rows in the east of the core. Bank b sits in row b / 2, counted from the south, and
in the west column when b is even, so bank 0 is in the southwest corner of the ring and bank 7 in its northeast
corner.

.. list-table::
   :header-rows: 1

   * - Gap
     - Planned
     - Placed
     - Holds
   * - below row 0
     - 50 um
     - 49.8 um
     - write pins of banks 0 and 1, and their write registers
   * - between rows
     - 50 um
     - 52.7 um
     - read pins of the bank below, write pins of the bank above, about 30 um of rows between the halos
   * - between the columns
     - 60 um
     - 60.3 um
     - port 1 control of the west banks, port 0 control of the east banks
   * - east column to core edge
     - 40 um
     - 40.0 um
     - port 1 control of the east banks
   * - ring block
     - 1,476 x 1,876 um
     - 1,476.5 x 1,883.9 um
     - the 8 banks with their channels and halos

The index is one column of three macros at the south end of the west edge, with 50 um below and between them
(47.8 to 51.3 um placed) and 40 um on their west side for their port 0 control pins. The column is 529 um wide and
1,352 um tall. Index macro k holds word k of each entry and sits in row k from the south.

Each row of macros is moved up to 3 um off its nominal height, so that the side pins (met3) are on routing tracks and
the top edge is 0.65 to 1.1 um above a line of the global router's 6.9 um grid. The sign-off notes on closing report
that SRAM columns placed so routed in this kit, and that edges 2.5 um or more above a grid line overflowed. The pins on
the north and south edges (met4) follow the macro's own pitch, which is not the track pitch, so no placement puts all
of them on tracks. Macros sit on the site grid. The rows in the channels are cut back to the halos, and each row
piece keeps its taps.

The logic region left between the index and the ring is 398 um wide between the halos, the region above the index 653 um tall, and the
strip above the ring 121 um tall.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Placement
   * - ``lane_data``, ``lane_hs_active``, ``fclk``, ``fclk_rst_n``
     - west
     - centred on the west edge above the index, 8 um apart, lanes 0 and 1 below ``fclk`` and lanes 2 and 3 above
   * - ``core_clk``, ``core_rst_n``
     - north
     - at the northeast corner, above the core's corner
   * - ``axis_t*``, ``trig_out``
     - east
     - next to the northeast corner, within 80 um below the core's top edge
   * - ``apb_*``
     - north
     - above the ring
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - north
     - just west of the APB pins

Signals use met1 to met5. Pins on the west and east edges are on met3, those on the north edge on met2.

Placement regions
-----------------

The halos have no rows, so no cell can enter them. Soft blockages 20 um deep cover the mouths of the channels where
they open towards the logic: the west end of each ring channel and the east end of each index channel. Wires into
the macro pins pass there.

Global placement keeps the cells inside the ring block to 30% of its free area. Without that limit the placer filled
the ring channels with pattern units and interval checkers, whose wires then had to cross the top row of banks, where
only the 60 um and 40 um channels lead north. A trial global route of such placements, run by hand and not yet a stage of the flow, overflowed by 50 to 6,800
tracks, depending on the placer's seed, always over the top row of the ring. With the limit, three seeds gave 0 to 4
tracks, and the placed design below 5 tracks in the router's last pass and none in its final report. The channels
still hold the banks' own registers. Every ``dout1`` pin reaches its first load within 130 um, a buffer where repair
needed one, and no ``dout1`` net exceeds its capacitance limit. The limit is a partial blockage that only global
placement reads. The placement stage removes it before legalization, because the taps under it would fail the
legality check.

The channel west of the top index macro gets the same limit. It holds that macro's port 0 control registers, and
with the lane buffers' drain logic more lane cells spilled into it from the room above the index (639 of them against
380 on release 1.5's layout). Global routing then found its tightest place there, at 154% to 176% of what detailed
routing can fill, with 4,400 to 5,900 tracks over 115% across the die. With the limit, on the same netlist, the
tightest place fell to 132% at the west end of the band, 587 tracks were over 115%, and no gcell edge was short of
free tracks (release 1.6 record, section Layout).

Two fences hold the lane flops near their pins, each sized so that its flops fill at most half of it. The lane
capture flops (180) stay within 60 um of the west edge, in a 60 x 196 um box across the lane pins. The lane buffer
storage (640 flops) stays in a 90 x 374 um box from 60 to 150 um off the west edge. The fences are regions of
the inclusive kind, but the placer keeps every other cell out of them: in release 1.2's placement no other cell stood
in either box, so the capture logic sits beside them, not among the flops. Measured from the middle of the lane pins, the capture flops
lie within 104 um and the storage within 232 um. In the same flow without fences they went up to 1,760 um and
2,022 um away, since the logic that the ring block no longer takes pushed them east, and the worst core_clk slack was
0.45 ns lower.

Logic groups
~~~~~~~~~~~~

Until release 1.2 only the lane flops were fenced and the placer arranged the rest of the logic by its connections.
Its arrangement routed, but it was the placer's choice: in the release 1.3 trials a changed netlist moved twelve pattern
units into the strip above the ring block, and global routing failed there (clock tree record, section "Release 1.3
attempt"). Since then the logic groups below are held in regions during a first pass of global placement.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells (by name)
     - Cell area, release 1.2's netlist
     - Where
   * - lanes
     - lane capture, lane buffers, deskew and merge, lane clear, fclk reset and clock mux
     - 27,000 um2 (without the fenced flops)
     - no region: beside the lane fences and north of the index, where the lane data arrive
   * - packet checker
     - packet checker, timestamp
     - 12,700 um2
     - no region: beside the lanes, where the merged word arrives
   * - registers
     - register bank, APB bridge, apb_clk reset and clock mux
     - 41,100 um2
     - no region: beside the lanes and the checker (see below)
   * - interval checkers
     - the 16 interval checkers
     - 234,100 um2
     - regions ``intervals_0`` to ``intervals_11`` (slots of the band along the north edge) and ``intervals_west``
   * - pattern units
     - the 33 pattern units, the broadcast stage, the sequencer's level logic
     - 383,700 um2 with the broadcast stage and the sequencer
     - region ``patterns``: the logic region between the index column and the ring
   * - capture
     - capture (filter, ring and index writes)
     - 156,500 um2
     - no region: the south of the logic region between index and ring, the index channels, the ring channels
   * - readout
     - readout
     - 26,800 um2
     - no region: the ring's channels and the east edge, with its port registers fenced at the clock corner
   * - macros' own cells
     - the ring and index wrappers
     - 14,400 um2
     - no region: beside their macros

Each register keeps its unit's name; the logic that synthesis built around it does not. The placement stage gives each
named cell the group and unit of its name. Each unnamed cell takes the group that most of its neighbours on signal
nets of up to 24 pins have, and within it the unit that most of those neighbours have; a tie between groups leaves it
free. This repeats until no cell changes (within 30 passes, or the stage stops). Clock, reset, enable and scan enable
nets are larger and take no part; the broadcast stage's copies feed up to 12 units each and do. A local reset stage
goes with the unit that it releases; after global placement each stage and its bypass mux move to the middle of the
reset pins that they drive. Cells that reach no named cell, or stand between groups, belong to no group. A name
pattern that matches no cell stops the stage, since the netlist has then changed under the plan.

The data flow sets the order. The lanes enter at the west edge above the index; the merged word goes to the packet
checker beside them and from there, with its header, to the broadcast stage and the 33 pattern units between the index
column and the ring. The pattern units' match bits meet in the sequencer's level logic inside the pattern region, and
the trigger leaves from the ``trig_out`` register in the port fence at the northeast corner: that wire crosses the strip
above the ring eastwards, once, with a full cycle for it, and the trigger latency stays the RTL's (12 core cycles
against 18), since the regions add no register. The interval checkers take the packet checker's signals (36 wires),
the timestamp (48) and the unit register bus (44) from the west, and return 32 read-data bits each to the registers;
they have no part in the trigger. Capture takes the checked words south of the pattern units and writes the index at
its east side and the ring through the west mouths of the ring channels; the readout reads the ring's north pins and
the index (96 data bits, 8 address bits and an enable, from the index column to the east), and drives the AXI pins on
the east edge beside the clock corner.

The registers are not under the APB pins, which sit on the north edge above the ring. Their APB side has 81 wires;
towards the units they drive the unit register bus (44 wires) and 51 configuration wires, and they receive 1,568
read-data bits, 32 from each pattern unit and interval checker. They stay beside those units, above the index, as
release 1.2's placer put them, and the APB bus crosses the band along the north edge.

The interval checkers are the group that the room north of the index cannot hold with the lanes, the packet checker,
the registers and a third of the pattern units; as in release 1.2's placement, most of them sit in the band along the
north edge, and their inputs and read data run along it. The stage reports the cut through the band at the ring
block's west edge: the nets with a pin in the band or at a north-edge port east of it and a pin west of it, against
the tracks of the horizontal layers over the band's height. On release 1.2's netlist that was 439 nets against 563
tracks before the router's adjustments, and on release 1.3's 379. Global routing is the check that fails: the routing stage stops on an
overflow.

Sizing. The movable cells fill a share of the room for them: the free area (rows less taps, spares and fences), with
the ring block's partial blockage at its 30%. That share was 0.636 on release 1.2's netlist. Each region is sized to
1.05 times it (0.668), and no region may exceed 0.70 nor the share 0.665, or the stage stops; the placer raises its
density target to suit a fuller region. Each sequencer level adds about 34,900 um2 (three pattern units), so the
share reaches about 0.661 at 12 levels and 0.686 at 13: in the frozen core, the regions hold up to 12 levels, one
more than the block is built with. More levels need a larger core, which the outline's freeze does not allow. The 5% over the share leave the room outside the regions less full for the
groups without a region and for the repair and tree buffers to come. The regions are sized in this order:

1. The band from the lane storage fence to the port register fence, between the ring block's top halo and the core's
   north edge (2,174 x 120 um). It takes interval checkers from index 0 as long as they fit (12 on release 1.6's
   netlist, 11 up to release 1.5), each in a slot of its own from west to east (``intervals_0`` to ``intervals_11``,
   about 175 um wide, the last one to the fence). In a
   first version the band was one region: each checker spread along it, and with the local reset stage netlist 858
   of the checkers' nets had cells on both sides of the strip's west end, over the top row of banks, where global
   routing counted 658 tracks and overflowed. Checkers of equal size may trade slots in the second placement pass, so
   the occupancy counts the band's slots together as well.
2. ``patterns``: every pattern unit with the broadcast stage and the sequencer, in two boxes: north of the index, from
   the index column's east halo to the ring block, up to the band; and below that, between the index column and the
   ring, down as far as the group needs (to 432 um on release 1.2's netlist). The index column is left out, so that no
   pattern cell sits in the index channels with its wires across the index macros (a choice made from the layout; no
   trial compared it on its own).
3. ``intervals_west``: the other interval checkers (4 on release 1.6's netlist), west of the pattern region, from the
   band downwards as far as they need (to 1,676 um). Below them, the lanes, the packet checker and the registers keep the room above the index
   without a region.

The groups without a region each have a fixed anchor (the lane pins and fences, the macros' pins, the east ports) and
kept their places in every trial; regions on them left no room for the placer's own buffers.

Commands. The placement stage labels the cells, creates each region with ``odb::dbRegion_create`` (type inclusive),
its boxes with ``odb::dbBox_create`` and its group with ``odb::dbGroup_create``, and runs global placement at a density
of 0.65 by wire length alone. The placer then keeps each group's cells in its boxes and every other cell out of them.
It takes the regions off and runs global placement again, ``-incremental -timing_driven``, from those places. A first
version ran the one timing-driven pass with the regions on: the placer's buffers belong to no group, so they went
outside every region, into the channels, and global routes of such placements asked for up to 551% to 810% of the
tracks there (three trials); with the two passes none did. The second pass lets cells near a boundary move where timing
asks; the occupancy shows how far they went. The net between a synchronizer's two stages is kept from the placer's buffering in both passes. Repair,
legalization and the later stages see no region.

The stage writes the regions, their fill, the occupancy after each pass and after placement, the nets crossing each
region's boundary and the band cut to ``4_place_regions.txt``. The occupancy is the share of a group's cell area whose
cells lie in its boxes, and of the cell area in the boxes that is the group's; it shows how far the second pass and
repair moved the groups, not how far single cells went, and no limit is set on it. Crossing nets are signal nets with
pins inside and outside (ports count as outside); nets that pass over a region without a pin in it are not counted,
and the global route's congestion report shows those. The tracks are those of met1 to met5 across the boundary at
their pitch, before the router's adjustments, the power grid and the macros' obstructions, with the core's edges left
out.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Where
   * - met1
     - 0.48 um rails
     - along every cell row
   * - met4
     - 1.6 um straps, a VPWR and VGND pair every 56 um
     - over the standard-cell area, cut at the macros
   * - met5
     - 3.2 um straps, a pair every 60 um
     - across the whole die width, over the macros too

The SRAMs bring their supply rings (``vccd1``, ``vssd1``) up to met4, and the met5 straps that cross a macro join its
ring there. Every cell and macro supply pin is connected by ``global_connect``. The chip grid joins the block at the
ends of the met5 straps on the west and east edges, so only those ends are pins: 67 shapes for each supply over the two edges, each
covering the strap from the die edge to the core edge. Sign-off computes the drop from them, and its static drop
check passed in the first whole sign-off run (with the SRAM power from the specification's figures, so an estimate).

Spare cells
-----------

Placement fixes the spare groups that the plan describes before global placement. Each group takes three rows about
20 um wide, skips the taps, and keeps a free site on each side of its tie cell. The grid's columns are 237.4 um
apart, the outer ones 15 um inside the west and east edges along the channels that the index and the ring leave
there. Its rows run along the ring's channels and the strip above the ring, and halfway between them, with every
other row shifted by half a column. A grid point on a macro, halo, channel mouth or fence moves to the nearest free
place within 130 um, or is dropped. That gives 76 groups, and the flow adds 8 where a row site is still more than
147.5 um from a group, mostly above the index, where the grid rows are 254 um apart. The ring's channels get groups
too, since its partial blockage only thins global placement.

A group at grid column c (in half columns from the west) and row r names its cells ``spare_c_r_kind_n`` and its tie
net ``spare_c_r_tie``, for example ``spare_10_2_nand2_0``. The stitching and the floorplan check leave the spare
flops out of the chains by name. The spare report lists every spare with its kind, master and place, and fails on a
group that differs from the flow's, an input off its tie, a flop clock off the core_clk tree, an output on a net, a
missing dont_touch, a cell that is not fixed, an open supply pin, or a cell more than 150 um from a group.

Decoupling and fill
-------------------

After the last routing of the ECO stage, the free row space is filled with the kit's decap cells (``decap_12`` down
to ``decap_3``), and fill cells take only the gaps of one or two sites that no decap cell fits. Both are spacers, so
an ECO stage removes them, places its cells and fills again. The decap report counts the decap cells on the final
layout and sums their capacitance from VPWR to VGND, using a table of each cell's capacitance that
``scripts/decap_capacitance.py`` computes with ngspice from the kit's transistor netlists and models at ss and tt.

Scan chains
-----------

The scan step swaps every flop for its scan twin (``dfrtp`` to ``sdfrtp``, ``dfxtp`` to ``sdfxtp``, ``dfstp`` to
``sdfstp``, ``dfrtn`` to ``sdfrtn``) and ties its shift enable to ``scan_en``. The clock gates stay as they are.
After the first global placement the flops are stitched by place into eight chains from ``scan_in[i]`` to
``scan_out[i]``. The order runs through the fclk tree, falling-edge flops first, then the apb_clk tree and last the
core_clk tree, each in a serpentine of bands sized to its flop density, and is then cut into equal chains (2,342 or
2,343 flops). Because the falling-edge flops lead, no rising-edge flop ever feeds a falling-edge one in shift. The
apb_clk flops start the last chain, so that no chain passes between fclk and apb_clk, which the functional
constraints never time together, and every chain ends on the core_clk tree, against which ``scan_out`` is timed. A
lockup latch (``dlxtn``, gated by the launching flop's clock) sits where a chain passes from one tree to another. The
first stage of a synchronizer goes right before the stage that it feeds, so that its scan link is its functional
load, and no chain ends on such a stage.

Checks
------

``make check-floorplan`` holds the placed design to these targets: utilization between 54% and 65% after placement
repair, a core of 1.2 to 1 within 0.05, 8 ring banks and 3 index macros fixed in R0, the channel widths above within
4 um (rows) and 1 um (columns and edges), no row or cell in a halo, every pin on its side, eight chains that run from
``scan_in[i]`` to ``scan_out[i]`` with falling-edge flops first and lengths that add up to the flop count, and signal
routing on met1 to met5. ``make test-check-floorplan`` runs it on a design with a mirrored bank and a lane pin on the
east edge, which it must fail.
