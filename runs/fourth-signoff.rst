Fourth whole sign-off
=====================

The fourth whole run (commit de608d8, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone, 31 minutes) closed
setup and hold in both modes at every corner and the port-register spread, but gave SIGNOFF FAIL with 18 checks
passing, because the netlist could not be read.

.. image:: pictures/final-de608d8.png
   :width: 600

From the report::

    ERROR rtl, structure, crossings, equiv, power, ir, gatesim
          yosys exited with 1: layout/final.v:308764: ERROR: Cannot add cell `\clock_gate_enable_root' because a
          signal with the same name was already created
    FAIL  parasitics  1 of 98382 loaded nets have no or partial parasitics (unrouted or open?): clock_gate_enable_root
    PASS  slack       every item; setup_slack_ns=0.10662 hold_slack_ns=0.037035
    OPEN  clocks      slew/func/tt_025C_1v80: 152.16 ps (at most 150), gen_unit[29].u_unit.hdr_value[3]/CLK;
                      16 of 18745 pins over
    OPEN  electrical  slew/func/ss_100C_1v60: 24 pins over; worst clock_gate_enable_28829865/A 1.171 ns (at most 1)
    PASS  lock design size bench coverage grid placement antenna corners exceptions constrained sdc routing macros lvs
          mutants drc goals

The project's own scripts on the same layout::

    clock report   core_clk ss 3.127 to 4.057 ns, skew 0.930 (FAIL insertion over 4.0 ns, FAIL skew over 0.7 ns)
                   trig_out and axis_* registers 3.25 ns at ss
    lane report    spread within a lane at most 0.371 ns, across lanes 0.413 ns at ss; setup margin at least 0.267 ns,
                   hold margin at least 0.975 ns at the pins
    route check    setup +0.191 ns, hold +0.623 ns at ss; setup +1.154 ns, hold +0.161 ns at ff
    scan-sim       SCAN PASS: 8 chains
    reset-sim      RESET PASS: 1304 checks of 6 control outputs

Cause and fix
-------------

The root of the new scan enable tree for the clock gate copies was made directly in the database as an instance named
``clock_gate_enable_root`` driving a net of the same name. The layout tool's own views and the LVS deck took that,
but the written Verilog then holds a cell and a signal with one name, which Yosys refuses, so every check that reads
the netlist stopped, and the parasitics check could not pair the net. The tree is now built with the buffer
insertion command alone, which names each buffer and its net apart, in levels of four buf_16 from the scan_en port
buffer. The 24 enable buffer inputs over the slew limit were under the old tree's buf_8 level of six, and the 16
clock pins over 150 ps sit on gate copies of eight registers, which now take seven within 45 um.
