#!/usr/bin/env python3
# Leakage by threshold and cell group, idle clock power by tree level
import argparse
import collections
import csv
import os
import re
import sys

WINDOWS = ["idle", "load"]
THRESHOLDS = ["R", "L", "SL"]
GROUPS = ["clock tree", "sequential", "buffers and inverters", "logic", "spares"]
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SLICE_COPIES = 4


def read_power(path):
    print("power groups: reading %s" % path)
    cells = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            match = CELL.search(row["cell"])
            if not match or row["cell"].startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            cells[row["instance"].replace("\\", "")] = (row["cell"], match.group(1), float(row["internal_w"]),
                                                        float(row["switching_w"]), float(row["leakage_w"]))
    if not cells:
        sys.exit("power groups: %s holds no standard cells" % path)
    return cells


def read_clock(path):
    with open(path) as handle:
        rows = {row["instance"].replace("\\", ""): row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        sys.exit("power groups: %s holds no clock cells" % path)
    return rows


def group_of(instance, master, clock):
    if instance in clock:
        return "clock tree"
    if instance.startswith("spare_"):
        return "spares"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC|ICG)", master):
        return "sequential"
    if re.match(r"(BUF|INV|HB|CKINV)", master):
        return "buffers and inverters"
    return "logic"


def tree_level(kind, instance, row):
    gated = row["gate"] != "-"
    gate = row["master"].startswith("ICG")
    if kind == "slice":
        if instance.startswith("u_clock_gate."):
            return "root gate"
        if not gated:
            return "above the root gate"
        if row["gate"].startswith("u_clock_gate."):
            return "register gates" if gate else "buffers below the root gate"
        return "below the register gates"
    if row["root"] != "clk":
        return "register port clock"
    if row["branch"].startswith("slice_clock"):
        return "slice branch"
    if row["branch"].startswith("u_sensor_clock_mux"):
        return "sensor clock"
    egress = re.match(r"u_egress\.u_port\d\.u_clock_gate_(\w+)", row["gate"] if gated else instance)
    if gate:
        return "egress %s gates" % egress.group(1) if egress else "gate level"
    if gated:
        return "below egress %s gates" % egress.group(1) if egress else "leaves below gates"
    if instance.startswith("spine_clock_delay"):
        return "spine delay chain"
    return "root buffers"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="idle_power folder with each level's two windows")
    parser.add_argument("--clock", required=True, help="folder with each level's clock_cells.tsv")
    parser.add_argument("--levels", nargs=2, default=["mre_slice", "mre_top"], metavar=("SLICE", "TOP"),
                        help="the slice's level and the top's level")
    arguments = parser.parse_args()
    levels = arguments.levels
    slice_level, top_level = levels

    tables = {}
    for level in levels:
        clock = read_clock(os.path.join(arguments.clock, level, "clock_cells.tsv"))
        for window in WINDOWS:
            cells = read_power(os.path.join(arguments.power, "%s_%s" % (level, window), "power", "instances.tsv"))
            missing = [name for name in clock if name not in cells]
            if missing:
                sys.exit("power groups: %d clock cells of %s are not in its power table, such as %s"
                         % (len(missing), level, missing[0]))
            tables[level, window] = (cells, clock)

    # Leakage by threshold and group, in uW, in each window
    for level, window in [(level, window) for level in levels for window in WINDOWS]:
        cells, clock = tables[level, window]
        leakage = collections.defaultdict(float)
        counts = collections.Counter()
        for instance, (master, threshold, _, _, leak) in cells.items():
            group = group_of(instance, master, clock)
            leakage[group, threshold] += leak * 1e6
            counts[group, threshold] += 1
        print("\n%s: leakage by threshold and group, uW (cells), %s window" % (level, window))
        print("%-24s %s %10s" % ("", " ".join("%18s" % name for name in THRESHOLDS), "total"))
        for group in GROUPS:
            print("%-24s %s %10.2f" % (group, " ".join("%10.2f (%5d)" % (leakage[group, name], counts[group, name])
                                                       for name in THRESHOLDS),
                                       sum(leakage[group, name] for name in THRESHOLDS)))
        print("%-24s %s %10.2f" % ("total", " ".join("%10.2f (%5d)" % (
            sum(leakage[group, name] for group in GROUPS), sum(counts[group, name] for group in GROUPS))
            for name in THRESHOLDS), sum(leakage.values())))

    # Leakage of the cells that the trial recovery moved, as they stand in the idle window
    for level in levels:
        cells = tables[level, "idle"][0]
        moves = collections.defaultdict(lambda: [0, 0.0])
        with open(os.path.join(arguments.clock, level, "recovery.tsv")) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                instance = row["instance"].replace("\\", "")
                if instance not in cells:
                    sys.exit("power groups: recovered cell %s of %s is not in its power table" % (instance, level))
                entry = moves["%s to %s" % (cells[instance][1], row["moved_to"])]
                entry[0] += 1
                entry[1] += cells[instance][4] * 1e6
        print("\n%s: cells of the trial recovery, idle leakage as built, uW" % level)
        for name in sorted(moves):
            print("%-24s %6d %10.2f" % (name, *moves[name]))

    # Clock tree power by level of the tree, in uW
    for level in levels:
        print("\n%s: clock tree by level, uW, idle and load windows%s" % (
            level, ", one slice" if level == slice_level else ""))
        print("%-28s %6s %10s %10s %10s %10s" % ("", "cells", "idle", "leakage", "load", "load leak"))
        totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        idle_cells, clock = tables[level, "idle"]
        load_cells = tables[level, "load"][0]
        for instance, row in clock.items():
            name = tree_level("slice" if level == slice_level else "top", instance, row)
            idle = idle_cells[instance]
            load = load_cells[instance]
            entry = totals[name]
            entry[0] += 1
            entry[1] += sum(idle[2:]) * 1e6
            entry[2] += idle[4] * 1e6
            entry[3] += sum(load[2:]) * 1e6
            entry[4] += load[4] * 1e6
        for name, entry in sorted(totals.items(), key=lambda item: -item[1][1]):
            print("%-28s %6d %10.2f %10.2f %10.2f %10.2f" % (name, *entry))
        whole = [sum(entry[index] for entry in totals.values()) for index in range(5)]
        every = sum(sum(item[2:]) for item in idle_cells.values()) * 1e6
        print("%-28s %6d %10.2f %10.2f %10.2f %10.2f" % ("clock tree", *whole))
        print("power groups: %s clock tree %.2f of %.2f uW idle standard-cell power (%.1f%%)"
              % (level, whole[1], every, 100 * whole[1] / every))
    # Egress port banks, their registers and the tree behind each bank's gate, in uW
    print("\n%s: egress port banks, uW, idle and load windows" % top_level)
    print("%-16s %9s %10s %10s %10s %10s %10s" % ("", "registers", "idle", "load", "tree cells", "tree idle", "tree load"))
    banks = collections.defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0, 0.0])
    idle_cells, clock = tables[top_level, "idle"]
    load_cells = tables[top_level, "load"][0]
    for instance, (master, _, _, _, _) in idle_cells.items():
        register = re.match(r"u_egress\.u_port(\d)\.(main|skid)_", instance)
        if register and instance not in clock and re.match(r"(DFF|SDF)", master):
            entry = banks["port %s %s" % register.groups()]
            entry[0] += 1
            entry[1] += sum(idle_cells[instance][2:]) * 1e6
            entry[2] += sum(load_cells[instance][2:]) * 1e6
    for instance, row in clock.items():
        tree = re.match(r"u_egress\.u_port(\d)\.u_clock_gate_(main|skid)", row["gate"] if row["gate"] != "-" else instance)
        if tree:
            entry = banks["port %s %s" % tree.groups()]
            entry[3] += 1
            entry[4] += sum(idle_cells[instance][2:]) * 1e6
            entry[5] += sum(load_cells[instance][2:]) * 1e6
    if len(banks) != 4:
        sys.exit("power groups: found egress banks %s, not two for each port" % sorted(banks))
    for name in sorted(banks):
        print("%-16s %9d %10.2f %10.2f %10d %10.2f %10.2f" % (name, *banks[name]))
    print("\npower groups: the slice figures are one slice, %d copies in the engine" % SLICE_COPIES)
    return 0


if __name__ == "__main__":
    sys.exit(main())
