#!/usr/bin/env python3
# Floorplan and scan target check
import argparse
import collections
import glob
import gzip
import math
import os
import re
import sys


ROW_HEIGHT_UM = 0.27
M4_PITCH_UM = 0.048
SITE_WIDTH_UM = 0.054
SPARE_SHARE_PCT = (2.0, 4.0)
SPARE_NAME = re.compile(r"spare_(c\d{2})_([a-z]+\d*)_(\d+)$")


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            kind = re.search(r"CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
            if kind:
                classes[match.group(1)] = " ".join(part for part in kind.groups() if part)
    return sizes, classes


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
        sections[name] = match.group(1) if match else ""
    return sections


def parse_def(path):
    text = read_text(path)
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = [(int(x) / units, int(y) / units) for x, y in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)]
    row_boxes = []
    for x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        left = int(x) / units
        bottom = int(y) / units
        width = max(int(count_x) * int(step_x), SITE_WIDTH_UM * units) / units if int(count_x) > 1 else SITE_WIDTH_UM
        row_boxes.append((left, bottom, left + width, bottom + ROW_HEIGHT_UM))
    sections = def_sections(text)

    # Read components
    components = {}
    for statement in sections["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    # Read pins
    pins = {}
    for statement in sections["PINS"].split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        layer = re.search(r"LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[match.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    # Read net connections
    nets = {}
    for statement in sections["NETS"].split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        head = statement.split("+")[0]
        nets[match.group(1).replace("\\", "")] = [
            (comp.replace("\\", ""), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return {"die": die, "rows": rows, "row_boxes": row_boxes, "components": components, "pins": pins, "nets": nets}


def scan_enable_nets(design, pin_net, masters):
    """Nets that the scan enable port drives through buffers."""
    found = set()
    frontier = [pin_net.get(("PIN", "scan_en"))]
    while frontier:
        current = frontier.pop()
        if current is None or current in found:
            continue
        found.add(current)
        for comp, pin in design["nets"][current]:
            if pin == "A" and re.match(r"(BUF|HB)", masters.get(comp, "")):
                frontier.append(pin_net.get((comp, "Y")))
    return found


def next_in_chain(design, pin_net, masters, net, port, enables=frozenset()):
    """Find the scan input or scan port that a net reaches through repeaters and scan enable gates."""
    frontier = [net]
    visited = set()
    while frontier:
        current = frontier.pop(0)
        if current in visited:
            continue
        visited.add(current)
        connections = design["nets"][current]
        if ("PIN", port) in connections:
            return ("port", port)
        for comp, pin in connections:
            if pin == "SI":
                return ("flop", comp)
            if pin.startswith("scan_in[") and comp != "PIN":
                return ("block", (comp, pin))
        for comp, pin in connections:
            if pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(comp, "")):
                output = pin_net.get((comp, "Y"))
                if output is not None:
                    frontier.append(output)
            if pin in ("A", "B") and re.match(r"AND2x", masters.get(comp, "")):
                other = pin_net.get((comp, "B" if pin == "A" else "A"))
                output = pin_net.get((comp, "Y"))
                if other in enables and current not in enables and output is not None:
                    frontier.append(output)
    return None


def trace_chains(design, chain_count):
    pin_net = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            pin_net[(comp, pin)] = net
    masters = {name: comp["master"] for name, comp in design["components"].items()}
    enables = scan_enable_nets(design, pin_net, masters)
    chains = []
    for index in range(chain_count):
        port = "scan_out[%d]" % index
        net = pin_net.get(("PIN", "scan_in[%d]" % index))
        members = []
        blocks = []
        reached = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            found = next_in_chain(design, pin_net, masters, net, port, enables)
            if found is None:
                break
            kind, item = found
            if kind == "port":
                reached = True
                break
            if kind == "flop":
                members.append(item)
                net = pin_net.get((item, "QN")) or pin_net.get((item, "Q"))
            else:
                comp, pin = item
                blocks.append(comp)
                net = pin_net.get((comp, pin.replace("scan_in", "scan_out")))
        chains.append({"index": index, "members": members, "blocks": blocks, "reached": reached})
    return chains


def check_spares(design, sizes, classes, bound, check):
    """Report the spare cells by master, their area share and the farthest cell from a cluster."""
    cells = {}
    for name, comp in design["components"].items():
        master = comp["master"]
        if master not in sizes or comp["x"] is None or classes.get(master, "").startswith("BLOCK"):
            continue
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        width, height = sizes[master]
        cells[name] = (comp["x"] + width / 2, comp["y"] + height / 2, width * height, master)
    spares = {name: cell for name, cell in cells.items() if name.startswith("spare_")}
    misnamed = [name for name in spares if not SPARE_NAME.match(name)]
    check(not misnamed, "every spare_* cell is named spare_<cluster>_<function>_<index> (%d are not: %s)"
          % (len(misnamed), " ".join(sorted(misnamed)[:4])))
    by_master = collections.Counter(cell[3] for cell in spares.values())
    for master, count in sorted(by_master.items()):
        print("spare %-22s %5d" % (master, count))
    total_area = sum(cell[2] for cell in cells.values())
    spare_area = sum(cell[2] for cell in spares.values())
    share = 100.0 * spare_area / total_area if total_area else 0.0
    members = collections.defaultdict(list)
    for name, cell in spares.items():
        match = SPARE_NAME.match(name)
        if match:
            members[match.group(1)].append(cell)
    centroids = {cluster: (sum(cell[0] for cell in group) / len(group), sum(cell[1] for cell in group) / len(group))
                 for cluster, group in members.items()}
    for cluster, (x, y) in sorted(centroids.items()):
        print("spare cluster %s at %.1f %.1f um, %d cells" % (cluster, x, y, len(members[cluster])))
    print("%d spares in %d clusters, %.1f of %.1f um2 of standard cells" % (len(spares), len(centroids), spare_area, total_area))
    check(SPARE_SHARE_PCT[0] <= share <= SPARE_SHARE_PCT[1],
          "spare cells take %.2f%% of the standard-cell area (%.0f%% to %.0f%%)" % (share, *SPARE_SHARE_PCT))
    farthest = (0.0, None)
    if centroids:
        for name, cell in cells.items():
            if name in spares:
                continue
            distance = min(math.hypot(cell[0] - x, cell[1] - y) for x, y in centroids.values())
            if distance > farthest[0]:
                farthest = (distance, name)
    else:
        farthest = (math.inf, None)
    if bound is None:
        check(False, "a stated spare distance is given (--spare-distance, or spare_distance in the settings)")
    else:
        check(farthest[0] <= bound, "every placed cell lies within %.1f um of a spare cluster (largest %.1f um, at %s)"
              % (bound, farthest[0], farthest[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--stage", choices=["placed", "final"], default="placed")
    parser.add_argument("--chains", type=int, default=None)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", help="flow settings file that sets the routing layers and the spare distance")
    parser.add_argument("--spare-distance", type=float, default=None,
                        help="largest distance from a cell to a spare cluster in um, in place of the settings' figure")
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        print("%s  %s" % ("pass" if condition else "FAIL", message))
        if not condition:
            failures.append(message)

    # Read views
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + args.lef
    sizes, classes = read_lef_sizes(lefs)
    print("reading %s" % args.def_file)
    design = parse_def(args.def_file)
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    components = design["components"]
    print("die %.3f x %.3f um, %d components, %d pins" % (width, height, len(components), len(design["pins"])))

    # Check that every instance is placed and known
    unplaced = [name for name, comp in components.items() if comp["status"] == "UNPLACED"]
    check(not unplaced, "every instance is placed (%d unplaced)" % len(unplaced))
    unknown = sorted({comp["master"] for comp in components.values() if comp["master"] not in sizes})
    check(not unknown, "every master has a LEF size (unknown: %s)" % ", ".join(unknown[:5]))

    # Measure utilization over the rows
    row_ys = sorted({y for _, y in design["rows"]})
    blocks = {name: comp for name, comp in components.items() if classes.get(comp["master"], "").startswith("BLOCK")}
    used = 0.0
    for comp in components.values():
        master = comp["master"]
        if master not in sizes or re.match(r"(FILLER|DECAP)", master):
            continue
        used += sizes[master][0] * sizes[master][1]
    core_area = 0.0
    if design["row_boxes"]:
        core = [min(box[0] for box in design["row_boxes"]), min(box[1] for box in design["row_boxes"]),
                max(box[2] for box in design["row_boxes"]), max(box[3] for box in design["row_boxes"])]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * used / core_area if core_area else 0.0
    if args.level == "slice":
        print("core box %.1f um2, cells taps and macros %.1f um2, utilization %.1f%%" % (core_area, used, utilization))
    if args.level == "slice":
        if args.stage == "placed":
            check(0 < utilization <= 53.0, "placed utilization %.1f%% is at most the final 53%%" % utilization)
        else:
            check(50.0 <= utilization <= 56.0, "final utilization %.1f%% is 53%% within 3 points" % utilization)

    # Check macro orientation
    for name, comp in sorted(blocks.items()):
        if comp["master"].startswith("fakeram"):
            check(comp["orient"] in ("N", "FN"), "%s (%s) is R0 or MY: %s" % (name, comp["master"], comp["orient"]))

    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    if args.level == "slice":
        # Check pin edge, layer and band
        band_low = die[1] + 0.1 * height
        band_high = die[3] - 0.1 * height
        off_edge = [name for name, pin in signal_pins.items() if pin["x"] is None or abs(pin["x"] - die[2]) > 0.5]
        check(not off_edge, "every signal pin is on the east edge (%d are not: %s)" % (len(off_edge), " ".join(off_edge[:4])))
        off_layer = [name for name, pin in signal_pins.items() if pin["layer"] != "M4"]
        check(not off_layer, "every signal pin is on M4 (%d are not)" % len(off_layer))
        off_band = [name for name, pin in signal_pins.items() if pin["y"] is not None and not band_low <= pin["y"] <= band_high]
        check(not off_band, "every signal pin is in the middle 80%% of the edge (%d are not)" % len(off_band))
        clock = signal_pins.get("clk")
        check(clock is not None and abs(clock["y"] - (die[1] + height / 2)) <= 0.05 * height,
              "clock pin is at the middle of the edge")
        check(abs(die[0]) < 1e-6 and abs(die[1]) < 1e-6, "slice origin is at 0 0")
        check(abs(round(height / M4_PITCH_UM) * M4_PITCH_UM - height) < 1e-6 and
              abs(round(height / ROW_HEIGHT_UM) * ROW_HEIGHT_UM - height) < 1e-6,
              "slice height %.3f um is on the row and M4 grids" % height)
        chain_count = args.chains or 8
    else:
        # Check die aspect
        aspect = width / height
        check(1.25 <= aspect <= 1.35, "die aspect %.3f is about 1.3" % aspect)

        # Check slice places
        slices = {name: components.get(name) for name in ("u_slice0", "u_slice1", "u_slice2", "u_slice3")}
        missing = [name for name, comp in slices.items() if comp is None]
        check(not missing, "four slices placed (%s missing)" % " ".join(missing))
        if not missing:
            expected = {"u_slice0": "N", "u_slice1": "N", "u_slice2": "FN", "u_slice3": "FN"}
            for name, orient in expected.items():
                check(slices[name]["orient"] == orient, "%s orientation %s is %s" % (name, slices[name]["orient"], orient))
            check(abs(slices["u_slice0"]["x"] - slices["u_slice1"]["x"]) < 1e-6 and slices["u_slice1"]["y"] > slices["u_slice0"]["y"],
                  "u_slice1 is u_slice0 moved up")
            check(abs(slices["u_slice2"]["x"] - slices["u_slice3"]["x"]) < 1e-6 and slices["u_slice3"]["y"] > slices["u_slice2"]["y"],
                  "u_slice3 is u_slice2 moved up")
            slice_height = sizes.get(slices["u_slice0"]["master"], (0, 0))[1]
            slice_width = sizes.get(slices["u_slice0"]["master"], (0, 0))[0]
            for lower, upper in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
                channel = slices[upper]["y"] - (slices[lower]["y"] + slice_height)
                check(0 <= channel <= 10.0, "channel between %s and %s is %.2f um (at most 10)" % (lower, upper, channel))
            row0 = min(row_ys) if row_ys else 0.0
            for name, comp in slices.items():
                on_rows = abs(((comp["y"] - row0) / ROW_HEIGHT_UM) - round((comp["y"] - row0) / ROW_HEIGHT_UM)) < 1e-3
                on_tracks = abs((comp["y"] / M4_PITCH_UM) - round(comp["y"] / M4_PITCH_UM)) < 1e-3
                check(on_rows and on_tracks, "%s origin y %.3f is on the row and M4 grids" % (name, comp["y"]))
            spine_left = slices["u_slice0"]["x"] + slice_width
            spine_right = slices["u_slice2"]["x"]
            print("spine from %.2f to %.2f um" % (spine_left, spine_right))

            # Check the sensor and its keep-out
            sensor = components.get("u_sensor")
            check(sensor is not None, "sensor u_sensor is placed")
            if sensor is not None:
                sensor_size = sizes.get(sensor["master"], (24.0, 24.0))
                center_x = sensor["x"] + sensor_size[0] / 2
                center_y = sensor["y"] + sensor_size[1] / 2
                check(abs(center_x - (spine_left + spine_right) / 2) <= 2.0 and abs(center_y - (die[1] + height / 2)) <= 5.0,
                      "sensor center %.1f %.1f is at the spine's center" % (center_x, center_y))
                keepout = (sensor["x"] - 4.0, sensor["y"] - 4.0, sensor["x"] + sensor_size[0] + 4.0, sensor["y"] + sensor_size[1] + 4.0)
                intruders = []
                for name, comp in components.items():
                    if name == "u_sensor" or comp["x"] is None or comp["master"] not in sizes:
                        continue
                    if classes.get(comp["master"], "").startswith("BLOCK"):
                        continue
                    cell_w, cell_h = sizes[comp["master"]]
                    if comp["x"] < keepout[2] and comp["x"] + cell_w > keepout[0] and comp["y"] < keepout[3] and comp["y"] + cell_h > keepout[1]:
                        intruders.append(name)
                check(not intruders, "no cell within 4 um of the sensor (%d are)" % len(intruders))

        # Check pin sides
        south = [name for name in signal_pins if re.match(r"(in_|eg[01]_|clk$|rst_n$)", name)]
        west = [name for name in signal_pins if re.match(r"(reg_|scan_|test_mode$)", name)]
        check(south and all(abs(signal_pins[name]["y"] - die[1]) < 0.5 for name in south),
              "descriptor, egress, clock and reset pins are on the south edge (%d pins)" % len(south))
        check(west and all(abs(signal_pins[name]["x"] - die[0]) < 0.5 for name in west),
              "register, scan and test pins are on the west edge (%d pins)" % len(west))
        chain_count = args.chains or 37

    # Check the routing layers that the flow sets
    if args.settings:
        settings = read_text(args.settings)
        top = "M6" if args.level == "slice" else "M7"
        check(re.search(r"^[^#\n]*signal\S*\s+\S*M\d-%s\b" % top, settings, re.M) is not None,
              "flow settings route signals up to %s" % top)

    # Check the spare cells, which the flow places at global route, after the last repair that moves cells
    bound = args.spare_distance
    if bound is None and args.settings:
        stated = re.search(r"^set\s+spare_distance\s+([\d.]+)", read_text(args.settings), re.M)
        bound = float(stated.group(1)) if stated else None
    if args.stage == "final":
        check_spares(design, sizes, classes, bound, check)
    else:
        early = [name for name in design["components"] if name.startswith("spare_")]
        check(not early, "no spare cell stands before global route (%d do)" % len(early))
        print("spare cells: not judged at placement, since the flow places them at global route")

    # Check scan chains
    chains = trace_chains(design, chain_count)
    lengths = [len(chain["members"]) for chain in chains]
    print("scan chain lengths: %s" % " ".join(str(length) for length in lengths))
    through = sum(1 for chain in chains if chain["blocks"])
    if through:
        print("%d chains pass through a hardened block" % through)
    check(all(chain["reached"] for chain in chains), "every chain runs from scan_in to its scan_out")
    synchronisers = [member for chain in chains for member in chain["members"] if "sync" in member]
    chained_spares = [member for chain in chains for member in chain["members"] if member.startswith("spare_")]
    check(not chained_spares, "no spare cell is in a chain (%d are)" % len(chained_spares))
    check(not synchronisers, "no synchroniser stage is in a chain (%d are)" % len(synchronisers))
    if args.level == "slice" and lengths:
        check(max(lengths) - min(lengths) <= 1 and min(lengths) > 0, "slice chains are balanced")

    print("%d checks failed" % len(failures) if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
