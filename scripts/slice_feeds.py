#!/usr/bin/env python3
# Slice supply feed points at the top's M7 crossings
import argparse
import re
import sys


def read_def(path, instance):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    place = re.search(r"^\s*-\s+%s\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % re.escape(instance),
                      text, re.M)
    if not place:
        raise SystemExit("slice feeds: %s does not place %s" % (path, instance))
    origin = (int(place.group(1)) / units, int(place.group(2)) / units)
    orient = place.group(3)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise SystemExit("slice feeds: %s has no special nets" % path)

    # Collect the vertical M7 stripes of each supply net
    stripes = {}
    for block in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", block)
        if not name:
            continue
        for width, x1, y1, x2, y2 in re.findall(
                r"M7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(-?\d+)\s*\)", block):
            x2 = x1 if x2 == "*" else x2
            if x1 == x2:
                stripes.setdefault(name.group(1), []).append(
                    (int(x1) / units, min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units))
    return origin, orient, stripes


def read_pins(path, macro):
    text = open(path).read()
    body = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s" % (macro, macro), text, re.M | re.S)
    if not body:
        raise SystemExit("slice feeds: %s has no macro %s" % (path, macro))
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    pins = {}
    for net in ("VDD", "VSS"):
        pin = re.search(r"PIN\s+%s\b(.*?)END\s+%s" % (net, net), body.group(1), re.S)
        if not pin:
            raise SystemExit("slice feeds: %s has no pin %s" % (path, net))
        rects = []
        layer = None
        for line in pin.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M6":
                rects.append(tuple(float(value) for value in words[1:5]))
        pins[net] = rects
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--instance", default="u_slice0")
    parser.add_argument("--macro", default="mre_slice")
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", default="mre_slice", help="the slice's level, named in the file's title")
    parser.add_argument("--command", default="make slice-feeds", help="the command that writes the file")
    args = parser.parse_args()

    # Find the crossings of the top's M7 stripes with the slice's own M6 pins
    origin, orient, stripes = read_def(args.def_path, args.instance)
    (width, height), pins = read_pins(args.lef, args.macro)
    if orient != "N":
        raise SystemExit("slice feeds: %s is %s, and only an unflipped instance maps stripes directly" % (args.instance, orient))
    points = {}
    for net in ("VDD", "VSS"):
        for x, y1, y2 in stripes.get(net, []):
            local_x = x - origin[0]
            if not 0.0 < local_x < width:
                continue
            for left, bottom, right, top in pins[net]:
                local_y = (bottom + top) / 2
                if left <= local_x <= right and y1 - origin[1] <= local_y <= y2 - origin[1]:
                    points.setdefault(net, []).append((round(local_x, 3), round(local_y, 3)))
        print("slice feeds: %s, %d M6 pins, %d M7 stripes over the slice, %d crossings"
              % (net, len(pins[net]), sum(1 for x, _, _ in stripes.get(net, []) if 0.0 < x - origin[0] < width),
                 len(points.get(net, []))))
        if not points.get(net):
            raise SystemExit("slice feeds: no %s crossing found" % net)

    # Write them as the slice's power sources
    with open(args.out, "w") as handle:
        handle.write("# %s supply feed points, written by scripts/slice_feeds.py (%s)\n" % (args.level, args.command))
        handle.write("# The top feeds each slice only where its M7 stripes cross the slice's M6 pins, read from %s at %s.\n\n"
                     % (args.instance, args.def_path))
        handle.write("[power]\n")
        for net in ("VDD", "VSS"):
            handle.write("sources.%s = [\n" % net)
            handle.write(",\n".join('  ["M6", %.3f, %.3f]' % point for point in sorted(points[net])))
            handle.write(",\n]\n")
    print("slice feeds: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
