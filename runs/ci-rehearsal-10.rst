ci-rehearsal-10: .ci/run from a clean clone at 303c53d, on an idle machine
===========================================================================

A clean clone of commit 303c53d ran ``.ci/run`` with HOME set to an empty folder, at normal priority, from
18:00:18 to 18:17:52 UTC on 2026-12-22: 17.5 minutes, exit 0. Nothing else ran on the machine (15 cores), except
``make pictures`` in another clone, which used one core for about two of those minutes after make-signoff-5 had ended.

.. code-block:: text

   PASS  lock         2 of 2 items passed            (both levels)
   PASS  design       14 of 14 items passed          (both levels)
   PASS  bench        14 of 14 items passed          (engine)
   PASS  bench        15 of 15 items passed          (top)
   PASS  coverage     4 of 4 / 5 of 5 items passed
   PASS  mutants      2 of 2 items passed, 197 s     (engine)
   PASS  mutants      2 of 2 items passed, 762 s     (top)
   engine and top through placement, floorplan check and early sign-off: PARTIAL, 5 passed each

Every verdict is PARTIAL, because ``--only`` and ``--early`` leave groups out. CI therefore takes about 18 minutes
on an idle machine of this kind. That is within the issue's 30 minutes. The earlier rehearsals took 28 and
37 minutes, beside make signoff runs (ci-rehearsal-8, ci-rehearsal-9).
