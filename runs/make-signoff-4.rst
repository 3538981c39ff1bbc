make-signoff-4: make signoff from a clean checkout of 009d1a5 (under way at the end of the session)
===================================================================================================

``make signoff NUM_CORES=8`` in a fresh clone of commit 009d1a5, build/ a link to an empty cache folder, started
2026-12-21 20:09 UTC beside leshan_eq-eco-4 (6 threads) and its sign-off. The flow differs from make-signoff-3's
(7924160) only in the slew and hold ECO stage (its second attempt on ERROR DRT-1231, and its requests at the pins
and outside the macros).

Where it stood when this was written (2026-12-22 00:40 UTC):

- The engine built to GDS and views. Its slew and hold ECO asked for the one repeater of make-signoff-3 at
  (10.9, 111.7) um, legalised 0.9 um away (make-signoff-3: asked at (11.0, 111.7) um, also 0.9 um away; the two
  end 1.1 um apart), and
  its route passed at the first attempt::

      [INFO DRT-0199]   Number of violations = 398.
      [INFO DRT-0199]   Number of violations = 344.
      [INFO DRT-0199]   Number of violations = 344.
      [INFO DRT-0199]   Number of violations = 2.
      [INFO DRT-0199]   Number of violations = 0.
      [INFO FLW-0987] eco size: 2 cells changed (1 repeaters, 0 delay cells), 3 nets routed again

- The top was in its detailed route (started 00:12 UTC). With about 80 minutes for that route and one or two
  attempts of the ECO's at this thread count, the build, its two sign-offs and the checks do not end before the
  session does; no figure of this run is used anywhere.
