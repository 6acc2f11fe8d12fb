#!/usr/bin/env python3
# Static IR drop at the sensor's supply pins
import argparse
import csv
import json
import os
import re
import sys

from signoff_runs import RunError, current_report


TOLERANCE_UM = 0.001


class DropError(Exception):
    pass


def read_pin_shapes(lef_path, macro, nets):
    with open(lef_path) as handle:
        text = handle.read()
    body = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (macro, macro), text, re.M | re.S)
    if not body:
        raise DropError("%s has no macro %s" % (lef_path, macro))
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    shapes = {}
    for net in nets:
        pin = re.search(r"^\s*PIN\s+%s\b(.*?)^\s*END\s+%s\b" % (net, net), body.group(1), re.M | re.S)
        if not pin:
            raise DropError("%s: macro %s has no pin %s" % (lef_path, macro, net))
        layer = None
        for line in pin.group(1).splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                left, bottom, right, top = (float(value) for value in words[1:5])
                shapes.setdefault(net, []).append((layer, left, bottom, right, top))
            else:
                raise DropError("%s: pin %s has a line the script can't read: %s" % (lef_path, net, line.strip()))
        if not shapes.get(net):
            raise DropError("%s: pin %s has no rectangle" % (lef_path, net))
    return (float(size.group(1)), float(size.group(2))), shapes


def read_placement(def_path, instance):
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    match = re.search(r"^\s*-\s+%s\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
                      % re.escape(instance), text, re.M)
    if not match:
        raise DropError("%s does not place %s" % (def_path, instance))
    return match.group(1), int(match.group(2)) / units, int(match.group(3)) / units, match.group(4)


# Move a LEF rectangle to die coordinates, as DEF places a cell
def place_rect(rect, origin_x, origin_y, orientation, width, height):
    left, bottom, right, top = rect
    corners = []
    for x, y in ((left, bottom), (right, top)):
        if orientation == "N":
            moved = (x, y)
        elif orientation == "S":
            moved = (width - x, height - y)
        elif orientation == "FN":
            moved = (width - x, y)
        elif orientation == "FS":
            moved = (x, height - y)
        elif orientation == "W":
            moved = (height - y, x)
        elif orientation == "E":
            moved = (y, width - x)
        elif orientation == "FW":
            moved = (y, x)
        elif orientation == "FE":
            moved = (height - y, width - x)
        else:
            raise DropError("unknown orientation %s" % orientation)
        corners.append((origin_x + moved[0], origin_y + moved[1]))
    (x0, y0), (x1, y1) = corners
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


# Find the analysis rows on the pin shapes, and those that name the instance
def pin_nodes(voltage_path, shapes, instance, net):
    on_pins = []
    named = []
    with open(voltage_path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [word.strip() for word in header[:6]] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise DropError("%s has an unknown header %s" % (voltage_path, header))
        for number, row in enumerate(reader, 2):
            try:
                name, terminal, layer = row[0], row[1], row[2]
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise DropError("%s line %d is unreadable: %s" % (voltage_path, number, ",".join(row)))
            own = name == instance and terminal == net
            if own:
                named.append((layer, x, y, volts))
            # Take the instance's own rows by location alone, because the analysis labels a macro's node with
            # the lowest layer even where the node lies on the macro's upper-layer pin.
            for shape_layer, left, bottom, right, top in shapes:
                if (own or layer == shape_layer) and left - TOLERANCE_UM <= x <= right + TOLERANCE_UM \
                        and bottom - TOLERANCE_UM <= y <= top + TOLERANCE_UM:
                    on_pins.append((name, layer, x, y, volts))
                    break
    return on_pins, named


# Read one check of a whole run, which must have judged the layout as built
def run_check(run_dir, name, layout):
    try:
        report = current_report(run_dir, layout)
    except RunError as error:
        raise DropError(str(error))
    check = report.get("checks", {}).get(name)
    if not check or check.get("status") not in ("pass", "fail"):
        raise DropError("the run at %s has no finished %s check (%s)" % (run_dir, name, check and check.get("status")))
    return check


# Read the slice's own drop per net from its whole run
def slice_drop(run_dir):
    report_path = os.path.join(run_dir, "report.json")
    if not os.path.exists(report_path):
        raise DropError("no sign-off run of mre_slice at %s" % run_dir)
    with open(report_path) as handle:
        check = json.load(handle).get("checks", {}).get("ir", {})
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"([\d.]+) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise DropError("the mre_slice run at %s has no IR result (its ir check says %s)" % (run_dir, check.get("status")))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the top's whole sign-off run")
    parser.add_argument("--slice-run", required=True, help="the slice's whole sign-off run")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--instance", default="u_sensor")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--limit", type=float, default=1.0)
    arguments = parser.parse_args()
    nets = ("VDD", "VSS")
    failures = []

    # Place the sensor's supply pins on the die
    try:
        print("sensor ir: placement of %s from %s" % (arguments.instance, arguments.def_path))
        macro, origin_x, origin_y, orientation = read_placement(arguments.def_path, arguments.instance)
        (width, height), shapes = read_pin_shapes(arguments.lef, macro, nets)
        placed = {net: [(layer,) + place_rect(rect, origin_x, origin_y, orientation, width, height)
                        for layer, *rect in shapes[net]] for net in nets}
        for net in nets:
            for layer, left, bottom, right, top in placed[net]:
                print("sensor ir: %s pin %s on %s, %.3f %.3f %.3f %.3f um" % (macro, net, layer, left, bottom, right, top))
    except (OSError, DropError, AttributeError) as error:
        print("sensor ir: %s" % error)
        print("SENSOR IR FAIL")
        return 1

    # Take the top's whole run only if its drop check ran on this layout
    try:
        top_check = run_check(arguments.run, "ir", arguments.def_path)
        print("sensor ir: the top's run at %s says ir %s" % (arguments.run, top_check.get("status")))
    except (OSError, ValueError, DropError) as error:
        print("sensor ir: %s" % error)
        print("SENSOR IR FAIL")
        return 1

    # Find the analysis nodes on those pins
    results = {}
    for net in nets:
        voltage_path = os.path.join(arguments.run, "ir", "%s.voltage.csv" % net)
        try:
            print("sensor ir: reading %s" % voltage_path)
            on_pins, named = pin_nodes(voltage_path, placed[net], arguments.instance, net)
        except (OSError, DropError) as error:
            failures.append(str(error))
            continue
        for layer, x, y, volts in named:
            print("sensor ir: the analysis gives %s %s on %s at (%.3f, %.3f): %.6f V" % (arguments.instance, net, layer, x, y, volts))
        if not on_pins and named:
            # Take the instance's own terminal row, which the analysis places at the macro's centre when it
            # ties a macro's current to one node rather than to its pin shapes.
            print("sensor ir: no node lies on a %s pin shape, so the instance's own %s row stands for its pins" % (net, net))
            on_pins = [(arguments.instance, layer, x, y, volts) for layer, x, y, volts in named]
        if not on_pins:
            failures.append("no node of %s lies on a %s pin shape of %s" % (voltage_path, net, arguments.instance))
            continue
        if net == "VDD":
            worst = min(on_pins, key=lambda node: node[4])
            drop = arguments.supply - worst[4]
        else:
            worst = max(on_pins, key=lambda node: node[4])
            drop = worst[4]
        results[net] = (len(on_pins), worst, drop)

    # Take the slice's own drop beside it
    try:
        slice_drops = slice_drop(arguments.slice_run)
    except (OSError, ValueError, DropError) as error:
        failures.append(str(error))
        slice_drops = {}

    print("%-5s %6s %12s %10s %10s %12s" % ("net", "nodes", "worst (V)", "drop (mV)", "drop", "mre_slice"))
    for net in nets:
        slice_text = "%.3f%%" % slice_drops[net] if net in slice_drops else "none"
        if net not in results:
            print("%-5s %6s %12s %10s %10s %12s" % (net, "-", "-", "-", "-", slice_text))
            continue
        count, worst, drop = results[net]
        percent = 100.0 * drop / arguments.supply
        print("%-5s %6d %12.6f %10.3f %9.3f%% %12s" % (net, count, worst[4], 1000.0 * drop, percent, slice_text))
        print("      worst node on %s at (%.3f, %.3f), named %s" % (worst[1], worst[2], worst[3], worst[0]))
        if percent > arguments.limit:
            failures.append("%s drop at the sensor is %.3f%%, over %.1f%%" % (net, percent, arguments.limit))

    for failure in failures:
        print("sensor ir: %s" % failure)
    if failures or len(results) != len(nets):
        print("SENSOR IR FAIL")
        return 1
    worst_percent = max(100.0 * drop / arguments.supply for _, _, drop in results.values())
    print("SENSOR IR PASS: worst drop at the sensor pins %.3f%% of %.2f V, limit %.1f%%" % (worst_percent, arguments.supply, arguments.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
