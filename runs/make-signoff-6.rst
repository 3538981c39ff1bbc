make-signoff-6: release 1.1, make signoff from a clean checkout of 242a0d1, the release runs and the views
==========================================================================================================

``make signoff NUM_CORES=12`` in a fresh clone of commit 242a0d1 (HEAD at the start), build/ a link to an empty
cache folder on a machine whose cache held no earlier build, started 2026-12-22 22:47:11 UTC and ended at
02:43:46 (237 minutes) with exit 0, in one piece (no restart). Its design, constraints and flow are make-signoff-5's (25fad31);
242a0d1 added records and documents only. While it ran, the hand-off scripts of the release were written and tried
beside it in other folders (single-thread OpenROAD sessions on copies of its engine and top, and an engine
extraction by ``signoff run --only parasitics -j 3`` into a folder of its own); none wrote into the run's build.

After the build the clone was brought forward with build/ kept: to 4fde860 for the release runs, and to 3362af1 for
``make handoff``. Between 242a0d1 and 3362af1 only scripts/handoff_*, flow/handoff.mk, scripts/layout_picture.py,
ci.mk, tests/handoff/ and documents changed; none is an input of a build stage, and no stage ran again.

Parts in the run table: eq_engine-route-10 and leshan_eq-route-9 (the builds), eq_engine-signoff-11 and
leshan_eq-signoff-12 (the sign-offs inside the run), checks-10 with power-virus-8, check-targets-7 and
check-flat-10; after it, eq_engine-release-4, leshan_eq-release-2 (``--release``), handoff-1 (``make -j9 handoff``)
and view-check-1 (the view check on views made as release 1.0 made them).

Builds
------

Both levels repeat make-signoff-5's figures at every stage that was compared::

   stage                      eq_engine (route-10)               leshan_eq (route-9)
   started                    22:47                              00:05 (engine views written 00:03)
   detailed route             14,032, 2,778, 2,268, 69, 14, 13,  9,269, 1,589, 936, 27, 2, 2, 0
                              13, 0
   ECO swaps                  1 slew, 3 hold (hold +0.5 ps)      1 slew, 4 hold (hold -5.7 ps on the flow's
                                                                 extraction)
   slew and hold ECO          1 repeater (eco_repeater_08999)    57 delay cells; ERROR DRT-1231 on the D pin of
                                                                 u_dist.half[1].near_data[365] at the first
                                                                 attempt, passed at the second
   hold buffers                                                  2,922 at the clock tree, 412 after global route
   level done                 00:02 (final database)             01:21 (final database)

Verdicts of the run
-------------------

The run's sign-offs (``signoff run`` at -j 12, the engine 01:21 to 01:35, the top to 02:07) and ``make checks``, as
the log printed them::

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

Both levels compared the lock (``PASS lock 2 of 2``) and their record (engine 15 of 15, top 16 of 16). The
figures::

    eq_engine: synth_cells=32404 die_area_um2=11903 cell_area_um2=5093.7 power_mw=21.073
               setup_slack_ns=0.015484 hold_slack_ns=0.00063
    leshan_eq: synth_cells=12508 die_area_um2=1.472e+05 cell_area_um2=2960.1 power_mw=184.12
               setup_slack_ns=0.070543 hold_slack_ns=0.002366 timed_endpoints=37555 excepted_endpoints=834

check-targets: utilization 53.5%, channels 10.37 um, SLVT 1.4% / 3.9% / 1.5% of all levels, IR 0.27% (engine),
0.97% (top), 1.24% (levels added), spine 1,397 wires at x = 241 um against 2,563. IR at the top: 0.88% VDD (6.15 mV
at u_engine2), 0.97% VSS (6.81 mV); engine 0.27% and 0.26%. Clocks: top clock slew 27.5 ps at TT, port skew 8.3 ps
at SS; the engine's mean port register at 260.6, 194.7, 157.3 ps at SS, TT, FF. Every figure above equals
make-signoff-5's: nothing differs.

Release runs
------------

``signoff run signoff/NAME.toml --release`` in the run's clone at 4fde860, each with an output folder of its own
(build/signoff/release.NAME) so that make signoff's folders stayed as judged; the engine at -j 3 from 02:12, the top
after it at -j 4, beside make checks and make handoff::

    eq_engine-release-4 (02:14 to 02:41): SIGNOFF PASS eq_engine: 30 passed; not applicable: frozen, antenna,
                        rebuilt, levels; record 15 of 15, faults 1 of 1
    leshan_eq-release-2 (02:41 to 03:59): SIGNOFF PASS leshan_eq: 31 passed; not applicable: frozen, antenna,
                        rebuilt; record 16 of 16, levels 1 of 1, faults 2 of 2; DRC 4,452 s at -j 4

Their figures are the sign-offs' inside the run.

Views: handoff-1
----------------

``make -j9 handoff`` in the run's clone at 3362af1, on the run's builds and the sign-offs' extractions, 02:31 to 02:45 UTC (14 minutes), exit 0.
A first pass at 4fde860 (02:14 to 02:28) wrote the same views and passed its view check at both levels, but make
removed the timing tables behind the check as intermediate files; 3362af1 keeps them, and the second pass made the
release's views from a clean folder. Every Liberty view and both view checks of the second pass are byte for byte equal to the first's.

The view check (build/handoff/LEVEL/view_check.txt, kept in runs/handoff-1-view-check-eq_engine.txt and -leshan_eq.txt) passes at both levels
and all three corners. The least safe difference is 1.0 at the top and 0.7 at the engine ps (view against routed, at the probe); every clock tree
arc is within 0.5 ps of the routed insertion delay. doc/integration.rst, Timing models, has the table by port group.

view-check-1: the check on release 1.0's views
----------------------------------------------

Release 1.0's views are not kept, and the builds they came from are gone. Views made as release 1.0 made them were
checked instead: the engine's flow views of this run (flow/eq_engine/views.tcl, unchanged since 0d30b1d), and the top's
written by 0d30b1d's scripts/handoff_liberty.tcl (with its scripts/handoff_libraries.tcl, also unchanged) on this
run's top and extraction, each one file a corner given as both the early and the late view, against handoff-1's
timing tables::

    eq_engine: 434 failures, check exit 1; at SS optimistic by up to 51.9 ps on late clock-to-output
               (scan_out[2]), 47.0 ps on early clock-to-output (acc_rd_data[1]), 24.5 ps on setup and 17.4 ps
               on hold (scan_in); clock tree arcs 232.0/290.0 ps against 223.7/308.4 ps routed; setup and hold
               arcs on scan_en and test_mode, which every mode holds constant; VDD and VSS signal pins
    leshan_eq: 291 failures, check exit 1; at SS optimistic by up to 105.9 ps on late clock-to-output
               (scan_out[32]), 80.0 ps on early clock-to-output (scan_out[22]), 41.2 ps on setup
               (ring_in_valid), 50.8 ps on hold (scan_in[33]), 19.0 ps on rst_n's recovery; clk clock tree
               arcs 459.0 early and 305.5 late against 447.1 and 637.2 ps routed, the minimum above the maximum;
               VDD and VSS signal pins

What was read, and what was not
-------------------------------

- CI: ci-rehearsal-11, ``.ci/run`` on a clean clone of 2a17f7c with an empty HOME beside leshan_eq-release-2,
  passed in 20.9 minutes, the view check's self-test first.
- Read: the run's log (every verdict and figure line above), both levels' route and ECO logs, the hold-buffer lines
  of the top's clock tree and global route, the release runs' verdicts, both view checks in full, and
  view-check-1's failure list.
- Probed: the top's clock path to a u_adapt register at SS on the flow's extraction (late analysis): twelve
  ``BUFx12`` delay buffers, ``delaybuf_34_clk`` to ``delaybuf_45_clk``, from 17.1 to 313.1 ps, 296 ps in all; and
  the top's clock latency report in shift mode, whose earliest sink without the partitions' internal insertion was
  u_engine0's clock pin (251.4 ps; with it 483.4 ps), which led to 4fde860.
- Drawn: ``make pictures`` in the run's clone; doc/eq_engine_route.png and doc/leshan_eq_route.png came out byte
  for byte equal to the committed ones, and doc/leshan_eq_place.png was drawn anew with its legend.
- Not read: the DRC windows, the worst paths (equal to make-signoff-4's, whose excerpts are in
  runs/make-signoff-4-excerpts.txt).
