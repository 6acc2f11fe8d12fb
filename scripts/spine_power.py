#!/usr/bin/env python3
# Spine power by unit and cell kind
import argparse
import csv
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")

# Units of the spine, by the start of the instance name
UNITS = [
    ("ingress", re.compile(r"^u_ingress[./]")),
    ("return 0", re.compile(r"^u_return[./]g_buffer\[0\]")),
    ("return 1", re.compile(r"^u_return[./]g_buffer\[1\]")),
    ("return 2", re.compile(r"^u_return[./]g_buffer\[2\]")),
    ("return 3", re.compile(r"^u_return[./]g_buffer\[3\]")),
    ("egress port 0", re.compile(r"^u_egress[./]u_port0[./]")),
    ("egress port 1", re.compile(r"^u_egress[./]u_port1[./]")),
    ("egress arbiter", re.compile(r"^u_egress[./]")),
    ("register core", re.compile(r"^u_reg_core[./]")),
    ("register front", re.compile(r"^u_reg_front[./]")),
    ("sensor interface", re.compile(r"^u_sensor_(control|clock_mux)[./]")),
    ("reset", re.compile(r"^u_(reset|register_reset_sync)[./]")),
]

# Cells that the layout adds, by name
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|clknet|slice_clock|spine_clock|sns_clk_buffer|reg_clk_buffer|clk_buffer)")
HOLD_NAMES = re.compile(r"^hold\d")
PORT_NAMES = re.compile(r"^(port_buffer_|input\d|output\d)")
SCAN_NAMES = re.compile(r"^scan_enable_buffer")
REPAIR_NAMES = re.compile(r"^(rebuffer|max_length|load_slew|max_cap|split|wire|buffer)\d")
FILL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def kind_of(instance, cell, clock_cells):
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if CLOCK_NAMES.match(instance) or instance in clock_cells:
        return "clock tree"
    if HOLD_NAMES.match(instance):
        return "hold buffers"
    if PORT_NAMES.match(instance):
        return "port buffers"
    if SCAN_NAMES.match(instance):
        return "scan enable tree"
    if FILL_CELLS.match(cell):
        return "fill and taps"
    if REGISTER.match(cell):
        return "registers"
    if REPAIR_NAMES.match(instance):
        return "repair buffers"
    return "logic"


def unit_of(instance):
    for name, pattern in UNITS:
        if pattern.match(instance):
            return name
    return "top level"


def read_table(path, clock_cells):
    groups = {}
    rows = 0
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                total = float(row["total_w"]) * 1e3
            except (KeyError, TypeError, ValueError):
                sys.exit("spine power: unreadable row in %s: %s" % (path, row))
            if not STANDARD_CELL.search(row["cell"]):
                continue
            rows += 1
            kind = kind_of(row["instance"], row["cell"], clock_cells)
            unit = unit_of(row["instance"]) if kind in ("registers", "clock gates") else "-"
            key = (kind, unit)
            count, power = groups.get(key, (0, 0.0))
            groups[key] = (count + 1, power + total)
    if rows == 0:
        sys.exit("spine power: no standard cells in %s" % path)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle", required=True, help="instances.tsv of the idle window")
    parser.add_argument("--load", required=True, help="instances.tsv of the load window")
    parser.add_argument("--clock-cells", help="file of instance names that the timer finds on clock nets")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    clock_cells = set()
    if arguments.clock_cells:
        with open(arguments.clock_cells) as handle:
            clock_cells = {line.strip() for line in handle if line.strip()}

    print("spine power: reading %s and %s" % (arguments.idle, arguments.load))
    idle = read_table(arguments.idle, clock_cells)
    load = read_table(arguments.load, clock_cells)
    if set(idle) != set(load):
        sys.exit("spine power: the two windows list different groups")

    # Order by kind, then by idle power
    order = sorted(idle, key=lambda key: (key[0], -idle[key][1]))
    idle_total = sum(power for _, power in idle.values())
    load_total = sum(power for _, power in load.values())
    with open(arguments.out, "w") as handle:
        handle.write("kind\tunit\tcells\tidle_mw\tload_mw\tidle_share\n")
        for key in order:
            count, idle_power = idle[key]
            load_power = load[key][1]
            handle.write("%s\t%s\t%d\t%.4f\t%.4f\t%.1f\n" % (key[0], key[1], count, idle_power, load_power,
                                                           100.0 * idle_power / idle_total))
    print("%-18s %-18s %6s %10s %10s %8s" % ("kind", "unit", "cells", "idle mW", "load mW", "of idle"))
    for key in order:
        count, idle_power = idle[key]
        print("%-18s %-18s %6d %10.3f %10.3f %7.1f%%" % (key[0], key[1], count, idle_power, load[key][1],
                                                       100.0 * idle_power / idle_total))
    print("%-18s %-18s %6d %10.3f %10.3f %7.1f%%" % ("total", "", sum(c for c, _ in idle.values()), idle_total,
                                                   load_total, 100.0 * idle_total / load_total))
    print("spine power: wrote %s" % arguments.out)


if __name__ == "__main__":
    main()
