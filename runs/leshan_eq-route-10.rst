leshan_eq route 10: the top of release 1.2's flow, routed and judged, and the view reading it lacked
=====================================================================================================

The first whole top build of release 1.2's flow, a working build and not a release run: commit ebae17c (the
delivered engine views, derate 1.0 on them, leshan_eq-cts-10's clock step, the scan chains by leaf, the ECO's 4 ps
hold aim), against the engine of eq_engine-route-11 and its views eq_engine-views-1. ``make top-finish
NUM_CORES=10`` ran from synthesis to GDS, 07:37 to 08:42 UTC. Then, beside each other: ``signoff run
signoff/leshan_eq.toml -j 8`` (leshan_eq-signoff-13), and on an extraction of its own (``signoff run --only
parasitics`` into build/checks/so-top) ``make check-flat``, ``make check-pair`` and ``make -j 4 check-boundary``
(checks-11). Power, four-state, scan and targets were not run on it.

Build
-----

::

    [INFO FLW-0969] root delay of 12 buffers of 23.6 ps, ungated registers at 577.9 ps and engines at 511.2 ps at SS, -3 buffers
    [INFO FLW-0965] 9 delay buffers ahead of the engines' pin buffers
    [INFO FLW-0937] scan links across leaves 2286 before, 442 after; ... 196 scan-only buffers removed
    [INFO RSZ-0032] Inserted 1602 hold buffers.          (4_1_cts.log)
    [INFO FLW-0960] fast: setup 385.4 ps, tns 0.0 ps, hold 6.1 ps
    [INFO RSZ-0032] Inserted 268 hold buffers.           (5_1_grt.log)
    detailed route: 9,198, 1,543, 941, 31, 2, 2, 0 markers
    [INFO FLW-0998] eco hold: 46 delay cells; setup 89.5 ps, hold 4.04 ps (new nets without parasitics)
    ECO route: 216, 142, 125, 0 markers, no ERROR DRT-1231

The ECO's route passed at its first attempt, so this build did not need the DRT-1231 retry.

What was judged
---------------

``signoff run`` gives SIGNOFF FAIL on two groups, slack and record (29 passed; DRC, LVS, routing, IR 0.97%,
electrical, clocks and levels pass). Record: cell area 3,064.0 um2 against 2,960.2 recorded (release 1.1's top).
Slack (51 of 54 items): hold at FF in every mode, ``u_engine4/acc_rd_data[17]`` to
``u_adapt.half[1].near_data[0][17]``, -9.24 ps, 21 of 12,336 endpoints, every one an engine output into u_adapt.
check-pair reads the same -9.2 ps in func, shift and bist at FF and passes at SS (setup +89.4 ps, hold +10.0 ps).
Flat timing reads hold -9 ps at FF in all three modes and passes at SS (func setup +16 ps, hold +10 ps).
check-boundary fails: the top's analysis and flat timing differ by up to 4.24 ps on register rows
(``u_engine5/acc_rd_data`` setup at FF, with 747 ps of slack), and port rows by up to 3.53 ps.

Cause. The top's configuration set PLATFORM_TCL to flow/leshan_eq/engine_views.tcl, the hook that reads each
engine view's early twin, but the platform's config.mk, which ORFS reads after the design's, sets PLATFORM_TCL
again; the stage logs source liberty_suppressions.tcl and never the hook. Every flow stage of the top therefore
read the late view for both analyses. In a session loaded as the flow loads it, u_engine4's clock-to-output at FF
reads 229.6 ps on the path above, against 199.9 ps with the early view, and its hold slack +20.5 ps against -9.24
ps, so the repairs and the ECO never saw these paths (the census finds one buffer on engine outputs, against 304
in release 1.1). The trials leshan_eq-cts-6 to -13 were made with the same configuration, so their engine-output
figures rest on the late view too. Sign-off, check-pair and flat timing read the early view and agree.

Fix (d2afe34): ``override export PLATFORM_TCL`` in flow/leshan_eq/config.mk; the stage logs now source the hook.

leshan_eq-cts-14: the fix at the clock tree and global route
-------------------------------------------------------------

On a copy of this build's placement with the fix and leshan_eq-cts-13's delay cells (HEAD's flow at d2afe34), at 4
threads::

    source /work/main/flow/leshan_eq/engine_views.tcl       (4_1_cts.log)
    [INFO RSZ-0032] Inserted 571 hold buffers.
    [INFO FLW-0960] fast: setup 385.4 ps, tns 0.0 ps, hold 5.5 ps
    [INFO RSZ-0032] Inserted 265 hold buffers.               (5_1_grt.log)

scripts/hold_census.tcl on its 5_1_grt.odb: 836 hold cells, ADC inputs 573, engine outputs into top registers 93
(the paths that route-10 left short), top scan links 103, top register to register 59, engine scan inputs 6, scan_en
1, broadcast 1. Nothing of it was routed.

Figures
-------

=============================================  =====================  ===================================
figure                                         release 1.1            this build
                                               (leshan_eq-route-9)    (leshan_eq-route-10)
=============================================  =====================  ===================================
hold buffers, clock tree + global route        2,922 + 412 = 3,334    1,602 + 268 = 1,870 (cts-14: 836)
ECO delay cells                                57                     46
root delay, port to the register branch,       281.9 / 167.7 ps       232.7 / 135.8 ps (9 BUFx12)
late, no derates, SS / FF                      (12 BUFx12)
top registers' skew, no derates, SS / FF       124.1 / 72.6 ps        57.8 / 47.6 ps
hold at FF, sign-off                           +2.37 ps               -9.24 ps (view reading, above)
setup at SS, sign-off                          +70.5 ps               +89.4 ps
placed cells                                   19,963                 19,430
standard-cell area                             2,960.1 um2            3,064.0 um2
power at the virus load, TT                    184.1 mW               184.7 mW
clock skew, clock slew at TT, port skew        123.0, 27.5, 8.3 ps    57.1, 28.9, 23.2 ps
(sign-off)
DRT-1231 retry                                 needed once            not needed
=============================================  =====================  ===================================

The skew and root figures without derates are scripts/clock_census.tcl on the final database with the extraction
of checks-11. The cell area rose by 104 um2 with 1,464 fewer hold buffers, and the power by 0.6 mW. Summed by instance name
on both final databases (a session not kept as a script), the placement's repair buffers (``place*``) went from
220.9 to 487.9 um2, the hold buffers from 243.2 to 136.4 um2 and the wire repeaters from 91.0 to 55.5 um2; flops,
inputs, outputs and clock cells are within 7 um2. The delivered views give each engine input its net's
capacitance and each output its own drive and capacitance limit, where the flow views gave neither, which is the
likely reason for the placement's new buffers; the nets they sit on were not read.
