leshan_eq route 3: the top's closure set
========================================

Issue 8 listed the top's misses in leshan_eq-signoff-1 by class. Each was traced first, and the fixes went into
one run from synthesis (``make top-finish`` on 8 threads, against a copy of eq_engine-route-4's views; flow of
commits 41d2a54 and 85d13ac). A trial of the same set on the older engine views (leshan_eq-trial-3) was taken
through global route first to find faults in the new scripts; it found one (a placement blockage over the bottom
row clashed with its end caps, so the row is now removed before the taps go in).

Causes and fixes
----------------

- Slew at the far half of u_dist. The two halves' trunk stages register the same samples, so synthesis had merged
  each pair of stages into one: a single near stage drove engines 2 to 5 and a single far stage engines 0, 1, 6
  and 7, across half the die (``u_dist.half[0].far_data`` sat at x = 148 to 377 um while its engines stand at 10
  to 132 um). Synthesis now keeps the stage registers apart (flow/leshan_eq/synth_keep.tcl, a keep attribute set
  before the first optimization; 4 x 384 data flops, 12,516 cells against 11,017). Placed, the far stages sit
  between their near stage and their pair (half 0 at x = 78 to 185 um). The repairs also keep 20% of the slew and
  capacitance limits in hand. No region constraint was added.
- Markers, shorts and M5.S.2 at the south edge's pins. The grid's M5 straps reached down to y = 0.248 um, 56 nm
  above the pins' tops. A band of 1.08 um along the south edge now holds no rows and no grid.
- VSS drop in the bottom row. That row's VSS rail had no via to the M5 straps, which ended beside it; the bottom
  row of the core is now removed, so the first rail left lies a row above the straps' ends. The M5 straps in the
  spine are at 2.7 um instead of 5.4 um, and the placement density is 0.40 instead of 0.45.
- Clock slew at u_adapt.half[1].far_sum[23]. The tree builder's clustering put that register on a leaf buffer
  131 um away. After the tree, a sink more than 30 um from its leaf moves to the nearest leaf of its own tree
  (4 moved in this run, the farthest 13 um from its new leaf).
- Hold from scan_in[5] into u_engine1. The engines' clk pins were reached over long wires with 339 ps of slew at
  FF, which raised the engine view's hold time at scan_in to 100 ps. Each engine's clk pin now has a buffer in the
  spine below it. The flow's ECO had met the path because it read 5_route.sdc, whose port budgets the clock-tree
  stage had set against its estimated tree; it now sets the level's SDC afresh on the extracted tree, as signoff
  does, and saw -6.2 ps before its swaps.
- Clock balance. With the pin buffers, and one delay buffer for u_engine0, the engines' registers lie -15 to +4 ps
  from the top's registers at SS (-38 to -16 ps in route-2) and -3 to +18 ps at FF.

Flow
----

.. code-block:: text

   stage                   slow setup WNS   fast hold WNS   notes
   synthesis                                                12,516 cells
   floorplan                                                die 542.59 x 271.30 um (147,205 um2), spine 59.09 um, channels 10.37 um
   clock tree              +116.8 ps        +5.9 ps         2,203 hold buffers (route-2: 2,345)
   global route            no violation                     no overflow; 643 slew violations with the margin (324 buffers, 295 resized); 85 hold buffers (409)
   detailed route                                           9,122, 1,379, 936, 32, 5, then 0 after 18 iterations (50 min)
   routed, extracted       +89.9 ps         -6.2 ps         with budgets set on the extracted tree
   after the ECO           +89.9 ps         +0.2 ps         58 swaps (33 slew, 25 hold); 2 pins over the slew limit

The routed top crosses its worst spine cut (x = 238 um) with 1,415 wires against a capacity of 2,563 (route-2:
1,732), and 1,296 nets by pin span at its worst pin-span cut (scripts/check_top_floorplan.tcl on 6_final.odb). The hold buffers fell from 2,754 to 2,288. Most of those left sit on the 384 ADC inputs, whose minimum
budget is 0 against the registers' mean arrival, and on scan links.

The two slew pins left are one long wire from a placement repair buffer (``place6295``) to
``u_dist.half[0].far_data[6]`` at 330 ps; the driver has no faster flavour.

After eq_engine-route-5 replaced route-4, the top's GDS was merged again with the new engine GDS (``do-gds`` only);
the engine's LEF is the same byte for byte.
