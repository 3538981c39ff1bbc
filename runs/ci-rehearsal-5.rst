ci-rehearsal-5: make ci from a clean clone at a340a00, with coverage
====================================================================

A clean clone of commit a340a00 ran ``.ci/run`` with no HOME set, at a lower priority (``nice -n 10``) while the
top's and the engine's detailed routes ran beside it on 14 threads. It exited 0 after 53 minutes of wall time.
The function runs now take coverage at both levels: the engine passed lock, design, bench (14 of 14), mutants and
coverage (4 of 4), the top design, bench (15 of 15), mutants and coverage (5 of 5). The engine through placement
passed its floorplan check with the SRAM gap ("floorplan check: pass"), and the top placed on the early views
passed its check, with its worst spine cut at 1,172 nets by pin span against a capacity of 2,563 over M2, M4 and
M6. The early sign-off runs were PARTIAL, as expected.

The wall time is not CI's: the machine was oversubscribed (load 20 to 23 on 15 cores). ci-rehearsal-4, on an idle
machine without coverage, took 24 minutes. Here the coverage items ended 609 s (engine) and 919 s (top) into the
function runs, which run beside the engine's placement; CI's time on an idle machine with coverage was not
measured.
