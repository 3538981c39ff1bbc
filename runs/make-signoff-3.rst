make-signoff-3: make signoff from a clean checkout of 7924160, stopped by the top's slew and hold ECO
====================================================================================================

``make signoff NUM_CORES=12`` in a fresh clone of commit 7924160 under the project's usual folder, with build/ a
link to an empty cache folder, started 2026-12-21 13:24 UTC. HEAD's flow against make-signoff-2's (4c59d9e): the
top's SDC refers the core chains' scan inputs 50 ps earlier for hold in the flow only (commit 39dfe92, an attempt
on the flat timing miss of check-flat-4), and the engine's readout bench runs as the engine's extra bench. Beside
it ran ci-rehearsal-9 under ``nice`` (13:24 to 14:01) and, after the engine's build, eq_engine-release-3.

It ended at 18:24 with exit 2: the top's slew and hold ECO stage (flow/scripts/eco_size.tcl) stopped in its
detailed route of the changed nets, so neither level's sign-off inside the run and none of the checks ran. Its
parts in the run table: eq_engine-route-8 (the engine's build, complete), leshan_eq-route-6 (the top's build,
stopped), eq_engine-release-3 (the engine's sign-off at the release bars on eq_engine-route-8), checks-6 (the two
checks that the engine's build and the RTL allow).

Builds
------

.. code-block:: text

   stage                      eq_engine (route-8)                leshan_eq (route-6)
   synthesis                  32,404 cells                       (as route-5)
   placement repair           (as route-7)                       19 slew misses, 27 buffers
   clock tree                 (as route-7)                       2,124 hold buffers (route-5: 2,117)
   global route               no overflow                        no overflow; 448 buffers on 279 nets for slew
                                                                 (406 on 257), 432 hold buffers (416)
   detailed route             100 min: 14,032, 2,778, 2,268,     57 min: 9,497, 1,517, 1,002, 53, 4, 4, 0
                              69, 14, 13, 13, 0                  (route-5: 30 min)
   ECO swaps                  (as route-7)                       3 (1 slew, 2 hold); slow setup +110.6 ps,
                                                                 fast hold -6.1 ps on the flow's extraction
   slew and hold ECO          1 repeater, as route-7; 0 markers  1 repeater, 14 delay cells; detailed route
                                                                 253, 114, then ERROR DRT-1231 (below)
   level done                 16:25                              stopped 18:24

The engine's build gives route-7's figures at every stage that the two records share (cell count, area, slacks,
the ECO's lines), as the flow is deterministic; its detailed route took 100 minutes against 45 in make-signoff-2,
with ci-rehearsal-9 beside it for its first 37 minutes and different marker counts in its iterations.

The top's swap ECO left fast hold at -6.1 ps on two scan inputs' SI pins, which are measured in the flow against
the reference 50 ps earlier (the new SDC lines), and the slew and hold ECO gave them delay cells::

    [INFO FLW-0992] eco hold pass 0: 12 endpoints under 3.0 ps, hold -6.07 ps
    [INFO FLW-0997] eco hold: u_adapt.epoch_sum[220]$_SDFF_PP0_/SI at -6.07 ps (setup 478.3 ps) gets eco_hold_011756 BUFx2_ASAP7_75t_R on net8606 at (233.7, 12.3)
    [INFO FLW-0997] eco hold: u_adapt.half[0].far_threshold[7]$_DFF_P_/SI at -5.40 ps (setup 445.8 ps) gets eco_hold_111757 BUFx2_ASAP7_75t_R on net9638 at (145.8, 39.0)
    [INFO FLW-0997] eco hold: u_engine0/scan_in[0] at 2.62 ps (setup 446.1 ps) gets eco_hold_811764 BUFx2_ASAP7_75t_R on net408 at (38.4, 165.1)
    [INFO FLW-0992] eco hold pass 2: 0 endpoints under 3.0 ps, hold 3.21 ps
    [INFO FLW-0998] eco hold: 14 delay cells; setup 110.6 ps, hold 3.21 ps (new nets without parasitics)
    [INFO FLW-0985] eco size: eco_hold_811764 BUFx2_ASAP7_75t_R from 38448 165063 to 38502 56700
    [INFO FLW-0985] eco size: eco_repeater_011755 BUFx8_ASAP7_75t_L from 213138 128897 to 213138 56700
    [INFO FLW-0986] eco size: 28 nets to route again

The detailed route of those 28 nets stopped in its third iteration::

    [ERROR DRT-1231] Pin u_adapt.sum_selected\[26\]$_DFF_P_/SE does not have access point
    Error: eco_size.tcl, 378 DRT-1231

What was read, and what was not
-------------------------------

- The pin is the scan enable of an SDFHx1 flop at (239.3, 8.6) um, on net8623 (35 loads, driven by place8629).
  Read on the routed database before the stage (5_route.odb of the swap ECO): no cell that the stage added or moved
  lies within 3 um of it (the nearest delay cells are eco_hold_011756 and eco_hold_1211768, near (233.6, 12.4)),
  and the stage locks every other cell, so legalisation did not move the flop or its neighbours. The stage's own
  change therefore does not explain why the router found no access point for that pin; the cause is not found.
- leshan_eq-probe-2: ``pin_access`` of the detailed router (M2 to M7, 12 threads, 2 minutes) on that same database
  reports no standard-cell pin without an access point, of the 59,329 that it counts::

      #stdCellPinNoAp        = 0
      #stdCellPinCnt         = 59329
      #macroNoAp             = 0

  So the pin had access before the stage, and lost it within the stage's run (after its placement changes or
  inside the router's iterations); the stage's database after legalisation was not kept, so it was not probed.
- Two of the stage's cells were asked for on a macro and legalised far from the request: the repeater again 72 um
  south of its loads' centre (as in make-signoff-2), and the delay cell for ``u_engine0/scan_in[0]`` 108 um south,
  from inside u_engine0 to the spine. This is the weakness of the stage listed since make-signoff-2 (it does not
  look for a free site near the request); a delay cell far from its net adds wire to a path that had 446 ps of
  setup slack, which is harmless here, but the placement is not what the stage intends.
- The attempt on the flat timing miss (the flow's earlier hold reference on the scan inputs) is not judged: the
  top has no final database, so no sign-off and no flat timing ran on it.

Checks run on these builds
--------------------------

In the run's own clone, after the stop (checks-6):

.. code-block:: text

   check-fourstate   FOURSTATE PASS: no unknown control output after reset; 22 decision beats, 6 ring bytes out
   check-scan engine check-scan engine PASS: 4 chains shift a random pattern; test_mode held

The top's scan shift, the power virus, flat timing and the targets need the top's final netlist or its sign-off,
and did not run.

eq_engine-release-3
-------------------

``signoff run signoff/eq_engine.toml --release -j 3`` on eq_engine-route-8 in a clone of commit 0ab40eb (design,
constraints and flow of 7924160), from 16:25 to 17:16, beside the top's build::

    SIGNOFF PASS eq_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal eq_engine-signoff-7's: setup +15.5 ps (func SS), hold +0.63 ps (FF), cell area 5,093.7 um2,
35,875 cells, 21.07 mW at the virus load, IR drop 0.27%, 0 router markers, DRC 0, port skew 19.2 ps, clock slew
35.0 ps, mutants 96.7% (the release counts the design's own bench only).

Next
----

The top's slew and hold ECO must route its changed nets to zero markers on any database that it is given: a
failure of the router is to be caught in the stage and the stage run again from the swap ECO's database with the
cause removed, which needs the cause first (the router's pin access for the flop's SE pin, with and without the
stage's cells). After that, make signoff again from a clean checkout; the top takes 2 h 15 min of it.
