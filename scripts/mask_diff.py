#!/usr/bin/env python3
# masks that differ between two GDS files of one design: the XOR of every layer, flattened
# usage: $PYTHON_EXE scripts/mask_diff.py BEFORE.gds AFTER.gds
import sys

import klayout.db as db

# ASAP7's GDS layer numbers; the layers up to V0 are the base layers
NAMES = {1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gcut", 11: "active", 12: "nselect", 13: "pselect",
         16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3",
         40: "M4", 45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8",
         85: "V8", 90: "M9", 95: "V9", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "boundary",
         101: "text", 110: "SRAMVT"}
BASE = {1, 2, 7, 8, 10, 11, 12, 13, 16, 17, 18, 88, 97, 98, 99, 110}


def layers(layout):
    return {(info.layer, info.datatype): index for index in layout.layer_indexes() for info in [layout.get_info(index)]}


def main():
    before_file, after_file = sys.argv[1:3]
    before = db.Layout()
    before.read(before_file)
    after = db.Layout()
    after.read(after_file)
    before_top = before.top_cell()
    after_top = after.top_cell()
    if before_top.name != after_top.name:
        print(f"masks: top cells {before_top.name} and {after_top.name} differ")
        return 1
    store = db.DeepShapeStore()
    store.threads = 4
    before_layers = layers(before)
    after_layers = layers(after)
    changed = []
    for key in sorted(set(before_layers) | set(after_layers)):
        old = db.Region(before_top.begin_shapes_rec(before_layers[key]), store) if key in before_layers else db.Region()
        new = db.Region(after_top.begin_shapes_rec(after_layers[key]), store) if key in after_layers else db.Region()
        difference = old ^ new
        area = difference.area() * after.dbu * after.dbu
        name = f"{NAMES.get(key[0], 'layer')} {key[0]}/{key[1]}"
        if difference.is_empty():
            print(f"mask {name}: unchanged")
        else:
            changed.append(key)
            box = difference.bbox()
            print(f"mask {name}: changed, {difference.count()} shapes, {area:.4f} um2 within "
                  f"({box.left * after.dbu:.3f}, {box.bottom * after.dbu:.3f}) to ({box.right * after.dbu:.3f}, {box.top * after.dbu:.3f})")
    base = [key for key in changed if key[0] in BASE]
    print(f"masks: {len(changed)} of {len(set(before_layers) | set(after_layers))} layers changed: "
          f"{', '.join(NAMES.get(key[0], str(key[0])) + '/' + str(key[1]) for key in changed) or 'none'}; "
          f"base layers {'changed' if base else 'unchanged'}")
    return 1 if base else 0


if __name__ == "__main__":
    sys.exit(main())
