#!/usr/bin/env python3
# Spare cells' own power against the engine's power targets
import argparse
import csv
import json
import os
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


# A load table counts only when its power run counted the probe's window
def check_window(tables, level, window_path):
    try:
        with open(window_path) as handle:
            window = json.load(handle)
        with open(os.path.join(tables, "%s_load" % level, "report.json")) as handle:
            notes = json.load(handle)["checks"]["power"]["notes"]
        start, end = float(window["from_ns"]), float(window["to_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit("spare power: cannot match the %s load run to the window in %s (%s)" % (level, window_path, error))
    for note in notes:
        counted = re.match(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns", note)
        if counted and abs(float(counted.group(1)) - start) <= 0.06 and abs(float(counted.group(2)) - end) <= 0.06:
            print("spare power: %s load run %s" % (level, note))
            return
    sys.exit("spare power: the %s load run did not count %.3f to %.3f ns" % (level, start, end))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True,
                        help="folder of idle-power with LEVEL_WINDOW/power/instances.tsv")
    parser.add_argument("--engine-idle-mw", type=float, required=True, help="idle figure not to exceed, spares aside")
    parser.add_argument("--engine-load-mw", type=float, required=True, help="load figure not to exceed, spares aside")
    parser.add_argument("--load-window", required=True, help="full-load window of workload_window.py")
    parser.add_argument("--levels", nargs=2, default=["mre_slice", "mre_top"], metavar=("SLICE", "TOP"),
                        help="the slice's level and the top's level")
    arguments = parser.parse_args()
    slice_level, top_level = arguments.levels

    # Read both levels in both windows
    figures = {}
    for level in arguments.levels:
        for window in ("idle", "load"):
            path = "%s/%s_%s/power/instances.tsv" % (arguments.tables, level, window)
            print("spare power: reading %s" % path)
            figures[level, window] = read_table(path)
        check_window(arguments.tables, level, arguments.load_window)

    # Add the four slice copies to the spine
    print("%-13s %-5s %7s %12s %14s %12s" % ("level", "window", "spares", "spares mW", "spare leak mW", "all mW"))
    failed = False
    limits = {"idle": arguments.engine_idle_mw, "load": arguments.engine_load_mw}
    for window in ("idle", "load"):
        engine_spares = 0.0
        engine_total = 0.0
        for level, copies in ((slice_level, SLICE_COPIES), (top_level, 1)):
            count, spares, leakage, total = figures[level, window]
            print("%-13s %-5s %7d %12.4f %14.4f %12.4f" % (level, window, count, spares, leakage, total))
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
