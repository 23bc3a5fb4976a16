Runs
====

Each row is one run of the layout flow on the full design. Slacks are at ss_100C_1v60 with the constraints' derates
and uncertainties. Before the clock tree they use ideal clocks and estimated wires; "TNS" is the total negative setup
slack over all clocks, and "Area" is the standard-cell area without taps. A record of each run that decided
something is linked in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ns) fclk / core_clk / apb_clk
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Placed cells
     - Core (um)
   * - `levels-sizing <levels-sizing.rst>`_, LEVELS = 16
     - 9327559
     - place
     - +0.557 / +0.469 / +7.775
     - 0
     - not run
     - not run
     - not run
     - 110,521
     - 2,488 x 2,075
   * - `levels-sizing <levels-sizing.rst>`_, LEVELS = 10
     - 9327559 with LEVELS = 10
     - place
     - +0.563 / +0.922 / +5.929
     - 0
     - not run
     - not run
     - not run
     - 87,708
     - 2,388 x 1,991
   * - `levels-sizing <levels-sizing.rst>`_, LEVELS = 12
     - 9327559 with LEVELS = 12
     - place
     - +0.565 / +0.609 / +6.687
     - 0
     - not run
     - not run
     - not run
     - 94,935
     - 2,420 x 2,018
   * - `trial-placement <trial-placement.rst>`_, LEVELS = 11
     - e6fe3af
     - place
     - +0.546 / +0.856 / +5.244
     - 0
     - not run
     - not run
     - not run
     - 91,737
     - 2,404 x 2,005
   * - `first-signoff <first-signoff.rst>`_
     - 8a70142
     - GDS, whole sign-off
     - ss setup -1.50 (trig_out); fclk and apb_clk met
     - -38.2 (flow, ss)
     - -0.09 at ff (sign-off)
     - 0
     - 0 router, 7 npc.2 in the deck
     - 73,747 synthesized
     - 2,404 x 2,005
   * - `clock-tree <clock-tree.rst>`_, hand trunk
     - 5e38ffc
     - GDS
     - met at ss and ff (flow report)
     - 0
     - 0
     - 0
     - 0 router
     - not recorded
     - 2,404 x 2,005
   * - `clock-tree <clock-tree.rst>`_, fourth design, four trials
     - not committed (trials between af434c5 and 55270cb)
     - GDS
     - see the record
     - -
     - -
     - 0
     - 0 router
     - not recorded
     - 2,404 x 2,005
   * - `second-signoff <second-signoff.rst>`_
     - 55270cb
     - GDS, whole sign-off
     - +0.37 (sign-off, func ss)
     - 0 (func)
     - -0.11 at tt in shift (output hold)
     - 0
     - 0 router, 0 in the deck
     - 74,315 synthesized
     - 2,404 x 2,005
   * - `third-signoff <third-signoff.rst>`_
     - 451d47f
     - GDS, whole sign-off
     - -0.16 (sign-off, one endpoint)
     - -0.16
     - +0.069
     - 0
     - 0 router, 0 in the deck
     - 74,315 synthesized
     - 2,404 x 2,005
   * - `fourth-signoff <fourth-signoff.rst>`_
     - de608d8
     - GDS, whole sign-off
     - +0.11 (sign-off, func ss)
     - 0
     - +0.037
     - 0
     - 0 router, 0 in the deck
     - 74,315 synthesized
     - 2,404 x 2,005
   * - `fifth-signoff <fifth-signoff.rst>`_
     - ee0882a
     - GDS, whole sign-off
     - +0.12 (sign-off, func ss)
     - 0
     - +0.082
     - 0
     - 0 router, 0 in the deck
     - 74,315 synthesized
     - 2,404 x 2,005
   * - `clock-tree <clock-tree.rst>`_, fifth design, three trials
     - not committed (trials on 1ebdc21 with the trunk changes of the record)
     - GDS (trial 1 stopped after the routed balance)
     - see the record
     - -
     - -
     - 0
     - 0 router
     - 74,315 synthesized
     - 2,404 x 2,005
   * - `release-1.0 <release-1.0.rst>`_
     - e9d0e37 (and 7f39abc, the same flow)
     - GDS, whole sign-off, hand-off views
     - +0.046 (sign-off, worst of modes and corners)
     - 0
     - +0.094
     - 0
     - 0 router, 0 in the deck
     - 74,315 synthesized
     - 2,404 x 2,005
   * - `clock-tree <clock-tree.rst>`_, trunk held to met4 and met5, and to met3 and met4
     - not committed (trials on 78bda92 with the layer range set in every stage)
     - GDS
     - see the record: latest sink 4.22 and 4.24 ns
     - -
     - -
     - 0
     - 0 router
     - 74,315 synthesized
     - 2,404 x 2,005
   * - `release-1.1 <release-1.1.rst>`_, first whole run
     - da2d46a
     - GDS, whole sign-off, hand-off views
     - +0.165 (sign-off, worst of modes and corners)
     - 0
     - +0.113
     - 0
     - 0 router, 4 npc.2 in the deck
     - 74,315 synthesized
     - 2,404 x 2,005
   * - `release-1.1 <release-1.1.rst>`_
     - bf4e2a9
     - GDS, whole sign-off, hand-off views
     - +0.165 (sign-off, worst of modes and corners)
     - 0
     - +0.113
     - 0
     - 0 router, 0 in the deck
     - 74,315 synthesized
     - 2,404 x 2,005
   * - `clock-tree <clock-tree.rst>`_, release 1.2 trials: spans
     - de67115 with a trial tree script
     - routed balance
     - not read
     - not read
     - not read
     - not read
     - not read
     - 74,315 synthesized
     - 2,404 x 2,005
   * - `clock-tree <clock-tree.rst>`_, release 1.2 trials: spans, smallest cell
     - de67115 with a trial tree script
     - ECO
     - -0.451 after the balance (core reset recovery)
     - -30.7
     - 0.000
     - not read
     - not read
     - 74,315 synthesized
     - 2,404 x 2,005
   * - `clock-tree <clock-tree.rst>`_, release 1.2 trials: far first level, reset repeaters
     - de67115 with trial tree and reset tree scripts
     - closing stage
     - +0.155 after the ECO stage; 9 pins over the slew limit
     - 0
     - not read
     - not read
     - not read
     - 74,315 synthesized
     - 2,404 x 2,005
   * - `clock-tree <clock-tree.rst>`_, release 1.2 trials: spans, reset repeaters kept
     - de67115 with trial tree and reset tree scripts
     - ECO
     - 0.000 after the balance
     - 0
     - -0.085 at ff after the balance
     - not read
     - not read
     - 74,315 synthesized
     - 2,404 x 2,005
   * - `release-1.2 <release-1.2.rst>`_, first whole run
     - 623280a
     - GDS, hand-off views; stopped at the hand-off's lane report (0.633 ns within lane 0, 0.714 ns across lanes)
     - not run
     - not run
     - not run
     - not read
     - not run
     - 73,872 synthesized
     - 2,404 x 2,005
   * - `release-1.2 <release-1.2.rst>`_
     - cc62f49
     - GDS, whole sign-off, hand-off views
     - +0.139 (sign-off, worst of modes and corners)
     - 0
     - +0.126
     - 0
     - 0 router, 0 in the deck
     - 73,872 synthesized
     - 2,404 x 2,005
   * - `clock-tree <clock-tree.rst>`_, release 1.3 attempt, trial A
     - copy of the working tree, local stages (064c7fd)
     - detailed route, stopped
     - core_clk -0.424 at placement (reset recovery, ideal clocks)
     - -70.6 at placement
     - not read
     - not read
     - not read
     - not recorded
     - 2,404 x 2,005
   * - `clock-tree <clock-tree.rst>`_, release 1.3 attempt, trial B (three runs)
     - copies of the working tree (b897344 and before)
     - global route failed
     - +0.444 core_clk at placement (first run)
     - 0
     - not read
     - 1,107 to 1,127 nets over 672 to 674 tracks above the north row of banks
     - not run
     - not recorded
     - 2,404 x 2,005
   * - `clock-tree <clock-tree.rst>`_, release 1.3 attempt, trial C
     - copy of 24be0b7's files
     - ECO stage, stopped in its fourth round
     - setup -1.83 ns at ss after the ECO's third round; 0 after routed repair
     - not recorded
     - 0 after routed repair
     - 11,408 congested places at global route, none after it
     - 0 after detailed route; 1 left after 40 rounds in the ECO
     - 93,405
     - 2,404 x 2,005
   * - `clock-tree <clock-tree.rst>`_, release 1.3 attempt, trial D
     - copy of 7dfc600's files, north strip at 30%, 6 threads
     - detailed route, stopped
     - -0.038 core_clk at placement
     - -0.038 at placement
     - not read
     - 11,245 congested places at global route
     - not run
     - not recorded
     - 2,404 x 2,005
   * - `clock-tree <clock-tree.rst>`_, release 1.3 attempt, trial E
     - db50c2f (release run)
     - balance, stopped
     - 0 after routed repair
     - 0
     - 0 after routed repair
     - 9,013 congested places at global route
     - 0 after detailed route
     - not recorded
     - 2,404 x 2,005
   * - `clock-tree <clock-tree.rst>`_, release 1.3 attempt, checker fences
     - copy of cf9ccaa's files with two fences for the interval checkers, 6 threads
     - place, stopped
     - +0.142 / -2.906 / +6.168
     - -4,484
     - not run
     - not run
     - not run
     - not recorded
     - 2,404 x 2,005
   * - `placement-regions <placement-regions.rst>`_, the plan on release 1.2's netlist
     - 8bb166f
     - detailed route
     - +0.154 / +0.282 / +5.674 at placement
     - -1.142 at placement
     - not run
     - 0 (7,944 congested places; detailed route 1.7 min)
     - 0
     - 93,022
     - 2,404 x 2,005
   * - `clock-tree <clock-tree.rst>`_, release 1.3, first layout with placement regions
     - merge of 5ec153b's scripts with the local stages, 8 threads
     - closing stage, clock report
     - core_clk skew 0.744, insertion 4.015 from the pin (clock report)
     - 0 at placement
     - not read
     - 0 (6,438 congested places; detailed route 1.8 min)
     - 0
     - not recorded
     - 2,404 x 2,005
   * - `clock-tree <clock-tree.rst>`_, release 1.3, stages at their pins
     - 202e690
     - closing stage, sign-off slack and electrical
     - +0.121 setup at ss (sign-off); core_clk skew 0.613, insertion 3.836 (clock report)
     - 0
     - +0.122 (sign-off)
     - 0 (8,805 congested places)
     - 0; sign-off's electrical check failed port_buffers (``trig_out``)
     - 92,680
     - 2,404 x 2,005
   * - `release-1.3 <release-1.3.rst>`_, first whole run
     - ce7c98a
     - GDS, whole sign-off, hand-off views
     - +0.141 (sign-off, worst of modes and corners)
     - 0
     - +0.129
     - 0 (8,805 congested places)
     - 0 router; 1 in the deck (m4.7, a met4 hole of 0.198 um2)
     - 73,916 synthesized
     - 2,404 x 2,005
   * - `release-1.3 <release-1.3.rst>`_
     - a12cf30
     - GDS, whole sign-off, hand-off views
     - +0.141 (sign-off, worst of modes and corners)
     - 0
     - +0.129
     - 0 (8,805 congested places)
     - 0 router, 0 in the deck
     - 73,916 synthesized
     - 2,404 x 2,005
   * - `release-1.4 <release-1.4.rst>`_, trial 1
     - working tree on 3fc086d (first leaf sizes and branch balance)
     - closing stage, clock report, route check, sign-off power
     - -1.077 (route check, core_clk recovery)
     - not read
     - +0.533 at ss, +0.169 at ff
     - not read
     - 0 router
     - 92,680 placed
     - 2,404 x 2,005
   * - `release-1.4 <release-1.4.rst>`_, trial 4
     - working tree on 46da73e
     - closing stage, clock report, sign-off power
     - -0.802 (ECO stage, core reset port to a bypass mux)
     - -5.628
     - not read
     - not read
     - 0 router
     - 92,680 placed
     - 2,404 x 2,005
   * - `release-1.4 <release-1.4.rst>`_, trial 5
     - working tree on 64a2aff
     - closing stage, clock report, route check
     - -0.241 (route check, core reset port to a bypass mux)
     - not read
     - +0.520 at ss, +0.110 at ff
     - not read
     - 0 router
     - 92,680 placed
     - 2,404 x 2,005
   * - `release-1.4 <release-1.4.rst>`_, trial 6
     - working tree on b2fbd3d with 8ef799f's balance stage (the release's flow)
     - closing stage, clock report, route check, lane report
     - +0.112 (route check, worst of all clocks)
     - 0
     - +0.498 at ss, +0.108 at ff
     - 0 (7,644 congested places)
     - 0 router
     - 92,680 placed
     - 2,404 x 2,005
   * - `release-1.4 <release-1.4.rst>`_
     - 1b2acf8
     - GDS, whole sign-off, hand-off views
     - +0.112 (sign-off, worst of modes and corners)
     - 0
     - +0.107
     - 0 (7,644 congested places)
     - 0 router, 0 in the deck
     - 73,916 synthesized
     - 2,404 x 2,005
   * - `release-1.5 <release-1.5.rst>`_, trial 1
     - working tree on 1deaad2
     - detailed routing, stopped after 18 minutes at 45 to 280 faults
     - +0.127 / +0.492 / +5.017 (placement)
     - 0 (placement)
     - not read
     - 0 (8,000 congested places)
     - not reached
     - 92,373 placed
     - 2,404 x 2,005
   * - `release-1.5 <release-1.5.rst>`_, trials 2 to 4
     - working trees on 62e1035 and 7aa2e7e
     - detailed routing, each stopped after 9 to 17 minutes at 50 to 1,742 faults
     - +0.103 / +0.676 / +5.949 (trial 2, placement)
     - 0 (placement)
     - not read
     - 0 (7,387 congested places, trial 2)
     - not reached
     - 92,613 placed (trial 2)
     - 2,404 x 2,005
   * - `release-1.5 <release-1.5.rst>`_, trial 5
     - working tree on 7aa2e7e
     - closing stage, route check
     - +0.110 (route check, worst of all clocks)
     - 0
     - +0.481 at ss, +0.064 at ff
     - 0 (8,402 congested places)
     - 0 router
     - not read
     - 2,404 x 2,005
   * - `release-1.5 <release-1.5.rst>`_, trial 6
     - working tree on b51b8e1, ECO and closing stages of 25ad7ef
     - closing stage, route check
     - +0.148 (route check, worst of all clocks)
     - 0
     - +0.509 at ss, +0.058 at ff
     - not read
     - 0 router
     - not read
     - 2,404 x 2,005
   * - `release-1.5 <release-1.5.rst>`_, release run
     - 7ef9d82, clean clone
     - closing stage, stopped by its own error after the fourth coupling analysis
     - not read
     - not read
     - not read
     - 0
     - 0 router
     - 93,015 placed
     - 2,404 x 2,005
   * - `release-1.5 <release-1.5.rst>`_, landing checks
     - d3b1ec8, clean clone
     - closing stage, route check, reports, hand-off views, netlist simulations, equivalence
     - +0.135 / +0.427 / +4.885 (placement); +0.102 (route check, worst of all clocks)
     - 0
     - +0.466 at ss, +0.079 at ff
     - 0 (9,325 congested places)
     - 0 router
     - 93,015 placed
     - 2,404 x 2,005
   * - `release-1.5 <release-1.5.rst>`_, closing repair at no margin
     - b5c4fd3, ECO and closing stages on the landing checks' balanced layout of d3b1ec8
     - closing stage, route check, reset report
     - +0.102 (route check, worst of all clocks)
     - 0
     - +0.468 at ss, +0.079 at ff
     - not read
     - 0 router
     - 93,015 placed
     - 2,404 x 2,005
   * - `release-1.6 <release-1.6.rst>`_, landing checks of the RTL before the give-back
     - 4c12055 (design of 570ef32), landing checks on a clean clone
     - closing stage, route check, reset report
     - +0.164 (route check, worst of all clocks; shift +4.675)
     - 0
     - +0.534 at ss, +0.118 at ff (shift +0.332, +0.047)
     - 0 (12,391 congested places)
     - 0 router
     - 94,737 placed
     - 2,404 x 2,005
   * - `release-1.6 <release-1.6.rst>`_, first layout of the give-back RTL
     - 834c2bf, clean clone
     - routing stage, stopped after the global route's repair
     - -5.298 at ss after the first global route
     - -290.2 at the first global route
     - 0.000
     - reroute after repair: 7 to 12 gcell edges short of tracks
     - not run
     - 95,195 placed
     - 2,404 x 2,005
   * - `release-1.6 <release-1.6.rst>`_, trial: index channel at 30% in global placement
     - 834c2bf's netlist, flow of 4651b3b
     - global route and its repair
     - 0.000 at ss after the first global route
     - 0
     - -0.005 at ff before repair, 0.000 after
     - 0 (12,492 congested places, no edge short of tracks)
     - not run
     - 94,932 placed
     - 2,404 x 2,005
   * - `release-1.6 <release-1.6.rst>`_, release run
     - f1a15a7 (flow of ad980bb), ``make signoff`` on a clean clone
     - sign-off
     - +0.205 (sign-off, worst of both modes and three corners)
     - 0
     - +0.114 (sign-off, shift at ff); route check -0.019 at trig_out there, pending
     - 0 (12,492 congested places)
     - 0 router; sign-off DRC and LVS clean
     - 94,932 placed
     - 2,404 x 2,005
   * - `release-1.7 <release-1.7.rst>`_, first layout with trunk groups bounded in span
     - 797722d (synthesis to scan stages taken over from release 1.6's build)
     - routed balance, stopped in its second round (a new cell took a removed cell's name)
     - 0.000 at ss after the repair
     - 0
     - 0.000 after the repair
     - 0 (13,200 congested places)
     - 0 router
     - 94,932 placed
     - 2,404 x 2,005
   * - `release-1.7 <release-1.7.rst>`_, trial: trunk groups bounded in span, take-back with a 20 um rule
     - 4fcf213 (balance on from 797722d's clone)
     - routed balance, stopped in the ECO stage
     - 0.000 at ss after the repair
     - 0
     - 0.000 after the repair
     - 0 (13,200 congested places)
     - 0 router
     - 94,932 placed
     - 2,404 x 2,005
   * - `release-1.7 <release-1.7.rst>`_, trial layout
     - eaa8138 (balance on from 4fcf213's clone)
     - closing stage; clock report and route check
     - +0.249 (route check, func at ss)
     - 0
     - +0.050 (func at ff), +0.009 (shift at ff)
     - 0 (13,200 congested places)
     - 0 router
     - 94,932 placed
     - 2,404 x 2,005
   * - `release-1.7 <release-1.7.rst>`_, release run
     - bd115a7, ``make signoff`` on a clean clone with an empty build folder
     - sign-off, SIGNOFF PASS
     - +0.249 (sign-off, worst of both modes and three corners)
     - 0
     - +0.050 (sign-off, func and shift at ff); route check +0.009 in shift at ff
     - 0 (13,200 congested places)
     - 0 router; sign-off DRC and LVS clean
     - 94,932 placed
     - 2,404 x 2,005
