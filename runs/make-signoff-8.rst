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
