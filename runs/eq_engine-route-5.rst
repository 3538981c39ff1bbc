eq_engine route 5: slew and capacitance margins in the repairs
==============================================================

eq_engine-route-4 left 23 pins over the 320 ps slew limit at SS on two nets, the worst an 87-load net driven by a
``BUFx10`` already at the fastest flavour. The repairs had met the limit on the estimated wires, and the ECO's
swaps could not reach the driver. This run gives the engine's repairs the top's 20% slew and capacitance margins
(commit 6864dbe) and is otherwise the flow of route-4, from synthesis, on 6 threads in a build folder of its own
(it was moved into build/eq_engine when done, while the top was routed against a copy of route-4's views, whose
LEF is the same byte for byte).

.. code-block:: text

   stage                   slow setup WNS   fast hold WNS   notes
   placement                                                5 slew violations repaired (9 buffers)
   clock tree              +33.2 ps         +3.4 ps         2,558 hold buffers
   global route            +30.8 ps                         no overflow, M3 at 60.3%; 6 slew violations, 136 hold buffers
   detailed route                                           14,032, 2,778, 2,268, 69, 14, 13, 13, 0 markers
   routed, extracted       -15.8 ps         -1.2 ps
   after the ECO           +15.7 ps         +0.5 ps         24 swaps (20 setup, 1 slew, 3 hold); 1 pin at 320.36 ps

Detailed routing took 1 hour 40 minutes, against 51 minutes in route-4, because the machine also ran the top's
detailed route and a CI rehearsal; the result does not depend on the load at a fixed thread count.

The slew repair at the routed database left one pin 0.36 ps over the limit (``_49814_/B``), whose driver has no
faster flavour. The sign-off of this database is eq_engine-signoff-4 in the run table.

Sign-off
--------

``signoff run signoff/eq_engine.toml -j 6 --record`` (eq_engine-signoff-4), run beside the top's sign-off::

    SIGNOFF FAIL eq_engine (not signed off): 28 passed; failed: electrical
    fail slew/func/FF: 1 pins over; worst _49814_/B 0.3204 ns (at most 0.32)
    figures: ... setup_slack_ns=0.015703 hold_slack_ns=0.000524 power_mw=21.073 die_area_um2=11903

Every other group passed, among them slack (setup +15.7 ps, hold +0.5 ps), routing (0 markers), drc, lvs, ir
(VDD 0.27%, VSS 0.26% against 0.6%, at the new virus's load), gatesim (22 of 22), coverage, mutants, goals (die
area) and faults (the floorplan check with the SRAM gap). The one slew pin is listed in signoff/pending; the
cure is a larger driver, which needs a new placement and route.
