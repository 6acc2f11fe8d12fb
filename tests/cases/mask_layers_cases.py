#!/usr/bin/env python3
# Mask layer comparison on small layouts
import os
import subprocess
import sys
import tempfile

import klayout.db as kdb


# Write a one-cell layout with M2 wires and, optionally, a fin shape
def write(path, wires, fin):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mre_top")
    for index in range(wires):
        top.shapes(layout.layer(20, 0)).insert(kdb.Box(0, 200 * index, 1000, 200 * index + 100))
    if fin:
        top.shapes(layout.layer(2, 0)).insert(kdb.Box(0, 0, 54, 540))
    layout.write(path)


def main():
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "mask_layers.py")
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        before = os.path.join(folder, "before.gds")
        write(before, 1, False)
        cases = [("a new M2 wire", 2, False, 0), ("a new M2 wire and a fin shape", 2, True, 1)]
        for name, wires, fin, expected in cases:
            after = os.path.join(folder, "after.gds")
            write(after, wires, fin)
            print("mask layer cases: %s" % name)
            status = subprocess.call([sys.executable, script, "--before", before, "--after", after,
                                      "--out", os.path.join(folder, "layers.tsv")])
            if status != expected:
                print("mask layer cases: %s gave exit %d, expected %d" % (name, status, expected))
                failures += 1
    if failures:
        print("MASK LAYER CASES FAIL")
        return 1
    print("MASK LAYER CASES PASS: a metal change passes and a base layer change fails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
