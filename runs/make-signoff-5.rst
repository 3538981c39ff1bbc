make-signoff-5: make signoff from a clean checkout of 25fad31
============================================================

``make signoff NUM_CORES=12`` in a fresh clone of commit 25fad31 (HEAD at the start), build/ a link to an empty
cache folder on a machine whose cache held no earlier build, started 2026-12-22 14:13:35 UTC and ended at 17:55:50
with exit 0, after 222 minutes, in one piece (no restart). The flow is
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

Verdicts of the run
-------------------

The run's sign-offs (``signoff run`` at -j 12, each level after the other) and ``make checks`` on the same builds,
as its log printed them::

    SIGNOFF PASS eq_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS leshan_eq: 31 passed; not applicable: frozen, antenna, rebuilt
    check-fourstate PASS
    check-scan engine PASS: 4 chains shift a random pattern; test_mode held
    check-scan top PASS: 37 chains shift a random pattern; test_mode held
    virus block: 176.994 mW against 138.775 mW, ratio 1.275 PASS (at least 1.2)
    virus engine: 18.028 mW against 14.844 mW, ratio 1.214 PASS (at least 1.2)
    check-targets PASS: 0 of 13 targets fail
    flat func SS: setup 0.015 ns, hold 0.015 ns PASS
    flat func FF: setup 0.307 ns, hold 0.001 ns PASS
    flat shift SS: setup 0.223 ns, hold 0.023 ns PASS
    flat shift FF: setup 0.561 ns, hold 0.001 ns PASS
    flat bist SS: setup 0.015 ns, hold 0.015 ns PASS
    flat bist FF: setup 0.307 ns, hold 0.001 ns PASS

Both levels compared the lock (``PASS lock 2 of 2``) and their record (engine 15 of 15, top 16 of 16: the record
that leshan_eq-record-2 renewed from make-signoff-4's top). The figures::

    eq_engine: synth_cells=32404 die_area_um2=11903 cell_area_um2=5093.7 power_mw=21.073
               setup_slack_ns=0.015484 hold_slack_ns=0.00063
    leshan_eq: synth_cells=12508 die_area_um2=1.472e+05 cell_area_um2=2960.1 power_mw=184.12
               setup_slack_ns=0.070543 hold_slack_ns=0.002366 timed_endpoints=37555 excepted_endpoints=834

DRC took 484 s at the engine and 1,665 s at the top. check-targets: utilization 53.5%, channels 10.37 um, SLVT
1.4% / 3.9% / 1.5% of all levels, IR 0.27% (engine), 0.97% (top), 1.24% (levels added), spine 1,397 wires at
x = 241 um against 2,563. Every figure equals make-signoff-4's (leshan_eq-signoff-10 after the record's renewal).

This is the first ``make signoff`` whose own verdicts are SIGNOFF PASS at both levels, with every project check
passing, from a clean checkout and in one run.

check-flat-8: flat timing beside the run
----------------------------------------

The six sessions of scripts/check_flat.tcl at 3 threads each, one after the other, on the engine parasitics of
eq_engine-signoff-9 and the top's of ``signoff run signoff/leshan_eq.toml -j 3 --only parasitics``, started at
17:05 UTC while the run signed off. They printed the same six lines as the run's own check-flat above.

What was read, and what was not
-------------------------------

- Read: the run's log (every verdict and figure line above, the notes of the top's sign-off), both levels' ECO
  logs and detailed-route marker counts, the stage log times.
- Drawn: ``make pictures`` in the run's clone after it ended (18:05 UTC) gave all three pictures
  (doc/leshan_eq_place.png, doc/eq_engine_route.png, doc/leshan_eq_route.png) byte for byte equal to the committed
  ones from make-signoff-4, so they stand for this run too.
- Not read: the DRC windows, the worst paths (the figures equal make-signoff-4's, whose excerpts are in
  runs/make-signoff-4-excerpts.txt).
- Not made: a release run (``--release``) and ``make handoff`` on these builds.
- Still thin: flat hold at FF is +1 ps on all three modes; make-signoff-4's probe put the ADC inputs at +0.61 ps
  on the same build figures. No fourth attempt was built.
