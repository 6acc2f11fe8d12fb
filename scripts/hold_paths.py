#!/usr/bin/env python3
# Hold buffers by start and end of their path
import argparse
import collections
import csv
import re
import sys


def start_class(name):
    name = re.sub(r"\[\d+\]", "", name)
    if "/" in name:
        instance, pin = name.split("/", 1)
        return "%s pin %s" % ("slice" if instance.startswith("u_slice") else instance, pin)
    if re.match(r"u_slice\d$", name):
        return "slice %s" % name
    if "." not in name:
        return "port %s" % name
    return ".".join(name.split("$")[0].split(".")[:2])


def end_class(name, pin):
    stem = ".".join(re.sub(r"\[\d+\]", "", name).split("$")[0].split(".")[:2])
    return "%s/%s" % (stem, pin.rsplit("/", 1)[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="the table that scripts/hold_buffers.tcl writes")
    arguments = parser.parse_args()

    print("hold paths: reading %s" % arguments.table)
    with open(arguments.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit("hold paths: %s holds no buffers" % arguments.table)
    for row in rows:
        if not row.get("start") or not row.get("end_pin"):
            sys.exit("hold paths: no path in row %s" % row)

    # Count buffers and ends for each start and end class
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["class"], start_class(row["start"]), end_class(row["end"], row["end_pin"]))].append(row)
    print("%-15s %-36s %-40s %7s %5s %13s" % ("class", "start", "end", "buffers", "ends", "slack (ps)"))
    for (kind, start, end), members in sorted(groups.items(), key=lambda item: -len(item[1])):
        slacks = [float(row["slack_ps"]) for row in members]
        print("%-15s %-36s %-40s %7d %5d %5.1f to %5.1f" % (kind, start, end, len(members),
                                                           len({row["end_pin"] for row in members}),
                                                           min(slacks), max(slacks)))
    print("hold paths: %d hold buffers in %d groups" % (len(rows), len(groups)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
