Fifth whole sign-off
====================

The fifth whole run (commit ee0882a, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6`` on a clean clone,
35 minutes beside a landing check on another clone) passed 26 checks. Its verdict was SIGNOFF FAIL only because two
rows of the pending list had nothing left under them (clocks, parasitics); they have been removed. Electrical stayed
open. Its figures are in ``runs/signoff.csv``.

.. image:: pictures/final-ee0882a.png
   :width: 600

From the report::

    PASS  lock design size structure crossings grid antenna placement coverage bench corners slack equiv macros rtl
          constrained exceptions sdc routing lvs power gatesim ir mutants drc goals
    FAIL  parasitics  nothing fails under the pending row honfleur_cte:parasitics: remove the row
    FAIL  clocks      nothing fails under the pending row honfleur_cte:clocks: remove the row
    OPEN  electrical  slew/func/ss_100C_1v60: 15 pins over; worst ANTENNA_505/DIODE 1.153 ns (at most 1),
                      _077157_/A1 1.153 ns (at most 1)
    figures: setup_slack_ns=0.11757 hold_slack_ns=0.082265 power_mw=226.59 cell_area_um2=1.143e+06
             wire_length_um=6.3878e+06

The project's own scripts on the same layout::

    clock report   core_clk ss 3.164 to 4.008 ns, skew 0.845 (FAIL insertion over 4.0 ns, FAIL skew over 0.7 ns)
                   trig_out and axis_* registers 3.24 ns at ss; fclk 2.164 ns, apb_clk 1.871 ns at ss
    lane report    spread within a lane at most 0.250 ns, across lanes 0.268 ns at ss; setup margin at least 0.456 ns,
                   hold margin at least 0.913 ns at the pins
    route check    setup +0.234 ns, hold +0.620 ns at ss; setup +1.190 ns, hold +0.197 ns at ff
    scan-sim       SCAN PASS: 8 chains
    reset-sim      RESET PASS: 1304 checks of 6 control outputs

Against the fourth run (commit de608d8), the netlist reads again with the enable tree built by buffer insertion, the
clock-pin slew at tt passed with gate copies of seven registers, and the port-register spread stayed within 0.5 ns.

What stays open
---------------

Fifteen pins of one net stand at 1.153 ns of slew at ss. The net carries antenna diodes put on after routed repair,
by diodes alone, and repair had left it just under the limit; the 15% slew margin of routed repair did not cover it.
A slew repair after the last antenna pass, on the routed layout, is the next fix.

The core_clk insertion missed 4.0 ns by 8 ps and the skew 0.7 ns by 0.145 ns, in the project's clock report. See the
clock tree record for the four designs and the spread between runs.

The landing check's equivalence tool gives no answer on this routed netlist, since the tree copies the clock gates;
sign-off's equiv and rtl checks proved it, and the landing checks now use them for the routed netlist.
