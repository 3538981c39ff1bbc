# Leshan-EQ

Leshan-EQ is the adaptive minimum-BER receive equalizer for one 53.125 GBd PAM4 lane. It takes 64 six-bit ADC
samples per cycle, cuts the stream into overlapping blocks of 152 symbols, and equalizes each block in one of eight
engines with a 4-tap FFE, a one-tap speculative DFE and an error-event post-processor. Decisions return in order on a
128-bit bus to the FEC. Each engine gathers sign-sign gradients in two 64x256 SRAMs, and the top turns them into one
shared tap set once per epoch. Registers are reached over a daisy-chained byte ring on its own clock.

The design is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the project's Tcl hooks, as two levels: the
engine partition `eq_engine`, hardened once and placed eight times, and the top `leshan_eq`.

![Top level as routed: eight engines in one row over the south spine, metal layers M1 to M9](doc/leshan_eq_route.png)

The picture is the top's GDS from make-signoff-4 (the top judged by leshan_eq-signoff-8, with the engine of
eq_engine-signoff-8), drawn by scripts/gds_picture.py with the metal layers only (doc/eq_engine_route.png is the
engine alone, and doc/leshan_eq_place.png the placed top with its cells coloured by unit); `make pictures` made all
three from that run. doc/ir/*_signoff-8.png are its per-rail IR maps at the virus load (check-targets-5).

## Status: one `make signoff` from a clean checkout (make-signoff-5, commit 25fad31) gives SIGNOFF PASS at both levels, and every project check passes on its builds; release 1.0 stands

make-signoff-5 (runs/make-signoff-5.rst) is one `make signoff NUM_CORES=12` from a clean clone of commit 25fad31,
with an empty build folder, run in one piece in 222 minutes (exit 0). Its verdicts:

- **SIGNOFF PASS eq_engine** (30 passed; not applicable: frozen, antenna, rebuilt, levels; eq_engine-signoff-10):
  setup +15.5 ps, hold +0.63 ps.
- **SIGNOFF PASS leshan_eq** (31 passed; not applicable: frozen, antenna, rebuilt; leshan_eq-signoff-11): setup
  +70.5 ps, hold +2.37 ps at FF, record 16 of 16.
- The project's checks on the same builds (checks-9): check-fourstate, check-scan (4 engine and 37 top chains),
  power-activity (virus against workload: block 1.275, one engine 1.214), check-targets (13 of 13), and flat
  timing in all six sessions (check-flat-9).

Both levels repeat make-signoff-4's figures at every stage (the flow is deterministic at a fixed thread count), so
the pictures and report excerpts of make-signoff-4 in doc/ and runs/ stand for these builds (`make pictures` on
make-signoff-5's builds drew all three pictures byte for byte equal to the committed ones). Flat timing passes with
hold margins of about 1 ps at FF; see the open items.

Earlier runs that led here: make-signoff-4 (runs/make-signoff-4.rst, commit 009d1a5) failed only its stale record
inside the run and passed in leshan_eq-signoff-10 after leshan_eq-record-2 renewed it; leshan_eq-route-7
(runs/leshan_eq-route-7.rst), the third flat-timing attempt (773ba38, 10 ps more hold on the ADC inputs), missed
flat hold at FF on an engine input (-2.8 ps, check-flat-7) and was reverted (4b61938).

The table below holds make-signoff-5's figures (commit 25fad31, the flow of HEAD; later commits change records and
documents only).

| target | limit | measured | run |
|---|---|---|---|
| engine setup and hold, every mode, SS/TT/FF | no negative slack | setup +15.5 ps, hold +0.63 ps | eq_engine-signoff-10 |
| top setup and hold, every mode, SS/TT/FF | no negative slack | setup +70.5 ps, hold +2.37 ps at FF (+16.1 ps at SS) | leshan_eq-signoff-11 |
| flat timing, both netlists and parasitics | no negative slack | all six sessions pass: setup func SS +15 ps, hold +1 ps at FF (ADC inputs +0.6 ps in shift), +15 ps at SS | check-flat-9 |
| engine routing, DRC, LVS | clean | 0 routing markers, DRC 0, LVS passes | eq_engine-signoff-10 |
| top routing, DRC, LVS | clean | 0 routing markers, DRC 0, LVS passes | leshan_eq-signoff-11 |
| slew | at most 320 ps | engine worst 301.9 ps at FF; top worst 316.2 ps at SS, over every pin and port | eq_engine-signoff-10, leshan_eq-signoff-11 |
| clocks | slew 60 ps, port skew 50 ps | top clock slew 27.5 ps at TT, port skew 8.3 ps at SS | leshan_eq-signoff-11 |
| IR drop at the virus load | engine 0.6%, top 1.8%, both 2.4% | engine 0.27%; top 0.88% (VDD), 0.97% (VSS); both 1.24% | eq_engine-signoff-10, leshan_eq-signoff-11, check-targets-6 |
| power at the virus load (TT) | (reported) | top 184.1 mW with each engine at 21.07 mW | leshan_eq-signoff-11 |
| power virus against workload | at least 1.2 times | whole block 1.275, one engine 1.214 | power-virus-7 |
| throughput | at least 53.125 symbols per cycle | 53.125 | bench `+test=workload`, make-signoff-5's sign-offs |
| testbench | every run passes | 14 of 14 (engine), 15 of 15 (top) in RTL; gate level 22 of 22 at both levels | eq_engine-signoff-10, leshan_eq-signoff-11 |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, after the listed exclusions | make-signoff-5's sign-offs |
| engine cells | planned about 32,400 at 4 taps (the requirements' 25,000 is an estimate) | 32,404 synthesized, 35,875 placed and routed | eq_engine-signoff-10 |
| top cells | planned about 11,000 | 12,508 synthesized (the two halves' trunk stages kept apart), 19,963 placed and routed | leshan_eq-signoff-11 |
| die area | engine at most 12,100 um2, top 149,000 um2 | 11,903 um2 (56.16 x 211.95 um); 147,203 um2 (542.59 x 271.30 um) | make-signoff-5's sign-offs (goals) |
| SLVT share | at most 25% of cells | engine 1.4%, top 3.9%, all levels 1.5% | check-targets-6 |
| partition utilization | 54% at floorplan | 53.5% | check-targets-6 |
| channels between engines | at most 12 um | 10.37 um | check-targets-6 |
| spine wires at the worst cut | within the capacity of M2, M4 and M6 | 1,397 routed wires against 2,563 | check-targets-6 |

Run names refer to the run table (runs/table.csv) and the records beside it.

Open items (signoff/pending has the mutant survivors with their causes):
- Flat timing passes on make-signoff-4 and make-signoff-5 with hold margins of about 1 ps at FF, and those margins move by a few
  picoseconds between builds of the same flow: the ADC inputs were at -1.65 ps on make-signoff-3's top
  (check-flat-5) and +0.6 ps here; an engine input, `u_engine6` `bcast_data[202]`, was at -2.8 ps on
  leshan_eq-route-7. Three attempts are on record for the ports (39dfe92 for the scan inputs, judged in
  check-flat-5; 773ba38 for the ADC inputs, judged in check-flat-7 and reverted). The engine inputs' miss in
  leshan_eq-route-7 reads as the engine's view carrying its input hold checks without the derates that flat
  timing puts on the engine's own clock path (about 8 ps on u_engine6's 156 ps); a check derate on the view in
  the top's SDC, with the ADC inputs' flow margin, would need a build of its own, which has not been made.
- The slew and hold ECO's detailed route stops on `ERROR DRT-1231` where a wire of the main route meets a pin away
  from its access points at a box edge (leshan_eq-probe-3). It stopped once in make-signoff-4 and once in
  leshan_eq-route-7, on other pins, and once in make-signoff-5 (on make-signoff-4's pin), and passed at the second
  attempt each time; a8059c8 allows a third attempt, which no build has needed yet. Why the ECO's first iterations leave some 100 to 400 markers on a clean route is
  not found.
- Mutants: three survive at the top that no test at the ports can catch, and two at the engine that no input
  sequence allowed by the interface reference makes visible (eq_engine-mutants-1). The engine's third survivor of
  make-signoff-2 is caught by the engine's own readout bench. The bars are met.
- The slew ECO's repeater at the top was legalised 19.7 um from its request in leshan_eq-eco-4; make-signoff-4's
  top needed no repeater.
- Release 1.0's views and integration notes do not carry these builds' figures, and no release run
  (`signoff run --release`) or `make handoff` has been made on make-signoff-5's builds; a release from them is the
  next step.

The flow of commit 009d1a5 differs from the release's in these ways, the first five judged by make-signoff-2 and
the rest by make-signoff-4: the slew and hold ECO stage with new wires (a repeater or a larger drive for slew, a
delay cell for hold), the ECO's 3 ps hold margin at the top, the top's macro-tree clusters of two engines, a 320 ps
transition limit on every pin of the top (the engines' inputs had none: 860 were over 304 ps on release 1.0's top,
leshan_eq-probe-1), an early derate of 0.89 on the engine's arcs at the top (write_timing_model writes the late arc
without derates, which hid 12 ps of hold from the top's analysis), the core chains' scan inputs referred 50 ps
earlier for hold in the flow only (39dfe92), and the ECO's requests at the pins, outside the macros, with a second
attempt on `ERROR DRT-1231` (009d1a5).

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
on the placed engine and on the top placed against views of the placed engine. On an idle machine of 15 cores it
took 17.5 minutes from a clean clone with an empty HOME (ci-rehearsal-10, commit 303c53d).

| target | what it does |
|---|---|
| `make engine-place`, `engine-check` | engine through placement, floorplan and scan check |
| `make engine-finish`, `engine-abstract` | engine to GDS, with the timing ECO and the slew and hold ECO after routing; LEF and Liberty views at SS, TT and FF, one corner a session |
| `make top-finish` | top to GDS against the engine's views, with the same ECO |
| `make top-eco` | the top's three ECO stages alone, from its routed database (5_3_fillcell.odb), when only they changed; the slew and hold ECO runs again, up to twice, if the router stops on DRT-1231 |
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
