#!/usr/bin/env python3
# Stage that chose each SLVT cell
import argparse
import collections
import re
import sys

STAGES = {
    "slice": [("7_detail_place", "placement"), ("8_cts", "clock tree repair"),
                  ("9_global_route", "global route repair"), ("10_detail_route", "detailed route"),
                  ("11_eco", "routed ECO"), ("final", "finish")],
    "top": [("9_detail_place", "placement"), ("10_cts", "clock tree repair"),
                ("11_global_route", "global route repair"), ("12_detail_route", "detailed route"),
                ("13_eco", "routed ECO"), ("final", "finish")],
}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\w+)\s*\(")


def read_def(path):
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line) if inside else None
            if match:
                masters[match.group(1).replace("\\", "")] = match.group(2)
    if not masters:
        sys.exit("threshold stages: %s has no components" % path)
    return masters


def read_verilog(path):
    masters = {}
    with open(path) as handle:
        for line in handle:
            match = VERILOG_CELL.match(line)
            if match:
                masters[match.group(2).lstrip("\\")] = match.group(1)
    if not masters:
        sys.exit("threshold stages: %s has no standard cells" % path)
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--level", required=True, help="the level, whose build folder holds the stages")
    parser.add_argument("--kind", choices=sorted(STAGES), help="slice or top, by default from the level's name")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    kind = arguments.kind or ("slice" if arguments.level.endswith("slice") else "top")

    # Read the netlist of synthesis and each stage's DEF
    print("threshold stages: %s synthesis" % arguments.level)
    history = [("synthesis", read_verilog("%s/%s/synth.v" % (arguments.build, arguments.level)))]
    for stage, name in STAGES[kind]:
        print("threshold stages: %s %s" % (arguments.level, stage))
        history.append((name, read_def("%s/%s/%s.def" % (arguments.build, arguments.level, stage))))

    # Name the first stage from which a final SLVT cell stays SLVT
    final = history[-1][1]
    counts = collections.Counter()
    with open(arguments.out, "w") as handle:
        handle.write("instance\tmaster\tstage\tcreated\n")
        for instance, master in sorted(final.items()):
            if not master.endswith("_SL") or master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            chosen = None
            created = None
            for name, masters in history:
                if instance in masters and created is None:
                    created = name
                if masters.get(instance, "").endswith("_SL"):
                    chosen = chosen or name
                else:
                    chosen = None
            counts[chosen] += 1
            handle.write("%s\t%s\t%s\t%s\n" % (instance, master, chosen, created))
    if None in counts:
        sys.exit("threshold stages: %d SLVT cells have no stage" % counts[None])
    for name, _ in history:
        print("threshold stages: %-20s %5d" % (name, counts[name]))
    print("threshold stages: %d SLVT cells of %s, wrote %s" % (sum(counts.values()), arguments.level, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
