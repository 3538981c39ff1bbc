ci-rehearsal-6: make ci from a clean clone at cbbcca8
=====================================================

A clean clone of commit cbbcca8 (the closure pass with its records) ran ``.ci/run`` with no HOME set on an idle
machine. It exited 0 after 26 minutes (25 min 41 s): lock, design, bench, mutants and coverage at both levels, the
engine through placement with its floorplan check ("floorplan check: pass") and early sign-off, and the top
through placement on the early views with its floorplan check ("all passed") and early sign-off, all PARTIAL as
expected. The commit after it changes one document only.
