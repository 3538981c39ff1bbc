eq_engine route 11: the engine of release 1.2's flow, routed, signed off and given its delivered views
======================================================================================================

The first whole engine build of release 1.2's flow: the scan chains laid by leaf after the tree and a flow hold
margin of 10 ps (eq_engine-cts-4). It is a working build, not a release run. The build folder held a copy of
eq_engine-cts-4's trial folder, whose synthesis, floorplan and placement are make-signoff-6's (their stamps
matched the commit's inputs), so the flow ran from the clock tree on. The engine's inputs are those of commit
ebae17c (79286d0 started it; no engine input changed between the two).

Runs, each from the checkout's root::

    make engine-abstract NUM_CORES=8                                06:07 to 07:16 UTC
    make -j 6 NUM_CORES=6 build/handoff/eq_engine/view_check.txt    07:21 to 07:36 (eq_engine-views-1)
    signoff run signoff/eq_engine.toml -j 4 --out build/signoff/eq_engine    07:21 to 07:42 (eq_engine-signoff-12)

A first pass of the views was stopped at 07:20, since its sessions had started before commit d1812a0 (the clock
gates' Liberty mend of icg-shift-1) reached the checkout; the views above were all made after it.

Build
-----

::

    [INFO FLW-0937] scan links across leaves 3854 before, 707 after; link length 19783 um before, 12735 um after; 3 scan-only buffers removed
    [INFO RSZ-0032] Inserted 1413 hold buffers.                  (4_1_cts.log)
    [INFO FLW-0933] fast: setup 130.7 ps, tns 0.0 ps, hold 9.2 ps
    [INFO RSZ-0032] Inserted 60 hold buffers.                    (5_1_grt.log)
    detailed route: 14,665, 2,741, 1,982, 55, 12, 12, 0 markers
    [INFO FLW-0970] eco before, slow: setup 5.2 ps, tns 0.0 ps, hold 15.5 ps
    [INFO FLW-0970] eco before, fast: setup 144.3 ps, tns 0.0 ps, hold 3.8 ps
    [INFO FLW-0971] eco: 13 cells in another flavour (13 for setup, 0 for slew, 0 for hold)
    [INFO FLW-0970] eco after, slow: setup 16.2 ps, tns 0.0 ps, hold 15.5 ps
    [INFO FLW-0984] eco size: no cell changed

The slew and hold ECO changed no cell and its route did not stop on DRT-1231.

Sign-off
--------

``SIGNOFF PASS eq_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels`` (lock 3 of 3, record 15 of
15). The view check of the delivered views passes at every corner; the least safe figure is 0.8 ps optimistic
(``res_data[36]`` late clock-to-output at the probe, SS).

====================================  ========================  ========================
figure                                release 1.1               this build
                                      (eq_engine-signoff-11)    (eq_engine-signoff-12)
====================================  ========================  ========================
hold buffers, clock tree + GRT        2,558 + 136 = 2,694       1,413 + 60 = 1,473
placed cells                          35,875                    34,653
standard-cell area                    5,093.7 um2               5,004.7 um2
setup at SS                           +15.5 ps                  +16.2 ps
hold at FF                            +0.63 ps                  +3.76 ps
power at the virus load, TT           21.07 mW                  21.07 mW
clock skew (sign-off)                 not recorded              48.2 ps
clock slew at TT                      not recorded              32.0 ps
IR drop                               0.27%                     0.28%
====================================  ========================  ========================

Hold buffers of the final database by group (scripts/hold_census.tcl with signoff's FF parasitics), against
hold-census-1:

=============================================  ===========  ==========
group                                          release 1.1  this build
=============================================  ===========  ==========
scan links, Q to SI                            2,092        582
scan links mixed with register to register     105          67
inputs, broadcast                              337          456
inputs, other                                  53           84
register to register                           95           271
SRAM input pins                                9            9
scan_in to SI                                  3            4
total                                          2,694        1,473
=============================================  ===========  ==========

The 4 ps wider margin costs 150 buffers on the inputs and 176 between registers, against 1,510 fewer on the scan
links. The engine's clock tree without derates (scripts/clock_census.tcl, late analysis) spreads 50.6 ps over its
registers at SS and 31.2 ps at FF, against 44.0 and 26.8 ps in release 1.1; its mean register is 268.2 ps at SS
and 161.2 ps at FF after the clk port.

Not run on this build: flat timing with the top, check-pair and check-boundary (they need the top), the engine's
mutant and coverage runs beyond sign-off's own.
