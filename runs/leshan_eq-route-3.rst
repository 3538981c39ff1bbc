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

Sign-off
--------

``signoff run signoff/leshan_eq.toml -j 8 --record`` (leshan_eq-signoff-3), beside the engine's
eq_engine-signoff-4::

    SIGNOFF FAIL leshan_eq (not signed off): 25 passed; failed: ir, drc, slack, levels; open: electrical
    fail hold/func/FF: -0.001239 ns (at least 0), u_dist.half[1].near_data[380]$_DFF_P_/QN to u_engine4/bcast_data[380]
    fail slew/func/SS: 12 pins over; worst u_dist.half[0].far_data[6]$_DFF_P_/D 0.33 ns (at most 0.32)
    fail pending/rule/M5.S.2: nothing fails under the pending row leshan_eq:drc:rule/M5.S.2: remove the row
    fail eq_engine: no run of its own has judged this GDS

==========================  ==========================  ==========================
figure                      leshan_eq-signoff-1         leshan_eq-signoff-3
==========================  ==========================  ==========================
routing markers, shorts     65, 2                       0, 0
DRC M5.S.2 markers          30                          0
LVS                         2 shorts                    passes
slew pins over (SS)         78                          12
clock slew at TT            173 ps at one pin           passes
hold, FF                    -6.9 ps (scan input)        -1.2 ps (one trunk bit)
setup, SS                   +159.1 ps                   +85.6 ps
gatesim                     failed (since fixed)        22 of 22
==========================  ==========================  ==========================

- Routing, DRC and LVS pass with the pin band: the routing, shorts and M5.S.2 rows of signoff/pending had nothing
  left under them, and the check failed only on those rows, which are gone.
- slack: one path misses hold by 1.2 ps. The top's ECO had chosen its swaps against eq_engine-route-4's views,
  and sign-off read route-5's. The same ECO on route-5's views (leshan_eq-eco-2) meets it at +0.2 ps in the flow,
  and leaves 2 slew pins; it was not taken to GDS or signed off in this pass.
- electrical: 12 pins over the slew limit at SS (2 in the flow's own analysis with route-4's views), the worst on
  a long wire from a placement repair buffer whose driver has no faster flavour.
- levels: the engine's own run (eq_engine-signoff-4) says FAIL, on its one slew pin.
- ir: the check passed (VDD 0.62%, VSS 0.77%), but the engines counted at 0 mW in it: the two sign-offs ran side
  by side, and the top's power step ran before the engine's report existed, so these figures cover the spine's
  own cells only. The top's power and IR were run again once the engine's report was in:
  ``signoff run signoff/leshan_eq.toml --only power,ir`` (leshan_eq-ir-3)::

      note: each eq_engine counts with the 21.07 mW of its own run
      drop/VDD 0.88029 % (at most 1.8), 6.16 mV at u_engine2 (171.504, 163.125)
      drop/VSS 1.019 % (at most 1.8), 7.13 mV at clkbuf_5_4_0_clk_regs (245.322, 39.96)
      figures: power_mw=183.93

  Against leshan_eq-signoff-1 (VDD 1.92%, VSS 3.26%), the bottom row's unfed rail is gone and the spine's M5 straps
  are twice as dense; the worst VSS point is now a clock buffer in the spine's middle, not the bottom row. With the
  engine's 0.27%, the two levels add to 1.29% against 2.4% (check-targets-2). The maps before and after are in
  doc/ir, named with their runs.

Own checks
----------

Four-state reset simulation PASS; scan shift through the 4 engine and 37 top chains of the final netlists PASS;
check-targets-2 (``scripts/check_targets.py`` with the top's IR from leshan_eq-ir-3) passes all 13 targets:
utilization 53.5%, channels 10.37 um, SLVT 1.4% (engine), 4.2% (top), 1.6% (all levels), the virus 1.27 times the
workload (power-virus-3), IR as above, spine 1,415 routed wires of 2,563.

Flat timing
-----------

``make check-flat FLAT_ENGINE=build/signoff/eq_engine FLAT_TOP=build/signoff/leshan_eq`` on the final netlists and
signoff's parasitics of eq_engine-signoff-4 and leshan_eq-signoff-3 (run check-flat-2)::

    flat func SS: setup -0.034 ns, hold -0.002 ns FAIL
    flat func FF: setup 0.246 ns, hold -0.009 ns FAIL
    flat shift SS: setup 0.259 ns, hold -0.002 ns FAIL
    flat shift FF: setup 0.583 ns, hold -0.009 ns FAIL
    flat bist SS: setup -0.034 ns, hold -0.002 ns FAIL
    flat bist FF: setup 0.246 ns, hold -0.009 ns FAIL

The worst setup path (func SS) runs from ``u_adapt.half[0].far_coef[2]`` through the top's ``place6325``
(``BUFx4``) into u_engine7's tap bank; 653 ps lie between that buffer's output and the output of the engine's first
buffer (``u_engine7/hold6844``), and the path misses by 33.9 ps. The top's own sign-off, on the engine's views,
meets it. The worst hold path (FF) runs from ``u_dist.half[1].near_data[380]`` into
``u_engine4/u_in_buf.beat_data[380]``: the launching flop is clocked at 330 ps and the engine's register at 396 ps,
and 86 ps of the engine's branch lie between the top's leaf buffer and u_engine4's pin buffer, a wire that the
balance after the clock tree saw on estimated parasitics. The misses in check-flat-1 were -8 ps (setup) and -14 ps
(hold); neither path is traced to its end here.
