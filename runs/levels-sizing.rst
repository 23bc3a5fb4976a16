Sequencer size
==============

The first synthesis of the full RTL at the planned 16 levels gave 88,628 cells, and placement with scan flops and
repair gave 110,521 placed cells, against about 90,000 asked for. The units outside the trigger path came out well
above the plan's estimates: capture, with its table of record start addresses, about 13,000 cells against 2,500, and
the interval checkers about 18,500 against 9,000.

We placed the same commit (9327559) at 10, 11 and 12 levels by changing only the default of ``LEVELS`` in a scratch
copy, each through synthesis, floorplan, power grid, scan swap and placement with 8 threads.

.. list-table::
   :header-rows: 1

   * - LEVELS
     - Synthesized cells
     - Placed cells
     - core_clk WNS (ns)
   * - 10
     - 71,137
     - 87,708
     - +0.922
   * - 11
     - 74,326
     - 91,737
     - +0.856
   * - 12
     - 76,918
     - 94,935
     - +0.609
   * - 16
     - 88,628
     - 110,521
     - +0.469

A level costs about 3,700 placed cells. 11 levels come nearest 90,000 (1,737 over, against 2,292 under at 10), so
the build uses ``LEVELS`` = 11 from commit e6fe3af. The bench reads the level count from ``ID`` and passed at 11
(sign-off bench check, all seven runs) and, built separately, at 7 and 18.
