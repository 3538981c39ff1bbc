make-signoff-8: release 1.3 candidate, make signoff from a clean clone of a0e4487 (not released)
=================================================================================================

``make -j6 signoff SIGNOFF_ENGINE_CORES=3 SIGNOFF_ARGS=--record`` at the Makefile's pinned thread count
(``NUM_CORES`` 8) in a fresh clone of commit a0e4487 (the spare cells, the revision, the spare checks and the
supply fix of the spares), build/ a link to an empty cache folder, started at 20:30:18 UTC on 2026-12-23. A first
start at 19:53 from 4fc8c9b was stopped at 20:13 in the engine's routing, when this session's placements showed
every spare and revision tie with VDD and VSS open (design review CR-33); nothing of it was kept.

It is not a release. Its engine's final database fails the spare check on one cell (below), which also fails
signoff's ``faults`` check, whose clean run of the spare fault runs that check. The cover's fix is f96131d, after
this run; the release run of release 1.3 is still to be made from a commit that holds it. Release 1.2 stays the
release.

Engine (eq_engine-route-13, eq_engine-signoff-14)
------------------------------------------------

::

   stage                          eq_engine
   placement                      48 spare clusters, 576 spares and 96 ties (FLW-943)
   clock tree                     1,345 hold buffers; slow setup +32.8 ps, hold +15.2 ps; fast hold +8.2 ps
   global route                   113 hold buffers more (1,458 in all)
   detailed route markers         14,251, 2,700, 2,280, 47, 4, 3, 3, 0
   timing ECO                     before: setup +12.8 ps SS, hold +3.9 ps FF; 5 setup swaps; after +20.1 ps
   slew and hold ECO              no cell changed; no ERROR DRT-1231
   final database                 21:28 UTC

Its sign-off, ``signoff run signoff/eq_engine.toml --record -j 3`` inside the run (21:30 to 21:59): **SIGNOFF FAIL
eq_engine**, 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record (figures written).
The failing item: ``spare_cluster_removed: the command fails without the fault`` (``make check-spares-engine`` fails
on the clean copy). Every other check passes, among them equiv, structure, gatesim, clocks, grid, routing, drc and
lvs with the spares in place.

The spare check on its final database (scripts/check_spares.tcl, read in this session)::

   ok   48 complete clusters of 48; 576 spares, 1.54% of 37320 placed cells (aoi21 48, aoi22 48, buf 48,
        flop 96, inv 48, nand2 48, nor2 48, oai21 48, oai22 48, xnor2 48, xor2 48)
   FAIL 1 logic cells beyond 20.0 um and 0 strip cells beyond 10.0 um of a complete cluster, such as
        clkbuf_sram_0 at 21.90 um
   ok   672 spares and revision ties as placed: same cells, places and orientations
   spare check engine: FAIL (1)

``clkbuf_sram_0`` is the clock buffer that the engine's tree hook (flow/eq_engine/after_cts.tcl) puts west of the
upper SRAM's keep-out at its clock pin, at (18.31, 210.87) um near the engine's north edge, where no placed logic
asked for a cluster. f96131d adds the places of the hook's buffers to the cover; on this session's dev build of the
engine the farthest cell after the tree then lies 14.71 um from a cluster.

=====================================  ======================  ======================  ======================
engine figure                          make-signoff-7          make-signoff-8          budget (issue item 8)
=====================================  ======================  ======================  ======================
setup slack, worst mode, SS            +16.24 ps               +20.07 ps               at least +13.2 ps: met
hold slack, FF                         +3.76 ps                +3.87 ps                at least +3 ps: met
hold buffers                           1,473                   1,458                   at most 1,547: met
placed cells (signoff)                 34,653                  35,331                  (reported)
spares (ties apart)                    none                    576 (1.54% of placed)   at least 1%: met
cell area                              5,004.7 um2             5,100.2 um2             at most 5,130 um2: met
power at the virus load (TT)           21.07 mW                21.08 mW                (top's is the budget)
IR drop at the virus load              0.28%                   0.31%                   0.6%: met
wire length                            241,616 um              241,929 um              (reported)
=====================================  ======================  ======================  ======================

The engine's hold buffers are counted by scripts/area_by_kind.tcl on the final database (1,458 ``hold_buffer``
cells, 106.3 um2); its ``register`` kind holds the 96 spare flops with the 4,982 scan flops.

Top (leshan_eq-route-12)
------------------------

Built against the engine's delivered views of the same run (their view check passed before the top started).

::

   stage                          leshan_eq
   placement                      43 spare clusters (602 cells) and the 16 revision ties, 16,723 logic cells
                                  in the cover (FLW-943)
   clock tree                     597 hold buffers; top registers 504.6 to 548.4 ps at SS (43.8 ps), 300.6 to
                                  328.1 ps at FF, on placement parasitics
   global route                   314 hold buffers more (911 in all); hold met with its 6 ps margin at global route
   detailed route markers         9,195, 1,229, 729, 22, 4, then 3 for thirty passes, 1, 0
   timing ECO (routed)            before: setup +134.2 ps SS, hold -11.0 ps SS and -17.5 ps FF; after the swaps
                                  hold +5.0 ps SS, -10.9 ps FF
   slew and hold ECO              66 delay cells on the hold misses; its detailed route stopped on
                                  ERROR DRT-1231 (u_dist.half[0].near_data[202] SE) at the first attempt; the
                                  retry routed clean (432, 157, 159, 0)
   final database                 23:17 UTC

The top's spare check on its final database (scripts/check_spares.tcl, read in this session)::

   ok   43 complete clusters of 43; 516 spares, 2.38% of 21646 placed cells
   FAIL 6 logic cells beyond 20.0 um and 0 strip cells beyond 10.0 um of a complete cluster, such as
        hold11698 at 20.42 um
   ok   618 spares and revision ties as placed: same cells, places and orientations
   revision bit 0 to 7: the driving tie and its twin side by side, centres 0.162 um apart; each bit's net is
        routed on M1, M2, M3 with V1 and V2, so a flip needs those layers
   ok   revision reads 0x01 from eight tie pairs
   spare check top: FAIL (1)

The cells over 20 um are cells that the repairs added after placement where no placed logic had asked for a cluster
(``hold11698``, an ``HB4xp67_ASAP7_75t_R``, at (512.73, 28.35) um near the spine's east end). be41ec9 covers every
row site of the spine instead (46 clusters on this session's dev placement, the farthest logic cell 18.00 um at
placement).

``make check-pins`` (scripts/compare_pins.py against runs/pins-1.2) on this run's final databases and the engine's
abstract::

   pins engine: PASS, outline, core, macro places, pin shapes and pin order equal: 637 pins, 713 shapes
   pins top: PASS, outline, core, macro places, pin shapes and pin order equal: 613 pins, 1647 shapes, 8 macros
   pins engine-abstract: PASS, outline, pin shapes and pin order equal: 637 pins, 713 shapes

The top's hold buffers, by scripts/area_by_kind.tcl on the final database: 911 ``hold_buffer`` (93.0 um2) and 66
``eco_delay_cell`` (4.8 um2), against release 1.2's 836 and 19; the hold buffer budget (at most 878) is missed at
this first build. The routed top's hold before its ECO, -17.5 ps at FF against +6 ps margin met at global route,
repeats release 1.2's jump (-30.3 ps); its cause was not read in this session.

Its sign-off, ``signoff run signoff/leshan_eq.toml --record -j 8 -D engine=build/handoff/eq_engine`` inside the
run (23:18 to 00:11): **SIGNOFF FAIL leshan_eq**, 29 passed; failed: levels (``build/signoff/eq_engine/report.json
says FAIL``, the engine's sign-off above); not applicable: frozen, antenna, rebuilt, record (figures written).
Every other check passes, DRC among them (2,484 s).

=====================================  ======================  ======================  ======================
top figure                             make-signoff-7          make-signoff-8          budget (issue item 8)
=====================================  ======================  ======================  ======================
setup slack, worst mode, SS            +133.8 ps               +131.2 ps               at least +130.8 ps: met
hold slack, FF                         +3.80 ps                +2.61 ps                at least +3 ps: missed
hold buffers                           836 (+19 ECO cells)     911 (+66 ECO cells)     at most 878: missed
placed cells (signoff)                 18,348                  19,042                  (reported)
spares (ties apart)                    none                    516 (2.38% of placed)   at least 1%: met
cell area                              3,005.3 um2             3,063.9 um2             at most 3,080 um2: met
power at the virus load (TT)           184.42 mW               184.28 mW               at most 186.3 mW: met
clock power                            4.20 mW                 4.20 mW                 (reported)
IR drop at the virus load              0.96% (6.70 mV)         1.00% (6.97 mV)         1.8%: met
wire length                            569,327 um              567,480 um              (reported)
=====================================  ======================  ======================  ======================

The flat timing, the paired-view check and the other project checks of ``make signoff`` were still running when
this session ended its work; their results are not recorded here. Both hold misses are first attempts: the top's
ECO aims at 4 ps of hold on estimated parasitics for its new cells, and the routed top's hold before the ECO fell
from +6 ps at global route to -17.5 ps at FF, as in release 1.2.
