#!/usr/bin/env python3
# Slice port groups in the flat run
import argparse
import csv
import os
import sys


MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the flat timing folder, one subfolder per mode and corner")
    arguments = parser.parse_args()

    # Read the worst slack of each group, direction and check in every mode and corner
    table = {}
    order = []
    missing = []
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(arguments.dir, "%s_%s" % (mode, corner), "port_groups.tsv")
            if not os.path.exists(path):
                missing.append(path)
                continue
            with open(path) as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    key = (row["group"], row["direction"], row["check"])
                    if key not in table:
                        table[key] = {}
                        order.append(key)
                    table[key][mode, corner] = row["slack_ps"]
    for path in missing:
        print("flat summary: no %s" % path)
    if missing or not table:
        print("FLAT SUMMARY FAIL: the flat run left no port group table for every mode and corner")
        return 1

    # Print setup at SS and hold at FF, the corners that bind, and the other two beside them
    columns = [(mode, corner) for mode in MODES for corner in CORNERS]
    print("%-14s %-7s %-6s %s" % ("group", "dir", "check", " ".join("%12s" % ("%s %s" % column) for column in columns)))
    for key in order:
        values = [table[key].get(column, "-") for column in columns]
        print("%-14s %-7s %-6s %s" % (key + (" ".join("%12s" % value for value in values),)))
    print("FLAT SUMMARY DONE: slack in ps over the four slice copies; none means no path in that mode")
    return 0


if __name__ == "__main__":
    sys.exit(main())
