Trial placement
===============

The first placement on the designed floorplan (commit e6fe3af, ``LEVELS`` = 11) meets setup on every clock at ss
with ideal clocks and estimated wires. Synthesis, floorplan, power grid, scan swap and placement take under a minute
on 8 threads.

.. image:: pictures/place-levels11.png

Ring channels
-------------

An earlier placement of the same floorplan, with 16 levels, filled the channels between the ring banks with pattern
units and interval checkers. Their nets then crossed the top row of banks, and a global route made by hand overflowed
by 50 to 6,800 tracks depending on the placement seed. The cause was the placer's spreading into the only free rows
near the register bus and the broadcast. Capping the placement density inside the ring block at 30% keeps the
channels for the bank registers, and three seeds then routed globally with 0 to 4 tracks of overflow. The main logic
region is locally about 67% full as a result. Global routing is not yet a flow stage, so these figures are from the
hand-made route only.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 2,404 x 2,005 um
   * - utilization (cells and taps over the core outside macros and halos)
     - 60.5% after placement, 55% at the floorplan
   * - placed cells
     - 91,737, and 23,347 taps
   * - scan
     - 8 chains, every flop a scan flop, falling-edge flops first
   * - worst setup slack
     - fclk +0.546 ns, core_clk +0.856 ns, apb_clk +5.244 ns, no negative slack

The worst core_clk paths run from the core reset synchronizer to readout's ring address registers, a reset net that
the clock tree stage will buffer. The fclk margin is on the half-cycle path from the lane pins to the falling-edge
capture flops, which the clock tree's insertion delay will take away unless the lane data are delayed to match it.

Not checked in this run: hold, mode shift, clock trees, routing, IR drop.
