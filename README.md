# Leshan-EQ

Leshan-EQ is the adaptive minimum-BER receive equalizer for one 53.125 GBd PAM4 lane. It takes 64 six-bit ADC
samples per cycle, cuts the stream into overlapping blocks of 152 symbols, and equalizes each block in one of eight
engines with a 4-tap FFE, a one-tap speculative DFE and an error-event post-processor. Decisions return in order on a
128-bit bus to the FEC. Each engine gathers sign-sign gradients in two 64x256 SRAMs, and the top turns them into one
shared tap set once per epoch. Registers are reached over a daisy-chained byte ring on its own clock.

The design is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the project's Tcl hooks, as two levels: the
engine partition `eq_engine`, hardened once and placed eight times, and the top `leshan_eq`.

![Top level as routed: eight engines in one row over the south spine, metal layers M1 to M9](doc/leshan_eq_route.png)

The picture is the top's GDS of release 1.1 (make-signoff-6: the top judged by leshan_eq-signoff-12, with the engine
of eq_engine-signoff-11), drawn by scripts/gds_picture.py with the metal layers only (doc/eq_engine_route.png is the
engine alone, and doc/leshan_eq_place.png the placed top with its cells coloured by unit and a legend naming each
unit); `make pictures` drew all three from that run. doc/ir/*_signoff-8.png are the per-rail IR maps at the virus
load of make-signoff-4, whose IR figures make-signoff-6 repeats (check-targets-7).

## Status: release 1.1 is the signed-off release (SIGNOFF PASS at both levels in make-signoff-6 and under `--release`, every project check passing); release 1.2 is in progress and not yet built by `make signoff`; release 1.0 is superseded and was not signed off

Release 1.1 (doc/release_1.1.rst) is built by make-signoff-6 (runs/make-signoff-6.rst): one `make signoff
NUM_CORES=12` from a clean clone of commit 242a0d1 with an empty build folder, in one piece, 237 minutes (22:47 to 02:44 UTC), exit 0. The
release commit is 3362af1; its build inputs are those of 242a0d1, but no `make signoff` from a clean checkout of
3362af1 itself has been run (the view scripts were written while make-signoff-6 ran). Its verdicts:

- **SIGNOFF PASS eq_engine** (30 passed; not applicable: frozen, antenna, rebuilt, levels; eq_engine-signoff-11):
  setup +15.5 ps, hold +0.63 ps. Under `--release` (eq_engine-release-4): SIGNOFF PASS (30 passed; not applicable: frozen, antenna, rebuilt, levels; record 15 of 15).
- **SIGNOFF PASS leshan_eq** (31 passed; not applicable: frozen, antenna, rebuilt; leshan_eq-signoff-12): setup
  +70.5 ps, hold +2.37 ps at FF, record 16 of 16. Under `--release` (leshan_eq-release-2): SIGNOFF PASS (31 passed; not applicable: frozen, antenna, rebuilt; record 16 of 16).
- The project's checks on the same builds (checks-10): check-fourstate, check-scan (4 engine and 37 top chains),
  power-activity (virus against workload: block 1.275, one engine 1.214), check-targets (13 of 13), and flat
  timing in all six sessions (check-flat-10).
- The views (handoff-1, `make -j9 handoff` on the same builds): the view check passes at both levels and all three
  corners; no figure is optimistic by more than 1.0 ps against the routed level's own timing, and every clock
  tree arc is within 0.5 ps of the routed insertion delay.

Every figure of make-signoff-6 equals make-signoff-5's (the flow is deterministic at a fixed thread count; the top's
ECO stopped once on `ERROR DRT-1231` on the same pin and passed at its second attempt, as before). Release 1.0
(0d30b1d, make-signoff-1) was not signed off, and its views were optimistic by up to 78 ps at the top; it is
superseded.

The table below holds make-signoff-6's figures (build commit 242a0d1, release commit 3362af1; later commits change
records and documents only).

| target | limit | measured | run |
|---|---|---|---|
| engine setup and hold, every mode, SS/TT/FF | no negative slack | setup +15.5 ps, hold +0.63 ps | eq_engine-signoff-11 |
| top setup and hold, every mode, SS/TT/FF | no negative slack | setup +70.5 ps, hold +2.37 ps at FF (+16.1 ps at SS) | leshan_eq-signoff-12 |
| flat timing, both netlists and parasitics | no negative slack | all six sessions pass: setup func SS +15 ps, hold +1 ps at FF (ADC inputs +0.6 ps in shift), +15 ps at SS | check-flat-10 |
| engine routing, DRC, LVS | clean | 0 routing markers, DRC 0, LVS passes | eq_engine-signoff-11 |
| top routing, DRC, LVS | clean | 0 routing markers, DRC 0, LVS passes | leshan_eq-signoff-12 |
| slew | at most 320 ps | engine worst 301.9 ps at FF; top worst 316.2 ps at SS, over every pin and port | eq_engine-signoff-11, leshan_eq-signoff-12 |
| clocks | slew 60 ps, port skew 50 ps | top clock slew 27.5 ps at TT, port skew 8.3 ps at SS | leshan_eq-signoff-12 |
| IR drop at the virus load | engine 0.6%, top 1.8%, both 2.4% | engine 0.27%; top 0.88% (VDD), 0.97% (VSS); both 1.24% | eq_engine-signoff-11, leshan_eq-signoff-12, check-targets-7 |
| power at the virus load (TT) | (reported) | top 184.1 mW with each engine at 21.07 mW | leshan_eq-signoff-12 |
| power virus against workload | at least 1.2 times | whole block 1.275, one engine 1.214 | power-virus-8 |
| throughput | at least 53.125 symbols per cycle | 53.125 | bench `+test=workload`, make-signoff-6's sign-offs |
| testbench | every run passes | 14 of 14 (engine), 15 of 15 (top) in RTL; gate level 22 of 22 at both levels | eq_engine-signoff-11, leshan_eq-signoff-12 |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, after the listed exclusions | make-signoff-6's sign-offs |
| engine cells | planned about 32,400 at 4 taps (the requirements' 25,000 is an estimate) | 32,404 synthesized, 35,875 placed and routed | eq_engine-signoff-11 |
| top cells | planned about 11,000 | 12,508 synthesized (the two halves' trunk stages kept apart), 19,963 placed and routed | leshan_eq-signoff-12 |
| die area | engine at most 12,100 um2, top 149,000 um2 | 11,903 um2 (56.16 x 211.95 um); 147,203 um2 (542.59 x 271.30 um) | make-signoff-6's sign-offs (goals) |
| SLVT share | at most 25% of cells | engine 1.4%, top 3.9%, all levels 1.5% | check-targets-7 |
| partition utilization | 54% at floorplan | 53.5% | check-targets-7 |
| channels between engines | at most 12 um | 10.37 um | check-targets-7 |
| spine wires at the worst cut | within the capacity of M2, M4 and M6 | 1,397 routed wires against 2,563 | check-targets-7 |
| timing views against the routed levels | no figure optimistic by more than 2 ps; clock tree arcs within 2 ps of the insertion delays | least safe 1.0 ps (top, an estimate) and 0.7 ps (engine); clock tree arcs within 0.5 ps | handoff-1 |

Run names refer to the run table (runs/table.csv) and the records beside it.

Open items of release 1.1 (signoff/pending has the mutant survivors with their causes); none fails a limit:
- Flat hold at FF: flat timing passes with hold margins of +0.6 ps on the ADC inputs (shift mode) and +1 ps
  elsewhere at FF (check-flat-10, as on make-signoff-5; with the clock gates' Liberty read as sign-off reads it,
  icg-shift-1 reads the ADC inputs at +3.0 ps in shift and the worst at +0.63 ps inside an engine), and those margins move by a few picoseconds between builds
  of the same flow: the ADC inputs were at -1.65 ps on make-signoff-3's top (check-flat-5); an engine input,
  `u_engine6` `bcast_data[202]`, was at -2.8 ps on leshan_eq-route-7. Three attempts are on record for the ports
  (39dfe92 for the scan inputs, judged in check-flat-5; 773ba38 for the ADC inputs, judged in check-flat-7 and
  reverted). The engine inputs' miss in leshan_eq-route-7 reads as the engine's flow view carrying its input hold
  checks without the derates that flat timing puts on the engine's own clock path (about 8 ps on u_engine6's
  156 ps); a check derate on that view in the top's SDC, with the ADC inputs' flow margin, would need a build of
  its own, which has not been made.
- The engine's own hold margin is +0.63 ps at FF (eq_engine-signoff-11), on
  `u_in_buf.g_buffer[1].high_samples[224]`'s scan input.
- The slew and hold ECO's detailed route stops on `ERROR DRT-1231` where a wire of the main route meets a pin away
  from its access points at a box edge (leshan_eq-probe-3). It stopped once in make-signoff-4 and once in
  leshan_eq-route-7, on other pins, and once in make-signoff-5 and make-signoff-6 (on make-signoff-4's pin), and
  passed at the second attempt each time; a8059c8 allows a third attempt, which no build has needed yet. Why the
  ECO's first iterations leave some 100 to 400 markers on a clean route is not found.
- Mutants: three survive at the top that no test at the ports can catch, and two at the engine that no input
  sequence allowed by the interface reference makes visible (eq_engine-mutants-1). The engine's third survivor of
  make-signoff-2 is caught by the engine's own readout bench. The bars are met.
- For the next job: the top's hold buffers are 2,922 at the clock tree and 412 after global route, against 12,508
  synthesized cells (leshan_eq-route-9, as in make-signoff-5); at the root of the top's register tree a chain of
  twelve `BUFx12` delay buffers (296 ps at SS on the flow's extraction, late analysis) holds the top's registers
  back to the engines' insertion delay.
- The top is built and signed off against the engine's flow views (one late arc a pin without derates, and the
  0.89 early derate of the top's SDC on them), not against the delivered engine views; whether the top should be
  rebuilt on the delivered views without that derate is for the next job.
- The slew ECO's repeater at the top was legalised 19.7 um from its request in leshan_eq-eco-4; make-signoff-4's to
  make-signoff-6's tops needed no repeater.

The flow of commit 009d1a5 (and of release 1.1) differs from release 1.0's in these ways, the first five judged by make-signoff-2 and
the rest by make-signoff-4: the slew and hold ECO stage with new wires (a repeater or a larger drive for slew, a
delay cell for hold), the ECO's 3 ps hold margin at the top, the top's macro-tree clusters of two engines, a 320 ps
transition limit on every pin of the top (the engines' inputs had none: 860 were over 304 ps on release 1.0's top,
leshan_eq-probe-1), an early derate of 0.89 on the engine's arcs at the top (write_timing_model writes the late arc
without derates, which hid 12 ps of hold from the top's analysis), the core chains' scan inputs referred 50 ps
earlier for hold in the flow only (39dfe92), and the ECO's requests at the pins, outside the macros, with a second
attempt on `ERROR DRT-1231` (009d1a5).

## Release 1.2, in progress

Release 1.2 recovers clock-tree and hold-repair cost on the frozen RTL, and builds and signs off the top against the
engine's delivered views. The function, the RTL, the testbench and every target stay as in release 1.1. No
`make signoff` of release 1.2's flow has run yet, so the table of targets above keeps release 1.1's figures, and
release 1.1 (commit 3362af1) stays the release.

| change at HEAD | judged by | figure (release 1.1) |
|---|---|---|
| The top is built, signed off and handed off against the engine's delivered views, an early and a late view a corner, with derate 1.0 on the engine's arcs in place of the 0.89 early derate; `make` builds the views from the routed engine and holds the top until their view check passes | views-1, boundary-1, leshan_eq-route-10 | on release 1.1's top the pair and flat timing agree within 2.73 ps on register paths through engine pins (68 ps with the flow views) |
| The top's balance step reads each engine's insertion through the timing engine, stops when a pin has no clock tree arc, takes the tree builder's delay buffers off the engines' branch, sizes the root chain to the engines' mean register arrival and moves u_adapt's nine clock gates onto taps of the register tree | leshan_eq-cts-6, leshan_eq-cts-noarcs, leshan_eq-route-10 | routed: root delay 9 `BUFx12`, 232.7 ps at SS without derates (12, 281.9 ps); top register skew 57.8 ps at SS (124.1 ps) |
| Scan chains laid again leaf by leaf after the tree at both levels (flow/scripts/scan_leaf_order.tcl); the engine's repairs keep 10 ps of hold instead of 6; the top's ECO aims at 4 ps instead of 3 | eq_engine-cts-4, eq_engine-route-11, leshan_eq-cts-10 | engine hold buffers 1,413 + 60 (2,558 + 136) |
| The top's hold repairs use the kit's delay cells (HB*xp67), which the platform bars elsewhere | leshan_eq-cts-13, leshan_eq-cts-14 | top hold buffers 571 + 265 = 836 at global route (2,922 + 412) |
| The project's own timing sessions read the clock gates' Liberty as sign-off does, so shift mode times every register | icg-shift-1 | 2,935 engine and 520 top register clock pins were unclocked in shift |

The engine of release 1.2's flow is built and signed off: eq_engine-route-11 and eq_engine-signoff-12 give SIGNOFF
PASS eq_engine with setup +16.2 ps and hold +3.76 ps, 1,473 hold buffers, and its delivered views pass their check
(eq_engine-views-1). The first top build on it, leshan_eq-route-10 (commit ebae17c), fails sign-off on hold at FF,
-9.24 ps on 21 engine outputs into u_adapt (leshan_eq-signoff-13), because the platform's configuration set
PLATFORM_TCL back and the top's flow read only the late engine views; d2afe34 fixes that, and leshan_eq-cts-14 shows
the repairs then taking those paths (836 hold buffers at global route). No top of HEAD's flow has been routed.

hold-census-1 gives release 1.1's hold buffers by cause and its clock trees, the figures that release 1.2 starts
from. doc/design_review.rst has the review of the changed clock plan (CR-1 to CR-16).

Sign-off reads one Liberty file a corner for the engine, so signoff/leshan_eq.toml names the late view at slow
and typical, where setup binds, and the early view at fast, where hold binds, and gives the reason for the 1.0
derate on the engine's arcs (`depth_derates`). Hold at SS and setup at FF on paths from engine outputs are therefore
judged by sign-off with the other analysis's clock-to-output. `make check-pair` (scripts/check_pair.tcl, part of
`make checks`) stands in for that part: it times the final top with both views of each corner together at SS and FF
in every mode, setup and hold, with signoff's parasitics, and fails on a missing or mislabelled view. `make
check-boundary` compares the top's own analysis with flat timing through every engine pin.

Open for release 1.2, with the best figure so far:
- A routed top of HEAD's flow, its sign-off and every project check on it (leshan_eq-route-10 predates the view
  fix and the delay cells).
- Top register skew at SS without derates: 57.8 ps routed (leshan_eq-route-10) and 60.5 ps at global route
  (leshan_eq-cts-10) against the 50 ps aim. The tree is balanced on placement parasitics and its stages slow
  unevenly once routed; a balance on global-route parasitics has not been built. Trials leshan_eq-cts-6 to -12 are
  recorded.
- The top's analysis against flat timing: up to 4.24 ps apart on register rows of leshan_eq-route-10 (2.73 ps on
  release 1.1's builds), by the lumped pin load of the views against the flat RC net, against the 2 ps aim.
- The review's CR-7 and CR-8 (chain and pad sizing, leshan_eq-cts-12 rejected) and CR-9 (the offset at FF).
- Power at the virus load: 184.7 mW on leshan_eq-signoff-13 against release 1.1's 184.1 mW, with the top's cell
  area up from 2,960.1 to 3,064.0 um2 (its record check fails on it): the placement's repair buffers grew from
  220.9 to 487.9 um2 while the hold buffers fell from 243.2 to 136.4 um2; the nets behind it are not read yet.

## Hand-off views

`make -j9 handoff` writes the views of both levels into build/handoff/eq_engine/ and build/handoff/leshan_eq/. It
reads each level's final database and GDS from the flow's results folders and the parasitics that signoff extracted
from them (for the engine `signoff run --only parasitics` into build/signoff/eq_engine.parasitics, made before the
top is built, since the top is built against the engine's views; for the top build/signoff/leshan_eq), and stops
with a message when an input is missing or is not the file that signoff judged (checksums in each folder's
inputs.txt). `HANDOFF_ENGINE`, `HANDOFF_TOP`,
`HANDOFF_ENGINE_SIGNOFF`, `HANDOFF_TOP_SIGNOFF` and `HANDOFF_OUT` point it elsewhere. Nothing of it is committed.
doc/integration.rst describes the block for chip integration and how to read the views. The views of release 1.1
come from make-signoff-6's builds and sign-offs (eq_engine-route-10 judged by eq_engine-signoff-11, leshan_eq-route-9
judged by leshan_eq-signoff-12); `make -j9 handoff` built them in 14 minutes (handoff-1).

| view | files (LEVEL is eq_engine or leshan_eq, CORNER slow, typ or fast) | made by | from |
|---|---|---|---|
| GDS | LEVEL.gds | copied from the flow's 6_final.gds | eq_engine-route-10, leshan_eq-route-9 |
| abstract | eq_engine.lef, leshan_eq.lef | the engine's from its flow (`make engine-abstract`); the top's by `write_abstract_lef` in scripts/handoff_views.tcl, with its M9 straps as supply pins | eq_engine-route-10, leshan_eq-route-9 |
| Liberty, early and late | LEVEL_CORNER_min.lib, LEVEL_CORNER_max.lib | scripts/handoff_timing.tcl measures the routed level's port timing in each mode with signoff's parasitics and the SDC's derates (one session for each corner and mode); scripts/handoff_liberty.py writes the pair, each arc the worst of the three modes | eq_engine-route-10, leshan_eq-route-9, with the parasitics of eq_engine-signoff-11 and leshan_eq-signoff-12 |
| netlist | LEVEL.v | `write_verilog` from the final database, physical-only cells left out (scripts/handoff_views.tcl) | eq_engine-route-10, leshan_eq-route-9 |
| SPEF | LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef | copied from signoff's extraction at SS, TT and FF (ASAP7 has one rule set, so the three are the same) | eq_engine-signoff-11, leshan_eq-signoff-12 |
| SDC | LEVEL_func.sdc, LEVEL_shift.sdc, LEVEL_bist.sdc | the level's constraints in one mode, resolved on the final database with all three corners and written by `write_sdc` (scripts/handoff_sdc.tcl) | eq_engine-route-10, leshan_eq-route-9 |
| view check | LEVEL/view_check.txt | scripts/handoff_check.py: every view against the routed level's own timing at each port, each transition, mode and corner, at the routed slews and load and at a probe between the index points; `make handoff` fails if a figure is optimistic by more than 2 ps or a clock tree arc is more than 2 ps off | handoff-1 |

The view check of handoff-1 passes at both levels and all three corners: the least safe figure is 1.0 ps
optimistic (the top's engine scan inputs, setup at the probe, an estimate) and 0.7 ps at the engine, and every clock
tree arc is within 0.5 ps of the routed insertion (the check's reports are in runs/handoff-1-view-check-*.txt).
Views made as release 1.0 made them fail the same check on these builds (view-check-1, runs/view-check-1.sh and
runs/view-check-1-failures.txt): at SS the
top's by up to 106 ps on late clock-to-output, with the `clk` clock tree minimum above its maximum, and the
engine's flow views by up to 52 ps; both list `VDD` and `VSS` as signal pins.

## RTL freeze

The RTL is frozen as of commit 6cd3f81, its last change, with the first full pass. An RTL change from here needs a reason from a report, a
review or a failing test, named in its commit (Leshan-EQ specification, section RTL freeze). The one change made with
the freeze, an assertion in eq_acc that now waits for a first reset, came from the top's gate-level runs.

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
views through the hook, in 25.6 minutes at three cores beside a top sign-off at eight (ci-rehearsal-13); later
commits change documents and records only.

| target | what it does |
|---|---|
| `make engine-place`, `engine-check` | engine through placement, floorplan and scan check |
| `make engine-finish`, `engine-abstract` | engine to GDS, with the timing ECO and the slew and hold ECO after routing; its abstract (LEF) |
| `make top-finish` | top to GDS against the engine's delivered views (built first from the routed engine with signoff's extraction, and checked), with the same ECO |
| `make top-eco` | the top's three ECO stages alone, from its routed database (5_3_fillcell.odb), when only they changed; the slew and hold ECO runs again, up to twice, if the router stops on DRT-1231 |
| `make top-place`, `top-check` | top through placement, floorplan check with the spine wire count |
| `make checks` | four-state reset simulation, scan shift simulation, the power virus against the workload (whole block and one engine), flat timing, targets that sign-off does not measure, the top with both engine views of a corner (check-pair), the top's analysis against flat timing through the engine pins (check-boundary) |
| `make handoff` | the hand-off views of both levels and their check (see above); `-j9` runs the eighteen timing sessions side by side |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level, then the checks |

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
