make-signoff-4: make signoff from a clean checkout of 009d1a5
=============================================================

``make signoff NUM_CORES=8`` in a fresh clone of commit 009d1a5, build/ a link to an empty cache folder, started
2026-12-21 20:09 UTC beside leshan_eq-eco-4 (6 threads) and its sign-off. The flow differs from make-signoff-3's
(7924160) only in the slew and hold ECO stage (its second attempt on ERROR DRT-1231, and its requests at the pins
and outside the macros).

The session ended while the top was in its detailed route (started 00:12 UTC), which ended the run. On
2026-12-22 at 01:08 UTC the same command was started again in the same clone and build folder with
``NUM_CORES=12``; the stamps kept every stage that had ended (the engine to its views, the top to its clock tree),
and the top's route began again from its global route. The top's route and ECO therefore ran at 12 threads, the
engine's at 8. Beside the second part ran leshan_eq-route-7 (6 threads) from 01:12 UTC.

Verdicts
--------

- eq_engine: **SIGNOFF PASS eq_engine** (30 passed; not applicable: frozen, antenna, rebuilt, levels). Setup
  +15.5 ps, hold +0.63 ps, 32,404 cells synthesized, 11,903 um2, 21.07 mW: the figures of eq_engine-route-7
  (make-signoff-2), as the engine's flow has not changed since.
- leshan_eq: **SIGNOFF FAIL leshan_eq** (30 passed; failed: record; not applicable: frozen, antenna, rebuilt).
  Only the record fails, on two figures that moved since leshan_eq-signoff-6 wrote it::

      FAIL  record       14 of 16 items passed, 0 s
              fail cell_area_um2: 2960.1, recorded as 2890.5 (within 57.8)
              fail setup_slack_ns: 0.070543, recorded as 0.11078 (within 0.02)

  Routing (0 markers), DRC, LVS, IR (0.97%), electrical, clocks (clock slew 27.5 ps), levels and every slack
  pass: setup +70.5 ps (func and bist at SS), hold +2.37 ps at FF (+16.1 ps at SS), 184.1 mW, 19,963 cells
  placed, 2,960.1 um2 of cells.
- The checks that followed in the run: check-fourstate PASS, check-scan PASS (4 engine and 37 top chains),
  power-activity PASS (virus against workload: block 1.275, one engine 1.214), check-targets PASS (0 of 13
  fail). Its check-flat was stopped by a command given beside it (a ``pkill`` meant for leshan_eq-route-7's
  flat sessions matched this one's too) after func SS had passed, so the run ended with exit 2; check-flat-6
  ran the six sessions again on these builds (below).

Why the record moved
--------------------

- Cell area +2.4%: the top's hold repairs after 39dfe92, which refers the core chains' scan inputs 50 ps earlier
  in the flow: 2,922 hold buffers at the clock tree and 412 after global route (make-signoff-3: 2,124 and 432),
  and 57 delay cells in the slew and hold ECO (make-signoff-3's first attempt: 14).
- Setup +70.5 ps, was +110.8 ps: the worst path is inside u_adapt (``u_adapt.sum_selected[0]`` through the
  adder to ``u_adapt.field_sum[6].value[29]``), launched through the top's register tree behind twelve delay
  buffers (615 ps at SS) and captured behind the field's clock gate (462 ps): the clock tree, which differs with
  the placement that the new hold buffers give, puts 153 ps of skew against this path. The flow read the same
  +71.2 ps before and after its ECO.

Neither is a miss against a limit; the record asks for a run with ``--record`` after a change that moves the
figures. That is left for the build that the next flat-timing attempt makes (the top's figures move again with
each attempt), so make-signoff-4's top stays SIGNOFF FAIL on its record.

Builds
------

.. code-block:: text

   stage                      eq_engine                          leshan_eq
   synthesis                  32,404 cells                       12,508 cells
   placement repair           (as route-7)                       15 slew misses, 25 buffers
   clock tree                 (as route-7)                       2,922 hold buffers (make-signoff-3: 2,124)
   global route               no overflow                        no overflow; 412 hold buffers (432)
   detailed route             398 ... 0 in the ECO (below);      60 min at 12 threads: 9,269, 1,589, 936,
                              main route as route-7              27, 2, 2, 0
   ECO swaps                  (as route-7)                       5 (1 slew, 4 hold); slow setup +71.2 ps,
                                                                 fast hold -5.7 ps on the flow's extraction
   slew and hold ECO          1 repeater; route 398, 344, 344,   57 delay cells; first route 256, 140, then
                              2, 0 at the first attempt          ERROR DRT-1231 on the D pin of
                                                                 u_dist.half[1].near_data[365]; second
                                                                 route 259, 140, 139, 0
   level done                 2026-12-21 23:51                   2026-12-22 03:57

check-flat-6: flat timing on these builds
-----------------------------------------

The six sessions of make check-flat, run again by the same command lines on make-signoff-4's sign-off folders
(two corners side by side at 2 threads each; excerpt in runs/check-flat-7.txt)::

    flat shift FF: setup 0.561 ns, hold 0.001 ns PASS
    flat func FF: setup 0.307 ns, hold 0.001 ns PASS
    flat bist FF: setup 0.307 ns, hold 0.001 ns PASS
    flat shift SS: setup 0.223 ns, hold 0.023 ns PASS
    flat func SS: setup 0.015 ns, hold 0.015 ns PASS
    flat bist SS: setup 0.015 ns, hold 0.015 ns PASS

A probe at shift FF (the sessions' script up to its constraints, then ``report_checks -path_delay min`` from the
ADC ports) puts the ADC inputs' worst hold at +0.61 ps (``u_dist.in_data[379]``), +0.77 ps and +0.98 ps: the
class that missed by 1.65 ps on make-signoff-3's top passes here by less than a picosecond.

What was read, and what was not
-------------------------------

- Read: both sign-off logs and report.json, the top's worst setup path (func SS), the top's route and ECO logs,
  the checks' output in the run's log.
- Not read: the DRC windows one by one; the engine's logs beyond its ECO (its figures repeat route-7's).
- Not made in the run: a ``--record`` run (leshan_eq-record-2 followed it), a release run.

Report excerpts (the top's worst setup path, its global route congestion, both levels' IR drop) are in
runs/make-signoff-4-excerpts.txt; the layout pictures and per-rail IR maps of this run are in doc/ and doc/ir/
