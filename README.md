# Leshan-EQ

Leshan-EQ is the adaptive minimum-BER receive equalizer for one 53.125 GBd PAM4 lane. It takes 64 six-bit ADC
samples per cycle, cuts the stream into overlapping blocks of 152 symbols, and equalizes each block in one of eight
engines with a 4-tap FFE, a one-tap speculative DFE and an error-event post-processor. Decisions return in order on a
128-bit bus to the FEC. Each engine gathers sign-sign gradients in two 64x256 SRAMs, and the top turns them into one
shared tap set once per epoch. Registers are reached over a daisy-chained byte ring on its own clock.

The design is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the project's Tcl hooks, as two levels: the
engine partition `eq_engine`, hardened once and placed eight times, and the top `leshan_eq`.

![Top level as routed: eight engines in one row over the south spine, metal layers M1 to M9](doc/leshan_eq_route.png)

The picture is the top's GDS from run leshan_eq-route-2 (flow of commit 16f9cf3), drawn by scripts/gds_picture.py
with the metal layers only; the engines are the routed engine's GDS (doc/eq_engine_route.png, run
eq_engine-route-3). doc/leshan_eq_place.png shows the same top after placement with its cells coloured by unit.

## Status

The design is **not signed off**. Both levels are routed to GDS and each has a whole `signoff run` on record
(runs/eq_engine-route-3.rst, runs/leshan_eq-route-2.rst). The engine's verdict is SIGNOFF OPEN
(eq_engine-signoff-2 at 6cd3f81): everything passes but one routing marker at a pin of its stacked SRAMs, which is
pending. The top's is SIGNOFF FAIL (leshan_eq-signoff-1, run before its pending rows and the gatesim fix, and not run
whole since): it fails several groups (routing, DRC markers and shorts at the south edge's pins, IR drop, slew, a
scan-input hold path, one clock pin's slew). Every miss is listed in signoff/pending with its figure and cause. The RTL is
frozen (see below).

| target | limit | measured | run, commit |
|---|---|---|---|
| engine setup and hold, every mode, SS/TT/FF | no negative slack | setup +0.7 ps, hold +0.3 ps (signoff slack passes) | eq_engine-signoff-1 at 16f9cf3 |
| top setup and hold, every mode, SS/TT/FF | no negative slack | setup met; hold -6.9 ps on 3 scan-input paths at FF | leshan_eq-signoff-1 at 16f9cf3 |
| flat timing, both netlists and parasitics | no negative slack | func and bist: SS setup -8 ps, hold -2 ps; FF hold -14 ps. shift: SS passes, FF hold -10 ps | check-flat-1 on both signoff-1 runs |
| engine routing, DRC, LVS | clean | 1 routing marker (SRAM pin against the SRAM below); DRC 0; LVS passes | eq_engine-signoff-1 |
| top routing, DRC, LVS | clean | 65 routing markers, 2 shorts and 30 DRC markers (M5.S.2), all at the south edge's pins | leshan_eq-signoff-1 |
| IR drop at the virus load | engine 0.6%, top 1.8%, both 2.4% | engine 0.30%; top VDD 1.92%, VSS 3.26%; both 3.55% | eq_engine-signoff-1, leshan_eq-signoff-1, check-targets-1 |
| power virus against workload | at least 1.2 times | 1.193 (17.55 against 14.71 mW, routed engine, extracted) | power-virus-1 at 16f9cf3 |
| throughput | at least 53.125 symbols per cycle | 53.125, no block lost at the lane rate (capacity 53.89) | bench `+test=workload`, both signoff-1 runs |
| testbench | every run passes | 11 of 11 in RTL; gate-level runs 22 of 22 at the engine, and at the top after the assertion fix (6cd3f81) | both signoff-1 runs and the rerun in leshan_eq-signoff-1.txt |
| coverage | 90% of lines and branches | 100% and 100% at both levels | both signoff-1 runs |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | both signoff-1 runs |
| engine cells | about 25,000 | 32,404 synthesized at 4 FFE taps (38,105 at 5); 36,408 placed | eq_engine-route-3 |
| top cells | about 11,000 | 11,009 synthesized (signoff's count); 17,018 placed with taps, tree and repair buffers | leshan_eq-signoff-1 |
| SLVT share | at most 25% of cells | engine 0.6%, top 9.7%, all levels 1.1% | check-targets on the final databases |
| partition utilization | 54% at floorplan | 53.5% | check-targets, eq_engine-route-3 |
| channels between engines | at most 12 um | 9.94 um | top floorplan check, leshan_eq-route-2 |
| outline | 2:1 | 538.70 x 269.35 um | leshan_eq-route-2 |
| spine wires at the worst cut | within the track capacity | 1,491 of 1,533 placed; 1,635 routed, over it | top floorplan check and check-targets, leshan_eq-route-2 |

Run names refer to runs/table.csv and the records beside it. "At 16f9cf3" means the flow of that commit; the
records say what was run by hand between commits.

Open items (signoff/pending has each with its cause):
- Engine: a gap of one M4 track between the two SRAMs, which needs a new engine floorplan and run.
- Top: the south edge's pins, most of all the ADC and FEC pins in its middle, have routing beside the grid's VSS
  shapes on M5, which leaves 65 routing markers, 2 shorts and 30 DRC markers there; the grid or the pins must move. The VSS
  drop peaks at 3.26% in the bottom row under the same span, and VDD at 1.92%.
- Top: 78 pins over the slew limit at SS on long wires to the far half of the distributor, and a scan-input hold
  path into u_engine1 at -6.9 ps; the flow's repairs at global route need a slew margin, and the ECO cannot size.
- Flat timing: the engine's clk port feeds two buffers whose arrivals part by 18 ps behind the top's long wire;
  a clock buffer at each engine's clk pin, and one load on the port, would close the flat hold misses.
- The power virus draws 1.193 times the workload, short of 1.2, after three stimuli.
- The routed top crosses the spine's worst cut with 1,635 nets against a capacity of 1,533 wires (1,491 placed).
- The engine is 32,404 cells against a planned 25,000, at the smallest accepted tap count (4).
- The locked sign-off limits give `cells = 50000` for the engine and `22000` for the top, twice the specification's
  planned sizes; the project's configuration tightens the size ratio so that the bar is the specification's.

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
| `make checks` | four-state reset simulation, scan shift simulation, flat timing, targets that sign-off does not measure |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level, then the checks |

Stages rerun when the content of their inputs changes (checksums in build/*/stamps), not their dates. Flow stages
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
| doc/ | specification, interface reference, design review, layout pictures; doc/ir holds the per-rail IR maps that scripts/check_targets.py writes from signoff's voltage files (runs eq_engine-signoff-1 and leshan_eq-signoff-1; blue is no drop, red each map's worst) |
| runs/ | run table and records |
| tests/ | cases written here, fault patches |
