#!/usr/bin/env python3
"""Self-test of the view writer and the view check (scripts/handoff_liberty.py, scripts/handoff_check.py).

Builds the tables of a small design (ports clk, a[0:1], y; three corners, three modes) in a
temporary folder, writes its views and checks them: the check must pass on them and fail on
each bad input below, with the message named. Exit status 1 if any case goes otherwise.
"""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WRITER = os.path.join(ROOT, "scripts", "handoff_liberty.py")
CHECK = os.path.join(ROOT, "scripts", "handoff_check.py")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "bist")
CLOCK = (5, 20, 50, 100)
DATA = (5, 20, 50, 100, 200, 320)
LOAD = (0.5, 2, 4, 8, 16, 32)
SLEWS = "12.000,13.000,11.500,12.500"


def ports_table():
    lines = ["row\tport\tdirection\tcapacitance\tslew_max_rise\tslew_max_fall\tslew_min_rise\tslew_min_fall",
             "area\tdemo\t\t100.000\t\t\t\t",
             "supply\tVDD\tpower\t\t\t\t\t",
             "supply\tVSS\tground\t\t\t\t\t"]
    for port, direction in (("clk", "input"), ("a[0]", "input"), ("a[1]", "input"), ("y", "output")):
        if direction == "input":
            lines.append(f"port\t{port}\tinput\t0.5000\t{SLEWS.replace(',', chr(9))}")
        else:
            lines.append(f"port\t{port}\toutput\t\t\t\t\t")
    return "\n".join(lines) + "\n"


# linear figures in the clock slew c, the data slew d and the load l
FIGURES = {
    "setup": lambda c, d: -100 - 0.3 * c + 0.3 * d,
    "hold": lambda c, d: 150 + 0.3 * c - 0.3 * d,
    "late": lambda c, l: 300 + 0.3 * c + 2 * l,
    "early": lambda c, l: 250 + 0.3 * c + 2 * l,
    "slew_late": lambda c, l: 10 + 5 * l,
    "slew_early": lambda c, l: 9 + 5 * l,
}


def timing_table(mode):
    """routed and probe rows by transition, and the grid, of one mode; shift has a later clock tree"""
    extra = 5.0 if mode == "shift" else 0.0
    rows = ["row\tfigure\tport\tclock\tps\tclock_slews\tdata_slews\tload\tfar_cell\trole"]
    for row, slews, load in (("routed", SLEWS, 4.0), ("probe", "35.000,35.000,35.000,35.000", 11.0)):
        clock_max, clock_min = float(slews.split(",")[0]), float(slews.split(",")[2])
        data = [float(v) for v in slews.split(",")]
        for port in ("a[0]", "a[1]"):
            for edge, late, early in (("rise", data[0], data[2]), ("fall", data[1], data[3])):
                rows.append(f"{row}\tsetup_{edge}\t{port}\tclk\t{FIGURES['setup'](clock_min, late):.3f}\t{slews}\t"
                            f"{slews}\t\tDFF\tsetup")
                rows.append(f"{row}\thold_{edge}\t{port}\tclk\t{FIGURES['hold'](clock_max, early):.3f}\t{slews}\t"
                            f"{slews}\t\tDFF\thold")
        for edge in ("rise", "fall"):
            rows.append(f"{row}\tlate_{edge}\ty\tclk\t{FIGURES['late'](clock_max, load):.3f}\t{slews}\t\t{load}\tDFF\toutput")
            rows.append(f"{row}\tearly_{edge}\ty\tclk\t{FIGURES['early'](clock_min, load):.3f}\t{slews}\t\t{load}\tDFF\t"
                        "output")
        fall_max, fall_min = float(slews.split(",")[1]), float(slews.split(",")[3])
        for figure, value in (("insertion_early", 200 + 0.3 * clock_min), ("insertion_late", 240 + extra + 0.3 * clock_max),
                              ("insertion_early_fall", 210 + 0.3 * fall_min), ("insertion_late_fall", 250 + 0.3 * fall_max)):
            rows.append(f"{row}\t{figure}\tclk\tclk\t{value:.3f}\t{slews}\t\t\t\t")
    grid = ["row\tfigure\tport\tclock\tclock_slew\tindex\tps"]
    for c in CLOCK:
        for figure, base in (("insertion_early", 200), ("insertion_late", 240 + extra),
                             ("insertion_early_fall", 210), ("insertion_late_fall", 250)):
            grid.append(f"grid\t{figure}\tclk\tclk\t{c}\t\t{base + 0.3 * c:.3f}")
        for d in DATA:
            for port in ("a[0]", "a[1]"):
                for figure in ("setup", "hold"):
                    for edge in ("rise", "fall"):
                        grid.append(f"grid\t{figure}_{edge}\t{port}\tclk\t{c}\t{d}\t{FIGURES[figure](c, d):.3f}")
        for load in LOAD:
            for figure in ("late", "early", "slew_late", "slew_early"):
                for edge in ("rise", "fall"):
                    grid.append(f"grid\t{figure}_{edge}\ty\tclk\t{c}\t{load}\t{FIGURES[figure](c, load):.3f}")
    return "\n".join(rows + grid) + "\n"


def build(folder):
    for corner in CORNERS:
        os.makedirs(os.path.join(folder, corner), exist_ok=True)
        with open(os.path.join(folder, corner, "ports.tsv"), "w") as handle:
            handle.write(ports_table())
        for mode in MODES:
            with open(os.path.join(folder, corner, f"{mode}.tsv"), "w") as handle:
                handle.write(timing_table(mode))
        subprocess.run([sys.executable, WRITER, "demo", corner, os.path.join(folder, corner, "ports.tsv"),
                        os.path.join(folder, f"demo_{corner}_min.lib"), os.path.join(folder, f"demo_{corner}_max.lib")]
                       + [f"{mode}={os.path.join(folder, corner, mode + '.tsv')}" for mode in MODES], check=True)


def arguments(folder, corners=CORNERS):
    return [f"{corner}:{folder}/demo_{corner}_min.lib:{folder}/demo_{corner}_max.lib:{folder}/{corner}/ports.tsv:"
            + ",".join(f"{mode}={folder}/{corner}/{mode}.tsv" for mode in MODES) for corner in corners]


def run_check(folder, args):
    result = subprocess.run([sys.executable, CHECK, os.path.join(folder, "report.txt"), "demo"] + args,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edit(path, old, new, count=1):
    with open(path) as handle:
        text = handle.read()
    if old not in text:
        raise SystemExit(f"selftest: cannot edit {path}: {old!r} not found")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new, count))


def main():
    misses = []
    with tempfile.TemporaryDirectory() as root:
        good = os.path.join(root, "good")
        build(good)
        code, text = run_check(good, arguments(good))
        print(f"clean views: exit {code}")
        if code != 0 or "view check of demo PASS" not in text:
            misses.append("the check fails on clean views:\n" + text)

        def bad(name, expect, change, corners=CORNERS):
            folder = os.path.join(root, name)
            build(folder)
            change(folder)
            code, text = run_check(folder, arguments(folder, corners))
            caught = code == 1 and re.search(expect, text) is not None
            print(f"{name}: exit {code}, {'caught' if caught else 'NOT caught'}")
            if not caught:
                misses.append(f"{name}: expected a failure matching {expect!r}, got exit {code}:\n{text}")

        # a routed setup 3 ps above the grid that the view was written from
        setup = FIGURES["setup"](11.5, 13.0)
        bad("optimistic_setup", r"setup is optimistic by 3\.0 ps at a\[1\]", lambda f: edit(
            os.path.join(f, "typ", "func.tsv"), f"routed\tsetup_fall\ta[1]\tclk\t{setup:.3f}\t",
            f"routed\tsetup_fall\ta[1]\tclk\t{setup + 3:.3f}\t"))
        # an early clock-to-output 3 ps below the view at the probe only (a wrong slope)
        early = FIGURES["early"](35.0, 11.0)
        bad("optimistic_probe", r"clock-to-output, early \(probe\) is optimistic by 3\.0 ps at y", lambda f: edit(
            os.path.join(f, "fast", "bist.tsv"), f"probe\tearly_rise\ty\tclk\t{early:.3f}\t",
            f"probe\tearly_rise\ty\tclk\t{early - 3:.3f}\t"))
        # the latest routed insertion 3 ps above the clock tree arc
        bad("insertion_off", r"clk insertion late is 248\.6 ps in the view and 251\.6 ps routed", lambda f: edit(
            os.path.join(f, "slow", "shift.tsv"), "routed\tinsertion_late\tclk\tclk\t248.600",
            "routed\tinsertion_late\tclk\tclk\t251.600"))
        # a port without its pin in one view
        bad("missing_port", r"port y is no pin", lambda f: edit(
            os.path.join(f, "demo_fast_min.lib"), "pin (y) {", "pin (y_renamed) {"))
        # a corner left out
        bad("missing_corner", r"no views or routed tables for the corner typ", lambda f: None,
            corners=("slow", "fast"))
        # a report line left out: the routed early insertion of one mode
        bad("missing_line", r"has no routed insertion_early row", lambda f: edit(
            os.path.join(f, "fast", "bist.tsv"), "routed\tinsertion_early\t", "routed\tinsertion_earlyX\t"))
        # an unparsed line
        bad("unparsed_line", r"unparsed line", lambda f: edit(
            os.path.join(f, "slow", "shift.tsv"), "routed\tlate_rise\ty\t", "routed\tlate_rise\ty\tclk\t1\t"))
        # a supply as a signal pin
        bad("supply_signal", r"VDD is no primary_power pg_pin", lambda f: edit(
            os.path.join(f, "demo_slow_max.lib"), "pg_pin (VDD) {", "pin (VDD) {"))
        # the clock tree arcs swapped, so that the minimum lies above the maximum
        def swap(folder):
            path = os.path.join(folder, "demo_typ_min.lib")
            edit(path, "timing_type : min_clock_tree_path;", "timing_type : swapped;")
            edit(path, "timing_type : max_clock_tree_path;", "timing_type : min_clock_tree_path;")
            edit(path, "timing_type : swapped;", "timing_type : max_clock_tree_path;")
        bad("clock_order", r"min_clock_tree_path cell_rise exceeds its maximum", swap)
    for miss in misses:
        print(f"selftest: MISS {miss}")
    print(f"selftest: {'PASS' if not misses else 'FAIL'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
