#!/usr/bin/env python3
# Hold buffers by path class
import argparse
import collections
import csv
import statistics
import sys

CLASSES = ["top port", "slice port", "scan port", "scan shift", "crossing", "spine function"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="the table that scripts/hold_buffers.tcl writes")
    parser.add_argument("--limit", type=int, help="most hold buffers allowed")
    arguments = parser.parse_args()

    print("hold summary: reading %s" % arguments.table)
    with open(arguments.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        if row.get("class") not in CLASSES:
            sys.exit("hold summary: unknown class in row %s" % row)
        try:
            float(row["launch_ps"])
            float(row["capture_ps"])
        except (KeyError, ValueError):
            sys.exit("hold summary: no clock arrivals in row %s" % row)

    # One row for each class, with the clock arrivals at both ends at FF
    print("%-15s %7s %5s %-26s %15s %15s %13s" % ("class", "buffers", "ends", "clocks", "launch (ps)", "capture (ps)",
                                                  "capture-launch"))
    for name in CLASSES:
        chosen = [row for row in rows if row["class"] == name]
        if not chosen:
            continue
        launch = [float(row["launch_ps"]) for row in chosen]
        capture = [float(row["capture_ps"]) for row in chosen]
        gaps = [late - early for early, late in zip(launch, capture)]
        clocks = collections.Counter("%s>%s" % (row["start_clock"], row["end_clock"]) for row in chosen)
        print("%-15s %7d %5d %-26s %6.0f to %6.0f %6.0f to %6.0f %6.1f mean" % (
            name, len(chosen), len({row["end_pin"] for row in chosen}),
            " ".join("%s:%d" % item for item in clocks.most_common(2)), min(launch), max(launch), min(capture),
            max(capture), statistics.mean(gaps)))
    print("%-15s %7d" % ("total", len(rows)))

    # Name the units that the buffers serve
    units = collections.Counter((row["class"], row["end"].split("$")[0].split(".")[0] if "." in row["end"]
                                 else row["start"].split("$")[0].split(".")[0]) for row in rows)
    for (name, unit), count in units.most_common(12):
        print("hold summary: %-15s %-22s %5d" % (name, unit, count))
    if arguments.limit is not None and len(rows) > arguments.limit:
        print("HOLD BUFFERS FAIL: %d over the limit of %d" % (len(rows), arguments.limit))
        return 1
    print("hold summary: %d hold buffers" % len(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
