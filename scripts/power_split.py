#!/usr/bin/env python3
# Power rise between two clock periods, split into the clock's own scaling and the rest by group
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spine_power import STANDARD_CELL, kind_of, unit_of  # noqa: E402

LEVELS = ("mre_slice", "mre_top")
WINDOWS = ("idle", "load")


def read_groups(path):
    """Internal, switching and leakage power in mW by (kind, unit) of one window's instance table."""
    groups = {}
    rows = 0
    try:
        handle = open(path)
    except OSError as error:
        sys.exit("power split: cannot read %s (%s)" % (path, error))
    with handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                dynamic = (float(row["internal_w"]) + float(row["switching_w"])) * 1e3
                leakage = float(row["leakage_w"]) * 1e3
            except (KeyError, TypeError, ValueError):
                sys.exit("power split: unreadable row in %s: %s" % (path, row))
            if not STANDARD_CELL.search(row["cell"]):
                continue
            rows += 1
            kind = kind_of(row["instance"], row["cell"], set())
            unit = unit_of(row["instance"]) if kind in ("registers", "clock gates", "logic") else "-"
            count, old_dynamic, old_leakage = groups.get((kind, unit), (0, 0.0, 0.0))
            groups[(kind, unit)] = (count + 1, old_dynamic + dynamic, old_leakage + leakage)
    if rows == 0:
        sys.exit("power split: no standard cells in %s" % path)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="checks folder of the earlier build (idle_power inside)")
    parser.add_argument("--before-top", help="checks folder of the earlier build's top, if another (a fixed top)")
    parser.add_argument("--after", required=True, help="checks folder of the later build")
    parser.add_argument("--before-period", type=float, required=True, help="clock period of the earlier build, ns")
    parser.add_argument("--after-period", type=float, required=True, help="clock period of the later build, ns")
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--rows", type=int, default=12, help="largest differences to list at each level")
    arguments = parser.parse_args()
    scale = arguments.before_period / arguments.after_period
    print("power split: dynamic power of the earlier build scaled by %.4f / %.4f = %.4f" %
          (arguments.before_period, arguments.after_period, scale))

    engine = {window: [0.0, 0.0, 0.0] for window in WINDOWS}
    for level in LEVELS:
        copies = arguments.slices if level == "mre_slice" else 1
        for window in WINDOWS:
            table = os.path.join("idle_power", "%s_%s" % (level, window), "power", "instances.tsv")
            before_folder = arguments.before_top if level == "mre_top" and arguments.before_top else arguments.before
            before = read_groups(os.path.join(before_folder, table))
            after = read_groups(os.path.join(arguments.after, table))
            before_total = sum(dynamic + leakage for _, dynamic, leakage in before.values())
            scaled_total = sum(dynamic * scale + leakage for _, dynamic, leakage in before.values())
            after_total = sum(dynamic + leakage for _, dynamic, leakage in after.values())
            engine[window][0] += copies * before_total
            engine[window][1] += copies * scaled_total
            engine[window][2] += copies * after_total
            print("power split: %s %s: %.3f mW before, %.3f mW scaled to the new clock, %.3f mW after, "
                  "%+.3f mW beside the scaling (each copy)" %
                  (level, window, before_total, scaled_total, after_total, after_total - scaled_total))
            if window != "load":
                continue
            # List the groups whose power moved most beside the scaling
            keys = set(before) | set(after)
            rows = []
            for key in keys:
                count_before, dynamic_before, leakage_before = before.get(key, (0, 0.0, 0.0))
                count_after, dynamic_after, leakage_after = after.get(key, (0, 0.0, 0.0))
                rest = (dynamic_after + leakage_after) - (dynamic_before * scale + leakage_before)
                rows.append((rest, key, count_before, count_after))
            rows.sort(key=lambda row: -abs(row[0]))
            print("  %-18s %-18s %7s %7s %10s" % ("kind", "unit", "cells", "before", "rest mW"))
            for rest, key, count_before, count_after in rows[:arguments.rows]:
                print("  %-18s %-18s %7d %7d %+10.4f" % (key[0], key[1], count_after, count_before, rest))
    for window in WINDOWS:
        before_total, scaled_total, after_total = engine[window]
        print("power split: engine %s: %.3f mW before, %.3f mW from the clock's scaling alone, %.3f mW after; "
              "scaling %+.3f mW, the rest %+.3f mW" % (window, before_total, scaled_total, after_total,
                                                      scaled_total - before_total, after_total - scaled_total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
