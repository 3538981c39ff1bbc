ci-rehearsal-8: make ci from a clean clone at ece20e8
=====================================================

A clean clone of commit ece20e8 (the flow of make-signoff-2 with its probe record) ran ``.ci/run`` with no HOME set,
under ``nice -n 19`` beside make-signoff-2 on 12 threads. It exited 0 after 28 minutes (06:06:48 to 06:35:01 UTC):
design, bench, mutants and coverage at both levels (lock N/A: the clone had no lock beside it), the engine through
placement with its floorplan check and early sign-off, and the top through placement on the early views with its
floorplan check and early sign-off, all PARTIAL as expected. The top's SDC now limits every pin's slew and derates
the engine's arcs; the early sign-off on the placed top passed its four groups with both. The commits after it
change documents and run records only, unless a later record says otherwise.
