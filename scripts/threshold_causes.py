#!/usr/bin/env python3
# SLVT cells by path class, stage and slack at a higher threshold
import argparse
import collections
import csv
import math
import sys

from path_classes import CLASSES, classify

# Slice and spine paths that the failing-path classes leave as other
EXTRA_CLASSES = [
    ("slice outputs", r"^(out_desc|out_valid|cfg_rdata|cfg_ack|busy|in_credit)\b"),
    ("rewriter", r"u_rewriter\."),
    ("statistics and registers", r"u_registers\.|u_reg_core\.|u_reg_front\."),
    ("scan enable", r" <- scan_en$"),
    ("unconstrained", r"^- <- -$"),
]
CLASSES.extend(EXTRA_CLASSES)
BINS = [("below 0", -math.inf, 0), ("0 to 10", 0, 10), ("10 to 20", 10, 20), ("20 to 40", 20, 40),
        ("above 40", 40, math.inf), ("unconstrained", math.inf, math.inf)]
STAGE_ORDER = ["synthesis", "placement", "clock tree repair", "global route repair", "detailed route", "routed ECO",
               "finish"]


def slack_bin(text):
    if text == "inf":
        return "unconstrained"
    value = float(text)
    for name, low, high in BINS:
        if low <= value < high:
            return name
    raise ValueError(text)


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        row["instance"] = row["instance"].replace("\\", "")
    if not rows:
        sys.exit("threshold causes: %s is empty" % path)
    return rows


def print_table(title, rows, keys, columns, cell):
    print("\n%s" % title)
    width = max([len(key) for key in keys] + [10])
    print("%-*s %s %7s" % (width, "", " ".join("%13s" % column for column in columns), "total"))
    for key in keys:
        counts = [sum(1 for row in rows if cell(row, key, column)) for column in columns]
        if sum(counts):
            print("%-*s %s %7d" % (width, key, " ".join("%13d" % count for count in counts), sum(counts)))
    print("%-*s %s %7d" % (width, "total", " ".join("%13d" % sum(1 for row in rows if cell(row, None, column))
                                                    for column in columns), len(rows)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with threshold_slack.tsv and stages.tsv of one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--count", type=int, help="SLVT cells that the level must hold")
    parser.add_argument("--margin", type=float, help="setup margin of the level's repair, in ps")
    arguments = parser.parse_args()

    # Join slack and stage by instance
    print("threshold causes: %s from %s" % (arguments.level, arguments.dir))
    slacks = read_table("%s/threshold_slack.tsv" % arguments.dir)
    stages = {row["instance"]: row for row in read_table("%s/stages.tsv" % arguments.dir)}
    slvt = [row for row in slacks if row["master"].endswith("_SL")]
    lvt = [row for row in slacks if row["master"].endswith("_L") and row["clock"] == "0"]
    if set(row["instance"] for row in slvt) != set(stages):
        sys.exit("threshold causes: the SLVT cells of the timer and of the stage table differ")
    if arguments.count is not None and len(slvt) != arguments.count:
        sys.exit("threshold causes: %d SLVT cells, not %d" % (len(slvt), arguments.count))
    for row in slacks:
        row["class"] = classify(row["endpoint"], row["startpoint"])
        row["stage"] = stages[row["instance"]]["stage"] if row["instance"] in stages else "-"
    classes = [name for name, _ in CLASSES] + ["other"]
    bins = [name for name, _, _ in BINS]

    # Count by class and stage
    print_table("%s: SLVT cells by path class and stage" % arguments.level, slvt, classes, STAGE_ORDER,
                lambda row, key, column: (key is None or row["class"] == key) and row["stage"] == column)

    # Count by slack bin as SLVT, as LVT and as RVT
    for field, label in (("slack_ps", "as built"), ("as_lvt_ps", "as LVT"), ("as_rvt_ps", "as RVT")):
        print_table("%s: SLVT cells by path class, setup slack at SS %s (ps)" % (arguments.level, label), slvt,
                    classes, bins, lambda row, key, column: (key is None or row["class"] == key)
                    and slack_bin(row[field]) == column)
        print_table("%s: SLVT cells by stage, setup slack at SS %s (ps)" % (arguments.level, label), slvt,
                    STAGE_ORDER, bins, lambda row, key, column: (key is None or row["stage"] == key)
                    and slack_bin(row[field]) == column)

    # Count the LVT cells off the clock as RVT
    print_table("%s: LVT cells off the clock by path class, setup slack at SS as RVT (ps)" % arguments.level, lvt,
                classes, bins, lambda row, key, column: (key is None or row["class"] == key)
                and slack_bin(row["as_rvt_ps"]) == column)

    # Count the cells that keep the repair's margin at a higher threshold
    if arguments.margin is not None:
        for field, label in (("as_lvt_ps", "as LVT"), ("as_rvt_ps", "as RVT")):
            above = [row for row in slvt if row[field] == "inf" or float(row[field]) >= arguments.margin]
            print("threshold causes: %s: %d of %d SLVT cells keep at least %.0f ps %s, each swapped alone"
                  % (arguments.level, len(above), len(slvt), arguments.margin, label))
        above = [row for row in lvt if row["as_rvt_ps"] == "inf" or float(row["as_rvt_ps"]) >= arguments.margin]
        print("threshold causes: %s: %d of %d LVT cells off the clock keep at least %.0f ps as RVT, each swapped alone"
              % (arguments.level, len(above), len(lvt), arguments.margin))

    # Check that a swap moved the slack of most cells
    moved = sum(1 for row in slvt if row["as_rvt_ps"] != row["slack_ps"])
    print("\nthreshold causes: %s: %d SLVT and %d LVT cells off the clock; %d SLVT cells change slack as RVT"
          % (arguments.level, len(slvt), len(lvt), moved))
    if moved < len(slvt) // 2:
        print("THRESHOLD CAUSES FAIL: swaps moved the slack of too few cells")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
