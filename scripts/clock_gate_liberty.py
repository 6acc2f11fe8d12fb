#!/usr/bin/env python3
# Kit clock gates for OpenSTA
import argparse
import os
import re
import sys


GROUP = re.compile(r"^\s*(cell|pin|timing|internal_power|leakage_power)\s*\(([^)]*)\)")
CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')


# Copy one Liberty file, dropping the condition of each clock gate's first CLK to GCLK arc
def rewrite(source, target):
    cell = pin = group = None
    gates = set()
    changed = set()
    lines = []
    with open(source) as handle:
        for line in handle:
            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip()
                if kind == "cell":
                    cell, pin, group = name, None, None
                    if cell.startswith("ICG"):
                        gates.add(cell)
                elif kind == "pin":
                    pin, group = name, None
                else:
                    group = kind
            if cell in gates and pin == "GCLK" and group == "timing" and CONDITION.match(line):
                if cell in changed:
                    raise ValueError("%s: %s has a second conditional CLK to GCLK arc" % (source, cell))
                changed.add(cell)
                continue
            lines.append(line)
    if not gates:
        raise ValueError("%s holds no ICG cell" % source)
    missing = sorted(gates - changed)
    if missing:
        raise ValueError("%s: no conditional CLK to GCLK arc in %s" % (source, ", ".join(missing)))
    with open(target, "w") as handle:
        handle.writelines(lines)
    return len(changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    status = 0
    for source in arguments.libraries:
        target = os.path.join(arguments.out, os.path.basename(source))
        try:
            count = rewrite(source, target)
            print("clock gate liberty: %s, %d clock gates" % (target, count))
        except (OSError, ValueError) as error:
            print("clock gate liberty: %s" % error)
            status = 1
    if status:
        print("CLOCK GATE LIBERTY FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
