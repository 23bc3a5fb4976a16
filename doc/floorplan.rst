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

The strip between the ring block and the north edge, west of the port register fence, is held to half its free area
in the same way since release 1.3. The new reset stages changed the netlist enough that the placer put twelve pattern
units in that strip, where 1,100 to 1,130 nets then had to cross about 670 tracks above the north row of banks, and
global routing failed in three trials. With the limit it routed (release 1.3's trials are in the clock tree record).

Two fences hold the lane flops near their pins, each sized so that its flops fill at most half of it. The lane
capture flops (180) stay within 60 um of the west edge, in a 60 x 196 um box across the lane pins. The lane buffer
storage (640 flops) stays in a 90 x 374 um box from 60 to 150 um off the west edge. Other cells may share both
fences, so the capture logic stays beside its flops. Measured from the middle of the lane pins, the capture flops
lie within 104 um and the storage within 232 um. In the same flow without fences they went up to 1,760 um and
2,022 um away, since the logic that the ring block no longer takes pushed them east, and the worst core_clk slack was
0.45 ns lower.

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
