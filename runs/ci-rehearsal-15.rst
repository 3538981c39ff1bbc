ci-rehearsal-15: .ci/run from a clean clone at f0e90de, beside the release build
================================================================================

A clean clone of commit f0e90de (the spare cells and the revision, their checks, the change flow's scripts, the
release 1.2 pin tables) ran ``.ci/run`` with ``env -i``, HOME set to an empty folder and ``NUM_CORES=3``, from
20:54 to 21:17 UTC on 2026-12-23: 22.6 minutes, exit 0. It ran beside make-signoff-8, whose engine was in detailed
routing at eight threads, so it is not a run alone (issue item 23 asks for one; not made in this session).

.. code-block:: text

   PASS  lock         3 of 3 items passed            (both levels)
   PASS  design       14 of 14 items passed          (both levels)
   PASS  bench        14 of 14 items passed, 161 s   (engine)
   PASS  bench        15 of 15 items passed, 199 s   (top)
   PASS  coverage     4 of 4 / 5 of 5 items passed
   PASS  mutants      2 of 2 items passed, 289 s     (engine)
   PASS  mutants      2 of 2 items passed, 887 s     (top)
   engine placement: floorplan check pass (4 chains, 96 spare flops tied off the chains),
                     spare check engine PASS (48 clusters, 576 spares, 1.66% of 34,786 placed cells,
                     farthest logic cell 14.29 um, 7.70 um in the strips)
   engine and top through placement, floorplan checks and early sign-off: PARTIAL, 5 passed each

The top's mutants (887 s) are the longest single step, as in the earlier rehearsals.
