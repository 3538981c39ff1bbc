# Leshan-EQ

Leshan-EQ is the adaptive minimum-BER receive equalizer for one 53.125 GBd PAM4 lane. It takes 64 six-bit ADC
samples per cycle, cuts the stream into overlapping blocks of 152 symbols, and equalizes each block in one of eight
engines with a 4-tap FFE, a one-tap speculative DFE and an error-event post-processor. Decisions return in order on a
128-bit bus to the FEC. Each engine gathers sign-sign gradients in two 64x256 SRAMs, and the top turns them into one
shared tap set once per epoch. Registers are reached over a daisy-chained byte ring on its own clock.

The design is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the project's Tcl hooks, as two levels: the
engine partition `eq_engine`, hardened once and placed eight times, and the top `leshan_eq`.

![Top level as routed: eight engines in one row over the south spine, metal layers M1 to M9](doc/leshan_eq_route.png)

The picture is the top's GDS from run leshan_eq-route-4 with the engine of eq_engine-route-6, the builds of release
1.0, drawn by scripts/gds_picture.py with the metal layers only (doc/eq_engine_route.png is the engine alone, and
doc/leshan_eq_place.png the placed top with its cells coloured by unit).

## Status: release 1.0, not signed off

The design is **not signed off**: neither level reaches SIGNOFF PASS. Release 1.0 is commit 0d30b1d, whose design,
constraints and flow are those of commit 6cdec36. Its figures come from one `make signoff` from a clean clone of
6cdec36 (run make-signoff-1; record runs/make-signoff-1.rst), whose parts are eq_engine-route-6 and
eq_engine-signoff-5 (the engine), leshan_eq-route-4 and leshan_eq-signoff-4 (the top), and checks-4, power-virus-4,
check-targets-3 and check-flat-3 (the project's checks), and from `signoff run --release` at each level on the same
builds at commit 0d30b1d (eq_engine-release-1, leshan_eq-release-1). The engine's layout is the same as
eq_engine-route-5's (DEF, netlist and views equal byte for byte).

- eq_engine-signoff-5: SIGNOFF OPEN. The one open item is a pin 0.4 ps over the slew limit at FF. Everything else
  passes: setup +15.7 ps, hold +0.5 ps, routing, DRC, LVS, IR, gatesim 22 of 22, coverage, mutants.
- leshan_eq-signoff-4: SIGNOFF FAIL on two items that commit 0d30b1d settles: the pending row for the top's slew,
  which had nothing left under it (no pin is over the limit at any corner now), and the record, which still held
  the figures of a run that had counted the engines at 0 mW. It is open on hold at FF, -1.0 ps on 9 ADC inputs, and
  on the levels check, which waits for the engine. Setup is +107.8 ps; routing, DRC, LVS, IR, clocks, gatesim 22 of
  22, coverage, mutants and faults pass.
- Release runs at 0d30b1d, where nothing may stay open: eq_engine-release-1 SIGNOFF FAIL on electrical (the one
  slew pin); leshan_eq-release-1 SIGNOFF FAIL on slack (the hold miss at FF) and levels. Each passed 28 groups, the
  record among them.
- The project's checks: four-state and scan shift (4 engine and 37 top chains) pass, the power virus draws 1.274
  times the workload over the block and 1.214 times over one engine, and all 12 targets of check-targets pass.
  Flat timing across the hierarchy now meets setup in every mode and misses hold by 0.7 ps at SS and 3.7 ps at FF
  (check-flat-3).

| target | limit | measured | run |
|---|---|---|---|
| engine setup and hold, every mode, SS/TT/FF | no negative slack | setup +15.7 ps, hold +0.5 ps | eq_engine-signoff-5 |
| top setup and hold, every mode, SS/TT/FF | no negative slack | setup +107.8 ps; hold -1.0 ps at FF on 9 ADC inputs (-4.9 ps in all), met at SS and TT | leshan_eq-signoff-4 |
| flat timing, both netlists and parasitics | no negative slack | setup met in every mode (func SS +16 ps); hold -0.7 ps at SS, -3.7 ps at FF (func and bist), -1.8 ps at FF (shift) | check-flat-3 |
| engine routing, DRC, LVS | clean | 0 routing markers, DRC 0, LVS passes | eq_engine-signoff-5 |
| top routing, DRC, LVS | clean | 0 routing markers, DRC 0, LVS passes | leshan_eq-signoff-4 |
| slew | at most 320 ps | engine 1 pin at 320.4 ps at FF; top none over (worst 319.8 ps at SS) | eq_engine-signoff-5, leshan_eq-signoff-4 |
| clocks | slew 60 ps, port skew 50 ps | top clock slew 32 ps at TT, port skew 49.7 ps at SS | leshan_eq-signoff-4 |
| IR drop at the virus load | engine 0.6%, top 1.8%, both 2.4% | engine 0.27% (VDD), 0.26% (VSS); top 0.88% (VDD), 1.01% (VSS); both 1.28% | eq_engine-signoff-5, leshan_eq-signoff-4, check-targets-3 |
| power at the virus load (TT) | (reported) | top 183.9 mW with each engine at 21.07 mW | leshan_eq-signoff-4 |
| power virus against workload | at least 1.2 times | whole block 1.274, one engine 1.214 | power-virus-4 |
| throughput | at least 53.125 symbols per cycle | 53.125 | bench `+test=workload`, both sign-offs |
| testbench | every run passes | 14 of 14 (engine), 15 of 15 (top) in RTL; gate level 22 of 22 at both levels | both sign-offs |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, after the listed exclusions | both sign-offs |
| engine cells | planned about 32,400 at 4 taps (the requirements' 25,000 is an estimate) | 32,404 synthesized, 35,874 placed | eq_engine-signoff-5 |
| top cells | planned about 11,000 | 12,508 synthesized (the two halves' trunk stages kept apart), 18,247 placed | leshan_eq-signoff-4 |
| die area | engine at most 12,100 um2, top 149,000 um2 | 11,903 um2 (56.16 x 211.95 um); 147,203 um2 (542.59 x 271.30 um) | both sign-offs (goals) |
| SLVT share | at most 25% of cells | engine 1.4%, top 4.2%, all levels 1.6% | check-targets-3 |
| partition utilization | 54% at floorplan | 53.5% | check-targets-3 |
| channels between engines | at most 12 um | 10.37 um | check-targets-3 |
| spine wires at the worst cut | within the capacity of M2, M4 and M6 | 1,392 routed wires against 2,563 | check-targets-3 |

Run names refer to the run table (runs/table.csv) and the records beside it.

Open items (signoff/pending has each with its cause and the attempts made):
- Engine slew: one pin, `_49814_/B`, 0.4 ps over the limit at FF. Its driver is a `BUFx6f` already in SLVT 30 to
  75 um from its 42 loads, and the release's ECO swaps flavours only. A slew ECO with a repeater near the loads
  and new wires (flow/scripts/eco_size.tcl) is in the flow after the release. Its trials on the engine (eq_engine-eco-size-1 to -3) placed the repeater and
  routed it, and found a fault that the stage now guards against; the corrected stage's trial was stopped before
  sign-off, so its effect on the pin is not known yet.
- Top hold: -1.0 ps at FF on 9 ADC inputs, whose input budget allows no hold time, against registers clocked 380 ps
  after the port; the ECO met them by 0.1 ps on its own extraction. A 3 ps hold margin in the ECO, in the flow after
  the release, narrows the miss to -0.55 ps on the release's database (leshan_eq-eco-3); a delay cell with new
  wires would close it.
- Levels: the top's check of its engine stays open while the engine is.
- Flat timing: hold misses of 0.7 to 3.7 ps between engines and the top's registers (see the table); the engines are
  balanced against the top's registers on placement parasitics. Macro-tree clusters of two engines, in the flow
  after the release, halve the engines' spread at global route (leshan_eq-grt-4); an H-tree for the engines failed
  at global route (leshan_eq-grt-5).
- Three mutants survive that no test at the ports can catch (the bars are met).

After the release, HEAD's flow differs from the release's in four ways that no whole `make signoff` has run yet:
the slew ECO stage, the ECO's hold margin at the top and the top's macro-tree clusters (commit 969d592 and its
records), and a delay cell, routed again by the slew ECO stage, on each top endpoint that the hold swaps leave under
their margin. With them the engine reruns from its routing, and the top from synthesis, since its configuration
changed.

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
| `make engine-finish`, `engine-abstract` | engine to GDS, with the timing ECO and the slew ECO after routing; LEF and Liberty views at SS, TT and FF, one corner a session |
| `make top-finish` | top to GDS against the engine's views, with the same ECO |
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
| tb/ | reference model, top testbench, SRAM model |
| constraints/ | SDC of each level, by clock and interface, for the modes func, shift and bist |
| flow/ | ORFS configuration and hooks: floorplan, pins, macros, power grid, scan, clock tree, repair |
| signoff/ | sign-off configuration of each level, the locked limits, pending items |
| scripts/ | the project's own checks and the layout picture |
| doc/ | specification, interface reference, integration notes, design review, layout pictures; doc/ir holds the per-rail IR maps that scripts/check_targets.py writes from signoff's voltage files, each named with its run (blue is no drop, red each map's worst) |
| runs/ | run table and records |
| tests/ | cases written here, fault patches |
