Leshan-EQ release 1.1
=====================

Release 1.1 of the Leshan-EQ block is **signed off**: one ``make signoff`` from a clean checkout gives SIGNOFF PASS at
both levels, the release runs (``signoff run --release``) give SIGNOFF PASS at both levels, and every project check
passes on the same builds. It supersedes release 1.0, which was not signed off. Its timing models are new: a pair
of Liberty views a corner for each level, written from the routed level's own port timing and checked against it.

Commit and runs
---------------

================================  ==================================================================================
release commit                    3362af1 (design, constraints and flow of 25fad31, which make-signoff-5 built;
                                  its changes since are the hand-off views and their check, the layout picture's
                                  legend, CI's self-test of the check, and documents and records)
build and sign-off                make-signoff-6: ``make signoff NUM_CORES=12`` from a clean clone of 242a0d1 with
                                  an empty build folder, 237 minutes (22:47 to 02:44 UTC), exit 0; parts
                                  eq_engine-route-10, leshan_eq-route-9, eq_engine-signoff-11, leshan_eq-signoff-12, checks-10,
                                  power-virus-8, check-targets-7, check-flat-10
release runs                      ``signoff run signoff/NAME.toml --release`` on those builds in the same clone at
                                  4fde860: eq_engine-release-4, leshan_eq-release-2
views                             ``make -j9 handoff`` on those builds in the same clone at 3362af1: handoff-1
record                            runs/make-signoff-6.rst; the run table is runs/table.csv
================================  ==================================================================================

The clone was brought forward from 242a0d1 to 4fde860 and 3362af1 after the build, with build/ kept: between them
only the hand-off scripts, flow/handoff.mk, the picture script, CI and documents changed, none of them an input of a
build stage (the stages rerun on a content change of their inputs, and none did). The build thus started from
242a0d1, not from the release commit itself: the release's view scripts were written and tried while it ran, and a
second whole build from 3362af1 would not have ended within the session. A ``make signoff`` from a clean checkout of
3362af1 has not been run.

Verdicts
--------

==============  ==================================================  ============================================
level           make-signoff-6                                      release run
==============  ==================================================  ============================================
``eq_engine``   SIGNOFF PASS (30 passed; not applicable: frozen,    SIGNOFF PASS (30 passed; not applicable:
                antenna, rebuilt, levels), eq_engine-signoff-11     frozen, antenna, rebuilt, levels; record 15
                                                                    of 15), eq_engine-release-4
``leshan_eq``   SIGNOFF PASS (31 passed; not applicable: frozen,    SIGNOFF PASS (31 passed; not applicable:
                antenna, rebuilt), leshan_eq-signoff-12             frozen, antenna, rebuilt; record 16 of 16),
                                                                    leshan_eq-release-2
==============  ==================================================  ============================================

Project checks (checks-10): four-state PASS; scan PASS through 4 engine and 37 top chains; power virus against the
workload 1.275 for the block and 1.214 for one engine (power-virus-8); targets 13 of 13 (check-targets-7); flat
timing PASS in all six sessions (check-flat-10). Every figure equals make-signoff-5's; runs/make-signoff-6.rst
compares them.

Views shipped
-------------

``make -j9 handoff`` builds them from the release's builds into build/handoff/eq_engine/ and build/handoff/leshan_eq/
(nothing of it is committed); the README's Hand-off views section lists each with its generator.

=========================================  =======================================================================
view                                       made by
=========================================  =======================================================================
GDS (LEVEL.gds)                            copied from the flow's final GDS
LEF abstract (LEVEL.lef)                   the engine's flow (``make engine-abstract``); the top's
                                           scripts/handoff_views.tcl with its M9 straps as supply pins
netlist (LEVEL.v)                          scripts/handoff_views.tcl (``write_verilog``, physical-only cells left
                                           out)
Liberty, a pair a corner                   scripts/handoff_timing.tcl and scripts/handoff_liberty.py; early
(LEVEL_CORNER_min.lib, _max.lib)           (minimum) and late (maximum) analysis, the level's derates in the arcs,
                                           no clock uncertainty, every mode, ``VDD`` and ``VSS`` as pg_pins
SPEF (LEVEL_CORNER.spef)                   copied from signoff's extraction
SDC (LEVEL_MODE.sdc)                       scripts/handoff_sdc.tcl, one mode a file
view check (LEVEL/view_check.txt)          scripts/handoff_check.py: PASS at both levels and all three corners;
                                           no figure is optimistic by more than 1.0 ps, and every clock tree
                                           arc is within 0.5 ps of the routed insertion delay
=========================================  =======================================================================

doc/integration.rst is the reference for the chip team, with the figures of this release and how to read the views
(Timing models). The check was seen to fail on views made as release 1.0 made them, on this release's builds
(view-check-1, runs/view-check-1.sh; release 1.0's own views and builds are not kept): 725 failures in all
(runs/view-check-1-failures.txt), among them optimism of up to 106 ps at SS on the top's late clock-to-output and
52 ps on the engine's, a ``clk`` clock tree minimum above its maximum at the top, arcs on the constant ``scan_en``
and ``test_mode``, and ``VDD`` and ``VSS`` as signal pins. CI runs the check's self-test (tests/handoff/selftest.py),
in which it catches nine bad inputs.

Open items
----------

Each stands in the README and the integration notes with its figure; none fails a limit.

- Flat hold at FF: +0.6 ps on the ADC inputs (shift mode) and +1 ps elsewhere (check-flat-10).
- The engine's own hold margin: +0.63 ps at FF (eq_engine-signoff-11).
- The slew and hold ECO's detailed route stops on ``ERROR DRT-1231`` once in the top's build, on the pin of
  make-signoff-4 and -5, and passes at its second attempt; the cause is not found.
- Mutant survivors: three at the top, two at the engine; the bars are met.
- The top's hold buffers: 2,922 at the clock tree and 412 after global route, against 12,508 synthesized cells
  (leshan_eq-route-9).
- Twelve ``BUFx12`` delay buffers at the root of the top's register tree, 296 ps at SS on the flow's extraction,
  balance the top's registers against the engines' insertion delay.
- The top is built and signed off against the engine's flow views with a 0.89 early derate, not against the
  delivered engine views; whether to rebuild the top on the delivered views without that derate is for the next
  release.
