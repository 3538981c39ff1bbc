# Leshan-EQ

Leshan-EQ is the adaptive minimum-BER receive equalizer for one 53.125 GBd PAM4 lane. It takes 64 six-bit ADC
samples per cycle, cuts the stream into overlapping blocks of 152 symbols, and equalizes each block in one of eight
engines with a 4-tap FFE, a one-tap speculative DFE and an error-event post-processor. Decisions return in order on a
128-bit bus to the FEC. Each engine gathers sign-sign gradients in two 64x256 SRAMs, and the top turns them into one
shared tap set once per epoch. Registers are reached over a daisy-chained byte ring on its own clock.

The design is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the project's Tcl hooks, as two levels: the
engine partition `eq_engine`, hardened once and placed eight times, and the top `leshan_eq`.

![Top level as routed: eight engines in one row over the south spine, metal layers M1 to M9](doc/leshan_eq_route.png)

The picture is the top's GDS of make-signoff-10 (the top of leshan_eq-eco-5 judged by leshan_eq-signoff-18, with
the engine of eq_engine-signoff-16), drawn by scripts/gds_picture.py with the metal layers only (doc/eq_engine_route.png
is the engine alone, doc/eq_engine_place.png the placed engine and doc/leshan_eq_place.png the placed top, with
their cells coloured by unit and a legend naming each unit); `make pictures` drew all four from that run.
doc/ir/eq_engine_*_signoff-16.png and doc/ir/leshan_eq_*_signoff-18.png are the per-rail IR maps at the virus load of make-signoff-10, written by scripts/check_targets.py (check-targets-9) from signoff's voltage files of those two sign-offs. The older maps in doc/ir are named with their runs.

## Status of main: the mended design laid out again at the 54% engine outline (make-signoff-10), SIGNOFF PASS at both levels; the top's 3 ps hold target is a listed miss; release 1.2 stays the last release

Main holds the RTL with release 1.2's five design faults mended (a readout that falls due after a write of
`BIST[0]`, a memory test after the input has stopped, a failed result kept into the next test, the error-event
post-processor, and the bridge's hold counter) and the post-processor that judges an event by the change of the
squared slicer error (doc/specification.rst, section Error-event post-processor). The engine's outline is derived at
54% for that netlist (4,750 um2 of synthesized standard cells), which gives an engine of 57.78 x 218.16 um and a top of
552.42 x 276.21 um, within the specification's die-area limits of 12,800 um2 and 155,000 um2. Each fault has a test
that fails on the RTL before its mend, in the project's testbench or, for the bridge's counter, the four-state
check (runs/design-faults-1.rst); the floorplan check
prints `FAIL utilization 58.5%` on release 1.2's outline with the new netlist and passes at 53.9% on the new one.

make-signoff-10 (runs/make-signoff-10.rst) laid both levels out from a clean clone of 28a608c with an empty build
folder: `make -j6 signoff NUM_CORES=12 SIGNOFF_ENGINE_CORES=3 SIGNOFF_ARGS=--record`, engine 15:55 to 17:01 UTC and
top 17:19 to 18:29. The commits pulled into the clone during the run change documents and records, the top's bump
file (rewritten by flow/leshan_eq/bumps.tcl from this run's floorplan before the top's sign-off read it) and
flow/scripts/eco_size.tcl. The top's first sign-off (leshan_eq-signoff-17) failed `electrical` on one output port,
`scan_out[24]` at 344 ps against 320 ps at SS, which the slew and hold ECO had left because it did not handle ports.
With that mended (9d5bf05, e6bdd7f), `make top-eco` ran the top's three ECO stages again from its routed database
(leshan_eq-eco-5), and the top was finished, signed off and checked again. A make left running from the first start
also rebuilt the engine's route stage with the new script (route, ECOs, finish), and its final database came out
bit for bit the one that eq_engine-signoff-16 had judged. Verdicts:

- **SIGNOFF PASS eq_engine** (eq_engine-signoff-16): setup +16.9 ps at SS, hold +6.06 ps at FF, 29 passed.
- **SIGNOFF PASS leshan_eq** (leshan_eq-signoff-18): setup +203.4 ps at SS, hold +2.1 ps at FF, 30 passed.
- The project's checks on the same builds (checks-13): check-fourstate, check-eepp (57,000 windows, 0
  mismatches), check-scan (4 engine and 37 top chains), check-spares at both levels, power-activity (virus against
  workload: block 1.312, one engine 1.253), check-targets (13 of 13, utilization 53.9%), flat timing and check-pair in
  all six sessions pass. check-pins passes against this run's own tables (runs/pins-make-signoff-10) and, as it must,
  fails against release 1.2's (15, 20 and 12 differences at the engine, the top and the abstract). check-boundary had not ended when this
  work landed (its top-side tables were written, its flat-side sessions were still running), so it has no result on
  this layout and counts as failed; see Open items.

The table holds make-signoff-10's figures (layout of 28a608c; later commits change documents, records, the top's
bump file and the slew and hold ECO script).

| target | limit | measured | run |
|---|---|---|---|
| engine setup and hold, every mode, SS/TT/FF | no negative slack | setup +16.9 ps at SS, hold +6.06 ps at FF | eq_engine-signoff-16 |
| top setup and hold, every mode, SS/TT/FF | no negative slack | setup +203.4 ps at SS, hold +2.1 ps at FF (+18.2 ps at SS) | leshan_eq-signoff-18 |
| hold margin at FF (specification, section Hold buffers) | at least 3 ps in sign-off | engine +6.06 ps; top +2.1 ps, **missed**, listed in signoff/pending (top_hold_margin) | eq_engine-signoff-16, leshan_eq-signoff-18 |
| flat timing, both netlists and parasitics | no negative slack | all six sessions pass: setup func SS +17 ps, hold +2 ps at FF, +18 ps at SS | check-flat-12 |
| the top with both engine views of a corner | no negative slack | all six sessions pass: setup +203.4 ps at SS, hold +2.1 ps at FF | check-pair-3 |
| engine routing, DRC, LVS | clean | 0 routing markers, DRC 0, LVS passes | eq_engine-signoff-16 |
| top routing, DRC, LVS | clean | 0 routing markers, DRC 0, LVS passes | leshan_eq-signoff-18 |
| clocks | slew 60 ps, port skew 50 ps | engine 32.1 ps and 21.6 ps; top 39.0 ps and 13.1 ps | eq_engine-signoff-16, leshan_eq-signoff-18 |
| output slew | 320 ps | top 311 ps at SS (`scan_out[24]` 279 ps at TT) | leshan_eq-signoff-18 |
| IR drop at the virus load | engine 0.6%, top 1.8%, both 2.4% | engine 0.38% (2.69 mV); top 0.96% (6.69 mV); both 1.34% | eq_engine-signoff-16, leshan_eq-signoff-18, check-targets-9 |
| power at the virus load (TT) | (reported) | top 190.0 mW with each engine at 21.76 mW | leshan_eq-signoff-18 |
| power virus against workload | at least 1.2 times | whole block 1.312 (194.8 mW against 148.5 mW), one engine 1.253 | power-virus-10 |
| throughput | at least 53.125 symbols per cycle | 53.125 | bench `+test=workload`, make-signoff-10's sign-offs |
| testbench | every run passes | bench and gate-level items all pass: engine 15 and 24, top 16 and 24, `+test=post_cursor` among them | eq_engine-signoff-16, leshan_eq-signoff-18 |
| coverage | 90% of lines and branches | engine 99.7% and 98.8%, top 99.8% and 99.5%, after the listed exclusions (the lines left are rtl/eq_eepp.sv:163 and 164) | make-signoff-10's sign-offs |
| mutants | 85%, control 70% | engine 30 of 30, control 18 of 20; top 28 of 30, control 18 of 20 | make-signoff-10's sign-offs |
| engine cells | planned about 32,400 at 4 taps (the requirements' 25,000 is an estimate) | 35,623 synthesized (41,016 at 5 taps, taps5-synth-1), 41,301 placed and routed | eq_engine-signoff-16 |
| top cells | planned about 11,000 | 12,642 synthesized, 19,168 placed and routed | leshan_eq-signoff-18 |
| die area | engine at most 12,800 um2, top 155,000 um2 | 12,605 um2 (57.78 x 218.16 um); 152,584 um2 (552.42 x 276.21 um) | make-signoff-10's sign-offs (goals) |
| partition utilization | 54% at floorplan, within 3 points | 53.9% (4,750 um2 over 8,808 um2) | scripts/check_floorplan.tcl on eq_engine-route-15, check-targets-9 |
| SLVT share | at most 25% of cells | engine 6.6%, top 7.5%, all levels 6.6% | check-targets-9 |
| channels between engines | at most 12 um | 10.04 um (9.94 um at the ends) | check-targets-9 |
| spine wires at the worst cut | within the capacity of M2, M4 and M6 | 1,351 routed wires against 2,516 (x = 229 um) | check-targets-9 |
| the engine's timing views against the routed engine | no figure optimistic by more than 2 ps | view check passes at all three corners | eq_engine-views-3 |

Open items of main (the items of release 1.2 below that name its runs describe release 1.2):
- check-boundary has no result on make-signoff-10 (above) and counts as failed; it failed on make-signoff-9
  (boundary-3: 42 register rows, all on engine outputs, 2.01 to 3.18 ps apart against its 2 ps bar, two SS hold rows
  optimistic in the top's analysis by up to 2.95 ps) and on release 1.2 (boundary-2). It stands in signoff/pending as
  check_boundary. Flat timing passes in every session (check-flat-12), so no limit of the specification is at stake.
- **The top's hold margin misses the specification's 3 ps at FF** (section Hold buffers): sign-off reads +2.1 ps, on
  engine 7's broadcast inputs (`u_engine7/bcast_data[9]`), against +3.8 ps at release 1.2; sign-off itself passes at
  0 ps. It stands in signoff/pending as top_hold_margin, after one attempt. The slew and hold ECO aims at 4 ps, but
  its own hold estimate after its delay cells (-30.5 ps) counts the new nets without parasitics and is not a usable
  figure.
- The top's hand-off views were not made for make-signoff-10 (`make handoff` was stopped to leave the cores to the
  checks), so the engine's views are the delivered views of this layout and the top's are not. The integration notes
  say which of their figures are still release 1.2's.
- After the slew and hold ECO script changed, the run's later stages were taken by hand: the top's route stamp
  renewed, `make top-eco`, `make top-finish`, and the top's sign-off and the checks by their own commands. A make left
  from the first start rebuilt the engine's route stage with the new script, and its final database is bit for bit
  the one signed off. A `make signoff` of main from a clean checkout has not been made.
- The SLVT share rose from 1.3% (engine) and 4.2% (top) at release 1.2 to 6.6% and 7.5%, within the 25% limit; the
  engine's IR drop rose from 0.28% to 0.38%, at the SRAMs' clock buffer near its north edge. Neither cause was read.
- Mutants: signoff/pending lists the survivors of both levels, among them the memory-test mend's `test_hold` term at
  the top, which no test found catches; the bars are met.

## Release 1.3 (spare cells, metal-programmable revision, metal-only change flow): in progress, not released

Release 1.3 adds spare cells at both levels and a layout revision in `ID[15:8]` that a metal-only change can raise
(doc/specification.rst, sections Spare cells and Layout revision; doc/integration.rst, section Spare cells and
metal-only changes), and the scripted metal-only change flow (`make eco-pick`, `eco-metal`, `eco-signoff`,
`eco-engine-into-top` in flow/eco.mk). make-signoff-10 builds main with the spares, and both levels' spare checks
pass on it (above). No release run (`--release`, the hand-off views, a release note) has been made of it, so
release 1.2 stays the release.

- In the design: the spare clusters (flow/scripts/spares.tcl, the cover in flow/scripts/spare_sites.py), the
  revision's sixteen kept tie cells (rtl/eq_revision.sv), `make check-spares` (count, mix, distances, supplies, as
  placed, revision pairs, in `make checks`, CI's engine check and a planted fault), and the scan and floorplan checks
  counting spare flops apart.
- The patches eco/eq_engine_rehearsal.patch, eco/eq_engine_trial.patch and eco/leshan_eq_revision.patch and their
  sign-off configurations in signoff/eco/ were written by `make eco-pick` from make-signoff-8's databases, built at
  a0e4487 (fingerprints in runs/make-signoff-8-fingerprints.txt), and run against those databases with the change
  flow of 516a1ab (runs/eco-engine-1.rst). make-signoff-10's layout has other cell names and places, so they do not
  apply to it. They stay in the tree, outside the build and CI.
- Open: the release run and `--release` at both levels, the metal-only change rehearsal on the release build (both
  levels' changes, the changed engine in the top, the revision flip, the trial's cost).

## Release 1.2, the last release (SIGNOFF PASS at both levels in make-signoff-7 and under `--release`); release 1.1 is superseded

Release 1.2 (doc/release_1.2.rst) is built by make-signoff-7 (runs/make-signoff-7.rst): one `make -j6 signoff
NUM_CORES=12 SIGNOFF_ENGINE_CORES=3 SIGNOFF_ARGS=--record` from a clean clone of commit 9a546a8 with an empty build
folder, 218 minutes (12:00 to 15:38 UTC, restarted once at 12:59 with more job slots, no stage run twice), exit 1
on check-boundary alone. The release runs and the views were made in the same clone at ddd4ce3, whose only change
is the renewed runs/signoff.csv. Its verdicts:

- **SIGNOFF PASS eq_engine** (eq_engine-signoff-13): setup +16.2 ps, hold +3.76 ps at FF. Under `--release` (eq_engine-release-5): SIGNOFF PASS (30 passed; not applicable: frozen, antenna, rebuilt, levels; record 15 of 15).
- **SIGNOFF PASS leshan_eq** (leshan_eq-signoff-14): setup +133.8 ps, hold +3.80 ps at FF. Under `--release` (leshan_eq-release-3): SIGNOFF PASS (31 passed; not applicable: frozen, antenna, rebuilt; record 16 of 16).
- The project's checks on the same builds (checks-12): check-fourstate, check-scan (4 engine and 37 top chains),
  power-activity (virus against workload: block 1.284, one engine 1.218), check-targets (13 of 13), flat timing in
  all six sessions (check-flat-11: hold +4 ps at FF, +19 ps at SS), check-pair in all six sessions (check-pair-2)
  pass. check-boundary fails (boundary-2): seven register rows a mode are 2.02 to 4.20 ps apart between the top's
  analysis and flat timing, against its 2 ps bar; see Open items.
- The views (handoff-2, `make -j6 handoff` on the same builds): the view check passes at both levels and all three corners; no figure is optimistic by more
  than 1.3 ps against the routed level's own timing (0.8 ps at the engine), and every clock tree arc is within 0.6 ps
  of the routed insertion delay. The engine's views are the files that the top was built and signed off against.

Release 1.2 recovers clock-tree and hold-repair cost on the frozen RTL and builds and signs off the top against the
engine's delivered views. The function, the RTL, the testbench and every target are as in release 1.1. Release 1.1
(3362af1, make-signoff-6, doc/release_1.1.rst) is superseded; release 1.0 was not signed off.

The table below holds make-signoff-7's figures (build commit 9a546a8, release commit named in doc/release_1.2.rst;
later commits change records and documents only).

| target | limit | measured | run |
|---|---|---|---|
| engine setup and hold, every mode, SS/TT/FF | no negative slack | setup +16.2 ps, hold +3.76 ps | eq_engine-signoff-13 |
| top setup and hold, every mode, SS/TT/FF | no negative slack | setup +133.8 ps, hold +3.80 ps at FF (+20.7 ps at SS) | leshan_eq-signoff-14 |
| flat timing, both netlists and parasitics | no negative slack | all six sessions pass: setup func SS +16 ps, hold +4 ps at FF, +19 ps at SS | check-flat-11 |
| the top with both engine views of a corner | no negative slack | all six sessions pass: setup +133.8 ps at SS, hold +3.8 ps at FF | check-pair-2 |
| engine routing, DRC, LVS | clean | 0 routing markers, DRC 0, LVS passes | eq_engine-signoff-13 |
| top routing, DRC, LVS | clean | 0 routing markers, DRC 0, LVS passes | leshan_eq-signoff-14 |
| clocks | slew 60 ps, port skew 50 ps | top clock slew 26.6 ps, port skew 19.4 ps | leshan_eq-signoff-14 |
| IR drop at the virus load | engine 0.6%, top 1.8%, both 2.4% | engine 0.28%; top 0.96% (6.70 mV); both 1.24% | eq_engine-signoff-13, leshan_eq-signoff-14, check-targets-8 |
| power at the virus load (TT) | (reported) | top 184.4 mW with each engine at 21.07 mW | leshan_eq-signoff-14 |
| power virus against workload | at least 1.2 times | whole block 1.284, one engine 1.218 | power-virus-9 |
| throughput | at least 53.125 symbols per cycle | 53.125 | bench `+test=workload`, make-signoff-7's sign-offs |
| testbench | every run passes | 14 of 14 (engine), 15 of 15 (top) in RTL; gate level 22 of 22 at both levels | eq_engine-signoff-13, leshan_eq-signoff-14 |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, after the listed exclusions | make-signoff-7's sign-offs |
| engine cells | planned about 32,400 at 4 taps (the requirements' 25,000 is an estimate) | 32,404 synthesized, 34,653 placed and routed | eq_engine-signoff-13 |
| top cells | planned about 11,000 | 12,508 synthesized (the two halves' trunk stages kept apart), 18,348 placed and routed | leshan_eq-signoff-14 |
| die area | engine at most 12,100 um2, top 149,000 um2 | 11,903 um2 (56.16 x 211.95 um); 147,203 um2 (542.59 x 271.30 um) | make-signoff-7's sign-offs (goals) |
| SLVT share | at most 25% of cells | engine 1.3%, top 4.2%, all levels 1.5% | check-targets-8 |
| partition utilization | 54% at floorplan | 53.5% | check-targets-8 |
| channels between engines | at most 12 um | 10.37 um | check-targets-8 |
| spine wires at the worst cut | within the capacity of M2, M4 and M6 | 1,344 routed wires against 2,563 | check-targets-8 |
| timing views against the routed levels | no figure optimistic by more than 2 ps; clock tree arcs within 2 ps of the insertion delays | least safe 1.3 ps (top, an estimate) and 0.8 ps (engine); clock tree arcs within 0.6 ps | handoff-2 |

Run names refer to the run table (runs/table.csv) and the records beside it.

What release 1.2 changed and gained, against release 1.1 (runs/make-signoff-7.rst, Before and after):

| change | judged by | release 1.1 | release 1.2 |
|---|---|---|---|
| The top is built, signed off and handed off against the engine's delivered views, an early and a late view a corner, with derate 1.0 on the engine's arcs in place of the 0.89 early derate; `make` builds the views from the routed engine and holds the top until their view check passes; the top's flow reads both views of a corner (flow/leshan_eq/engine_views.tcl) | eq_engine-views-2, check-pair-2, boundary-2 | flow views up to 52 ps optimistic (view-check-1) | the delivered views, least safe 0.8 ps |
| The top's balance step reads each engine's insertion through the timing engine, takes the tree builder's delay buffers off the engines' branch, sizes the root chain to the engines' mean register arrival and moves u_adapt's nine clock gates onto taps | leshan_eq-route-11 | root 12 `BUFx12`; top register skew 124.1 ps at SS without derates (hold-census-1), 123.0 ps in sign-off | root 9 `BUFx12`; 75.0 ps at SS without derates, 74.0 ps in sign-off |
| Scan chains laid again leaf by leaf after the tree at both levels; the engine's repairs keep 10 ps of hold instead of 6; the top's ECO aims at 4 ps | eq_engine-route-12, leshan_eq-route-11 | engine hold buffers 2,694 | 1,473 |
| The top's hold repairs use the kit's delay cells (HB4xp67), which the platform bars elsewhere | leshan_eq-route-11 | top hold buffers 3,334 + 57 ECO cells | 836 + 19 |
| The project's own timing sessions read the clock gates' Liberty as sign-off does, so shift mode times every register | icg-shift-1 | 2,935 engine and 520 top register clock pins unclocked in shift | none |
| whole block | make-signoff-7 | 24,943 hold buffers, 306,963 placed cells | 12,639 hold buffers, 295,572 placed cells |

Open items of release 1.2 (signoff/pending has the mutant survivors with their causes):
- check-boundary fails (boundary-2): the top's analysis through the engine views and flat timing of both netlists
  are up to 4.20 ps apart on register rows (`u_engine5/acc_rd_data`, setup at FF with 738 ps of slack) and 3.51 ps
  on port rows, against the check's 2 ps bar; the hold rows over 2 ps are pessimistic in the top's analysis. The
  cause read in boundary-1 is the views' lumped pin load against the flat RC net. Release 1.1's builds read 2.73
  ps (boundary-1). No limit of the specification is at stake: flat timing passes (check-flat-11).
- Top register skew without derates: 75.0 ps at SS (leshan_eq-route-11), 57.8 ps on leshan_eq-route-10, against
  the 50 ps aim of the clock plan; three attempts are on record (leshan_eq-cts-6, -10, -12, and the routed builds).
  The tree is balanced on placement parasitics (42.1 ps there) and its stages slow unevenly once routed; the
  latest leaf, `clkbuf_leaf_178_clk_regs`, is 58 ps after the mean. A balance on global-route parasitics has not
  been built. Sign-off's own skew figure is 74.0 ps, with no limit on it.
- Power at the virus load: 184.4 mW against release 1.1's 184.1 mW, and the top's cell area 3,005.3 um2 against
  2,960.1 um2: the hold buffers fell by 161 um2, but the placement's repair buffers on engine inputs doubled (144.1
  to 303.4 um2, BUFx6f 17 to 1,680), since the delivered views give those inputs their capacitance inside the
  engine. Not recovered in this release.
- The top's hold before its ECO was -30.3 ps at FF on two scan links (`u_dist.queue[25][2]` and
  `u_adapt.total[21]` SI), +5.5 ps at global route; the ECO repaired them with 19 delay cells, and why the route
  moved them was not read.
- The slew and hold ECO's detailed route stopped on `ERROR DRT-1231` once in make-signoff-7 (`u_dist.read_pointer[4]`
  SI) and passed at its second attempt, as in every top build of release 1.1; the cause is not found.
- The review's CR-7 and CR-8 (root chain and pad sizing, leshan_eq-cts-12 rejected) and CR-9 (the balance's
  offset at FF, not measured) stay open (doc/design_review.rst).
- Sign-off's macro entry takes one Liberty file a corner, so it reads the engine's late view at SS and TT and the
  early view at FF; `make check-pair` stands in for the other half of each corner and passes (check-pair-2).
- Mutants: three survive at the top that no test at the ports can catch, and two at the engine that no input
  sequence allowed by the interface reference makes visible (eq_engine-mutants-1); the bars are met.

hold-census-1 gives release 1.1's hold buffers by cause and its clock trees, the figures that release 1.2 started
from; doc/design_review.rst has the review of the changed clock plan (CR-1 to CR-16).

## Hand-off views

`make -j9 handoff` writes the views of both levels into build/handoff/eq_engine/ and build/handoff/leshan_eq/. It
reads each level's final database and GDS from the flow's results folders and the parasitics that signoff extracted
from them (for the engine `signoff run --only parasitics` into build/signoff/eq_engine.parasitics, made before the
top is built, since the top is built against the engine's views; for the top build/signoff/leshan_eq), and stops
with a message when an input is missing or is not the file that signoff judged (checksums in each folder's
inputs.txt). `HANDOFF_ENGINE`, `HANDOFF_TOP`,
`HANDOFF_ENGINE_SIGNOFF`, `HANDOFF_TOP_SIGNOFF` and `HANDOFF_OUT` point it elsewhere. Nothing of it is committed.
doc/integration.rst describes the block for chip integration and how to read the views. The views of release 1.2
come from make-signoff-7's builds and sign-offs (eq_engine-route-12 judged by eq_engine-signoff-13, with the
extraction of `signoff run --only parasitics` made inside the run; leshan_eq-route-11 judged by
leshan_eq-signoff-14); the engine's were made inside the run (eq_engine-views-2) and are the files the top was
built and signed off against, and `make -j6 handoff` added the top's in 19 minutes beside the top's release run
(handoff-2).

| view | files (LEVEL is eq_engine or leshan_eq, CORNER slow, typ or fast) | made by | from |
|---|---|---|---|
| GDS | LEVEL.gds | copied from the flow's 6_final.gds | eq_engine-route-12, leshan_eq-route-11 |
| abstract | eq_engine.lef, leshan_eq.lef | the engine's from its flow (`make engine-abstract`); the top's by `write_abstract_lef` in scripts/handoff_views.tcl, with its M9 straps as supply pins | eq_engine-route-12, leshan_eq-route-11 |
| Liberty, early and late | LEVEL_CORNER_min.lib, LEVEL_CORNER_max.lib | scripts/handoff_timing.tcl measures the routed level's port timing in each mode with signoff's parasitics and the SDC's derates (one session for each corner and mode); scripts/handoff_liberty.py writes the pair, each arc the worst of the three modes | eq_engine-route-12, leshan_eq-route-11, with the parasitics of eq_engine-views-2 and leshan_eq-signoff-14 |
| netlist | LEVEL.v | `write_verilog` from the final database, physical-only cells left out (scripts/handoff_views.tcl) | eq_engine-route-12, leshan_eq-route-11 |
| SPEF | LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef | copied from signoff's extraction at SS, TT and FF (ASAP7 has one rule set, so the three are the same) | eq_engine-views-2, leshan_eq-signoff-14 |
| SDC | LEVEL_func.sdc, LEVEL_shift.sdc, LEVEL_bist.sdc | the level's constraints in one mode, resolved on the final database with all three corners and written by `write_sdc` (scripts/handoff_sdc.tcl) | eq_engine-route-12, leshan_eq-route-11 |
| view check | LEVEL/view_check.txt | scripts/handoff_check.py: every view against the routed level's own timing at each port, each transition, mode and corner, at the routed slews and load and at a probe between the index points; `make handoff` fails if a figure is optimistic by more than 2 ps or a clock tree arc is more than 2 ps off | handoff-2 |

The view check of handoff-2 passes at both levels and all three corners: the least safe figure is 1.3 ps
optimistic at the top (the engines' scan inputs, setup at the probe at FF, an estimate) and 0.8 ps at the engine,
and every clock tree arc is within 0.6 ps of the routed insertion (runs/handoff-2-view-check-*.txt). Release 1.1's
views passed it within 1.0 ps (handoff-1). Views made as release 1.0 made them fail the same check on release 1.1's
builds (view-check-1, runs/view-check-1.sh and runs/view-check-1-failures.txt): at SS the top's by up to 106 ps on
late clock-to-output, with the `clk` clock tree minimum above its maximum, and the engine's flow views by up to 52
ps; both list `VDD` and `VSS` as signal pins.

## RTL freeze

The RTL is frozen as of commit 6cd3f81, its last change, with the first full pass. An RTL change from here needs a reason from a report, a
review or a failing test, named in its commit (Leshan-EQ specification, section RTL freeze). The one change made with
the freeze, an assertion in eq_acc that now waits for a first reset, came from the top's gate-level runs. Release
1.3's revision (rtl/eq_revision.sv, instantiated in eq_csr) has the architecture plan's section Spare cells and
metal-only changes as its reason; `ID` reads as before. The mends of release 1.2's five design faults (b0c0a60 for
the memory test, the BIST results and the bridge's hold counter; d88edfa, 5da81c6 and eb253fe for the error-event
post-processor) each name the failing test that is their reason, and each of those tests fails on the RTL before the
mend.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, takes the engine through global placement with its floorplan and scan check, and runs `signoff run --early`
on the placed engine and on the top placed against views of the placed engine. First it runs the view check's
self-test (tests/handoff/selftest.py, about a second), which writes the views of a small design and holds the check
to pass on them and to fail on nine bad inputs. On an idle machine of 15 cores `make ci` took 17.5 minutes from a
clean clone with an empty HOME (ci-rehearsal-10, commit 303c53d, before the self-test was added); with the
self-test, from a clean clone of 2a17f7c with an empty HOME, it passed in 20.9 minutes beside a release run at four
threads (ci-rehearsal-11). With the delivered views' plumbing and the top's early views under their new names, a
clean clone of ebae17c passed in 29.9 minutes at three cores, beside a top build at ten threads and an engine
sign-off at four (ci-rehearsal-12), and a clean clone of d2afe34, whose top placement reads the engine's early
views through the hook, in 25.6 minutes at three cores beside a top sign-off at eight (ci-rehearsal-13). A clean
clone of ddd4ce3 (make signoff's new targets, the renewed record) passed in 31.6 minutes at three cores, beside
the top's release run and `make handoff` (ci-rehearsal-14). With the spare cells, the revision and the spare check
in CI's engine check, a clean clone of f0e90de passed in 22.6 minutes with `NUM_CORES=3`, beside a release build's
engine route at eight threads (ci-rehearsal-15), and a clean clone of be41ec9 (the top's whole-spine spare cover)
in 26.1 minutes beside the candidate's top sign-off (ci-rehearsal-17). A clean clone of c94235c passed in 27.7 minutes
beside make-signoff-9 (ci-rehearsal-19), and one of a73aa5f (the 54% outline and its bump file) in 28.4 minutes
beside make-signoff-10's top build (ci-rehearsal-20); a run alone has not been made.

| target | what it does |
|---|---|
| `make engine-place`, `engine-check` | engine through placement, floorplan and scan check |
| `make engine-finish`, `engine-abstract` | engine to GDS, with the timing ECO and the slew and hold ECO after routing; its abstract (LEF) |
| `make top-finish` | top to GDS against the engine's delivered views (built first from the routed engine with signoff's extraction, and checked), with the same ECO |
| `make top-eco` | the top's three ECO stages alone, from its routed database (5_3_fillcell.odb), when only they changed; the slew and hold ECO runs again, up to twice, if the router stops on DRT-1231 |
| `make top-place`, `top-check` | top through placement, floorplan check with the spine wire count |
| `make checks` | four-state reset simulation, scan shift simulation, the spare check of both levels (check-spares), outline, pins and pin order against make-signoff-10's layout (check-pins, runs/pins-make-signoff-10), the power virus against the workload (whole block and one engine), flat timing, targets that sign-off does not measure, the top with both engine views of a corner (check-pair), the top's analysis against flat timing through the engine pins (check-boundary) |
| `make eco-pick`, `eco-metal`, `eco-signoff`, `eco-engine-into-top` | the metal-only change flow on a released level: patches from the released database, the stage that applies a patch as a flow variant (fingerprint check, incremental route with the DRT-1231 retry, report, GDS, mask comparison), the change's own sign-off, and a changed engine in a copy of the released top (doc/integration.rst, section Spare cells and metal-only changes) |
| `make handoff` | the hand-off views of both levels and their check (see above); `-j9` runs the eighteen timing sessions side by side |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level, then the checks; under `make -j6` the engine's sign-off runs beside the top's build on `SIGNOFF_ENGINE_CORES` cores, and `SIGNOFF_ARGS=--record` renews runs/signoff.csv (make-signoff-10 ran `make -j6 signoff NUM_CORES=12 SIGNOFF_ENGINE_CORES=3 SIGNOFF_ARGS=--record`) |

Stages rerun when the content of their inputs changes (checksums in build/*/stamps), not their dates. Every top
target depends on the engine's delivered views (build/handoff/eq_engine), so it rebuilds the engine and its views
first when the engine's inputs have changed; to build the top against views kept elsewhere, give
`ENGINE_VIEWS=FOLDER` (no view check is made then). Flow stages
write their logs under build/NAME/logs; the run records in runs/ quote what was read.

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog and KLayout, all as installed. `build/` is a link to a cache folder and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `eq_pkg` holds the sizes |
| tb/ | reference model, top testbench, the engine's readout testbench, SRAM model |
| constraints/ | SDC of each level, by clock and interface, for the modes func, shift and bist |
| flow/ | ORFS configuration and hooks: floorplan, pins, macros, power grid, scan, clock tree, repair |
| signoff/ | sign-off configuration of each level, the locked limits, pending items |
| scripts/ | the project's own checks, the hand-off views and their check, and the layout picture |
| doc/ | specification, interface reference, integration notes, design review, layout pictures; doc/ir holds the per-rail IR maps that scripts/check_targets.py writes from signoff's voltage files, each named with its run (blue is no drop, red each map's worst) |
| runs/ | run table and records |
| tests/ | cases written here, fault patches, the view check's self-test (tests/handoff) |
