#!/usr/bin/env python3
# SLVT share of both levels
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verilog_netlist import NetlistError, read_netlist


CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
SLICE_INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]


def count_cells(path, top, blocks):
    print("slvt share: reading %s" % path)
    modules = read_netlist(path)
    if top not in modules:
        raise NetlistError("%s has no module %s" % (path, top))
    counts = {"R": 0, "L": 0, "SL": 0}
    others = {}
    for cell, instance, _ in modules[top].instances:
        if PHYSICAL.match(cell):
            continue
        match = CELL.match(cell)
        if match:
            counts[match.group(1)] += 1
        elif cell in blocks:
            others.setdefault(cell, []).append(instance)
        else:
            raise NetlistError("%s: instance %s of %s is neither a kit cell nor a known block" % (path, instance, cell))
    return counts, others


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else float("nan"), total


parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True, help="final netlist of mre_slice")
parser.add_argument("--top", required=True, help="final netlist of mre_top")
parser.add_argument("--limit", type=float, default=32.0)
parser.add_argument("--levels", nargs=2, default=["mre_slice", "mre_top"], metavar=("SLICE", "TOP"),
                    help="the levels' names for the table, whose netlists keep the modules mre_slice and mre_top")
arguments = parser.parse_args()
slice_level, top_level = arguments.levels

# Count both levels
failures = []
rows = []
try:
    slice_counts, _ = count_cells(arguments.slice, "mre_slice", {"fakeram7_256x32", "fakeram_256x64", "fakeram_256x128"})
    rows.append((slice_level, 1, slice_counts))
except (OSError, NetlistError) as error:
    failures.append("%s: %s" % (slice_level, error))
    slice_counts = None
try:
    spine_counts, blocks = count_cells(arguments.top, "mre_top", {"mre_slice", "tsensor"})
    rows.append(("%s spine" % top_level, 1, spine_counts))
    if sorted(blocks.get("mre_slice", [])) != SLICE_INSTANCES:
        failures.append("%s: slice instances are %s, not %s" % (top_level, sorted(blocks.get("mre_slice", [])), SLICE_INSTANCES))
except (OSError, NetlistError) as error:
    failures.append("%s: %s" % (top_level, error))
    spine_counts = None

# Add up the engine, four slices and the spine
if slice_counts and spine_counts:
    engine = {vt: 4 * slice_counts[vt] + spine_counts[vt] for vt in slice_counts}
    rows.append(("engine", 1, engine))

print("%-18s %8s %8s %8s %8s %8s" % ("level", "cells", "RVT", "LVT", "SLVT", "SLVT %"))
for name, _, counts in rows:
    percent, total = share(counts)
    print("%-18s %8d %8d %8d %8d %7.2f%%" % (name, total, counts["R"], counts["L"], counts["SL"], percent))
    if total == 0:
        failures.append("%s: no cells counted" % name)
    elif percent > arguments.limit:
        failures.append("%s: SLVT share %.2f%% is over %.0f%%" % (name, percent, arguments.limit))

for failure in failures:
    print("slvt share: %s" % failure)
if failures or len(rows) != 3:
    print("SLVT SHARE FAIL")
    sys.exit(1)
print("SLVT SHARE PASS: at most %.2f%% against %.0f%%" % (max(share(counts)[0] for _, _, counts in rows), arguments.limit))
