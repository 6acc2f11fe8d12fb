#!/usr/bin/env python3
# Egress power model on small traces
import os
import random
import subprocess
import sys
import tempfile

WIDTH = 8
EDGES = 400


# Write a trace of a fair schedule, pairs 01 and 23 in turn, with its testbench log
def write_run(folder, name, fair, broken_line):
    generator = random.Random(7)
    trace = os.path.join(folder, name + ".trace")
    log = os.path.join(folder, name + ".log")
    last = [0, 0]
    totals = [0, 0]
    with open(trace, "w") as handle:
        for edge in range(EDGES):
            pair = (0, 1) if edge % 2 == 0 else (2, 3)
            if not fair:
                pair = (0, 1 if edge % 2 == 0 else 2)
            loads = [generator.randrange(1 << WIDTH) for _ in (0, 1)]
            counts = [bin(loads[port] ^ last[port]).count("1") for port in (0, 1)]
            totals = [totals[port] + counts[port] for port in (0, 1)]
            fields = ["%.1f" % (edge + 1.0)] + [str(value) for value in counts + counts + [0, 0, 0, 0]]
            fields += ["%x" % (1 << pair[0]), "%x" % (1 << pair[1]), "%02x" % loads[0], "%02x" % loads[1]]
            if broken_line and edge == EDGES // 2:
                fields = fields[:-1]
            handle.write(" ".join(fields) + "\n")
            last = loads
    with open(log, "w") as handle:
        handle.write("FIGURE load_from_ns 0.5\nFIGURE load_to_ns %.1f\nBENCH PASS\n" % (EDGES + 0.5))
    return "%s,%s" % (trace, log), [total / WIDTH / EDGES for total in totals]


# Write the sign-off's activity lines for both ports at the given toggles per bit and edge
def write_activity(path, rates):
    with open(path, "w") as handle:
        for port, rate in enumerate(rates):
            for bit in range(WIDTH):
                handle.write('set "::so::activity(eg%d_desc\\[%d\\])" {%g 0.5}\n' % (port, bit, rate * 1e9))


def main():
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "egress_power_model.py")
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        release, _ = write_run(folder, "release", True, False)
        fix, rates = write_run(folder, "fix", True, False)
        unfair, _ = write_run(folder, "unfair", False, False)
        broken, _ = write_run(folder, "broken", True, True)
        matching = os.path.join(folder, "matching.tcl")
        write_activity(matching, rates)
        other = os.path.join(folder, "other.tcl")
        write_activity(other, [rate * 0.8 for rate in rates])
        cases = [("a fair trace with its own activity", fix, ["--activity", "fix=" + matching], 0),
                 ("a fair trace with another activity", fix, ["--activity", "fix=" + other], 1),
                 ("an unfair trace", unfair, [], 1),
                 ("a trace with a short line", broken, [], 1)]
        for name, fix_run, options, expected in cases:
            print("egress power model cases: %s" % name)
            status = subprocess.call([sys.executable, script, "--release", release, "--fix", fix_run,
                                      "--width", str(WIDTH), "--clock-ghz", "1.0",
                                      "--out", os.path.join(folder, "schedules.tsv")] + options)
            if status != expected:
                print("egress power model cases: %s gave exit %d, expected %d" % (name, status, expected))
                failures += 1
    if failures:
        print("EGRESS POWER MODEL CASES FAIL")
        return 1
    print("EGRESS POWER MODEL CASES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
