#!/usr/bin/env python3
# Floorplan and scan target check
import argparse
import collections
import glob
import gzip
import math
import os
import re
import subprocess
import sys
import tomllib


ROW_HEIGHT_UM = 0.27
M4_PITCH_UM = 0.048
SITE_WIDTH_UM = 0.054
MIRROR_STEP_UM = 0.108
SLICE_Y_GRID_UM = 2.160
SPINE_WIDTH_UM = 64.8
SPARE_SHARE_PCT = (2.0, 4.0)
SPARE_NAME = re.compile(r"spare_(c\d{2})_([a-z]+\d*)_(\d+)$")

# Width over height of each top level, from the specification
ASPECT_BANDS = {"mre_top": (1.25, 1.35), "mre_col_top": (0.75, 0.79)}

# Edge of each top port group in the specification's pin plan; the west ports sit at the channel between the slice rows
PLAN_EDGES = {
    "mre_top": {"in_": "south", "clk": "south", "rst_n": "south", "eg0_": "south", "eg1_": "south"},
    "mre_col_top": {"in_": "south", "clk": "south", "rst_n": "south", "eg0_": "north", "eg1_": "north"},
}
WEST_PORTS = re.compile(r"(reg_|scan_|test_mode$)")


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


def read_level_file(path):
    """Evaluate a level's settings file in Tcl and return its values, with pin_groups as edge -> list of groups."""
    script = r"""
source [lindex $argv 0]
foreach name {die_width die_height pin_band bumps_file} {
  if {[info exists $name]} { puts "value\t$name\t[set $name]" }
}
if {[info exists pin_groups]} {
  dict for {edge groups} $pin_groups {
    foreach group $groups { puts "group\t$edge\t[join $group { }]" }
  }
}
"""
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError("%s does not evaluate in Tcl: %s" % (path, (result.stderr.strip().splitlines() or ["no message"])[0]))
    values = {}
    groups = {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "value" and len(fields) == 3:
            values[fields[1]] = fields[2]
        elif fields[0] == "group" and len(fields) == 3:
            groups.setdefault(fields[1], []).append(fields[2].split())
        else:
            raise ValueError("%s: unread line from Tcl: %s" % (path, line))
    if groups:
        values["pin_groups"] = groups
    return values


def read_die_area_goal(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2" and "max" in goal]
    if len(goals) != 1:
        raise ValueError("%s holds %d die_area_um2 goals with a max" % (path, len(goals)))
    return float(goals[0]["max"])


def read_macro_pins(paths, macro):
    """Signal pins of a macro as name -> list of (layer, left, bottom, right, top)."""
    for path in paths:
        text = read_text(path)
        match = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (re.escape(macro), re.escape(macro)), text, re.M | re.S)
        if not match:
            continue
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match.group(1), re.M | re.S):
            body = pin.group(2)
            use = re.search(r"USE\s+(\w+)", body)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            shapes = []
            layer = None
            for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body):
                if token.group(1):
                    layer = token.group(1)
                else:
                    shapes.append((layer,) + tuple(float(token.group(index)) for index in range(2, 6)))
            pins[pin.group(1)] = shapes
        return pins
    return None


def ports_of(pins, names):
    """Expand port names and bit ranges (in_desc:0:127, lowest bit first) to the DEF's pin names."""
    found = []
    for name in names:
        port, _, bits = name.partition(":")
        members = sorted((int(match.group(1)) if match.group(1) else 0, pin) for pin in pins
                         for match in [re.match(r"^%s(?:\[(\d+)\])?$" % re.escape(port), pin)] if match)
        if bits:
            low, high = (int(part) for part in bits.split(":"))
            members = members[low:high + 1]
        found.append((name, [pin for _, pin in members]))
    return found


def last_setting(text, name):
    """The number that the last plain set of a variable gives, since the level's file is sourced after the flow's."""
    found = re.findall(r"^set\s+%s\s+([\d.]+)\s*$" % name, text, re.M)
    return float(found[-1]) if found else None


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-3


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
    parser.add_argument("--settings", action="append", default=[],
                        help="flow settings file that sets the routing layers and the spare distance, and the level's own "
                             "file under flow/levels, which gives its outline or pin edges (may be given more than once)")
    parser.add_argument("--name", help="the level's name, by default that of its file under flow/levels")
    parser.add_argument("--limits", help="the level's limits file, by default signoff/NAME.limits.toml")
    parser.add_argument("--spare-distance", type=float, default=None,
                        help="largest distance from a cell to a spare cluster in um, in place of the settings' figure")
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        print("%s  %s" % ("pass" if condition else "FAIL", message))
        if not condition:
            failures.append(message)

    # Read the settings, the level's own file apart
    level_files = [path for path in args.settings if os.path.basename(os.path.dirname(os.path.abspath(path))) == "levels"]
    flow_files = [path for path in args.settings if path not in level_files]
    level_name = args.name or (os.path.splitext(os.path.basename(level_files[-1]))[0] if level_files else
                         {"slice": "mre_slice", "top": "mre_top"}[args.level])
    print("level %s, settings %s" % (level_name, " ".join(args.settings) or "none"))
    level_values = {}
    for path in level_files:
        try:
            level_values.update(read_level_file(path))
        except (OSError, ValueError) as error:
            check(False, "the level file %s is read (%s)" % (path, error))
    settings = "\n".join(read_text(path) for path in flow_files + level_files)
    if level_files and flow_files and args.settings.index(level_files[0]) < args.settings.index(flow_files[-1]):
        print("note: the level's file is read after the flow's settings, as the flow sources it, whatever the order given")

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

    # Check the die area against the level's goal
    limits = args.limits or os.path.join("signoff", "%s.limits.toml" % level_name)
    try:
        goal = read_die_area_goal(limits)
        check(width * height <= goal + 1e-6, "die area %.1f um2 is at most the goal of %.0f um2 in %s" % (width * height, goal, limits))
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        check(False, "the die area goal is read from %s (%s)" % (limits, error))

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
        # Check the outline against the level's file, with its width on the mirror step
        if "die_width" in level_values and "die_height" in level_values:
            planned = (float(level_values["die_width"]), float(level_values["die_height"]))
            check(abs(width - planned[0]) < 1e-6 and abs(height - planned[1]) < 1e-6,
                  "slice outline is the level's %.3f x %.3f um" % planned)
        else:
            check(False, "the level's file gives die_width and die_height")
        check(on_grid(width, MIRROR_STEP_UM), "slice width %.3f um is on the %.3f um mirror step" % (width, MIRROR_STEP_UM))

        # Check pin edge, layer and band
        band = float(level_values.get("pin_band", 0.8))
        band_low = die[1] + (1 - band) / 2 * height
        band_high = die[3] - (1 - band) / 2 * height
        off_edge = [name for name, pin in signal_pins.items() if pin["x"] is None or abs(pin["x"] - die[2]) > 0.5]
        check(not off_edge, "every signal pin is on the east edge (%d are not: %s)" % (len(off_edge), " ".join(off_edge[:4])))
        off_layer = [name for name, pin in signal_pins.items() if pin["layer"] != "M4"]
        check(not off_layer, "every signal pin is on M4 (%d are not)" % len(off_layer))
        off_band = [name for name, pin in signal_pins.items() if pin["y"] is not None and not band_low <= pin["y"] <= band_high]
        check(not off_band, "every signal pin is in the middle %.0f%% of the edge (%d are not)" % (100 * band, len(off_band)))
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
        if level_name == "mre_top":
            check(1.25 <= aspect <= 1.35, "die aspect %.3f is about 1.3" % aspect)
        elif level_name in ASPECT_BANDS:
            low, high = ASPECT_BANDS[level_name]
            check(low <= aspect <= high, "die width over height %.3f is within %.2f to %.2f" % (aspect, low, high))
        else:
            check(False, "the specification gives an aspect band for %s" % level_name)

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
            for instance, comp in slices.items():
                check(on_grid(comp["y"], SLICE_Y_GRID_UM) and on_grid(comp["x"], SITE_WIDTH_UM),
                      "%s origin %.3f %.3f is on the %.3f um grid in y and the %.3f um site grid in x"
                      % (instance, comp["x"], comp["y"], SLICE_Y_GRID_UM, SITE_WIDTH_UM))
            spine_left = slices["u_slice0"]["x"] + slice_width
            spine_right = slices["u_slice2"]["x"]
            print("spine from %.2f to %.2f um" % (spine_left, spine_right))
            stated = last_setting(settings, "spine_width")
            check(abs(spine_right - spine_left - SPINE_WIDTH_UM) < 1e-3 and stated is not None
                  and abs(stated - SPINE_WIDTH_UM) < 1e-3,
                  "spine is %.3f um wide, and the settings' %s um, against %.1f um"
                  % (spine_right - spine_left, stated, SPINE_WIDTH_UM))
            check(abs(slices["u_slice1"]["x"] + slice_width - spine_left) < 1e-6 and abs(slices["u_slice3"]["x"] - spine_right) < 1e-6,
                  "the upper slices stand on the spine's edges too")

            # Check the slice's pins, on M4 and on the edge that faces the spine in each orientation
            macro_pins = read_macro_pins(args.lef, slices["u_slice0"]["master"])
            if not macro_pins:
                check(False, "the slice LEF gives the pins of %s" % slices["u_slice0"]["master"])
            else:
                off_layer = sorted(pin for pin, shapes in macro_pins.items() if not shapes or any(shape[0] != "M4" for shape in shapes))
                check(not off_layer, "every slice signal pin is on M4 alone (%d of %d are not: %s)"
                      % (len(off_layer), len(macro_pins), " ".join(off_layer[:4])))
                off_edge = sorted(pin for pin, shapes in macro_pins.items() if not any(abs(shape[3] - slice_width) < 1e-3 for shape in shapes))
                check(not off_edge, "every slice signal pin reaches the slice's east edge (%d are not: %s)"
                      % (len(off_edge), " ".join(off_edge[:4])))
                for instance, comp in sorted(slices.items()):
                    facing = comp["x"] + slice_width if comp["orient"] == "N" else comp["x"] if comp["orient"] == "FN" else None
                    check(facing is not None and (abs(facing - spine_left) < 1e-6 or abs(facing - spine_right) < 1e-6),
                          "%s (%s) has its pin edge on the spine" % (instance, comp["orient"]))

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

        # Check pin sides against the level's pin groups, which must follow the specification's pin plan
        distance = {"south": lambda pin: abs(pin["y"] - die[1]), "north": lambda pin: abs(pin["y"] - die[3]),
                    "west": lambda pin: abs(pin["x"] - die[0]), "east": lambda pin: abs(pin["x"] - die[2])}
        pin_groups = level_values.get("pin_groups")
        placed_edge = {}
        if not pin_groups:
            check(False, "the level's file gives pin_groups")
        else:
            for edge, groups in sorted(pin_groups.items()):
                for group in groups:
                    for port, members in ports_of(signal_pins, group):
                        if edge not in distance or not members:
                            check(False, "%s on the %s edge names pins of this layout" % (port, edge))
                            continue
                        planned = [plan_edge for prefix, plan_edge in PLAN_EDGES.get(level_name, {}).items() if port.startswith(prefix)]
                        away = [pin for pin in members if signal_pins[pin]["x"] is None or distance[edge](signal_pins[pin]) >= 0.5]
                        check(planned == [edge] and not away, "%s: %d pins on the %s edge, the specification's %s (%d are not: %s)"
                              % (port, len(members), edge, "/".join(planned) or "none", len(away), " ".join(away[:3])))
                        placed_edge.update((pin, edge) for pin in members)
        west = [pin for pin in signal_pins if WEST_PORTS.match(pin) and pin not in placed_edge]
        placed_edge.update((pin, "west") for pin in west)
        check(west and all(signal_pins[pin]["x"] is not None and distance["west"](signal_pins[pin]) < 0.5 for pin in west),
              "register, scan and test pins are on the west edge (%d pins)" % len(west))
        if not missing:
            channel_low = slices["u_slice0"]["y"] + slice_height
            channel_high = slices["u_slice1"]["y"]
            outside = [pin for pin in west if signal_pins[pin]["y"] is None
                       or not channel_low <= signal_pins[pin]["y"] <= channel_high]
            check(west and not outside, "west pins lie at the channel from %.3f to %.3f um (%d do not: %s)"
                  % (channel_low, channel_high, len(outside), " ".join(outside[:3])))
        stray = sorted(pin for pin in signal_pins if pin not in placed_edge)
        check(not stray, "every signal pin belongs to an edge of the pin plan (%d do not: %s)" % (len(stray), " ".join(stray[:4])))
        chain_count = args.chains or 37

    # Check the routing layers that the flow sets
    if flow_files:
        top = "M6" if args.level == "slice" else "M7"
        check(re.search(r"^[^#\n]*signal\S*\s+\S*M\d-%s\b" % top, settings, re.M) is not None,
              "flow settings route signals up to %s" % top)

    # Check the spare cells, which the flow places at global route, after the last repair that moves cells
    bound = args.spare_distance
    if bound is None and flow_files:
        bound = last_setting(settings, "spare_distance")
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
