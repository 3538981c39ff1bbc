# Leshan-EQ

Leshan-EQ is the adaptive minimum-BER receive equalizer for one 53.125 GBd PAM4 lane. It takes 64 six-bit ADC
samples per cycle, cuts the stream into overlapping blocks of 152 symbols, and equalizes each block in one of eight
engines with a 4-tap FFE, a one-tap speculative DFE and an error-event post-processor. Decisions return in order on a
128-bit bus to the FEC. Each engine gathers sign-sign gradients in two 64x256 SRAMs, and the top turns them into one
shared tap set once per epoch. Registers are reached over a daisy-chained byte ring on its own clock.

The design is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the project's Tcl hooks, as two levels: the
engine partition `eq_engine`, hardened once and placed eight times, and the top `leshan_eq`.

![Top level as routed: eight engines in one row over the south spine, metal layers M1 to M9](doc/leshan_eq_route.png)

The picture is the top's GDS from run leshan_eq-route-5 with the engine of eq_engine-route-7, the builds of
make-signoff-2, drawn by scripts/gds_picture.py with the metal layers only (doc/eq_engine_route.png is the engine alone, and
doc/leshan_eq_place.png the placed top with its cells coloured by unit).

## Status: both levels at SIGNOFF PASS (make-signoff-2's builds, and the top again in leshan_eq-signoff-7); flat timing open; make-signoff-4 under way; release 1.0 stands

Commit 009d1a5 mends the top's slew and hold ECO, at which make-signoff-3 stopped. The cause (leshan_eq-probe-3,
runs/leshan_eq-probe-3.rst): the detailed router stops with `ERROR DRT-1231` where one of its boxes holds the end
of an existing wire on a pin but none of that pin's access points; net8623's wire meets the SE pin's M2 bar of
`u_adapt.sum_selected[26]` at x = 240.540 um, a line of the router's grid, and the pin's access point lies 1 um
to its left. The ECO's route reaches the iteration whose boxes split that pin because its first two iterations
leave some 100 to 250 markers (why a clean route gives those is not found). The stage now runs once more from the
swap ECO's database when its route stops on DRT-1231, with the nets of the named pins routed again, and asks for
its cells at the pins' own places, outside the macros.

- leshan_eq-eco-4 (runs/leshan_eq-eco-4.rst): make-signoff-3's top (a clean clone of 7924160, with the engine of
  eq_engine-route-8) through the ECO stages of 009d1a5 and its finish stage. The first attempt stopped on the same
  pin; the second, with net8623 routed again, ended at 0 markers (247, 115, 119, 0). The delay cell for
  `u_engine0/scan_in[0]` now stands at its pin (legalised 0.0 um from its request, 108 um before); the repeater
  19.7 um (72 um).
- leshan_eq-signoff-7 on that top, with eq_engine-release-3 as the engine's report: **SIGNOFF PASS leshan_eq**
  (31 passed; not applicable: frozen, antenna, rebuilt; levels and record pass): setup +110.9 ps, hold +2.55 ps at
  FF (+22.2 ps at SS), 184.0 mW, IR 1.01%, clock slew 31.4 ps, port skew 27.5 ps, 19,144 cells, 2,899.6 um2.
  checks-7: scan shift (4 engine and 37 top chains) and four-state pass; power-activity and check-targets did not
  run on it.
- check-flat-5 judges the flat timing attempt of 39dfe92: `scan_in[32]` now meets hold flat (func SS +15 ps,
  shift SS +16 ps), and func SS/FF, shift SS and bist SS/FF pass; shift at FF misses hold on three ADC inputs
  (`adc_data[369]` -1.65 ps, `adc_data[380]` -1.53 ps, `adc_data[362]` -0.42 ps, runs/check-flat-5.txt), by the
  same cause as before: flat timing refers the ports to an engine register clocked 54 ps before the capturing
  one. Bist at FF passes (hold +1 ps).
- This top is not a clean build of one commit (its engine and route come from 7924160's flow). make-signoff-4, a
  clean clone of 009d1a5 with NUM_CORES=8, was started at 20:09 UTC: its engine built to views (its ECO route
  passed without a stop), and its top was in detailed routing when this was written; it does not finish within
  this session, so it has no figures here.

The table below keeps make-signoff-2's figures (commit 4c59d9e, judged at b59cd10), the last run in which both
levels were built from one commit and judged.

The builds of make-signoff-2, one `make signoff NUM_CORES=12` from a clean clone of commit 4c59d9e (record
runs/make-signoff-2.rst), reach **SIGNOFF PASS** at both levels in the sign-off runs that followed on them at commit
b59cd10: eq_engine-signoff-7 (SIGNOFF PASS eq_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels) and
leshan_eq-signoff-6 (SIGNOFF PASS leshan_eq: 30 passed; not applicable: frozen, antenna, rebuilt, record;
run with `--record`, which writes the record in place of comparing it). The sign-offs inside make-signoff-2 itself
(eq_engine-signoff-6, leshan_eq-signoff-5) ended SIGNOFF FAIL only on the two pending rows that had nothing left
under them, on the top's record (its cell area grew by 3% with the buffers that the new slew limit asked for) and on
the levels check that waits for the engine; commit b59cd10 removed the rows, and leshan_eq-signoff-6 wrote the record
(runs/signoff.csv, committed after it). The project's own checks pass except flat timing (below). These builds are
not a release: release 1.0 (commit 0d30b1d, doc/release_1.0.rst) is still the last one handed over, with its open
items, and its views and doc/integration.rst keep its figures.

- eq_engine (eq_engine-route-7, judged by eq_engine-signoff-6 and -7): setup +15.5 ps, hold +0.63 ps, worst slew
  301.9 ps at FF (release 1.0: 320.4 ps, one pin over; the slew ECO gave its net a repeater). Routing, DRC, LVS, IR,
  gatesim 22 of 22, coverage and mutants pass.
- leshan_eq (leshan_eq-route-5, judged by leshan_eq-signoff-5 and -6): setup +110.8 ps, hold +2.79 ps at FF
  (release 1.0: -1.0 ps on 9 ADC inputs; the ECO's delay cells closed them), worst slew 313.0 ps at SS now over
  every pin, the engines' inputs and the top's ports included. Routing, DRC, LVS, IR, clocks, gatesim 22 of 22,
  coverage, mutants and faults pass.
- The project's checks on the same builds: four-state and scan shift (4 engine and 37 top chains) pass; the power
  virus draws 1.276 times the workload over the block and 1.214 times over one engine (power-virus-5); all 12
  targets of check-targets-4 pass. Flat timing (check-flat-4) meets setup in every mode and hold at FF, and misses
  hold at SS on one input port (below).

| target | limit | measured | run |
|---|---|---|---|
| engine setup and hold, every mode, SS/TT/FF | no negative slack | setup +15.5 ps, hold +0.63 ps | eq_engine-signoff-7 |
| top setup and hold, every mode, SS/TT/FF | no negative slack | setup +110.8 ps, hold +2.79 ps at FF (+9.9 ps at SS) | leshan_eq-signoff-6 |
| flat timing, both netlists and parasitics | no negative slack | setup met in every mode (func SS +15 ps), hold met at FF (+0.6 ps); hold -0.57 ps at SS (func, bist) and -5.3 ps (shift) on `scan_in[32]` | check-flat-4 |
| engine routing, DRC, LVS | clean | 0 routing markers, DRC 0, LVS passes | eq_engine-signoff-7 |
| top routing, DRC, LVS | clean | 0 routing markers, DRC 0, LVS passes | leshan_eq-signoff-6 |
| slew | at most 320 ps | engine worst 301.9 ps at FF; top worst 313.0 ps at SS, over every pin and port | eq_engine-signoff-7, leshan_eq-signoff-6 |
| clocks | slew 60 ps, port skew 50 ps | top clock slew 30.1 ps at TT, port skew 24.1 ps at SS | leshan_eq-signoff-6 |
| IR drop at the virus load | engine 0.6%, top 1.8%, both 2.4% | engine 0.27%; top 0.88% (VDD), 1.01% (VSS); both 1.29% | eq_engine-signoff-7, leshan_eq-signoff-6, check-targets-4 |
| power at the virus load (TT) | (reported) | top 184.0 mW with each engine at 21.07 mW | leshan_eq-signoff-6 |
| power virus against workload | at least 1.2 times | whole block 1.276, one engine 1.214 | power-virus-5 |
| throughput | at least 53.125 symbols per cycle | 53.125 | bench `+test=workload`, both sign-offs |
| testbench | every run passes | 14 of 14 (engine), 15 of 15 (top) in RTL; gate level 22 of 22 at both levels | both sign-offs |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, after the listed exclusions | both sign-offs |
| engine cells | planned about 32,400 at 4 taps (the requirements' 25,000 is an estimate) | 32,404 synthesized, 35,875 placed and routed | eq_engine-signoff-7 |
| top cells | planned about 11,000 | 12,508 synthesized (the two halves' trunk stages kept apart), 19,070 placed and routed | leshan_eq-signoff-6 |
| die area | engine at most 12,100 um2, top 149,000 um2 | 11,903 um2 (56.16 x 211.95 um); 147,203 um2 (542.59 x 271.30 um) | both sign-offs (goals) |
| SLVT share | at most 25% of cells | engine 1.4%, top 4.0%, all levels 1.5% | check-targets-4 |
| partition utilization | 54% at floorplan | 53.5% | check-targets-4 |
| channels between engines | at most 12 um | 10.37 um | check-targets-4 |
| spine wires at the worst cut | within the capacity of M2, M4 and M6 | 1,423 routed wires against 2,563 | check-targets-4 |

Run names refer to the run table (runs/table.csv) and the records beside it.

Open items (signoff/pending has each with its cause and the attempts made):
- The slew and hold ECO's detailed route stops on `ERROR DRT-1231` where a wire of the main route meets a pin away
  from its access points at a box edge (leshan_eq-probe-3); the stage now tries once more with those nets routed
  again (leshan_eq-eco-4: passed). A second stop on another pin would still end the build: how many pins are
  exposed is not counted (a first count over pins with M2 bars found 2,875 whose wire and preferred access point
  lie on two sides of a grid line, an upper bound), and why the ECO's first iterations leave some 200 markers on a
  clean route is not found.
- CI's time: ci-rehearsal-9 (commit 7924160) took 37 minutes under `nice` beside make-signoff-3's routing, against
  28 minutes for ci-rehearsal-8 beside make-signoff-2; neither was measured on an idle machine, so whether CI stays
  within the issue's 30 minutes there is not known.
- Flat timing (check-flat-5, on leshan_eq-signoff-7's top): three ADC inputs miss hold at FF in shift by up to
  1.65 ps, which the top's sign-off meets. Their budget is set against the clock's mean arrival at the registers,
  and flat timing takes that mean over the engines' registers too (a reference register clocked 54 ps earlier at
  FF than the capturing one). The attempt of 39dfe92 moved the core chains' scan inputs only, and closed
  `scan_in[32]` (-0.57 ps at SS in check-flat-4); the ADC inputs are not covered by it. Every path between the
  engines and the top's registers passes flat, after the top's early derate on the engine's view arcs
  (leshan_eq-probe-1).
- Mutants: three survive at the top that no test at the ports can catch, and two at the engine that no input
  sequence allowed by the interface reference makes visible (eq_engine-mutants-1). The engine's third survivor of
  make-signoff-2 is now caught by the engine's own readout bench. The bars are met.
- The slew ECO's repeater at the top is still legalised 19.7 um from its request (leshan_eq-eco-4; the request
  now lies outside the engine and its halo, where no row is free nearer); the stage warns of it.
- Release 1.0's views and integration notes do not carry these builds' figures; a release from them is the next
  step. eq_engine-release-2, `signoff run --release` on the engine of these builds at b59cd10, gave SIGNOFF PASS
  eq_engine (30 passed; not applicable: frozen, antenna, rebuilt, levels), as did eq_engine-release-3 on the
  engine of make-signoff-3; no release run of the top has been made on these builds.

The flow of commit 4c59d9e differs from the release's in five ways, each judged by make-signoff-2: the slew and hold
ECO stage with new wires (a repeater or a larger drive for slew, a delay cell for hold), the ECO's 3 ps hold margin
at the top, the top's macro-tree clusters of two engines, a 320 ps transition limit on every pin of the top (the
engines' inputs had none: 860 were over 304 ps on release 1.0's top, leshan_eq-probe-1), and an early derate of
0.89 on the engine's arcs at the top (write_timing_model writes the late arc without derates, which hid 12 ps of
hold from the top's analysis).

## Hand-off views

`make -j3 handoff` writes the views of both levels into build/handoff/eq_engine/ and build/handoff/leshan_eq/. It
reads each level's final database and GDS from the flow's results folders and the parasitics that signoff extracted
from them (build/signoff/eq_engine and build/signoff/leshan_eq), and stops with a message when an input is missing or
is not the file that signoff judged (checksums in each folder's inputs.txt). `HANDOFF_ENGINE`, `HANDOFF_TOP`,
`HANDOFF_ENGINE_SIGNOFF`, `HANDOFF_TOP_SIGNOFF` and `HANDOFF_OUT` point it elsewhere. Nothing of it is committed.
doc/integration.rst describes the block for chip integration. The views below come from eq_engine-route-6, judged by
eq_engine-signoff-5, and leshan_eq-route-4, judged by leshan_eq-signoff-4, the builds and sign-offs of release 1.0
(make-signoff-1); `make -j3 handoff` built them from that run in 5 minutes, beside other runs.

| view | files (LEVEL is eq_engine or leshan_eq) | made by | from |
|---|---|---|---|
| GDS | LEVEL.gds | copied from the flow's 6_final.gds | eq_engine-route-6, leshan_eq-route-4 |
| abstract | eq_engine.lef, leshan_eq.lef | the engine's from its flow (`make engine-abstract`); the top's by `write_abstract_lef` in scripts/handoff_views.tcl, with its M9 straps as supply pins | eq_engine-route-6, leshan_eq-route-4 |
| Liberty at SS, TT, FF | LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib | the engine's from its flow (flow/eq_engine/views.tcl); the top's by scripts/handoff_liberty.tcl, one corner a session, with no driving cell | eq_engine-route-6, leshan_eq-route-4 with signoff's parasitics of leshan_eq-signoff-4 |
| netlist | LEVEL.v | `write_verilog` from the final database, physical-only cells left out (scripts/handoff_views.tcl) | eq_engine-route-6, leshan_eq-route-4 |
| SPEF | LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef | copied from signoff's extraction at SS, TT and FF (ASAP7 has one rule set, so the three are the same) | eq_engine-signoff-5, leshan_eq-signoff-4 |
| SDC | LEVEL_func.sdc, LEVEL_shift.sdc, LEVEL_bist.sdc | the level's constraints in one mode, resolved on the final database with all three corners and written by `write_sdc` (scripts/handoff_sdc.tcl) | eq_engine-route-6, leshan_eq-route-4 |
| Liberty check | leshan_eq/liberty_check.txt | the top's views against the routed top's own timing at the same ports, each corner (scripts/handoff_ports.tcl, scripts/handoff_compare.py); `make handoff` prints it | leshan_eq-route-4 |

The views come from databases that are not signed off (see Status). The top's views are optimistic against the
routed top by up to 78 ps at SS on its own ports (128 ps, an estimate, on the engines' scan outputs), mostly the 5%
derate that `write_timing_model` leaves out, and their clock tree paths on `clk` are not the block's insertion
delays; doc/integration.rst gives both.

## RTL freeze

The RTL is frozen as of commit 6cd3f81, its last change, with the first full pass. An RTL change from here needs a reason from a report, a
review or a failing test, named in its commit (Leshan-EQ specification, section RTL freeze). The one change made with
the freeze, an assertion in eq_acc that now waits for a first reset, came from the top's gate-level runs.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, takes the engine through global placement with its floorplan and scan check, and runs `signoff run --early`
on the placed engine and on the top placed against views of the placed engine.

| target | what it does |
|---|---|
| `make engine-place`, `engine-check` | engine through placement, floorplan and scan check |
| `make engine-finish`, `engine-abstract` | engine to GDS, with the timing ECO and the slew and hold ECO after routing; LEF and Liberty views at SS, TT and FF, one corner a session |
| `make top-finish` | top to GDS against the engine's views, with the same ECO |
| `make top-eco` | the top's three ECO stages alone, from its routed database (5_3_fillcell.odb), when only they changed; the slew and hold ECO runs once more if the router stops on DRT-1231 |
| `make top-place`, `top-check` | top through placement, floorplan check with the spine wire count |
| `make checks` | four-state reset simulation, scan shift simulation, the power virus against the workload (whole block and one engine), flat timing, targets that sign-off does not measure |
| `make handoff` | the hand-off views of both levels (see above) |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level, then the checks |

Stages rerun when the content of their inputs changes (checksums in build/*/stamps), not their dates. Every top
target depends on the engine's views, so it rebuilds the engine first when the engine's inputs have changed; to
build the top against views kept elsewhere, give `ENGINE_VIEWS=FOLDER`. Flow stages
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
| scripts/ | the project's own checks and the layout picture |
| doc/ | specification, interface reference, integration notes, design review, layout pictures; doc/ir holds the per-rail IR maps that scripts/check_targets.py writes from signoff's voltage files, each named with its run (blue is no drop, red each map's worst) |
| runs/ | run table and records |
| tests/ | cases written here, fault patches |
