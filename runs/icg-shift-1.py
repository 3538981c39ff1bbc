#!/usr/bin/env python3
"""The engine's shift-mode port timing before and after the clock gate mend, at one corner.

usage: icg-shift-1.py BEFORE_DIR AFTER_SHIFT.tsv

BEFORE_DIR holds func.tsv, shift.tsv and bist.tsv of the delivered views (handoff-1).
Prints the routed rows of shift that changed, and each arc of the view written from
func, bist and the new shift against the delivered one, on the index points.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from handoff_liberty import LARGER, merge, read_timing  # noqa: E402


def routed_rows(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "routed":
                rows[(fields[1], fields[2])] = float(fields[4])
    return rows


def main():
    before_dir, after_shift = Path(sys.argv[1]), Path(sys.argv[2])

    # routed rows, shift only
    old, new = routed_rows(before_dir / "shift.tsv"), routed_rows(after_shift)
    print(f"routed rows: {len(old)} before, {len(new)} after")
    for key in sorted(set(new) - set(old)):
        print(f"new\t{key[0]}\t{key[1]}\t{new[key]:.3f}")
    for key in sorted(set(old) - set(new)):
        print(f"gone\t{key[0]}\t{key[1]}\t{old[key]:.3f}")
    changed = [(new[key] - old[key], key) for key in set(old) & set(new) if abs(new[key] - old[key]) > 0.0005]
    for delta, key in sorted(changed, key=lambda item: (item[1][0], item[1][1])):
        print(f"changed\t{key[0]}\t{key[1]}\t{old[key]:.3f}\t{new[key]:.3f}\t{delta:+.3f}")

    # the views, worst of the three modes at each index point
    modes = {mode: read_timing(before_dir / f"{mode}.tsv") for mode in ("func", "bist", "shift")}
    delivered, _ = merge(modes)
    modes["shift"] = read_timing(after_shift)
    mended, _ = merge(modes)
    for key in sorted(set(mended) - set(delivered)):
        print(f"view arc missing\t{key[0]}\t{key[1]}")
    worst = {}
    for key in set(mended) & set(delivered):
        for point, value in mended[key][1].items():
            # positive: the delivered arc is optimistic by that much
            delta = value - delivered[key][1][point]
            if key[0] not in LARGER:
                delta = -delta
            if abs(delta) > 0.0005 and (key not in worst or abs(delta) > abs(worst[key][0])):
                worst[key] = (delta, point)
    for key, (delta, point) in sorted(worst.items()):
        print(f"view arc\t{key[0]}\t{key[1]}\t{delta:+.3f}\tat {point}")
    print(f"view arcs: {len(delivered)} delivered, {len(mended)} with the mended shift, {len(worst)} differ")


if __name__ == "__main__":
    main()
