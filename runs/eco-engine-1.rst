eco-engine-1: the metal-only change flow tried on make-signoff-8's engine (not the rehearsal)
===========================================================================================

make-signoff-8's engine (runs/make-signoff-8.rst) is a release 1.3 candidate that is not released, so this is a
trial of the change flow, not the rehearsal that issue items 16 to 20 ask for on the release build. It ran in a
second checkout (commits 519a643 to d2a9b03 of the change flow) whose build/ is the same cache folder as
make-signoff-8's clone, while that clone's ``make signoff`` went on with the top; the release clone's own tree was
not touched. The start's fingerprints are in runs/make-signoff-8-fingerprints.txt, which stands in for the release
note.

Patches
-------

``make eco-pick ECO_LEVEL=engine`` (flow/scripts/eco_pick.tcl, 4 threads, with the sign-off's SS extraction)
wrote eco/eq_engine_rehearsal.patch and eco/eq_engine_trial.patch::

   clone: u_acc.bist_owned$_SDFF_PP0_, 20 loads, worst load slack 215.2 ps setup, 48.7 ps hold;
          spare spare_011_flop0 5.13 um away; 10 loads moved (the nearest to the spare), all SRAM inputs
   rebuffer: _00328_, 10 loads on M2, M3, M4; spare spare_035_buf 4.13 um from the driver; 5 loads moved
   trial: u_acc.acc_rd_data\[4\]$_SDFF_PP0_/D, setup slack 20.1 ps at SS (worst 20.1 ps);
          spare_002_buf 4.91 um away

The first two picks read the margins in the wrong unit and named moved pins in a form the stage does not read;
both were mended before this run (see the commits of flow/scripts/eco_pick.tcl).

The stage
---------

``make eco-metal ECO_LEVEL=engine ECO_PATCH=eco/eq_engine_rehearsal.patch
ECO_NOTE=runs/make-signoff-8-fingerprints.txt`` at 4 threads, 21:53 to 22:40 UTC:

- start: ``fingerprint: .../base/6_final.odb is the released eq_engine``;
- patch: 20 connections changed, 8 nets routed again (``_00328_``, ``_00886_``, ``_28396_``,
  ``clknet_leaf_118_clk_regs``, the two new nets, and the two clusters' tie nets);
- incremental global route, then detailed route: markers 358, 328, 328, 6, 0, 39.3 minutes; no ERROR DRT-1231,
  no retry (``routed: 0 retries``);
- report and GDS; the mask comparison (scripts/mask_diff.py against the base GDS)::

   mask M1 19/0: changed, 235 shapes, 0.0453 um2 within (2.952, 0.754) to (54.126, 104.715)
   mask M2 20/0: changed, 4577 shapes, 3.0495 um2 within (2.929, 0.612) to (54.563, 114.336)
   mask V1 21/0: changed, 554 shapes
   mask V2 25/0: changed, 1324 shapes
   mask M3 30/0: changed, 3530 shapes, 5.8211 um2
   mask V3 35/0: changed, 746 shapes
   mask M4 40/0: changed, 2136 shapes, 6.2881 um2
   mask V4 45/0: changed, 359 shapes
   mask M5 50/0: changed, 513 shapes, 4.9049 um2 within (3.312, 4.021) to (54.552, 115.667)
   mask V5 55/0: changed, 26 shapes
   mask M6 60/0: changed, 39 shapes, 0.3955 um2 within (10.357, 8.000) to (51.155, 103.264)
   masks: 11 of 39 layers changed: M1/0, M2/0, V1/0, V2/0, M3/0, V3/0, M4/0, V4/0, M5/0, V5/0, M6/0;
          base layers unchanged

Every base layer (well to V0, the implants and the boundary) is unchanged, and the variant's base fingerprint
(cells, places, fill, pins) equals the release's; only the metal part differs. The goal of holding M5 and M6 is
missed at this first attempt. The changes spread over half the engine, well beyond the eight nets: the router's
first pass found 358 markers (M1 and M2 spacing 327) across the routed database and ripped up and rerouted
neighbours to clear them, as the sign-off tool's notes on closing say it does ("the router also moves neighbours
and the clock trunks; wire type FIXED and dont_touch change nothing"). Those notes give the method for a second
attempt: route the changed nets in a scratch session from the DEF with every held net made special, and splice
their wiring into the patched DEF. It is not built yet.

Refusal
-------

``make eco-metal ... ECO_VARIANT=refusal_test ECO_START=.../eq_engine_rehearsal`` (the changed variant as a start)::

   fingerprint: .../eq_engine_rehearsal/6_final.odb is not the released eq_engine (49c2a3f7...); its metal part
   differs; refused

The change's sign-off
---------------------

``make eco-signoff ECO_LEVEL=engine ECO_TOML=signoff/eco/eq_engine_rehearsal.toml NUM_CORES=4`` (22:44 to 23:07):
**SIGNOFF FAIL eq_engine_rehearsal**, 29 passed; failed: faults, record; not applicable: antenna, rebuilt, levels.

- frozen: 8 of 8 items passed (base layers, ports, pins, pin order, outline, logic and clock tree), with the
  ``except`` list allowing 3 logic changes (the cloned flop and the two SRAMs behind it) and 1 clock-tree change
  (the cloned flop's new sink). Without the list, ``--only frozen`` named exactly these (logic: 3 changes,
  clock_tree: 1 change).
- equiv, rtl, gatesim, slack (setup +20.4 ps, hold +3.98 ps), drc, lvs, routing: passed.
- faults fails for the base's reason: the clean copy's spare check fails on ``clkbuf_sram_0`` (see
  make-signoff-8).
- record fails: runs/signoff.csv has no row for eq_engine_rehearsal. A change's first sign-off needs
  ``SIGNOFF_ARGS=--record`` and the rows committed.

The used spares' timing, ``make eco-timing`` (flow/scripts/eco_timing.tcl) on the variant with the change's own
extraction, the worst path through the cell's data inputs and through its output::

   spare_011_flop0 SS: through its inputs setup 423.4 ps, hold 116.7 ps; through its output setup 564.0 ps, hold 122.2 ps
   spare_011_flop0 FF: through its inputs setup 690.5 ps, hold 51.2 ps; through its output setup 724.1 ps, hold 35.0 ps
   spare_035_buf SS: setup 232.7 ps, hold 301.0 ps
   spare_035_buf FF: setup 597.4 ps, hold 139.1 ps

The trial (issue item 19)
-------------------------

``make eco-metal ECO_LEVEL=engine ECO_PATCH=eco/eq_engine_trial.patch`` (22:44 to 23:33, 4 threads): 3
connections changed, 3 nets routed again (``_05682_``, the new net, ``spare_002_lo``); markers 338, 329, 331, 6,
0; no DRT-1231; base layers unchanged, and M1 to M6 changed (M2 3,425 shapes, M5 489, M6 42), as large as the
rehearsal's with 20 connections. So the spread of the first change comes from the router's first pass over the
routed database (about 330 spacing markers on M1 and M2 that it finds and clears before any new net), not from the
change itself. Then ``signoff run signoff/eq_engine.toml --only parasitics`` on the variant (PASS) and
``make eco-timing ECO_TIMING_CELLS=spare_002_buf``::

   spare_002_buf SS: through its inputs setup 2.6 ps, hold 399.8 ps
   spare_002_buf FF: through its inputs setup 368.6 ps, hold 237.3 ps

The endpoint ``u_acc.acc_rd_data[4]`` D had 20.1 ps of setup slack at SS before (the pick, on the base's SS
extraction) and 2.6 ps through the spare buffer after its route, so one spare ``BUFx2`` from the nearest cluster,
4.91 um away, cost 17.5 ps at SS on that path. That is a buffer stage and its detour at about 5 um, against the
plan's estimate of 30 to 40 ps for a spare 20 um away; it was measured on a candidate build, not on the release.
