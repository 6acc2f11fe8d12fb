#!/usr/bin/env python3
# Hand-off GDS read back
import argparse
import json
import os
import sys

import klayout.db as kdb


# Expected top cell, outline from the level's whole sign-off run, and cells that must stand in it
# Each module's views and run are the released engine's unless the environment names another level's.
LEVELS = {
    "mre_slice": (os.path.join(os.environ.get("VIEW_SLICE_DIR", "build/mre_slice/handoff"), "mre_slice.gds"),
                  ["fakeram7_256x32", "fakeram_256x64", "fakeram_256x128"]),
    "mre_top": (os.path.join(os.environ.get("VIEW_TOP_DIR", "build/mre_top/handoff"), "mre_top.gds"), ["mre_slice", "tsensor"]),
}
RUNS = {"mre_slice": os.environ.get("VIEW_SLICE_RUN", "build/signoff/mre_slice"),
        "mre_top": os.environ.get("VIEW_TOP_RUN", "build/signoff/mre_top")}


def signed_outline(level):
    with open(os.path.join(RUNS[level], "report.json")) as handle:
        figures = json.load(handle)["figures"]
    return figures["die_width_um"], figures["die_height_um"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    arguments = parser.parse_args()
    failures = []
    for level in arguments.levels:
        path, needed = LEVELS[level]
        layout = kdb.Layout()
        try:
            layout.read(path)
            width, height = signed_outline(level)
        except (RuntimeError, OSError, KeyError, ValueError) as error:
            failures.append("%s: %s" % (level, error))
            continue
        tops = [cell.name for cell in layout.top_cells()]
        print("read gds: %s holds %d cells, top cells %s" % (path, layout.cells(), ", ".join(tops)))
        if tops != [level]:
            failures.append("%s: the top cell is not %s alone" % (path, level))
            continue
        top = layout.cell(level)
        box = top.dbbox()
        print("read gds: %s spans %.3f x %.3f um from (%.3f, %.3f), signed off at %.3f x %.3f um"
              % (level, box.width(), box.height(), box.left, box.bottom, width, height))
        if box.width() > width + 0.001 or box.height() > height + 0.001:
            failures.append("%s: the GDS reaches beyond the signed-off outline" % level)

        # Count the instances of each cell that must stand in it
        counts = {}
        for instance in top.each_inst():
            name = instance.cell.name
            counts[name] = counts.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
        for name in needed:
            print("read gds: %s places %d of %s" % (level, counts.get(name, 0), name))
            if counts.get(name, 0) == 0:
                failures.append("%s: no instance of %s" % (level, name))

    for failure in failures:
        print("read gds: %s" % failure)
    if failures:
        print("READ GDS FAIL")
        return 1
    print("READ GDS PASS: %s" % ", ".join(arguments.levels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
