#!/usr/bin/env python3
"""Figures of the integration notes' Clocks and Register ring tables, from the top's hand-off timing tables.

    python3 scripts/integration_figures.py build/handoff/leshan_eq/timing

Reads TIMING/{slow,typ,fast}/{func,shift,bist}.tsv (scripts/handoff_timing.tcl, rows 'routed': the routed
top at the SDC's 4 fF and the transitions that its BUFx4 gives the pins) and prints, in ps, for each corner:
the earliest (insertion_early, rising) and latest (insertion_late, rising) sink of clk and ring_clk over the
three modes, and for the ring ports the worst port over the modes and both transitions: ring_out late
clock-to-output (largest), early clock-to-output (smallest), ring_in setup and hold constraints (largest).
Fails when a table or a figure is missing.
"""
import csv
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "bist")


def rows(path):
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["row"] == "routed":
                yield row


def main(timing):
    figures = {}
    for corner in CORNERS:
        found = {}
        for mode in MODES:
            path = Path(timing) / corner / f"{mode}.tsv"
            if not path.is_file():
                sys.exit(f"integration-figures: no table {path}")
            for row in rows(path):
                value = float(row["ps"])
                figure, port = row["figure"], row["port"]
                keys = []
                if figure == "insertion_early" and port in ("clk", "ring_clk"):
                    keys.append((f"{port} earliest sink", min))
                elif figure == "insertion_late" and port in ("clk", "ring_clk"):
                    keys.append((f"{port} latest sink", max))
                elif port.startswith("ring_out") and figure in ("late_rise", "late_fall"):
                    keys.append(("ring_out_* clock-to-output, late", max))
                elif port.startswith("ring_out") and figure in ("early_rise", "early_fall"):
                    keys.append(("ring_out_* clock-to-output, early", min))
                elif port.startswith("ring_in") and figure in ("setup_rise", "setup_fall"):
                    keys.append(("ring_in_* setup", max))
                elif port.startswith("ring_in") and figure in ("hold_rise", "hold_fall"):
                    keys.append(("ring_in_* hold", max))
                for key, pick in keys:
                    found[key] = value if key not in found else pick(found[key], value)
        figures[corner] = found
    names = sorted({name for found in figures.values() for name in found})
    expected = 8
    if len(names) != expected or any(len(figures[c]) != expected for c in CORNERS):
        sys.exit(f"integration-figures: {len(names)} figures found, {expected} expected")
    print(f"{'figure':40s}" + "".join(f"{c:>10s}" for c in CORNERS))
    for name in names:
        print(f"{name:40s}" + "".join(f"{figures[c][name]:10.1f}" for c in CORNERS))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
