Honfleur-CTE integration
========================

Honfleur-CTE is placed in the chip as one hard block, ``honfleur_cte``. The D-PHY analog front end stays outside and
delivers the four lanes and their forwarded clock at the west edge. The block captures and checks the CSI-2 packets,
runs the trigger sequencer (11 levels in this build) and keeps selected packets in a ring, which the host bridge
drains over AXI4-Stream at the east edge. ``trig_out`` also leaves at the east edge, towards the cross-trigger matrix.
The registers are on APB at the north edge, and ``core_clk`` comes in at the northeast corner from the instrument
clock generator. Inside are sky130hd cells and 11 SRAM macros on one supply pair, in three asynchronous clock domains.
The specification (Honfleur-CTE interface) gives the behaviour at the ports and registers, and the plan gives the
implementation.

Hand-off views
--------------

``make handoff`` writes the views from the final layout of the flow (after the ECO stage) into ``build/handoff/``, and
runs the flow first where its results are missing or stale. The default target ``make`` builds them too.

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/``
     - View
     - Written from
   * - ``honfleur_cte.gds``
     - layout, with the kit's cell and SRAM layouts merged and the pin shapes also on the drawing layers
     - the flow's GDS, copied
   * - ``honfleur_cte.lef``
     - abstract: outline, signal and supply pins, obstructions
     - the final layout
   * - ``honfleur_cte.v``
     - netlist for simulation and timing, without the cells that have no signal pin (taps, fill, decaps)
     - the final layout
   * - ``honfleur_cte_power.v``
     - netlist with supply connections, all cells included
     - the final layout
   * - ``honfleur_cte_func.sdc``, ``honfleur_cte_shift.sdc``
     - constraints of each mode, self-contained
     - the block's constraints, read on the final layout and parasitics
   * - ``honfleur_cte_<corner>.spef``
     - parasitics
     - ss and ff from the flow's extraction, tt extracted at hand-off
   * - ``honfleur_cte_<corner>.lib``
     - timing model of the ports, mode func
     - the final layout with that corner's parasitics

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``. Each corner's timing model is written in a
session of its own, which loads only that corner's cell library. With several corners loaded in one session, the fast
model came out with the slow clock-to-output delays, and that would hide hold problems at the top. The models are
written from the hand-off func constraints with their driving cells removed, because a driving cell would otherwise be
counted into each input arc. There is no model for mode shift. Shift timing at the top uses the netlist, its
parasitics and ``honfleur_cte_shift.sdc``.

Once the views are written, ``make handoff`` reads them back and fails unless the abstract, both netlists and each
model carry the RTL's ports with their directions, the abstract blocks met1 to met5 and has supply pins, and each
constraint file reads on each netlist without a warning and without sourcing another file. ``make test-handoff`` shows
that the check fails on an abstract with ``trig_out`` missing. The lane report, the other item handed over with the
views, comes from ``make lane-report`` and lands in ``build/flow/reports/lane_report.txt``.

Outline and pins
----------------

The floorplan derives the die from the synthesized netlist, at 55% utilization and 1.2 to 1, so the size follows the
netlist. The floorplan notes (Honfleur-CTE floorplan, section Core outline) give the derivation. The present layout's
die is 2,424.2 x 2,026.4 um, with the core about 10 um inside the die edge on all sides. That margin holds only the
pins and the supply pin ends. The abstract's ``SIZE`` line is the reference for any later layout.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position in the present abstract (um from the southwest corner)
   * - ``lane_data[15:0]``, ``lane_hs_active[3:0]``, ``fclk``, ``fclk_rst_n``
     - west
     - met3
     - y = 1,605 to 1,773, 8 um apart, ``fclk`` at 1,685 with lanes 0 and 1 below it and lanes 2 and 3 above
   * - ``core_clk``, ``core_rst_n``
     - north, at the northeast corner
     - met2
     - x = 2,413.3 and 2,411.5
   * - ``axis_tdata[31:0]``, ``axis_tkeep[3:0]``, ``axis_tlast``, ``axis_tvalid``, ``axis_tready``, ``trig_out``
     - east, below the northeast corner
     - met3
     - y = 1,934 to 1,994
   * - ``apb_clk``, ``apb_rst_n``, ``apb_p*``
     - north, above the ring
     - met2
     - x = 938 to 2,403, all but the unused ``apb_paddr[1:0]`` within 1,198 to 1,344
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - north, west of the APB pins
     - met2
     - x = 871 to 936

The block routes its signals on met1 to met5 and its clocks on met3 to met5. The abstract blocks each layer that the
block uses (li1 and met1 to met5) over the whole outline. Since met5 is the kit's top metal, the chip routes nothing
over the block, and its wires and power go around it to the pins.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, with no switched or separate domain. The SRAMs' rings
(``vccd1``, ``vssd1``) are joined to them inside.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Where
   * - met1
     - 0.48 um rails
     - along the cell rows
   * - met4
     - 1.6 um, a VPWR and VGND pair every 56 um, north to south
     - over the standard cells, cut at the macros
   * - met5
     - 3.2 um, a pair every 60 um, west to east
     - across the whole die width, over the macros too, joining their met4 rings

The chip grid feeds the block only at the ends of the met5 straps on the west and east edges. Each end is a met5 pin
from the die edge to the core edge. The present abstract has 33 ``VPWR`` and 33 ``VGND`` pins on each of the two
edges. There are no supply pins on the north or south edge. The block's IR-drop analysis takes each strap end as a
source, and the chip must connect all of them, on both edges.

The specification's limit on static IR drop is 2% of the supply on each rail at the sustained workload's activity,
taking 5 mW for each 512x32 SRAM and 3.5 mW for each 256x32. The block is held to the whole 2%, measured from its
pins. Drops at the two levels add, and the chip's drop up to the strap ends comes on top of the block's. When the chip
shares the limit out between the levels, the block has to be checked again against its share.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Setup / hold uncertainty
     - Drives
   * - ``fclk``
     - west, among the lane pins
     - 93.75 MHz (10.666 ns), both edges
     - 0.25 / 0.05 ns
     - lane capture and the write side of the lane buffers
   * - ``core_clk``
     - north, at the northeast corner
     - 100 MHz (10.0 ns)
     - 0.30 / 0.05 ns
     - everything else, both ports of all SRAMs included
   * - ``apb_clk``
     - north, among the APB pins
     - 50 MHz (20.0 ns)
     - 0.50 / 0.05 ns
     - the APB side of the register bridge

The three clocks are mutually asynchronous, and the chip needs no phase or frequency relation between them. Inside the
block each crossing goes through a two-flop synchronizer, or into a register that a synchronized signal enables. The
block's constraints bound each crossing at one core_clk period and check no hold between clocks. At the top the three
should likewise be declared asynchronous to each other.

The block's clock trees start at its clock pins. The specification caps the core_clk insertion at 4.0 ns from the
corner pin with 0.7 ns of skew, and the fclk insertion at 3.5 ns. The timing models give each arc from the clock pin
with the block's insertion inside it, and list that insertion as the clock pin's tree delay, for the chip's tree
builder to balance.

Port budgets
------------

The budgets of mode func are timed against the block's clock pins, so the block's own insertion delay counts against
them. The chip delivers the clock to the block's clock pin as a balanced sink of its tree, and the budgets below then
hold as written for the logic outside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget at the pins
   * - ``lane_data[15:0]``
     - fclk, both edges
     - each bit valid 1.6 ns either side of every fclk edge (center-aligned, 5.33 ns interval)
   * - ``lane_hs_active[3:0]``
     - fclk, rising
     - changes on rising edges only, valid 1.6 ns either side of them
   * - ``axis_tdata``, ``axis_tkeep``, ``axis_tlast``, ``axis_tvalid``
     - core_clk
     - output delay 4.0 ns
   * - ``axis_tready``
     - core_clk
     - input delay 4.5 ns
   * - ``trig_out``
     - core_clk
     - output delay 5.0 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - apb_clk
     - input delay 9.0 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - apb_clk
     - output delay 10.0 ns

Minimum delays are 0 ns outside the lanes. The lane window applies at the block's pins, which leaves the front end and
the chip's wiring to keep the lane bits centred on ``fclk`` up to there. The lane report gives the setup and hold
margin per lane at the pins and the spread within and across lanes.

The constraints take each input as driven by ``sky130_fd_sc_hd__buf_2``, the lanes by ``buf_4`` and the clocks by
``clkbuf_4``, and each output as loaded by 20 fF (about 200 um of met3 and the next block's input buffer). The block
keeps transitions within 1.0 ns, its pins included. A chip that drives an input more weakly, or loads an output more,
should buffer beside the pin.

Resets
------

Each domain has its own active-low reset (``fclk_rst_n``, ``core_rst_n``, ``apb_rst_n``). A reset asserts
asynchronously and is released through a two-flop synchronizer in its domain. The chip's reset controller can
therefore release it at any time. The minimum length of each reset, the clocks that must run during it, and what a
reset of one domain alone does to the others are given in the specification, section Resets. While a domain is in
reset its ports accept no transfer, and ``axis_tvalid`` stays low during a core reset. The constraints bound each
reset port at one core_clk period to its synchronizer and give it no hold check.

Test
----

The block has two modes, set by the test ports. Only these two are constrained.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Constraints
   * - func
     - 0
     - 0
     - ``fclk``, ``core_clk``, ``apb_clk``
     - ``build/handoff/honfleur_cte_func.sdc``
   * - shift
     - 1
     - 1
     - ``core_clk`` alone, at 25 MHz (40 ns)
     - ``build/handoff/honfleur_cte_shift.sdc``

``test_mode`` is static. Set to 1, it switches the fclk and apb_clk trees to ``core_clk`` through clock muxes and
passes the reset ports straight through the synchronizers, which gives the tester direct control of the clears.
``scan_en`` shifts the chains and holds the clock gates open. In shift, the tester holds the resets inactive, holds
the functional inputs and masks the functional outputs.

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched in layout. The RTL ties ``scan_out`` to 0,
and a chip-level scan simulation needs the netlist ``build/handoff/honfleur_cte.v``. Every flop shifts from the
``core_clk`` pin, the falling-edge lane flops included. Those come first in their chains, and the head of a chain can
be a falling-edge flop. The tester therefore changes ``scan_in`` 5 to 10 ns after the falling edge of ``core_clk``,
and strobes the outputs 10 ns before the next rising edge. Lockup latches sit where a chain passes from one clock tree
to another.

The scan windows are the one exception to the budgets at the clock pin. Mode shift and the scan ports in mode func are
timed against the mean clock arrival at the block's registers, and the hand-off constraints name the register that
stands for it. In mode func the chain ends carry no data, and they are given a window against the same reference
(``scan_in`` settles 4 to 5 ns after the edge, ``scan_out`` 1 ns before the next).

SRAM macros
-----------

The block contains eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` (the packet ring) and three
``sky130_sram_1kbyte_1rw1r_32x256_8`` (the packet index). They are fixed in R0 inside the outline, fed from the
block's grid and clocked by ``core_clk`` on both ports. The kit gives them a typical Liberty view only. The block
times them at every corner from that view with a 10% derate on top of the 5% OCV. Any figure on a path through an SRAM
is therefore an estimate. The IR drop is an estimate too, since it takes their power from the specification's figures.
Their address and mask pins carry a 0.04 ns transition limit that no cell meets, and the block holds them to its 1.0
ns limit instead. A chip-level simulation of the netlists needs the kit's models of these macros, and the GDS already
holds their layouts.

State
-----

The block is not signed off. The views are written from the last layout of the flow as it stands, so they carry its
open items: the core_clk tree against its insertion, skew and slew limits, timing in a whole sign-off run, the scan
chain order where chains change clock domain, antenna margin, port buffers and DRC markers. Each is listed with its
figure in the project's pending list, and the README gives the state and the measured results against the targets. No
timing figure is given here, and figures taken from these views are not final.
