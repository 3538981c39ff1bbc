leshan_eq-probe-3: why the top's slew and hold ECO stopped on ERROR DRT-1231
==========================================================================

Run on 2026-12-21 (commit 01a92ec's flow, then 009d1a5's probes) in a scratch clone with a copy of
make-signoff-3's top build (runs/make-signoff-3.rst) and its engine views. make-signoff-3 stopped in the third
iteration of the slew and hold ECO's detailed route::

    [ERROR DRT-1231] Pin u_adapt.sum_selected\[26\]$_DFF_P_/SE does not have access point
    Error: eco_size.tcl, 378 DRT-1231

What was run
------------

1. flow/scripts/eco_size.tcl of 01a92ec on make-signoff-3's swap ECO database (5_route.odb, as eco.tcl wrote
   it), changed only to write the legalised database before its detailed route (5_5_legal.odb) and to stop the
   route after two iterations. The stage asked for the same 16 cells as make-signoff-3 (log lines equal). The
   route was stopped by hand in its second iteration once the database below had been read; it gave no DRC
   report.
2. An OpenROAD session on 5_5_legal.odb: the flop's cell, its SE pin's shapes, the router's pin access
   (``pin_access`` with signal layers M2 to M7) and the preferred access point of the pin, and the points of
   net8623's wire (the net on SE) within 0.6 um of the cell.

What it showed
--------------

- The flop is an SDFHx1_ASAP7_75t_L at (239.328, 8.640) um, orientation R0, not moved by the stage. Its SE pin
  is an M2 bar from x = 239.539 to 240.557 um (y 8.676 to 8.694 um) with M1 shapes under both ends.
- The pin's preferred access point is on M1 at (239.553, 8.685) um, at the bar's left end.
- net8623's wire (35 loads, driven by place8629) meets the bar at its right end: an M2 segment runs from
  (240.957, 8.685) to (240.540, 8.685) um, and a stub from (240.525, 8.685) to (240.540, 8.685) um. x = 240.540 um
  is a line of the router's grid of 0.57 um (GCELLGRID X 0 DO 951 STEP 570: 422 x 0.570 um), where the router's
  boxes have their edges.
- In its search-and-repair iterations, the router takes into a box every pin that one of the net's wire ends in
  the box touches, and keeps only the pin's access points inside the box; it stops with DRT-1231 when none is
  left (FlexDRWorker's initNet_term_helper in the router's source). A box whose left edge lies at x = 240.540 um
  holds the wire's end on the bar and none of the pin's access points, which lie at its left end. The first two
  iterations' boxes do not split the pin there; make-signoff-3's third did.
- The ECO's route reaches its third iteration as a rule: its first two left 253 and 114 markers in
  make-signoff-3 (216 after the first in this session's rerun of the stage with the changes of 009d1a5), and
  make-signoff-2's needed five (225, 116, 116, 4, 0). So any wire of the main route that meets a pin away from
  its access points, at a line where a later iteration puts a box edge, can stop the ECO's route.

What it left open
-----------------

- How many pins of the routed top are exposed is not known. A count over the swap ECO's database (an OpenROAD
  Python session on 5_4_eco.odb, with the access points that the database holds) found 12,859 pins with an M2
  bar and a wire, and 2,875 of them (on 831 nets) whose wire points on the bar and preferred access point lie on
  two sides of a line of the 0.57 um grid. That is an upper bound: the router keeps every access point of a pin,
  not only the preferred one, and the Python interface gave no way to read the others.
- Why the ECO's first iteration leaves some 200 markers, 42 of them M1 spacing, on a database whose own route
  ended at 0 markers, is not found: the same 42 M1 markers appear with the cells of make-signoff-3 and with those
  of 009d1a5, so they do not come from where the ECO's cells stand.

The stage's answer (commit 009d1a5): where its route stops on DRT-1231, it runs once more from the same
database with the nets of the pins named in the error routed again from their guides, so that they meet their
pins at access points; a second stop ends the build.
