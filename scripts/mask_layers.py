#!/usr/bin/env python3
# Mask layers changed between two GDS files of one design
import argparse
import sys

import klayout.db as kdb

# Layers of the ASAP7 kit's layer map, by GDS layer number
NAMES = {1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gcut", 11: "active", 12: "nselect", 13: "pselect",
         16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 20: "M2", 21: "V1", 25: "V2", 30: "M3", 35: "V3", 40: "M4",
         45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9"}
ROUTING = {18, 19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read both layouts into one deep shape store, so that the slices' cells are compared once
    try:
        before, before_top = read(arguments.before)
        after, after_top = read(arguments.after)
    except (RuntimeError, OSError) as error:
        print("mask layers: %s" % error)
        print("MASK LAYERS FAIL")
        return 1
    if before.dbu != after.dbu or before_top.name != after_top.name:
        print("mask layers: the two files hold different designs or units")
        print("MASK LAYERS FAIL")
        return 1
    store = kdb.DeepShapeStore()
    keys = sorted({(info.layer, info.datatype) for info in before.layer_infos()} |
                  {(info.layer, info.datatype) for info in after.layer_infos()})
    print("mask layers: comparing %d layer and datatype pairs of %s" % (len(keys), before_top.name))

    # Compare each layer and datatype by XOR of its merged shapes
    rows = []
    for layer, datatype in keys:
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        count = difference.count()
        rows.append((layer, datatype, NAMES.get(layer, "layer %d" % layer), count, area))
        if count:
            print("mask layers: %s (%d/%d) differs in %d shapes, %.4f um2" % (rows[-1][2], layer, datatype, count, area))

    changed = [row for row in rows if row[3]]
    with open(arguments.out, "w") as handle:
        handle.write("layer\tdatatype\tname\tshapes\tarea_um2\n")
        for row in rows:
            handle.write("%d\t%d\t%s\t%d\t%.4f\n" % row)
    base = sorted({row[2] for row in changed if row[0] not in ROUTING})
    print("mask layers: %d of %d pairs changed, on %s" % (len(changed), len(rows),
                                                          ", ".join(sorted({row[2] for row in changed})) or "none"))
    if base:
        print("mask layers: base layers changed: %s" % ", ".join(base))
        print("MASK LAYERS FAIL: the change is not metal-only")
        return 1
    print("MASK LAYERS PASS: only via and metal layers changed, table in %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
