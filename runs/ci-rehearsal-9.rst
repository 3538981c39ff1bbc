ci-rehearsal-9: make ci from a clean clone at 7924160
=====================================================

A clean clone of commit 7924160 (the top's SDC with the flow's earlier hold reference on the core chains' scan
inputs, and the engine's readout bench as an extra bench) ran ``.ci/run`` with HOME set to an empty folder, under
``nice -n 19`` beside make-signoff-3 on 12 threads. It exited 0 after 37 minutes (13:24 to 14:01 UTC):

.. code-block:: text

   PASS  lock         2 of 2 items passed            (both levels)
   PASS  design       14 of 14 items passed          (both levels)
   PASS  bench        14 of 14 items passed          (engine)
   PASS  bench        15 of 15 items passed          (top)
   PASS  coverage     4 of 4 / 5 of 5 items passed
   PASS  mutants      2 of 2 items passed, 474 s     (engine)
   PASS  mutants      2 of 2 items passed, 1126 s    (top)
   engine through placement, floorplan check and early sign-off: PARTIAL, 5 passed (placement, exceptions,
   constrained, sdc 29 of 29)
   top through placement on the early views, floorplan check and early sign-off: PARTIAL, 5 passed (sdc 30 of 30)

Every verdict is PARTIAL, as ``--only`` and ``--early`` leave groups out. The run took 9 minutes longer than
ci-rehearsal-8, beside a make signoff at its detailed routing and under ``nice``; the time stays within the
issue's 30 minutes only on an idle machine, which this rehearsal did not measure.
