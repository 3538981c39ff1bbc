make-signoff-9: make signoff of c94235c, the squared-error post-processor at release 1.2's outline (superseded)
================================================================================================================

``make -j6 signoff NUM_CORES=12 SIGNOFF_ENGINE_CORES=3 SIGNOFF_ARGS=--record`` of commit c94235c on 2026-12-24, in
a clone that no longer exists, with build/ a link to a cache folder that was kept. The engine's stages were built by
a first start of the make from eb253fe at ``NUM_CORES`` 8, from 08:11 UTC. That start was stopped at 10:27
during the engine's extraction for its views (its log ends on ``Error 143`` there), and the make was started again on
c94235c at 10:27:16. The commits between the two change the testbench and its run list, documents, two check scripts
and signoff/pending, none of them an input of a layout stage, so the restart found every engine stage up to date by
its stamps. It ended at 12:52:44 with exit 2, from check-boundary alone. Both levels give SIGNOFF PASS.

The design is the RTL with the five design faults of release 1.2 mended (design-faults-1) and the error-event
post-processor that judges an event by the change of the squared slicer error, at release 1.2's engine outline
(56.16 x 211.95 um, 11,903 um2). The synthesized engine has about 4,750 um2 of standard cells (7,779.9 um2 of chip
area in the synthesis report, 3,030 um2 of it the two SRAMs), against 4,381 um2 at release 1.2, so its utilization at
floorplan is 58.5% against the 54% target. At c94235c this stood as a listed miss in signoff/pending under
``engine_utilization``.

``--record`` renewed runs/signoff.csv in the clone, and those rows were lost with it. Every figure here is read from
the make's log and from the build folder: each level's flow logs and reports, signoff's report.json of each level,
and the outputs of ``make checks``.

Builds
------

::

   stage                     eq_engine (route-14, from eb253fe)      leshan_eq (route-13, from c94235c)
   threads, times            8; 08:11 to 10:26                       12; 10:42 to 11:39
   placement                 45 spare clusters, 540 spares and       49 spare clusters, 588 spares and 98 ties,
                             90 ties                                 and the 16 revision ties
   clock tree                slow setup +29.5 ps, fast hold          542 hold buffers (HB4xp67_R); top registers
                             +8.4 ps                                 518.2 to 563.1 ps at SS (44.9 ps), 306.7 to
                                                                     337.5 ps at FF, on placement parasitics
   global route              no overflow; FLW-0009 slack 28.1 ps     no overflow; 76 hold buffers more
   detailed route markers    15,989, 2,917, 2,517, 78, 9, 8, 8, 0    8,621, 1,249, 809, 28, 2, 2, 0 (27 min)
                             (72 min)
   timing ECO                before: setup +0.8 ps SS, hold          before: setup +172.0 ps SS, hold -10.1 ps SS
                             +4.0 ps FF; 6 setup swaps in two        and -18.6 ps FF; 2 slew swaps and 1 hold
                             passes; after +17.4 ps                  swap; after: hold +5.9 ps SS, -12.1 ps FF
   slew and hold ECO         4 pins over 304 ps, one BUFx8           0 pins over 317 ps; 37 delay cells
                             repeater on a 55-load net; ERROR        (BUFx2_ASAP7_75t_R) in three passes, hold
                             DRT-1231 at the first route, the        +4.01 ps (estimate, new nets without
                             retry clean                             parasitics); route clean at the first attempt
                                                                     (164, 117, 123, 1, 0)

The engine's slew and hold ECO stopped at its first detailed route (5_5_eco_size.log). The Makefile's retry wrote the
pin into 5_5_eco_reroute_pins.txt, so the retry routed that pin's net again from its guide together with the three
changed nets, and the route came clean after seven iterations (458, 350, 347, 11, 6, 6, 0 markers) and 26 minutes
(5_5_eco_size_retry.log)::

   [ERROR DRT-1231] Pin u_in_buf.g_buffer\[0\].lead_samples\[66\]$_DFF_P_/SE does not have access point
   Error: eco_size.tcl, 479 DRT-1231
   [INFO FLW-0976] eco size: net11704 of u_in_buf.g_buffer\[0\].lead_samples\[66\]$_DFF_P_/SE is routed again
   [INFO FLW-0986] eco size: 4 nets to route again
   [INFO FLW-0987] eco size: 2 cells changed (1 repeaters, 0 delay cells), 4 nets routed again

The engine's views were written from its own extraction, and their view check passed at 10:42, before the top
started (least safe figure 0.8 ps, the late clock-to-output of ``acc_rd_data[16]`` at the probe, slow corner). The
top's hold before its ECO, -18.6 ps at FF, was again on scan inputs (``u_dist.queue[5][0]`` SI,
``u_engine1/scan_in[3]``, ``u_engine6/scan_in[0]``), as in make-signoff-8 (-17.5 ps) and release 1.2 (-30.3 ps).

Verdicts
--------

The engine's sign-off (``signoff run signoff/eq_engine.toml --record -j 3``, 10:27 to 10:57) and the top's
(``signoff run signoff/leshan_eq.toml --record -j 12 -D engine=build/handoff/eq_engine``, 11:39 to 12:10) end as
follows. The ``figures`` lines hold what the lost rows of runs/signoff.csv recorded.

::

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_symbols_per_cycle=53.125 synth_cells=35623 die_area_um2=11903 core_area_um2=11615 cell_area_um2=5772 wire_length_um=2.5718e+05 power_mw=21.713 period_ns=1 setup_slack_ns=0.017037 hold_slack_ns=0.004255 timed_endpoints=32053 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS eq_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_symbols_per_cycle=53.125 synth_cells=12642 die_area_um2=1.472e+05 core_area_um2=1.465e+05 cell_area_um2=3090.9 wire_length_um=5.6904e+05 power_mw=189.58 period_ns=1 setup_slack_ns=0.17156 hold_slack_ns=0.003898 timed_endpoints=37603 exceptions=9 excepted_endpoints=882 max_delays_ns=1
   SIGNOFF PASS leshan_eq: 30 passed; not applicable: frozen, antenna, rebuilt, record

The bench passes every run at both levels, ``+test=post_cursor`` among them. The engine's worst setup path at SS runs
from ``u_in_buf.window_samples[49]`` to ``u_ffe.partial_sum[1][23]`` and its worst hold at FF ends at
``u_in_buf.g_buffer[0].high_samples[190]``. The top's worst setup is the output ``fec_data[18]`` at SS and its worst
hold is ``adc_data[201]`` into ``u_dist.in_data[201]`` at FF. Mutants are caught 30 of 30 at the engine (96.7% by its
own bench alone) and 28 of 30 at the top, with 18 of 20 control mutants at each level, and the survivors are those
that signoff/pending lists. Coverage is 99.7% of lines and 98.8% of branches at the engine and 99.8% and 99.5% at the
top. The lines left uncovered at both levels are rtl/eq_eepp.sv:163 and 164, in the new post-processor. DRC judges no
marker at either level (the deck ran on 36 of the engine's 132 windows and 308 of the top's 1,540). Power, IR drop
and the paths that touch an SRAM are estimates, because the SRAM's views are typical only and its power is what the
configuration states.

==================================  ==================  ==================  ==================  ==================
figure (signoff's report)           eq_engine           eq_engine           leshan_eq           leshan_eq
                                    make-signoff-8      make-signoff-9      make-signoff-8      make-signoff-9
==================================  ==================  ==================  ==================  ==================
verdict                             FAIL (faults)       PASS                FAIL (levels)       PASS
setup slack, worst mode, SS         +20.07 ps           +17.04 ps           +131.2 ps           +171.6 ps
hold slack, FF                      +3.87 ps            +4.26 ps            +2.61 ps            +3.90 ps
hold buffers (+ ECO delay cells)    1,458               1,433               911 (+66)           618 (+37)
placed cells                        35,331              41,369              19,042              18,960
spares (spare check)                576 (1.54%)         540 (1.25%)         516 (2.38%)         588 (2.73%)
cell area                           5,100.2 um2         5,772.0 um2         3,063.9 um2         3,090.9 um2
power at the virus load (TT)        21.08 mW            21.71 mW            184.28 mW           189.58 mW
IR drop at the virus load           0.31%               0.26% (1.82 mV)     1.00% (6.97 mV)     1.05% (7.32 mV)
wire length                         241,929 um          257,176 um          567,480 um          569,043 um
routing markers, DRC                0, 0                0, 0                0, 0                0, 0
==================================  ==================  ==================  ==================  ==================

This run's hold-buffer counts are the cells named ``hold`` and ``eco_hold`` in each final netlist (6_final.v), and
scripts/area_by_kind.tcl was not run. At the top they equal the repair lines (542 + 76). The engine's repair lines
report 207 insertions at the tree and 73 at global route, fewer than the 1,433 cells that its netlist holds, and the
difference was not read. The engine's cell area rises by 672 um2 (13%) over make-signoff-8 with the new
post-processor. The clock figures of signoff's reports are 54.4 ps of skew, 33.8 ps of slew and 17.6 ps of port skew
at the engine, and 37.8 ps, 30.1 ps and 19.0 ps at the top.

Checks
------

``make checks`` ran on the same builds from 12:10. Every check but check-boundary passes. Both spare checks pass,
where make-signoff-8's failed at both levels: the engine's farthest logic cell lies 15.53 um from a complete cluster
and the top's 18.17 um, against 20 um. The pins, pin order and outline of both levels and of the engine's abstract
equal release 1.2's tables (runs/pins-1.2). check-targets passes its other 12 targets and counts the engine's
utilization apart as the listed miss. The SLVT share is 6.9% at the engine and 7.6% at the top, against 1.3% and 4.2%
at release 1.2 (check-targets-8), all under 25%. Lines from the log::

   FOURSTATE PASS: no unknown control output after reset; 22 decision beats; ID read over the ring as 80 00 04 01 45 4c
   UNIT PASS: 57000 windows checked, 15415 corrected (2472 double), 0 mismatches
   check-scan engine PASS: 4 chains shift a random pattern; test_mode held
   check-scan top PASS: 37 chains shift a random pattern; test_mode held
   spare check top: PASS
   spare check engine: PASS
   pins engine: PASS, outline, core, macro places, pin shapes and pin order equal: 637 pins, 713 shapes (west 58, east 40, south 539, north 0), 2 macros
   pins top: PASS, outline, core, macro places, pin shapes and pin order equal: 613 pins, 1647 shapes (west 2, east 0, south 611, north 0), 8 macros
   pins engine-abstract: PASS, outline, pin shapes and pin order equal: 637 pins, 713 shapes (west 58, east 40, south 539, north 0)
   virus block: 194.171 mW against 148.171 mW, ratio 1.310 PASS (at least 1.2)
   virus engine: 19.942 mW against 15.925 mW, ratio 1.252 PASS (at least 1.2)
   engine utilization           58.5%                  54% +-3        FAIL  a listed miss, signoff/pending: engine_utilization
   IR drop, levels added        1.31%                  <= 2.4%        PASS
   spine wires at x = 233 um    1361 wires             <= 2563        PASS  6_final.odb, 1259 nets
   check-targets PASS: 0 of 12 targets fail, 1 listed misses (engine utilization)
   flat func SS: setup 0.017 ns, hold 0.020 ns PASS
   flat func FF: setup 0.326 ns, hold 0.004 ns PASS
   flat shift SS: setup 0.299 ns, hold 0.020 ns PASS
   flat shift FF: setup 0.634 ns, hold 0.004 ns PASS
   pair func SS: setup 0.1716 ns, hold 0.0251 ns PASS
   pair func FF: setup 0.3481 ns, hold 0.0039 ns PASS

The bist sessions of flat and pair timing repeat the func figures, and the pair's shift sessions read +299.1 ps of
setup at SS and +3.9 ps of hold at FF. All twelve pass.

check-boundary (boundary-3)
---------------------------

check-boundary fails with 42 problems. They are fourteen register rows in each mode, eleven at SS and three at FF,
every one of them on an engine output, where the top's analysis through the engine views and flat timing of both
netlists are 2.01 to 3.18 ps apart against the check's 2.0 ps bar::

   boundary: 2496 register rows, largest difference -3.184 ps (u_engine0/res_data func SS setup: top 519.242, flat 522.426)
   boundary: 192 port rows, largest difference +4.855 ps (u_engine1/scan_in func SS hold: top 121.419, flat 116.564)
   boundary: u_engine0/acc_swapped (output, register) func SS hold: top 46.465 ps, flat 43.511 ps, difference +2.954 ps
   boundary: u_engine3/acc_rd_data (output, register) func SS setup: top 565.074 ps, flat 567.087 ps, difference -2.013 ps
   boundary: u_engine0/res_valid (output, register) func FF hold: top 119.129 ps, flat 121.213 ps, difference -2.084 ps
   boundary: u_engine7/res_data (output, register) func FF setup: top 666.870 ps, flat 663.816 ps, difference +3.054 ps
   boundary FAIL: 42 problems; register-to-register rows must agree within 2.0 ps

The README lists check-boundary as a miss since release 1.2 (boundary-2, 21 problems in make-signoff-7). There the
largest register row was 4.20 ps, port rows reached 3.51 ps, and every hold row over 2 ps was pessimistic in the
top's analysis. This run has twice as many rows over the bar but a smaller largest difference (3.18 ps), while its
port rows reach 4.86 ps. Unlike boundary-2, two of its hold rows are optimistic in the top's analysis,
``u_engine0/acc_swapped`` by 2.95 ps and ``u_engine0/acc_rd_data`` by 2.58 ps at SS, with 43.5 and 64.6 ps of hold
slack in flat timing. The setup rows at FF are optimistic by 2.99 and 3.05 ps with more than 660 ps of slack. Flat
timing passes in every session, so no limit of the specification is at stake. The cause that the README gives (the
views' lumped pin load against the flat RC net, read in boundary-1) was not checked on these builds.

Superseded
----------

This layout is superseded. After this run, 28a608c sizes the engine outline for 54% at 4,750 um2 of synthesized
standard cells, which gives an engine of 57.78 x 218.16 um (12,605 um2), with the specification's limits from the
lock (engine die area at most 12,800 um2, top at most 155,000 um2). The outline, the engine's pins and the top's
floorplan therefore change, and the next layout run, make-signoff-10, will lay both levels out again. make-signoff-9
stays the record of the mended RTL with the squared-error post-processor at release 1.2's outline. It is not a
release, and release 1.2 stays the release.

What failed or went unchecked
-----------------------------

- check-boundary fails (above), and the engine's utilization of 58.5% misses the 54% target as a listed miss.
- The rows that ``--record`` wrote to runs/signoff.csv were lost with the clone, so they could not be committed, and
  ``record`` was not applicable at either level.
- The engine's slew and hold ECO needed its retry after ERROR DRT-1231 on an SE pin, as the top's did in
  make-signoff-7 and make-signoff-8. The top's ECO route was clean at its first attempt here.
- Not run: the top's views (``make handoff``), ``--release`` at either level, ``make pictures``,
  scripts/area_by_kind.tcl and scripts/clock_census.tcl. Why the engine's repair lines and its netlist differ on hold
  buffers, and why the SLVT share rose, were not read.
- ``.ci/run`` in a clean clone of c94235c with an empty HOME passed beside this run's top build and sign-off, in
  27.7 minutes at three cores (ci-rehearsal-19).
