make-signoff-7: release 1.2, make signoff from a clean checkout of 9a546a8, the release runs and the views
==========================================================================================================

``make -j6 signoff NUM_CORES=12 SIGNOFF_ENGINE_CORES=3 SIGNOFF_ARGS=--record`` in a fresh clone of commit 9a546a8
(HEAD at the start), build/ a link to an empty cache folder. It was started at 12:00:18 UTC with ``-j2``; at 12:59,
with the engine routed, its abstract and its extraction written and its sign-off begun, it was stopped and started
again with ``-j6``, because under ``-j2`` the engine's sign-off held one of the two job slots and the eighteen
single-thread sessions of the engine's views would have run one at a time. No stage ran twice: the restart found
every engine stage up to date by its stamps, and began the engine's sign-off (into its emptied folder) and the views
again, removing one half-written timing table (slow shift) first. It ended at 15:38 (218 minutes from the first
start) with exit 1, which is check-boundary's known miss (see below); every sign-off and every other check passed.

Its design, constraints and flow are those of d2afe34 (the PLATFORM_TCL override) and the hold and clock work
before it; 9a546a8 changed only how ``make signoff`` orders the two sign-offs (each level its own target, the
engine's beside the top's build), and the later commits are records, documents and scripts/area_by_kind.tcl,
none an input of a build stage.

Parts in the run table: eq_engine-route-12 and leshan_eq-route-11 (the builds), eq_engine-signoff-13 and
leshan_eq-signoff-14 (the sign-offs inside the run, both with ``--record``), eq_engine-views-2 (the engine's
delivered views inside the run), checks-12 with check-flat-11, check-pair-2, boundary-2, power-virus-9 and
check-targets-8; after it, eq_engine-release-5, leshan_eq-release-3 (``--release``) and handoff-2 (``make -j6
handoff``), in the same clone brought forward to ddd4ce3 (the renewed runs/signoff.csv) with build/ kept.

Builds
------

::

   stage                      eq_engine (route-12)               leshan_eq (route-11)
   started                    12:00                              13:14 (engine views checked 13:14)
   hold buffers               1,413 at the tree, 60 after        571 at the tree, 265 after global route,
                              global route                       all HB4xp67_R
   clock tree                 free tree 160.2 ps (fast), 52      6 delay buffers off the engines' branch; root
                              gates                              chain 12 less 3 = 9 BUFx12; u_adapt's 9 gates
                                                                 on taps; after_cts: top registers 496.9 to
                                                                 539.1 ps at SS (42.1 ps), 295.7 to 323.3 ps at
                                                                 FF, on placement parasitics
   detailed route markers     14,665, 2,741, 1,982, 55, 12, 12,  8,382, 1,277, 790, 33, 7, 7, 0
                              0
   ECO (routed, flow's        before: setup +5.2 ps SS, hold     before: setup +134.1 ps SS, hold -24.8 ps SS
   extraction)                +3.8 ps FF; 13 setup swaps;        and -30.3 ps FF, on scan inputs; 1 hold swap;
                              after: setup +16.2 ps              then 19 delay cells (BUFx2_ASAP7_75t_R) on 14
                                                                 endpoints in three passes, hold +3.88 ps
                                                                 (estimate, new nets without parasitics)
   slew ECO                   0 pins over 304 ps                 0 pins over 317 ps
   ECO detailed route         not needed                         ERROR DRT-1231 on u_dist.read_pointer[4]'s SI
                                                                 at the first attempt (170, 109 markers); the
                                                                 second attempt routed clean (171, 109, 107, 0)
   level done                 12:45 (final database)             14:15 (final database)

The engine repeats eq_engine-route-11 (the same placement and the same thread count from the tree on gave it the
same figures: 1,413 + 60 hold buffers, the same markers, the same ECO) at 12 threads, and its sign-off repeats
eq_engine-signoff-12's figures. The top's tree and repairs up to global route repeat leshan_eq-cts-14's (571 + 265).

The top's hold before the ECO, -30.3 ps at FF on the SI pins of ``u_dist.queue[25][2]`` and ``u_adapt.total[21]``,
is new: leshan_eq-cts-14 read +5.5 ps at FF at global route on the same placement. Which part of the route moved
those two scan links was not read; the ECO repaired them (three and two delay cells) and sign-off reads +3.8 ps at FF.

Verdicts of the run
-------------------

::

    eq_engine-signoff-13 (-j 3, 12:59 to 13:27):  SIGNOFF PASS eq_engine: 29 passed; not applicable: frozen,
                                                  antenna, rebuilt, levels, record
    leshan_eq-signoff-14 (-j 12, 14:15 to 14:45): SIGNOFF PASS leshan_eq: 30 passed; not applicable: frozen,
                                                  antenna, rebuilt, record

``record`` is not applicable in both because ``--record`` wrote the figures instead of comparing them (14 figures
at the top); the file was committed as ddd4ce3 before the release runs, which compare against it.

=====================================  ======================  ======================
figure (signoff's report)              eq_engine-signoff-13    leshan_eq-signoff-14
=====================================  ======================  ======================
setup slack, worst mode and corner     +16.24 ps               +133.8 ps
hold slack, worst mode and corner      +3.76 ps (FF)           +3.80 ps (FF, ADC inputs)
placed cells                           34,653                  18,348
cell area                              5,004.7 um2             3,005.3 um2
power at the virus load (TT)           21.07 mW                184.42 mW
clock power                            3.17 mW                 4.20 mW
clock skew, slew, port skew            48.2 ps, 32.0 ps,       74.0 ps, 26.6 ps,
                                       21.2 ps                 19.4 ps
IR drop at the virus load              0.28%                   0.96% (6.70 mV)
wire length                            241,616 um              569,327 um
routing markers, DRC                   0, 0                    0, 0
=====================================  ======================  ======================

Checks (checks-12, ``make checks`` inside the run on the same builds)::

    check-fourstate PASS
    check-scan engine PASS: 4 chains shift a random pattern; test_mode held
    check-scan top PASS: 37 chains shift a random pattern; test_mode held
    virus block: 178.249 mW against 138.854 mW, ratio 1.284 PASS (at least 1.2)      (power-virus-9)
    virus engine: 18.017 mW against 14.797 mW, ratio 1.218 PASS (at least 1.2)
    check-targets PASS: 0 of 13 targets fail                                          (check-targets-8)
        SLVT share eq_engine 1.3% of 34653, leshan_eq 4.2% of 18348, all levels 1.5% of 295572
        IR drop eq_engine 0.28%, leshan_eq 0.96%, levels added 1.24%
        spine wires at x = 232 um 1344 wires (<= 2563)
    flat func SS: setup 0.016 ns, hold 0.019 ns PASS                                  (check-flat-11)
    flat func FF: setup 0.318 ns, hold 0.004 ns PASS
    flat shift SS: setup 0.238 ns, hold 0.019 ns PASS
    flat shift FF: setup 0.602 ns, hold 0.004 ns PASS
    flat bist SS: setup 0.016 ns, hold 0.019 ns PASS
    flat bist FF: setup 0.318 ns, hold 0.004 ns PASS
    pair func SS: setup 0.1338 ns, hold 0.0207 ns PASS                                (check-pair-2)
    pair func FF: setup 0.3534 ns, hold 0.0038 ns PASS
    pair shift SS: setup 0.2379 ns, hold 0.0207 ns PASS
    pair shift FF: setup 0.6022 ns, hold 0.0038 ns PASS
    pair bist SS: setup 0.1338 ns, hold 0.0207 ns PASS
    pair bist FF: setup 0.3534 ns, hold 0.0038 ns PASS
    boundary: 2496 register rows, largest difference +4.202 ps (u_engine5/acc_rd_data func FF setup: top 738.384, flat 734.182)
    boundary: 192 port rows, largest difference +3.509 ps (u_engine0/scan_in func SS hold: top 119.298, flat 115.789)
    boundary FAIL: 21 problems; register-to-register rows must agree within 2.0 ps   (boundary-2)

check-boundary fails, as on leshan_eq-route-10 (boundary-1 there: 4.24 ps on register rows): seven register rows
in each mode are 2.02 to 4.20 ps apart, the top's analysis through the views against flat timing of both netlists.
The largest, ``u_engine5/acc_rd_data`` setup at FF, has 738 ps of slack either way; the hold rows over 2 ps
(``u_engine0/res_data``, ``u_engine3/acc_rd_data`` at SS) are pessimistic in the top's analysis. It stays a listed
miss; the cause read in boundary-1 (the views' lumped pin load against the flat RC net) is unchanged.

Worst paths (leshan_eq-signoff-14's reports, func mode): hold at FF, +3.8 ps, ``adc_data[51]`` to
``u_dist.in_data[51]`` through one HB4xp67 delay cell (the input delay counted from its reference pin, ``u_dist.half[1].far_data[29]/CLK`` on leaf 181 at 298.5 ps; capture
on leaf 99 at 345.9 ps, both behind the nine-buffer root chain, ``delaybuf_39_clk`` to ``delaybuf_47_clk``); setup
at SS on ``clk``, +133.8 ps, ``u_adapt.readout_busy`` to ``u_adapt.tap[3].value[7]`` (arrival 1,331.1 ps against
1,464.8 ps required); the first rows of the SS setup report are ``ring_clk``-launched paths into u_adapt at +237.9 ps.

Clock trees without derates
---------------------------

scripts/clock_census.tcl on the top's final database with signoff's SS and FF extraction and the engine's late
views (func mode, propagated, every derate removed):

=========================================  ==================  ==================  ==================
figure                                     release 1.1         leshan_eq-route-10  leshan_eq-route-11
                                           (hold-census-1)
=========================================  ==================  ==================  ==================
top register skew, SS, late                124.1 ps            57.8 ps             75.0 ps
top register skew, FF, late                72.6 ps             47.6 ps             65.4 ps
root delay chain                           12 BUFx12           9 BUFx12            9 BUFx12
engine clk pins, SS, late                                                          253.8 to 297.2 ps
=========================================  ==================  ==================  ==================

Each engine against the top's registers, as the balance step measures it (the engine pin's late arrival plus the
middle of the view's minimum and maximum clock tree arcs at that pin's slew, less the top's mean late register
arrival; the census's ``engine`` rows, ps, positive where the engine's registers are later), with the late view of
the corner read alone (slow at SS, fast at FF):

==========  =======  =======  =======  =======  =======  =======  =======  =======  =======
corner      eng. 0   eng. 1   eng. 2   eng. 3   eng. 4   eng. 5   eng. 6   eng. 7   mean
==========  =======  =======  =======  =======  =======  =======  =======  =======  =======
SS          -11.6    +9.9     +31.8    +2.4     +1.4     +8.6     +6.0     +33.1    +10.2
FF          +4.7     +10.1    +23.1    +6.1     +5.3     +18.1    +15.8    +39.4    +15.3
==========  =======  =======  =======  =======  =======  =======  =======  =======  =======

The step balanced the mean to zero at SS on placement parasitics; routed, the engines sit 10.2 ps after the top's
registers at SS and 15.3 ps at FF, so the balance made at SS leaves 5.1 ps more at FF (the review's CR-9, measured
here for the first time). u_engine2 and u_engine7 are the latest at both corners (CR-7, CR-8).

The spread is set by one leaf: the five latest register clock pins at SS are all on ``clkbuf_leaf_178_clk_regs``
(``u_dist.half[1].far_data``, 589.9 ps late against a mean of 531.6 ps), and the registers behind the nine clock
gates spread 13.1 ps. The tree is balanced on placement parasitics (after_cts read 42.1 ps at SS); once routed the
stages slow unevenly. The 50 ps aim stays missed.

Before and after
----------------

scripts/area_by_kind.tcl on release 1.1's final databases (make-signoff-6) and on this run's, kinds by instance
and master name; area in um2, the count of cells in brackets. The power figures are signoff's at the virus load
(TT); the block's placed cells are eight engines and the top.

=======================================  ==============================  ==============================
figure                                   release 1.1 (make-signoff-6)    release 1.2 (make-signoff-7)
=======================================  ==============================  ==============================
engine hold buffers                      196.4 (2,694)                   107.4 (1,473)
engine placed cells, cell area           35,875, 5,093.7                 34,653, 5,004.7
engine power                             21.07 mW                        21.07 mW
top hold buffers and ECO delay cells     247.4 (3,334 + 57)              86.7 (836 + 19)
top placement repair buffers             220.9 (2,678)                   487.9 (3,860)
top placement repair buffers on an       144.1 (1,775)                   303.4 (1,982)
engine input
top timing repair buffers                91.0 (414)                      48.8 (234)
top clock cells                          126.1 (715)                     119.3 (693)
top placed cells, cell area              19,963, 2,960.1                 18,348, 3,005.3
top power (its own part)                 184.12 mW (15.53 mW)            184.42 mW (15.86 mW)
top clock power                          4.37 mW                         4.20 mW
hold buffers, whole block                24,943                          12,639
placed cells, whole block                306,963                         295,572
virus and workload, whole block          176.99 mW, 138.78 mW            178.25 mW, 138.85 mW
=======================================  ==============================  ==============================

The hold buffers of the whole block halve and its placed cells fall by 11,391 (3.7%). The engine's power does not
move: its hold buffers sat on scan links, which do not toggle in func mode. The top's cell area rises by 45 um2
(1.5%) and its own power by 0.33 mW: the placement's repair buffers on engine inputs double in area and grow in
drive (BUFx6f 17 to 1,680, BUFx24 0 to 100), since the delivered views give each engine input its net's
capacitance inside the engine, where the flow views gave none; the top's combinational power rises from 5.38 to
5.78 mW while its clock power falls by 0.17 mW. Recovering that area (a drive limit on those repairs, or the
engines' input nets buffered inside the engine) would need a new engine or top build, and is left open.

Release runs
------------

``signoff run signoff/NAME.toml --release`` in the run's clone at ddd4ce3, each with an output folder of its own
(build/signoff/release.NAME) so that the run's folders stayed as judged, from 15:16, beside check-boundary and then
``make handoff``:

::

    eq_engine-release-5 (-j 3, 15:16 to 15:48): SIGNOFF PASS eq_engine: 30 passed; not applicable: frozen,
                                                antenna, rebuilt, levels; record 15 of 15
    leshan_eq-release-3 (-j 6, 15:16 to 16:18): SIGNOFF PASS leshan_eq: 31 passed; not applicable: frozen,
                                                antenna, rebuilt; record 16 of 16; DRC 3489 s

Views
-----

``make -j6 handoff NUM_CORES=6`` in the same clone at ddd4ce3, 15:39 to 15:58 UTC, beside leshan_eq-release-3
(handoff-2): the engine's views were already made inside the run (eq_engine-views-2, checked at 13:14) and were not
made again; the top's were written from leshan_eq-route-11 with signoff's parasitics of leshan_eq-signoff-14::

    handoff: view check of eq_engine PASS
    handoff: view check of leshan_eq PASS

Least safe figures: top 1.3 ps optimistic (``scan_in`` of the engine chains, setup at the probe at FF, an
estimate), then 1.1 ps (``adc_data`` hold at the probe at SS); engine 0.8 ps (``res_data[36]`` late
clock-to-output at the probe at SS). Clock tree arcs within 0.6 ps (top) and 0.5 ps (engine) of the routed sinks.
The reports are runs/handoff-2-view-check-leshan_eq.txt and runs/handoff-2-view-check-eq_engine.txt. The top's
abstract has the same pin section as handoff-1's (compared line by line over each pin's first lines).

``make pictures`` in the clone (15:44) drew doc/leshan_eq_route.png, doc/eq_engine_route.png and
doc/leshan_eq_place.png from this run's builds.

CI rehearsal: ``env -i PATH=... HOME=/tmp/cihome14 NUM_CORES=3 CI_SIGNOFF_CORES=2 FLOW_HOME=/opt/orfs/flow bash
.ci/run`` in a clean clone of ddd4ce3 (ci-rehearsal-14), 15:43 to 16:15 UTC beside leshan_eq-release-3 and
handoff-2: exit 0 in 31.6 minutes; the view check's self-test, lock, design, bench, mutants and coverage at both
levels, and the early sign-offs PARTIAL with 4 passed each (lock not applicable without the shared lock).
