spine-count-1: the spine's worst cut counted from the routed top
================================================================

The routed top of leshan_eq-route-2 failed the project's spine count (1,635 nets against 1,533 wires) although
its global route had no overflow. The count was rerun on that run's databases (6_final.odb and 3_place.odb, read
only) with the two checks as changed here::

    TOP_DB=.../leshan_eq-route-2/6_final.odb openroad -exit -no_init scripts/check_top_floorplan.tcl
    TOP_RESULTS=.../leshan_eq-route-2 ENGINE_RESULTS=.../eq_engine-route-3 CHECKS_DIR=<scratch> \
        ENGINE_SIGNOFF=build/signoff/eq_engine TOP_SIGNOFF=build/signoff/leshan_eq python3 scripts/check_targets.py

Cause
-----

The capacity counted the free tracks of M4 and M6 only, three quarters of 1,203 + 842. Signal routing starts at
M2, which is horizontal in ASAP7 like M4 and M6, and the global router gives it capacity across every vertical cut
(the run's global-route log lists M2 as horizontal with 1,476,241 of 2,043,295 resources after derating).
At x = 249 um the spine holds 1,497 M2 tracks, of which 206 lie under the grid's M2 rails, so the old figure left
out 968 wires of capacity. The routed database shows the router using them: 547 of the 1,724 wires at that cut are
on M2. The vertical layers M3, M5 and M7 carry no wire across either cut, and M8 and M9 carry only the grid.

The wires were also taken from the nets' pin spans, which is only an estimate once the database is routed.

Fix
---

``scripts/check_top_floorplan.tcl`` now reads the routing layers (MIN_ROUTING_LAYER in flow/common.mk,
MAX_ROUTING_LAYER in the top's config.mk) and the global router's layer adjustment (0.25, from the platform's
fastroute.tcl). At a cut, each horizontal layer between them contributes its tracks in the spine less those that
a grid shape covers there, times 0.75. A vertical layer contributes nothing, because the global router never routes
it across the cut. On a routed database the check counts every segment that runs east-west in the spine, on any
layer, and judges the most crowded cut and the cut where the pin spans peak. It prints the wires, nets, tracks
and capacity of each layer. ``scripts/check_targets.py`` judges the final database by these routed wires and the
placed database by pin spans, and takes the build folders from TOP_RESULTS, ENGINE_RESULTS, ENGINE_REPORTS and
CHECKS_DIR when they are set.

Results
-------

.. code-block:: text

   pass: spine cut at x = 249 um: 1724 routed wires of 1642 nets, 1635 by pin span; capacity 2501 wires (3336 free tracks on M2 M4 M6, layer adjustment 0.25)
   pass: worst routed spine cut at x = 256 um: 1732 routed wires of 1571 nets; capacity 2501 wires (3336 free tracks on M2 M4 M6, layer adjustment 0.25)

======  ==================  =================  ======  ===========  ========  ==================  =================
layer   x = 249 um wires    nets               tracks  under grid   capacity  x = 256 um wires    nets
======  ==================  =================  ======  ===========  ========  ==================  =================
M2      547                 507                1,497   206          968       492                 414
M3      0                   0                  -       -            0         0                   0
M4      667                 657                1,203   0            902       798                 769
M5      0                   0                  -       -            0         0                   0
M6      510                 504                902     60           631       442                 437
M7      0                   0                  -       -            0         0                   0
total   1,724               1,642 (distinct)   3,602   266          2,501     1,732               1,571 (distinct)
======  ==================  =================  ======  ===========  ========  ==================  =================

M3, M5 and M7 are vertical and have no capacity across a cut. The grid covers the same tracks at both cuts. A
count of the routed segments from 6_final.def, by a separate parse of its path points, gives the same figures at
x = 249 um within one wire (509 on M6).

==========================  =======================  ==========  =========================================
database                    wires at the worst cut   capacity    verdict
==========================  =======================  ==========  =========================================
3_place.odb, before         1,491 nets (pin span)    1,533       pass
6_final.odb, before         1,635 nets (pin span)    1,533       FAIL
3_place.odb, after          1,491 nets (pin span)    2,501       pass
6_final.odb, after          1,732 routed wires       2,501       pass, 69% of the capacity
==========================  =======================  ==========  =========================================

The worst cut uses 69% of its capacity and 52% of the free tracks, so the spine does not need to grow. The three
layers give about 43 wires per micron of spine height, and 1,732 wires would fit in about 40 um. Each layer
also stays within its own share: M4 at x = 256 um is the fullest with 798 of 902.

Failing inputs
--------------

With ``TOP_LAYER_ADJUSTMENT=0.5`` the capacity falls to 1,667 and both cuts fail (1,724 and 1,732 wires). With
FLOW_HOME on an empty folder the check finds no fastroute.tcl, prints ``FAIL: no .../fastroute.tcl for the global
router's layer adjustment`` and the spine targets fail. An empty TOP_RESULTS gives ``spine wires ... FAIL missing a
placed top``, and a missing TOP_DB stops the floorplan check with ORD-0007 and exit status 1.

Not checked
-----------

The other targets of check-targets were run with the same overrides and are not judged here. The engine's
utilization failed for want of its floorplan database in the snapshot. The global router's own usage map across the
spine was not read, and ``flow/leshan_eq/outline.tcl`` still sizes the spine from M4 and M6 alone.
