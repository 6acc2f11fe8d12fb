#!/usr/bin/env python3
# Clock insertion table at SS and FF
import argparse
import csv
import os
import sys


CORNERS = ("SS", "FF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the folder with one table per corner")
    arguments = parser.parse_args()

    # Read each corner's rows, keyed by clock, kind and name
    rows = {}
    order = []
    failures = []
    for corner in CORNERS:
        path = os.path.join(arguments.dir, "%s.tsv" % corner)
        if not os.path.exists(path):
            failures.append("no table for %s (%s)" % (corner, path))
            continue
        with open(path) as handle:
            for fields in csv.reader(handle, delimiter="\t"):
                if len(fields) != 9 or fields[0] != corner:
                    failures.append("%s: unexpected row %s" % (path, "\t".join(fields)))
                    continue
                key = tuple(fields[1:4])
                if key not in rows:
                    rows[key] = {}
                    order.append(key)
                rows[key][corner] = fields[4:]
    for key in order:
        for corner in CORNERS:
            if corner not in rows[key]:
                failures.append("%s %s %s has no row at %s" % (key + (corner,)))

    # Print one line per group, least, mean and latest arrival in ps, and the part behind the gate in brackets
    def cell(values):
        count, low, mean, high, behind = values
        if count == "0":
            return "no registers"
        text = mean if count == "1" else "%s / %s / %s" % (low, mean, high)
        return text + (" (%s)" % behind if behind else "")

    print("%-8s %-12s %-52s %5s  %-30s %-30s" % ("clock", "kind", "group", "pins", "SS min / mean / max (behind)",
                                                 "FF min / mean / max (behind)"))
    for key in order:
        if len(rows[key]) != len(CORNERS):
            continue
        print("%-8s %-12s %-52s %5s  %-30s %-30s" % (key + (rows[key]["SS"][0], cell(rows[key]["SS"]), cell(rows[key]["FF"]))))

    # Sum up the gated banks against the free-running registers, and the spread of the slice pins
    for corner in CORNERS:
        free = rows.get(("clk", "free-running", "registers"), {}).get(corner)
        banks = [float(rows[key][corner][2]) for key in order
                 if key[0] == "clk" and key[1] == "gate" and rows[key].get(corner, ["0"])[0] != "0"]
        pins = [float(rows[key][corner][2]) for key in order if key[1] == "slice-pin" and corner in rows[key]]
        if free is None or not banks or len(pins) != 4:
            failures.append("%s lacks the free-running clk registers, a gated bank or a slice pin" % corner)
            continue
        reference = float(free[2])
        print("insertion summary: %s clk gated banks' means from %+.1f to %+.1f ps of the free-running registers' %.1f ps"
              % (corner, min(banks) - reference, max(banks) - reference, reference))
        print("insertion summary: %s clk at the slice pins %.1f to %.1f ps, spread %.1f ps"
              % (corner, min(pins), max(pins), max(pins) - min(pins)))

    for failure in failures:
        print("insertion summary: %s" % failure)
    if failures:
        print("INSERTION SUMMARY FAIL")
        return 1
    print("INSERTION SUMMARY PASS: clk and reg_clk at SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
