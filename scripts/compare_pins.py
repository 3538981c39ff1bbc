#!/usr/bin/env python3
"""Compare two tables of scripts/pin_table.tcl: the outline, every pin shape, the pin order along each
edge and the macro places. Exit 1 on any difference, or on a table that is missing or holds no pins.

usage: compare_pins.py LABEL BEFORE.tsv AFTER.tsv [--pins-only]
--pins-only compares the pins and the outline alone (an abstract against a database's pins).
"""
import sys
from pathlib import Path


def read(path):
    table = {"die": None, "core": None, "pin": {}, "macro": {}}
    if not Path(path).is_file():
        raise SystemExit(f"pins: no table {path}")
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("die", "core"):
            table[words[0]] = tuple(int(w) for w in words[1:5])
        elif words[0] == "pin":
            table["pin"].setdefault(words[1], set()).add((words[2], *(int(w) for w in words[3:7])))
        elif words[0] == "macro":
            table["macro"][words[1]] = (words[2], int(words[3]), int(words[4]), words[5])
        else:
            raise SystemExit(f"pins: cannot read '{line}' in {path}")
    if not table["pin"] or table["die"] is None:
        raise SystemExit(f"pins: {path} holds no outline or no pins")
    return table


def order(table):
    """Pin names along each edge of the die, by position."""
    x0, y0, x1, y1 = table["die"]
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, shapes in table["pin"].items():
        _, a, b, c, d = sorted(shapes)[0]
        cx, cy = (a + c) / 2, (b + d) / 2
        gaps = {"west": cx - x0, "east": x1 - cx, "south": cy - y0, "north": y1 - cy}
        edge = min(gaps, key=gaps.get)
        edges[edge].append((cy if edge in ("west", "east") else cx, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def main(argv):
    label, before_file, after_file = argv[1:4]
    pins_only = "--pins-only" in argv[4:]
    before, after = read(before_file), read(after_file)
    faults = []
    keys = ("die",) if pins_only else ("die", "core")
    for key in keys:
        if before[key] != after[key]:
            faults.append(f"{key} {before[key]} became {after[key]}")
    names_before, names_after = set(before["pin"]), set(after["pin"])
    for name in sorted(names_before - names_after)[:10]:
        faults.append(f"pin {name} is gone")
    for name in sorted(names_after - names_before)[:10]:
        faults.append(f"pin {name} is new")
    moved = [name for name in sorted(names_before & names_after) if before["pin"][name] != after["pin"][name]]
    for name in moved[:10]:
        faults.append(f"pin {name}: {sorted(before['pin'][name])} became {sorted(after['pin'][name])}")
    order_before, order_after = order(before), order(after)
    for edge in order_before:
        if order_before[edge] != order_after[edge]:
            faults.append(f"the order along the {edge} edge differs")
    if not pins_only and before["macro"] != after["macro"]:
        for name in sorted(set(before["macro"]) | set(after["macro"])):
            if before["macro"].get(name) != after["macro"].get(name):
                faults.append(f"macro {name}: {before['macro'].get(name)} became {after['macro'].get(name)}")
    shapes = sum(len(s) for s in after["pin"].values())
    counts = ", ".join(f"{edge} {len(names)}" for edge, names in order_after.items())
    summary = (f"{len(names_after)} pins, {shapes} shapes ({counts})"
               + ("" if pins_only else f", {len(after['macro'])} macros"))
    if faults:
        for fault in faults:
            print(f"pins {label}: {fault}")
        print(f"pins {label}: FAIL, {len(faults)} differences; {summary}")
        return 1
    print(f"pins {label}: PASS, outline{'' if pins_only else ', core, macro places'}, pin shapes and pin order "
          f"equal: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
