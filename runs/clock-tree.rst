Clock tree
==========

Three designs of the core_clk tree have missed the requirements' 4.0 ns insertion and 0.7 ns skew at ss. All three
routed with no router marker. The figures come from the clock report on the final layout with extracted parasitics,
over 17,711 core_clk sinks.

.. list-table::
   :header-rows: 1

   * - Tree
     - ss insertion / skew (ns)
     - ff insertion / skew (ns)
     - Setup WNS ss (ns)
   * - 19 hand-placed taps under a trunk that the tree builder made
     - 5.05 / 0.79
     - 1.65 / 0.24
     - -2.27 (trig_out, axis_*)
   * - the tree builder alone, gated nets listed, clkbuf_8 and clkbuf_16 only
     - 7.64 / 2.48
     - 2.44 / 0.78
     - -2.26
   * - hand trunk: root at the corner, three levels with at most four loads a net, 64 taps of about 166 sinks, gates
       fed from the level above the taps, output registers fenced at the corner (in the flow now)
     - 4.93 / 1.58
     - 1.60 / 0.49
     - 0 (met at ss and ff)

The tree builder alone strings 11 to 16 cells from the pin to a flop, many of them single-load stages of 0.2 to
0.25 ns that it adds to balance the gated branches against the free ones. The hand trunk cuts that to the pin, the
root, three trunk levels, a tap and its leaves, and the corner fence brings the trig_out and axis_* registers' clock to
3.7 ns, which meets their output budgets.

What stops it now, on the latest sink of the hand trunk at ss:

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay (ns)
     - Load (pF)
   * - root
     - 0.55
     - 0.342
   * - trunk level 3
     - 0.62
     - 0.225
   * - trunk level 2
     - 0.69
     - 0.376
   * - trunk level 1
     - 0.86
     - 0.457 (four taps across the ring)
   * - tap
     - 0.67
     - 0.20, input slew 0.69 ns
   * - two levels below the tap
     - 0.32 to 0.35 each
     -

Routed trunk nets carry 1.5 to 2 times their estimated capacitance, and the tree builder puts two or three buffers
behind each clock gate, which leaves gated flops about 1 ns later than free ones; that gap is most of the skew. The
next attempt should keep routed trunk nets near 0.2 pF (two or three loads in the ring area, or a wider rule on
upper metal) and take a level out behind the gates. Until then the item stays open in the pending list with these
figures.
