Honfleur-CTE integration
========================

Honfleur-CTE goes into the chip as one hard block, ``honfleur_cte``, on one supply pair in three asynchronous clock
domains. The D-PHY front end delivers the four lanes and their forwarded clock at the west edge, the host bridge
drains the ring over AXI4-Stream at the east edge, ``trig_out`` leaves at the east edge for the cross-trigger matrix,
and the registers and test ports are on the north edge. The specification (Honfleur-CTE interface) gives the behaviour
at the ports and registers. The hand-off views come from release 1.7 (commit bd115a7), the current release, which is
signed off: its whole sign-off run gave SIGNOFF PASS. The open items are listed at the end.

Measured figures come from named runs and are collected in the last table. They are those of the whole sign-off run
of release 1.7 and of the project's scripts on its layout, from which the hand-off views were taken.

Views
-----

``make handoff`` writes the views of the final layout into ``build/handoff/``, with the lane report beside them.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Use
   * - ``honfleur_cte.lef``
     - abstract: outline, pins, supply pins, obstructions
     - chip floorplan, placement and routing
   * - ``honfleur_cte.gds``
     - layout, with the kit's cell and SRAM layouts merged
     - chip GDS merge and DRC
   * - ``honfleur_cte_power.v``
     - netlist with supply connections, every cell included
     - chip LVS with the GDS
   * - ``honfleur_cte.v``
     - netlist without the cells that have no signal pin
     - simulation with the kit's cell and SRAM models, flat timing, scan simulation
   * - ``honfleur_cte_<corner>.spef``
     - parasitics of ``ss_100C_1v60``, ``ff_n40C_1v95`` and ``tt_025C_1v80``
     - flat timing and power with ``honfleur_cte.v``
   * - ``honfleur_cte_func.sdc``, ``honfleur_cte_shift.sdc``
     - constraints of each mode, self-contained
     - flat timing of the block in the chip, and of mode shift, which has no model
   * - ``honfleur_cte_<corner>.lib``
     - timing model of the ports in mode func, one per corner
     - chip timing with the block as a cell
   * - ``honfleur_cte_lane_report.txt``
     - lane margins at the pins, capture spread, fclk insertion
     - the front end's timing budget at the west edge

Each model is written in a session that loads only its corner. The setup and hold arcs of a model already hold the
block's 5% OCV, since a timer derates no timing check. Its clock-to-output arcs are nominal, so the chip's own 5% cell
derate on the block's arcs gives the block's late and early delays. A derate of the checks themselves would count the
block's OCV twice.

``make handoff`` then reads the views back and fails on any miss. The abstract, both netlists and the models must
carry the RTL's ports, the abstract must block met1 to met5 and have supply pins, and each constraint file must read
on each netlist without a warning. Every pin shape of the abstract must stand in the GDS as a pin shape and a label on
the same layer and place. At each corner, in a session of its own, both modes' constraints must read on the netlist
and the corner's parasitics without a warning, and the number of unconstrained endpoints is printed. Each model value
of every lane, APB, AXI4-Stream and trigger port (setup and hold on both fclk edges, clock-to-output early and late)
must lie within 10 ps of the routed netlist's own timing at the first point of its table. The 10 ps is a fifth of
the 50 ps hold uncertainty, so a model error that passes takes at most a fifth of the smallest margin kept at a port.
``make test-handoff`` shows each of these checks failing on a bad view.

Outline and pins
----------------

The die is 2,424.2 x 2,026.4 um with the core about 10 um inside its edge. That margin holds only the pins and the
supply strap ends. The outline was frozen at RTL freeze, so later layouts keep it. Positions below are those of the abstract of release 1.0, in um from the southwest corner (the pins have not moved
since ee0882a).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position
     - Pitch
   * - west
     - met3, 0.8 x 0.3 um
     - ``lane_data[15:0]``, ``lane_hs_active[3:0]``, ``fclk``, ``fclk_rst_n``
     - y = 1,605.1 to 1,773.1, ``fclk`` at 1,685.4, lanes 0 and 1 below it
     - 8.16 um (7.48 um at five places)
   * - east
     - met3, 0.8 x 0.3 um
     - ``axis_tdata[31:0]``, ``axis_tkeep[3:0]``, ``axis_tlast``, ``axis_tvalid``, ``axis_tready``, ``trig_out``
     - y = 1,934.3 to 1,994.1
     - 1.36 um, two met3 tracks
   * - north
     - met2, 0.14 x 0.485 um
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x = 871.5 to 935.9
     - 0.92 um, two met2 tracks
   * - north
     - met2, 0.14 x 0.485 um
     - ``apb_clk``, ``apb_rst_n``, ``apb_p*``
     - x = 1,198.1 to 1,344.4, except the unused ``apb_paddr[1:0]`` at 937.7 and 2,403.3
     - 0.92 um
   * - north, northeast corner
     - met2, 0.14 x 0.485 um
     - ``core_rst_n``, ``core_clk``
     - x = 2,411.6 and 2,413.4
     - 1.84 um
   * - west and east
     - met5, 3.2 um wide, 10.12 um from the die edge
     - ``VPWR``, ``VGND``
     - ``VPWR`` at y = 40.88 + 60 k, ``VGND`` at y = 70.88 + 60 k, k = 0 to 32
     - 30 um, alternating

Keep-outs and halos
-------------------

The abstract obstructs nwell, pwell, li1 and met1 to met5 over the whole outline. Since met5 is the kit's top metal,
the chip routes nothing over the block, and its signal and supply wires reach the pins from outside the outline. The
macros' 10 um halos and the channel blockages all lie inside the core, so the block asks for no halo of its own. Chip
cells and wires must leave room in front of each pin group for the wires into it, most of all the 40 east pins at
1.36 um and the 103 north pins at 0.92 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Enters at
     - Frequency
     - Setup / hold uncertainty
     - Drives
   * - ``fclk``
     - west, among the lane pins
     - up to 93.75 MHz, both edges
     - 0.25 / 0.05 ns
     - lane capture and the write side of the lane buffers
   * - ``core_clk``
     - north, at the northeast corner
     - 100 MHz
     - 0.30 / 0.05 ns
     - everything else, both ports of all 11 SRAMs
   * - ``apb_clk``
     - north, among the APB pins
     - 50 MHz
     - 0.50 / 0.05 ns
     - the APB side of the register bridge

The three clocks are asynchronous to each other and should be declared so at the top. Every crossing inside goes
through a synchronizer or a register that a synchronized signal enables. Each tree starts at its clock pin, and the
chip delivers the clock to that pin as a balanced sink of its own tree. The insertion from each pin to its sinks at
ss and ff is in the figures table. The models give it as the clock pin's tree delay and count it in every arc.

Port budgets
------------

The budgets of mode func are timed against the block's clock pins, so the block's own insertion counts against them.
Minimum input delays are 0 ns outside the lanes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget at the pins
   * - ``lane_data[15:0]``
     - fclk, both edges
     - valid 1.6 ns either side of every fclk edge
   * - ``lane_hs_active[3:0]``
     - fclk, rising
     - valid 1.6 ns either side of each rising edge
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

The constraints take each input as driven by ``sky130_fd_sc_hd__buf_2`` (the lanes by ``buf_4``, the clocks by
``clkbuf_4``) and each output as loaded by 20 fF. A weaker driver or a larger load needs a buffer beside the pin. The
lane window applies at the block's pins, so the front end and the chip's wiring must keep the lane bits centred on
``fclk`` up to there. The lane report gives the margin that the block leaves at each pin and edge.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, and the SRAMs' rings (``vccd1``, ``vssd1``) are joined to it
inside. The grid has met1 rails, met4 straps north to south over the cells and met5 straps west to east across the
whole width. The chip feeds the block only at the 66 met5 strap ends of each rail, 33 on the west edge and 33 on the
east edge, and must connect all of them. There are no supply pins on the north or south edge.

Sign-off computes the static drop from those strap ends at the sustained workload's activity, with 5 mW for each
512x32 SRAM and 3.5 mW for each 256x32 as the specification gives. The specification allows 2% of the supply a rail.
Drops at the chip and in the block add, so the chip keeps for its own grid up to the strap ends what the block leaves
of the 2%. The figures table gives the current of each rail, its split between the strap ends and the block's drop
and share. They are estimates, since the SRAM power rests on the specification's figures and on the SRAMs' typical
view.

Resets
------

Each domain has its own active-low reset (``fclk_rst_n``, ``core_rst_n``, ``apb_rst_n``). A reset asserts
asynchronously and is released through a two-flop synchronizer in its domain, so the chip's reset controller can
assert and release the three in any order and at any time. Each reset must be held low for at least 400 ns (20 apb_clk
cycles) with all three clocks running, except that fclk may stop during a core reset. In the core domain the
synchronizer is followed by one local reset stage for each unit, so core registers leave reset together on the third
core_clk edge after ``core_rst_n`` rises. ``test_mode`` may change only
while every reset is asserted. The APB side sees the core domain in reset until 50 to 110 ns after ``core_rst_n``
rises, and an access in that window ends with ``apb_pslverr``. ``STATUS.lanes_ready`` falls within 50 ns of a reset of
either side and reads 1 once the lanes take bursts again, at most eight fclk cycles plus ten core cycles (185 ns at
93.75 MHz) after the last reset ends or after fclk starts again; with fclk stopped it stays 0. What a reset of one
domain alone does to the others is in the specification, section Resets.

The reset nets inside run up to 2 mm. The router's repair checks every net ahead of set or reset pins for switching
neighbours that could pull it far enough to clear registers, and the flow cures what it finds by spacing, upper
layers and buffers, as the plan says. On release 1.7 the closing stage's last analysis found 9 such nets, left
none at risk and changed nothing, so the route check's coupling rule passes. That check rests on the repair's own
analysis of each net. No other noise analysis
has been run: crosstalk delay and glitches on signal nets are not analysed by any check here, and sign-off's timing
counts coupling capacitance as if to ground. A chip noise check should include the block's netlist and parasitics.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock
     - Constraints
   * - func
     - 0
     - 0
     - ``fclk``, ``core_clk``, ``apb_clk``
     - ``honfleur_cte_func.sdc``
   * - shift
     - 1
     - 1
     - ``core_clk`` alone, 25 MHz (40 ns)
     - ``honfleur_cte_shift.sdc``

``test_mode`` is static. At 1 it switches the fclk and apb_clk trees to the ``core_clk`` pin through clock muxes and
passes the reset ports straight to the flops' clears, so the tester holds the resets inactive during shift.
``scan_en`` at 1 shifts the chains and holds every clock gate open. Every flop shifts from the ``core_clk`` pin, the
falling-edge lane flops included. Those come first in chain 0, so the tester changes ``scan_in`` 5 to 10 ns after the
falling edge of ``core_clk`` and strobes ``scan_out`` 10 ns before the next rising edge. The functional inputs are
held and the functional outputs masked during shift.

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched in layout. The RTL ties ``scan_out`` to 0,
so a chip-level scan simulation needs ``honfleur_cte.v``. A pattern takes as many shift cycles as its chain has
flops. In release 1.7 the chains hold 2,379 flops each, and its scan shift simulation passed on all eight chains on
the routed netlist.

Spare cells and decoupling
--------------------------

The block carries 84 groups of spare cells on a grid over the standard-cell area, 1,008 cells in all, so that every
placed cell has a group within 150 um. A change of function can then be made in contacts and metal alone. Each group
holds these cells, all named ``spare_<column>_<row>_<kind>_<n>``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In each group
   * - ``flop``
     - ``sky130_fd_sc_hd__sdfxtp_1``, clock on core_clk
     - 2
   * - ``nand2``, ``nand3``
     - ``nand2_2``, ``nand3_1``
     - 1 each
   * - ``nor2``, ``nor3``
     - ``nor2_2``, ``nor3_1``
     - 1 each
   * - ``a21oi``, ``o21ai``
     - ``a21oi_1``, ``o21ai_1``
     - 1 each
   * - ``mux2``
     - ``mux2_1``
     - 1
   * - ``inv``, ``buf``
     - ``inv_4``, ``buf_4``
     - 1 each
   * - ``tie``
     - ``conb_1``, whose low output ties every other input of the group
     - 1

Every output is open, and the spare flops are outside the scan chains, so a change that uses one adds a flop that
does not shift. ``make spare-report`` lists every spare with its kind, master and place in
``build/flow/reports/spares.tsv``. The equivalence proofs, the scan shift simulation and sign-off run on the layout
with the spares in place.

The free row space is filled with the kit's decap cells, and fill cells take only the gaps that no decap cell fits.
The figures table gives their capacitance from ``VPWR`` to ``VGND``, the one pair of rails, from ``make decap-report``;
each cell's capacitance comes from an ngspice run of the kit's transistor netlist and models
(``scripts/decap_capacitance.py``, which wrote ``flow/decap_cells.tsv``). The SRAMs' own capacitance and that of the
other cells are not in that figure.

Open items
----------

Release 1.7 meets the specification's targets that sign-off and the project's scripts measure. The core_clk skew,
0.686 ns against 0.7 ns at ss, leaves 0.014 ns, and the project's route check reads +0.009 ns of hold in mode shift at
ff (sign-off's worst hold, +0.050 ns, is in modes func and shift at ff). The paths through the SRAMs rest on their
typical-only views, and the crossings into the fclk flops rely on hold padding in mode shift (the specification's test
clock reaches them through the test clock muxes).

Figures
-------

Clock and lane figures are from ``make clock-report`` and ``make lane-report`` on the final layout of release 1.7,
with the parasitics of sign-off's extractor (ss late arrivals with the late derate, ff early arrivals with the early
derate). Insertion counts from the clock pin, without the driving cell that the constraints put outside it. Power and
drop are from that run's sign-off report, at the workload, tt_025C_1v80 and 1.8 V.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``core_clk`` insertion, ss
     - 3.714 ns from the pin (3.368 to 4.053 ns with the driving cell), skew 0.686 ns; 3.374 ns at the ``trig_out``
       register and 3.369 to 3.377 ns at the readout port registers, with the driving cell
     - clock report, bd115a7
   * - ``core_clk`` insertion, ff
     - 1.109 to 1.360 ns with the driving cell
     - clock report, bd115a7
   * - ``fclk`` insertion, ss
     - 2.006 ns from the pin (2.130 ns with the driving cell)
     - clock report and lane report, bd115a7
   * - ``apb_clk`` insertion, ss
     - 2.254 ns from the pin (2.517 ns with the driving cell)
     - clock report, bd115a7
   * - lane margins at the pins, ss
     - setup at least 0.895 ns, hold at least 0.594 ns
     - lane report, bd115a7
   * - capture spread
     - 0.430 ns within a lane (lane 1) and 0.441 ns across lanes at ss, 0.114 and 0.130 ns at ff
     - lane report, bd115a7
   * - worst slack, both modes, ss, tt and ff
     - setup +0.249 ns, hold +0.050 ns
     - sign-off slack, bd115a7
   * - power at the workload
     - 225.6 mW, an estimate (the SRAMs' power is the specification's figure and their view typical only), of
       which clock 57.5 mW
     - sign-off power, bd115a7
   * - current per rail
     - about 125 mA, an estimate (power over 1.8 V)
     - sign-off power, bd115a7
   * - static drop, ``VPWR``
     - 9.85 mV, 0.55%, an estimate
     - sign-off ir, bd115a7
   * - static drop, ``VGND``
     - 9.6 mV, 0.53%, an estimate
     - sign-off ir, bd115a7
   * - share of the 2% limit
     - the block takes 9.85 of 36 mV, which leaves 1.45% (26.15 mV) to the chip up to the strap ends
     - sign-off ir, bd115a7
   * - decoupling, ``VPWR`` to ``VGND``
     - 1,380 pF at ss, 1,406 pF at tt, in 47,765 decap cells
     - decap report, bd115a7
   * - spare cells
     - 84 groups, every placed cell within 147.3 um of a group
     - spare report, bd115a7
