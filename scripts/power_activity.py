#!/usr/bin/env python3
"""Activity of the routed netlists of both levels under the workload and the virus, as SAIF, and their power ratio."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
from check_scan import ENGINE_RESULTS, PLATFORM, ROOT, TOP_RESULTS, Failure, from_database, newest  # noqa: E402

WORK = Path(os.environ.get("POWER_WORK", ROOT / "build/checks/power"))
RUNS = ("workload", "virus")
ENGINES = [f"u_engine{e}" for e in range(8)]
SCOPE = "power_window_tb.bench.dut"
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
LEVELS = {"engine": ("eq_engine", "POWER_ENGINE_ODB", ENGINE_RESULTS),
          "top": ("leshan_eq", "POWER_TOP_ODB", TOP_RESULTS)}
VIRUS_RATIO = 1.2

# The window is chosen by the wrapper through power_window(); SAIF time counts from its opening, so DURATION
# is the window alone rather than the time since zero.
MAIN = """#include <memory>
#include <string>
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vpower_window_tb.h"
#include "Vpower_window_tb__Dpi.h"

static int window_request = -1;

void power_window(int open) { window_request = open; }

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vpower_window_tb> top{new Vpower_window_tb{context.get(), ""}};
    std::string path = context->commandArgsPlusMatch("saif=");
    path = path.empty() ? "activity.saif" : path.substr(6);

    VerilatedSaifC saif;
    saif.dumpvars(1000, "%(scope)s");
    top->trace(&saif, 1000);
    uint64_t opened = 0;
    bool dumping = false;
    while (!context->gotFinish()) {
        top->eval();
        if (window_request == 1 && !dumping) {
            saif.open(path.c_str());
            opened = context->time();
            dumping = true;
            window_request = -1;
        }
        if (dumping) saif.dump(context->time() - opened);
        if (window_request == 0 && dumping) {
            saif.close();
            dumping = false;
            window_request = -1;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    return 0;
}
"""


def database(level):
    stem, variable, results = LEVELS[level]
    source = Path(os.environ[variable]) if os.environ.get(variable) else newest(results, STAGES)
    if not source.is_file():
        raise Failure(f"no database {source} ({variable})")
    # a copy, so that the netlist simulated and the database measured stay one while the flow runs on
    snapshot = WORK / f"{stem}.odb"
    shutil.copyfile(source, snapshot)
    verilog = from_database(snapshot, WORK, stem)
    (WORK / f"{level}.source.txt").write_text(f"{source.relative_to(ROOT) if source.is_relative_to(ROOT) else source}\n")
    print(f"power-activity: {level} netlist from {source}")
    modules = netlist.read_verilog(verilog)
    if stem not in modules:
        raise Failure(f"no {stem} module in {verilog}")
    return verilog, modules[stem]


def units(module, cells):
    """{instance: unit}: a cell named after its unit keeps it, the clock tree is one group, and every other cell
    takes the unit of the nearest named cell that it drives, else of the cell that drives it."""
    unit = {}
    for name in module.instances:
        if name.startswith(("clkbuf", "clkload")):
            unit[name] = "clock tree"
        elif "." in name:
            unit[name] = name.split(".")[0]
        elif module.instances[name][0] not in cells:
            unit[name] = name

    driver = {}
    inputs = {name: [] for name in module.instances}
    for name, (master, pins) in module.instances.items():
        if master not in cells:
            continue
        for pin, nets in pins.items():
            direction = cells[master]["pins"].get(pin, {}).get("direction")
            for net in nets:
                if direction == "output":
                    driver[net] = name
                elif direction == "input":
                    inputs[name].append(net)

    queue = deque(name for name in unit if unit[name] != "clock tree")
    while queue:
        name = queue.popleft()
        for net in inputs[name]:
            source = driver.get(net)
            if source is not None and source not in unit:
                unit[source] = unit[name]
                queue.append(source)

    changed = True
    while changed:
        changed = False
        for name in module.instances:
            if name in unit:
                continue
            known = [unit[driver[net]] for net in inputs[name] if driver.get(net) in unit]
            if known:
                unit[name] = max(sorted(set(known)), key=known.count)
                changed = True
    for name in module.instances:
        unit.setdefault(name, "ports")
    return unit


def sources(design, engine_netlist, top_netlist, cells):
    packages = [ROOT / path for path in design["files"] + design["bench"]["files"] if path.endswith("_pkg.sv")]
    bench = [ROOT / path for path in design["bench"]["files"] if not path.endswith("_pkg.sv")]
    return [*packages, ROOT / "tb/models/fakeram7_64x256.sv", cells, engine_netlist, top_netlist, *bench,
            ROOT / "tests/cases/power_window_tb.sv"]


def build(files):
    main = WORK / "power_main.cpp"
    main.write_text(MAIN % {"scope": SCOPE})
    objects = WORK / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "--top-module", "power_window_tb", "--Mdir", str(objects), "-o", "power_sim",
               "-j", os.environ.get("POWER_THREADS", "4"), "--output-split-cfuncs", "1000",
               *map(str, files), str(main)]
    made = subprocess.run(command, capture_output=True, text=True, timeout=7200)
    (WORK / "build.log").write_text(" ".join(command) + "\n\n" + made.stdout + made.stderr)
    if made.returncode:
        raise Failure(f"verilator did not build the bench; see {WORK / 'build.log'}")
    return objects / "power_sim"


def simulate(program, run):
    saif = WORK / f"{run}.saif"
    saif.unlink(missing_ok=True)
    result = subprocess.run([str(program), f"+test={run}", "+period_ns=1", f"+saif={saif}"], cwd=ROOT,
                            capture_output=True, text=True, timeout=7200)
    log = WORK / f"{run}.log"
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    window = [line for line in lines if line.startswith("POWER")]
    print("\n".join(f"power-activity {run}: {line}" for line in window))
    if result.returncode or "BENCH PASS" not in lines or any("FAIL" in line for line in lines):
        raise Failure(f"the {run} run did not pass; see {log}")
    if not any(line.startswith("POWER window closes") for line in window) or not saif.is_file():
        raise Failure(f"the {run} run never closed its window; see {log}")
    return saif


def split(saif, run):
    """One SAIF for the top's own cells and one for each engine, each with the path down to its scope."""
    # read_saif refuses an instance without nets, and finds instances by the name as written, while the
    # database keeps brackets in instance names escaped (u_acc.acc_rd_data\[0\]$_SDFF_PP0_)
    depth = len(SCOPE.split("."))
    parts = ["top", *ENGINES]
    # kind, lines of each part, parts that hold nets, parts that the group belongs to
    stack = [["file", {part: [] for part in parts}, set(), set(parts)]]
    path = []
    measured = set()
    for line in saif.read_text().splitlines():
        stripped = line.strip()
        change = stripped.count("(") - stripped.count(")")
        kind = stripped[1:].split()[0] if change > 0 else ""
        if kind == "INSTANCE":
            name = stripped.split(None, 1)[1]
            line = line[:line.index("(")] + "(INSTANCE " + re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
            path.append(name)
            # the top also takes an engine's own nets, which annotate the pins of its engine instance
            if len(path) <= depth:
                owners = set(parts)
            elif len(path) == depth + 1:
                owners = {name, "top"} if name in ENGINES else {"top"}
            else:
                owners = stack[-1][3] - {"top"} if path[depth] in ENGINES else stack[-1][3]
            stack.append([kind, {part: [line] for part in owners}, set(), owners])
        elif change > 0:
            owners = stack[-1][3] if len(stack) == 1 or len(path) > depth else {"top"}
            stack.append([kind, {part: [line] for part in owners}, set(owners), owners])
        elif change < 0:
            kind, lines, kept, owners = stack.pop()
            if kind == "INSTANCE":
                path.pop()
            elif len(path) >= depth:
                measured |= owners
            for part in owners & kept:
                lines[part].append(line)
                stack[-1][1][part].extend(lines[part])
                stack[-1][2].add(part)
        else:
            for part in stack[-1][3]:
                stack[-1][1][part].append(line)
    if len(stack) != 1 or path:
        raise Failure(f"unbalanced parentheses in {saif}")
    written = []
    for part in parts:
        if part not in measured:
            raise Failure(f"no activity of {part} in {saif}")
        target = WORK / f"{run}.{part}.saif"
        target.write_text("\n".join(stack[0][1][part]) + "\n")
        written.append(target)
    saif.unlink()
    return written


def simulate_all():
    WORK.mkdir(parents=True, exist_ok=True)
    for stale in list(WORK.glob("*.txt")) + list(WORK.glob("*.saif")) + list(WORK.glob("*.tsv")):
        stale.unlink()
    engine_netlist, engine = database("engine")
    top_netlist, top = database("top")

    # kit cells of both netlists
    design = json.loads((ROOT / "designs/leshan_eq.json").read_text())
    masters = {master for module in (engine, top) for master, _ in module.instances.values()}
    masters -= {"fakeram7_64x256", "eq_engine"}
    cells = netlist.read_cells(netlist.liberty_files(PLATFORM), masters)
    if masters - set(cells):
        raise Failure(f"no Liberty for {', '.join(sorted(masters - set(cells)))}")
    models = WORK / "cells.v"
    models.write_text("".join(netlist.cell_model(name, cells[name]) for name in sorted(cells)))
    for level, module in (("engine", engine), ("top", top)):
        unit = units(module, cells)
        (WORK / f"{level}.units.tsv").write_text("".join(f"{name}\t{unit[name]}\n" for name in sorted(unit)))

    program = build(sources(design, engine_netlist, top_netlist, models))
    for run in RUNS:
        files = split(simulate(program, run), run)
        print(f"power-activity {run}: {', '.join(str(path) for path in files)}")


# ratio of the two runs, from what scripts/power_report.tcl wrote

def read_report(path):
    if not path.is_file():
        raise Failure(f"no {path}; run scripts/power_report.tcl first")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"FIGURE (\w+) (\S+) ([-+.\deE]+)", line)
        if match:
            figures[(match[1], match[2])] = float(match[3])
        elif not re.match(r"(run \w+|netlist|parasitics|libraries|annotated pins|power W): ", line):
            raise Failure(f"{path}:{number}: cannot parse {line!r}")
    return figures


def read_instances(path, unit):
    if not path.is_file():
        raise Failure(f"no {path}")
    sums = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or not re.fullmatch(r"[-+.\deE]+", fields[2]):
            raise Failure(f"{path}:{number}: cannot parse {line!r}")
        name = fields[0].replace("\\", "")
        # fillers, taps and decaps are left out of the simulated netlist
        if name in unit:
            group = unit[name]
        elif re.match(r"(FILLER|TAPCELL|DECAP)", fields[1]):
            group = "physical"
        else:
            raise Failure(f"{path}:{number}: {name} has no unit in the netlist")
        sums[group] = sums.get(group, 0.0) + float(fields[2])
    return sums


def read_units(path):
    if not path.is_file():
        raise Failure(f"no {path}; run scripts/power_activity.py first")
    unit = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise Failure(f"{path}:{number}: cannot parse {line!r}")
        unit[fields[0]] = fields[1]
    return unit


def ratios():
    figures = {}
    for run in RUNS:
        figures[run] = {}
        for level in ("top", "engine"):
            figures[run].update(read_report(WORK / f"{run}.{level}.txt"))
    lines = []
    for level, scope in (("top", "top"), ("engine", "u_engine0")):
        unit = read_units(WORK / f"{level}.units.tsv")
        sums = {run: read_instances(WORK / f"{run}.{scope}.instances.tsv", unit) for run in RUNS}
        total = {run: figures[run].get(("standard_cell_w", scope)) for run in RUNS}
        if None in total.values():
            raise Failure(f"no standard_cell_w of {scope}")
        for run in RUNS:
            if abs(sum(sums[run].values()) - total[run]) > 0.01 * total[run]:
                raise Failure(f"{run} {scope}: instances sum to {sum(sums[run].values()):.4e} W, the design to {total[run]:.4e} W")
        lines.append(f"{scope:<12} {'unit':<14} {'workload mW':>12} {'virus mW':>10} {'ratio':>7}")
        for name in sorted(set(sums["workload"]) | set(sums["virus"]), key=lambda n: -sums["workload"].get(n, 0.0)):
            workload = sums["workload"].get(name, 0.0)
            virus = sums["virus"].get(name, 0.0)
            ratio = f"{virus / workload:7.3f}" if workload > 0 else "      -"
            lines.append(f"{'':<12} {name:<14} {1e3 * workload:12.3f} {1e3 * virus:10.3f} {ratio}")
        lines.append(f"{'':<12} {'all':<14} {1e3 * total['workload']:12.3f} {1e3 * total['virus']:10.3f} "
                     f"{total['virus'] / total['workload']:7.3f}")

    block = {}
    for run in RUNS:
        parts = ["top", *ENGINES]
        missing = [part for part in parts if ("standard_cell_w", part) not in figures[run]]
        if missing:
            raise Failure(f"{run}: no standard_cell_w of {', '.join(missing)}")
        block[run] = sum(figures[run][("standard_cell_w", part)] for part in parts)
    engine = {run: figures[run][("standard_cell_w", "u_engine0")] for run in RUNS}
    verdicts = []
    for what, values in (("block", block), ("engine", engine)):
        ratio = values["virus"] / values["workload"]
        verdicts.append((what, ratio))
        lines.append(f"virus {what}: {1e3 * values['virus']:.3f} mW against {1e3 * values['workload']:.3f} mW, "
                     f"ratio {ratio:.3f} {'PASS' if ratio >= VIRUS_RATIO else 'FAIL'} (at least {VIRUS_RATIO})")
    (WORK / "ratios.txt").write_text("\n".join(lines) + "\n")
    # the whole block's figure of each run, as scripts/check_targets.py reads it
    for run in RUNS:
        (WORK / f"{run}.txt").write_text(f"FIGURE standard_cell_w {block[run]:.6e}\n"
                                         f"FIGURE engine_standard_cell_w {engine[run]:.6e}\n")
    print("\n".join(lines))
    short = [f"{what} {ratio:.3f}" for what, ratio in verdicts if ratio < VIRUS_RATIO]
    if short:
        raise Failure(f"the virus draws under {VIRUS_RATIO} times the workload: {', '.join(short)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ratio", action="store_true", help="compare the runs from the power reports")
    options = parser.parse_args()
    try:
        ratios() if options.ratio else simulate_all()
    except Failure as failure:
        print(f"power-activity FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
