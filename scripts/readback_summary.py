#!/usr/bin/env python3
# Hand-off read-back over both levels, modes and corners
import argparse
import os
import sys


LEVELS = ("mre_slice", "mre_top")
MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")


def number(text):
    return None if text == "none" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the read-back folder, one figures file per session")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    arguments = parser.parse_args()

    # Read each session's worst setup and hold, its sign-off figures and its count of failures
    figures = {}
    failures = []
    for level in arguments.levels:
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(arguments.dir, "figures_%s_%s_%s.tsv" % (level, mode, corner))
                if not os.path.exists(path):
                    failures.append("no figures from %s %s at %s (%s)" % (level, mode, corner, path))
                    continue
                with open(path) as handle:
                    fields = handle.read().split()
                if len(fields) != 8 or tuple(fields[:3]) != (level, mode, corner):
                    failures.append("%s does not hold one row of eight fields for its session" % path)
                    continue
                setup, signed_setup, hold, signed_hold = (number(field) for field in fields[3:7])
                figures[level, mode, corner] = (setup, signed_setup, hold, signed_hold, int(fields[7]))

    # Print one line per level, mode and corner
    print("%-10s %-6s %-8s %26s %26s %s" % ("level", "mode", "corner", "setup (sign-off) ps", "hold (sign-off) ps", "session"))
    for key in sorted(figures, key=lambda key: (LEVELS.index(key[0]), MODES.index(key[1]), CORNERS.index(key[2]))):
        setup, signed_setup, hold, signed_hold, count = figures[key]
        pair = lambda slack, signed: "%+.1f (%s)" % (slack, "none" if signed is None else "%+.1f" % signed)
        print("%-10s %-6s %-8s %26s %26s %s" % (key + (pair(setup, signed_setup), pair(hold, signed_hold),
                                                      "pass" if count == 0 else "%d failures" % count)))
        if count:
            failures.append("%s %s at %s failed in its session" % key)

    # Hold each typical figure between the slow and fast ones of the same views
    for level in arguments.levels:
        for mode in MODES:
            rows = [figures.get((level, mode, corner)) for corner in CORNERS]
            if None in rows:
                continue
            for index, kind in ((0, "setup"), (2, "hold")):
                slow, typical, fast = (row[index] for row in rows)
                if not min(slow, fast) <= typical <= max(slow, fast):
                    failures.append("%s %s %s at TT %+.1f ps lies outside SS %+.1f and FF %+.1f ps"
                                    % (level, mode, kind, typical, slow, fast))
                else:
                    print("readback summary: %s %s %s at TT %+.1f ps lies between SS %+.1f and FF %+.1f ps"
                          % (level, mode, kind, typical, slow, fast))

    for failure in failures:
        print("readback summary: %s" % failure)
    if failures:
        print("READBACK SUMMARY FAIL")
        return 1
    print("READBACK SUMMARY PASS: %s, func and shift at SS, TT and FF" % ", ".join(arguments.levels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
