make-signoff-5: make signoff from a clean checkout of 25fad31
============================================================

``make signoff NUM_CORES=12`` in a fresh clone of commit 25fad31 (HEAD at the start), build/ a link to an empty
cache folder on a machine whose cache held no earlier build, started 2026-12-22 14:13 UTC. The flow is
make-signoff-4's (009d1a5) with one change: the slew and hold ECO may run its detailed route a third time on
``ERROR DRT-1231`` (a8059c8). Nothing else ran beside it until the top's route had ended.

Its parts have names of their own in the run table: eq_engine-route-9 and leshan_eq-route-8 (the builds),
eq_engine-signoff-10 and leshan_eq-signoff-11 (the sign-offs inside the run). Beside the run's sign-offs ran
eq_engine-signoff-9 (``signoff run`` on the engine build at -j 3, as soon as the engine's views were written) and
check-flat-8 (the six flat sessions on the engine parasitics of eq_engine-signoff-9 and the top's of
``signoff run --only parasitics`` at -j 3), so that the verdicts stand before the session's end.

Builds
------

Both levels repeat make-signoff-4's figures at every stage that was compared (the flow is deterministic at a
fixed thread count; make-signoff-4's top ran its route at 12 threads, as here)::

   stage                      eq_engine (route-9)                leshan_eq (route-8)
   started                    14:13                              15:18
   synthesis to clock tree    6 min                              4 min; 15 slew misses, 25 buffers at
                                                                 placement; 2,922 hold buffers at the tree
   global route               2 min, no overflow                 6 min, no overflow; 412 hold buffers
   detailed route             33 min: 14,032, 2,778, 2,268,      28 min: 9,269, 1,589, 936, 27, 2, 2, 0
                              69, 14, 13, 13, 0
   ECO swaps                  24 (20 setup, 1 slew, 3 hold);     5 (1 slew, 4 hold); slow setup +71.2 ps,
                              slow setup +15.7 ps, fast hold     fast hold -5.7 ps on the flow's extraction
                              +0.5 ps
   slew and hold ECO          1 repeater (eco_repeater_08999),   57 delay cells; first route 256, 140, then
                              20 min                             ERROR DRT-1231 on the D pin of
                                                                 u_dist.half[1].near_data[365]; second
                                                                 route 259, 140, 139, 0; 28 min in all
   level done                 15:18 (views written)              16:41

The top's ECO stopped once on ``ERROR DRT-1231``, on the same pin as in make-signoff-4, and passed at its
second attempt; the third attempt that a8059c8 allows was not needed, so it is still unexercised by a build.

eq_engine-signoff-9: the engine, beside the top's build
-------------------------------------------------------

``signoff run signoff/eq_engine.toml -j 3`` in the run's clone, on the engine build, from 15:25 UTC::

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_symbols_per_cycle=53.125 synth_cells=32404 die_area_um2=11903 core_area_um2=11615
             cell_area_um2=5093.7 wire_length_um=2.4335e+05 power_mw=21.073 period_ns=1 setup_slack_ns=0.015484
             hold_slack_ns=0.00063 timed_endpoints=32115 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS eq_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Run's sign-offs and checks
--------------------------

(In progress at this commit: the run's engine sign-off started at 16:41 UTC.)
