# Leshan-EQ

Leshan-EQ is the adaptive minimum-BER receive equalizer for one 53.125 GBd PAM4 lane. It takes 64 six-bit ADC
samples per cycle, cuts the stream into overlapping blocks of 152 symbols, and equalizes each block in one of eight
engines with a 4-tap FFE, a one-tap speculative DFE and an error-event post-processor. Decisions return in order on a
128-bit bus to the FEC. Each engine gathers sign-sign gradients in two 64x256 SRAMs, and the top turns them into one
shared tap set once per epoch. Registers are reached over a daisy-chained byte ring on its own clock.

The design is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the project's Tcl hooks, as two levels: the
engine partition `eq_engine`, hardened once and placed eight times, and the top `leshan_eq`.

![Top level as routed: eight engines in one row over the south spine, metal layers M1 to M9](doc/leshan_eq_route.png)

The picture is the top's GDS from run leshan_eq-route-3 with the engine of eq_engine-route-5, drawn by
scripts/gds_picture.py with the metal layers only (doc/eq_engine_route.png is the engine alone, and
doc/leshan_eq_place.png the placed top with its cells coloured by unit).

## Status

The design is **not signed off**. Both levels are routed to GDS with no routing marker, and each has a whole
`signoff run` on record from this closure pass, but neither has reached SIGNOFF PASS, and `make signoff` has not
yet been run from a clean checkout. The figures below come from these runs, whose records are in runs/:
eq_engine-route-5 with its sign-off eq_engine-signoff-4, and leshan_eq-route-3 with its sign-off
leshan_eq-signoff-3 (flow of commit 6864dbe; the top was built against a copy of eq_engine-route-4's views, whose
LEF is the same, and its GDS merged with route-5's engine). Release 1.0 is not made: it waits for one whole
`make signoff` from a clean checkout, whose figures the release's table will carry.

- eq_engine-signoff-4: SIGNOFF FAIL on one item, a pin 0.4 ps over the slew limit (pending now, so OPEN next run).
  Everything else passes, setup +15.7 ps and hold +0.5 ps among it.
- leshan_eq-signoff-3: SIGNOFF FAIL. Routing, LVS, clocks, gatesim (22 of 22) and the rest pass. It fails on one
  hold path at FF (-1.2 ps), 12 slew pins at SS, levels (the engine's FAIL), and pending rows that had nothing left
  under them (IR and DRC, now removed). It ran beside the engine's sign-off and counted the engines at 0 mW, so its
  power and IR checks were run again once the engine's report was in (leshan_eq-ir-3: 183.9 mW, IR passes).
  An ECO on the same routed database with route-5's engine views (run leshan_eq-eco-2) meets hold (+0.2 ps) and
  leaves 2 slew pins in the flow's own analysis; it was not signed off in this pass.

| target | limit | measured | run |
|---|---|---|---|
| engine setup and hold, every mode, SS/TT/FF | no negative slack | setup +15.7 ps, hold +0.5 ps | eq_engine-signoff-4 |
| top setup and hold, every mode, SS/TT/FF | no negative slack | setup met; hold -1.2 ps on one path at FF | leshan_eq-signoff-3 |
| flat timing, both netlists and parasitics | no negative slack | SS setup -34 ps in func and bist; hold -2 ps at SS and -9 ps at FF in every mode | check-flat-2 |
| engine routing, DRC, LVS | clean | 0 routing markers, DRC 0, LVS passes | eq_engine-signoff-4 |
| top routing, DRC, LVS | clean | 0 routing markers, LVS passes, DRC passes (no M5.S.2 marker left) | leshan_eq-signoff-3 |
| slew | at most 320 ps | engine 1 pin at 320.4 ps; top 12 pins at SS, worst 330 ps | eq_engine-signoff-4, leshan_eq-signoff-3 |
| IR drop at the virus load | engine 0.6%, top 1.8%, both 2.4% | engine 0.27% (VDD), 0.26% (VSS); top 0.88% (VDD), 1.02% (VSS); both 1.29% | eq_engine-signoff-4, leshan_eq-ir-3, check-targets-2 |
| power virus against workload | at least 1.2 times | whole block 1.275, one engine 1.214 | power-virus-3 |
| throughput | at least 53.125 symbols per cycle | 53.125 | bench `+test=workload`, both sign-offs |
| testbench | every run passes | 14 of 14 (engine), 15 of 15 (top) in RTL; gate level 22 of 22 at both levels | both sign-offs |
| coverage | 90% of lines and branches | passes at both levels | both sign-offs |
| engine cells | planned about 32,400 at 4 taps (the requirements' 25,000 is an estimate) | 32,404 synthesized, 35,897 placed | eq_engine-signoff-4 |
| top cells | planned about 11,000 | 12,516 synthesized (the two halves' trunk stages kept apart) | leshan_eq-route-3 |
| die area | engine at most 12,100 um2, top 149,000 um2 | 11,903 um2 (56.16 x 211.95 um); 147,205 um2 (542.59 x 271.30 um) | both sign-offs (goals) |
| SLVT share | at most 25% of cells | engine 1.4%, top 4.2%, all levels 1.6% | check-targets-2 |
| partition utilization | 54% at floorplan | 53.5% | engine floorplan check |
| channels between engines | at most 12 um | 10.37 um | top floorplan, leshan_eq-route-3 |
| spine wires at the worst cut | within the capacity of M2, M4 and M6 | 1,415 routed wires against 2,563 | top floorplan check on the routed top |

Run names refer to the run table (runs/table.csv) and the records beside it.

Open items (signoff/pending has each with its cause):
- Engine: one pin 0.4 ps over the slew limit, whose driver has no faster flavour; the ECO swaps flavours only.
- Top: slew over the limit on a long wire from a placement repair buffer into u_dist's far stage (330 ps), and
  the hold path left by the engine views' change, which the ECO of leshan_eq-eco-2 meets in the flow.
- Flat timing across the hierarchy fails (see the table). The worst setup path is a tap-coefficient wire from
  u_adapt into u_engine7, which the top's sign-off on the engine's views meets; the worst hold path is a trunk
  stage into u_engine4, whose registers the flat tree clocks 66 ps after the launching flop at FF, where the flow's
  balance on estimated wires had them 6 ps apart. Neither is traced to its end yet.
- Levels: the top's check of its engine needs the engine's own run to say PASS on the same GDS; it stays open
  while the engine's slew pin does.
- Three mutants survive that no test at the ports can catch (the bars are met).

## Hand-off views

`make -j3 handoff` writes the views of both levels into build/handoff/eq_engine/ and build/handoff/leshan_eq/. It
reads each level's final database and GDS from the flow's results folders and the parasitics that signoff extracted
from them (build/signoff/eq_engine and build/signoff/leshan_eq), and stops with a message when an input is missing or
is not the file that signoff judged (checksums in each folder's inputs.txt). `HANDOFF_ENGINE`, `HANDOFF_TOP`,
`HANDOFF_ENGINE_SIGNOFF`, `HANDOFF_TOP_SIGNOFF` and `HANDOFF_OUT` point it elsewhere. Nothing of it is committed.
doc/integration.rst describes the block for chip integration. The views below come from eq_engine-route-5, judged by
eq_engine-signoff-4, and leshan_eq-route-3, judged by leshan_eq-signoff-3; `make -j3 handoff` builds them in about
5 minutes.

| view | files (LEVEL is eq_engine or leshan_eq) | made by | from |
|---|---|---|---|
| GDS | LEVEL.gds | copied from the flow's 6_final.gds | eq_engine-route-5, leshan_eq-route-3 |
| abstract | eq_engine.lef, leshan_eq.lef | the engine's from its flow (`make engine-abstract`); the top's by `write_abstract_lef` in scripts/handoff_views.tcl, with its M9 straps as supply pins | eq_engine-route-5, leshan_eq-route-3 |
| Liberty at SS, TT, FF | LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib | the engine's from its flow (flow/eq_engine/views.tcl); the top's by scripts/handoff_liberty.tcl, one corner a session, with no driving cell | eq_engine-route-5, leshan_eq-route-3 with signoff's parasitics of leshan_eq-signoff-3 |
| netlist | LEVEL.v | `write_verilog` from the final database, physical-only cells left out (scripts/handoff_views.tcl) | eq_engine-route-5, leshan_eq-route-3 |
| SPEF | LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef | copied from signoff's extraction at SS, TT and FF (ASAP7 has one rule set, so the three are the same) | eq_engine-signoff-4, leshan_eq-signoff-3 |
| SDC | LEVEL_func.sdc, LEVEL_shift.sdc, LEVEL_bist.sdc | the level's constraints in one mode, resolved on the final database with all three corners and written by `write_sdc` (scripts/handoff_sdc.tcl) | eq_engine-route-5, leshan_eq-route-3 |
| Liberty check | leshan_eq/liberty_check.txt | the top's views against the routed top's own timing at the same ports, each corner (scripts/handoff_ports.tcl, scripts/handoff_compare.py); `make handoff` prints it | leshan_eq-route-3 |

The views come from databases that are not signed off (see Status). The top's views are optimistic against the
routed top by up to 80 ps at SS on its own ports (127 ps, an estimate, on the engines' scan outputs), mostly the 5%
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
| `make engine-finish`, `engine-abstract` | engine to GDS, with the timing ECO after routing; LEF and Liberty views at SS, TT and FF, one corner a session |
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
