Leshan-EQ release 1.2
=====================

Release 1.2 of the Leshan-EQ block is **signed off**: one ``make signoff`` from a clean checkout gives SIGNOFF PASS at
both levels, and the release runs (``signoff run --release``) give SIGNOFF PASS at both levels. Of the project's
checks on the same builds, all pass but check-boundary, which fails against its own 2 ps bar and is a listed miss
(see Open items). It supersedes release 1.1. The function, the RTL, the testbench and every target are as in
release 1.1; what changed is the clock trees, the hold repair and the engine views that the top is built on.

Commit and runs
---------------

================================  ==================================================================================
release commit                    ddd4ce3, which the release runs judged (design, constraints and flow of d2afe34; 9a546a8 changed how
                                  ``make signoff`` orders the two sign-offs; later commits are records, documents,
                                  the layout pictures, scripts/area_by_kind.tcl and scripts/integration_figures.py, none an input of a build stage)
build and sign-off                make-signoff-7: ``make -j6 signoff NUM_CORES=12 SIGNOFF_ENGINE_CORES=3
                                  SIGNOFF_ARGS=--record`` from a clean clone of 9a546a8 with an empty build folder,
                                  218 minutes (12:00 to 15:38 UTC; restarted once at 12:59 with more job slots, no
                                  stage run twice), exit 1 on check-boundary alone; parts eq_engine-route-12,
                                  leshan_eq-route-11, eq_engine-views-2, eq_engine-signoff-13, leshan_eq-signoff-14,
                                  checks-12, power-virus-9, check-targets-8, check-flat-11, check-pair-2, boundary-2
record of figures                 runs/signoff.csv, renewed by those sign-offs (``--record``) and committed as
                                  ddd4ce3
release runs                      ``signoff run signoff/NAME.toml --release`` on those builds in the same clone at
                                  ddd4ce3: eq_engine-release-5, leshan_eq-release-3
views                             ``make -j6 handoff`` on those builds in the same clone: handoff-2
record                            runs/make-signoff-7.rst; the run table is runs/table.csv
================================  ==================================================================================

Verdicts
--------

==============  ==================================================  ============================================
level           make-signoff-7                                      release run
==============  ==================================================  ============================================
``eq_engine``   SIGNOFF PASS (29 passed; not applicable: frozen,    SIGNOFF PASS (30 passed; not applicable:
                antenna, rebuilt, levels, record: figures           frozen, antenna, rebuilt, levels; record 15
                written), eq_engine-signoff-13                      of 15), eq_engine-release-5
``leshan_eq``   SIGNOFF PASS (30 passed; not applicable: frozen,    SIGNOFF PASS (31 passed; not applicable:
                antenna, rebuilt, record: figures written),         frozen, antenna, rebuilt; record 16 of 16),
                leshan_eq-signoff-14                                leshan_eq-release-3
==============  ==================================================  ============================================

Project checks (checks-12): four-state PASS; scan PASS through 4 engine and 37 top chains; power virus against the
workload 1.284 for the block and 1.218 for one engine (power-virus-9); targets 13 of 13 (check-targets-8); flat
timing PASS in all six sessions (check-flat-11, hold +4 ps at FF); the top with both engine views of a corner PASS
in all six sessions (check-pair-2); check-boundary FAIL (boundary-2, up to 4.20 ps against 2 ps).

What changed and what it gained
-------------------------------

=============================================  ================================  ================================
figure                                         release 1.1 (make-signoff-6)      release 1.2 (make-signoff-7)
=============================================  ================================  ================================
hold buffers, whole block                      24,943                            12,639
placed cells, whole block                      306,963                           295,572
engine hold buffers                            2,694                             1,473
engine cell area                               5,093.7 um2                       5,004.7 um2
engine setup, hold                             +15.5 ps, +0.63 ps                +16.2 ps, +3.76 ps
top hold buffers and ECO delay cells           3,334 + 57                        836 + 19
top cell area                                  2,960.1 um2                       3,005.3 um2
top setup, hold                                +70.5 ps, +2.37 ps                +133.8 ps, +3.80 ps
flat hold at FF                                +0.6 ps                           +4 ps
root delay of the top's register tree          12 BUFx12                         9 BUFx12
top register skew at SS without derates        124.1 ps                          75.0 ps
top power at the virus load (TT)               184.1 mW                          184.4 mW
engine views the top is built and signed off   flow views, 0.89 early derate,    the delivered views, derate 1.0,
against                                        up to 52 ps optimistic            least safe 0.8 ps
=============================================  ================================  ================================

runs/make-signoff-7.rst gives the cell areas by kind (scripts/area_by_kind.tcl) and the causes; hold-census-1 gives
release 1.1's hold buffers by cause. The changes, each with the runs that judged it, are in the README's table.

Views shipped
-------------

``make -j6 handoff`` builds them from the release's builds into build/handoff/eq_engine/ and build/handoff/leshan_eq/
(nothing of it is committed); the README's Hand-off views section lists each with its generator. The engine's views
are the same files that the top was built and signed off against. The view check passes at both levels and all three
corners (handoff-2): no figure is optimistic by more than 1.3 ps at the top (an estimate, on the engines' scan
chains) or 0.8 ps at the engine, and every clock tree arc is within 0.6 ps of the routed insertion delay; the
reports are runs/handoff-2-view-check-leshan_eq.txt and runs/handoff-2-view-check-eq_engine.txt.

doc/integration.rst is the reference for the chip team: how the top reads the engine's views, the clocks and the
insertion delays, and the figures of this release.

Open items
----------

Each stands in the README with its figure.

- check-boundary: the top's analysis through the engine views and flat timing are up to 4.20 ps apart on register
  rows and 3.51 ps on port rows, against the check's 2 ps bar (boundary-2); flat timing itself passes.
- Top register skew without derates 75.0 ps at SS against the clock plan's 50 ps aim (three attempts on record).
- The top's cell area (+45 um2) and power (+0.3 mW) over release 1.1's, from the placement's repair buffers on the
  engine inputs, which the delivered views give their capacitance.
- The ECO's detailed route stopped once on ``ERROR DRT-1231`` and passed at its second attempt; the top's hold
  before the ECO was -30.3 ps at FF on two scan links, repaired by the ECO.
- The review's CR-7, CR-8 and CR-9; sign-off's one Liberty file a corner for the engine, with check-pair standing
  in; mutant survivors (three at the top, two at the engine; the bars are met).
