#!/usr/bin/env python3
# Spare cells' own power against the engine's power targets
import argparse
import csv
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SPARE = re.compile(r"^spare_c\d+_")
SLICE_COPIES = 4


def read_table(path):
    spares = 0.0
    spare_leakage = 0.0
    total = 0.0
    count = 0
    try:
        handle = open(path)
    except OSError as error:
        sys.exit("spare power: cannot read %s (%s)" % (path, error))
    with handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                power = float(row["total_w"]) * 1e3
                leakage = float(row["leakage_w"]) * 1e3
                instance = row["instance"]
                cell = row["cell"]
            except (KeyError, TypeError, ValueError):
                sys.exit("spare power: unreadable row in %s: %s" % (path, row))
            if not STANDARD_CELL.search(cell):
                continue
            total += power
            if SPARE.match(instance):
                count += 1
                spares += power
                spare_leakage += leakage
    if total == 0.0:
        sys.exit("spare power: no standard cells in %s" % path)
    if count == 0:
        sys.exit("spare power: no spare cells in %s" % path)
    return count, spares, spare_leakage, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True,
                        help="folder of idle-power with LEVEL_WINDOW/power/instances.tsv")
    parser.add_argument("--engine-idle-mw", type=float, required=True, help="idle figure not to exceed, spares aside")
    parser.add_argument("--engine-load-mw", type=float, required=True, help="load figure not to exceed, spares aside")
    arguments = parser.parse_args()

    # Read both levels in both windows
    figures = {}
    for level in ("mre_slice", "mre_top"):
        for window in ("idle", "load"):
            path = "%s/%s_%s/power/instances.tsv" % (arguments.tables, level, window)
            print("spare power: reading %s" % path)
            figures[level, window] = read_table(path)

    # Add the four slice copies to the spine
    print("%-10s %-5s %7s %12s %14s %12s" % ("level", "window", "spares", "spares mW", "spare leak mW", "all mW"))
    failed = False
    limits = {"idle": arguments.engine_idle_mw, "load": arguments.engine_load_mw}
    for window in ("idle", "load"):
        engine_spares = 0.0
        engine_total = 0.0
        for level, copies in (("mre_slice", SLICE_COPIES), ("mre_top", 1)):
            count, spares, leakage, total = figures[level, window]
            print("%-10s %-5s %7d %12.4f %14.4f %12.4f" % (level, window, count, spares, leakage, total))
            engine_spares += copies * spares
            engine_total += copies * total
        rest = engine_total - engine_spares
        verdict = "met" if rest <= limits[window] else "MISSED"
        failed = failed or rest > limits[window]
        print("engine %s: %.4f mW, spares %.4f mW, without spares %.4f mW against %.4f mW: %s"
              % (window, engine_total, engine_spares, rest, limits[window], verdict))
    if failed:
        print("SPARE POWER FAIL: the engine draws more than the limit besides its spares")
        sys.exit(1)
    print("SPARE POWER PASS")


if __name__ == "__main__":
    main()
