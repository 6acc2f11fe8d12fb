#!/usr/bin/env python3
# Full-load window of the power workload
import argparse
import collections
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
PROBE = "scripts/workload_window_probe.sv"
SLICES = 4


class WindowError(Exception):
    pass


def bench_sources(file_list):
    sources = []
    with open(file_list) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith(("-v", "+incdir")):
                sources.append(line)
    cells = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    return sources + [os.path.join(cells, name) for name in CELL_MODELS] + [PROBE]


# Build the bench with the probe, unless the sources and the command are those of the last build
def build(out_dir, threads):
    sources = bench_sources("tb/mre_tb.f")
    obj_dir = os.path.join(out_dir, "obj")
    # Same options as the sign-off's activity build, so that the random stream matches it; -O0 because the
    # workload test's long coroutine compiles for a quarter of an hour with optimization
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-INITIALDLY",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0", "--top-module", "mre_tb", "-Mdir", obj_dir,
               "+incdir+tb"] + sources
    # Leave the thread count out of the stamp, since it changes nothing in the binary
    digest = hashlib.sha256(" ".join(command[:5] + command[7:]).encode())
    for path in sources + glob.glob("tb/*.svh"):
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(obj_dir, "window_probe.sha256")
    binary = os.path.join(obj_dir, "Vmre_tb")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        print("workload window: bench with probe is up to date in %s" % obj_dir)
        return binary
    print("workload window: building the bench with the probe in %s" % obj_dir)
    os.makedirs(out_dir, exist_ok=True)
    log_path = os.path.join(out_dir, "build.log")
    with open(log_path, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(binary):
        raise WindowError("the bench with the probe did not build, see %s" % log_path)
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


# Plusargs of the workload run as the sign-off gives them, with the clock's period added last
def workload_plusargs(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    runs = [entry for entry in design["bench"]["plusargs"] if "+test=workload" in entry.split()]
    if len(runs) != 1:
        raise WindowError("%s names %d workload runs, expected one" % (design_path, len(runs)))
    period = design["clocks"][0]["period_ns"]
    return shlex.split(runs[0]), period


def read_trace(path):
    accepts = []
    copies = []
    marks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if words[0] == "accept" and len(words) == 4:
                    accepts.append((float(words[1]), words[2], int(words[3])))
                elif words[0] == "copy" and len(words) == 5:
                    copies.append((float(words[1]), int(words[2]), words[3], words[4]))
                elif words[0] in ("window_from", "window_to") and len(words) == 2:
                    marks[words[0]] = float(words[1])
                else:
                    raise ValueError
            except (IndexError, ValueError):
                raise WindowError("%s line %d: cannot read '%s'" % (path, number, line.rstrip()))
    return accepts, copies, marks


def contents(trace_path, start, end):
    accepts, copies, _ = read_trace(trace_path)
    slice_of = {handle: slice_index for _, handle, slice_index in accepts}
    inside = [entry for entry in accepts if start < entry[0] <= end]
    moved = [entry for entry in copies if start < entry[0] <= end]
    descriptor_shares = collections.Counter(entry[2] for entry in inside)
    copy_shares = collections.Counter(slice_of.get(entry[2], -1) for entry in moved)
    return {
        "descriptors": [entry[1] for entry in inside],
        "copies": ["%s.%s" % (entry[2], entry[3]) for entry in moved],
        "descriptor_shares": [descriptor_shares[index] for index in range(SLICES)],
        "copy_shares": [copy_shares[index] for index in range(SLICES)],
        "unknown_copies": copy_shares[-1],
        "edges": len(set(entry[0] for entry in moved)),
    }


def run(arguments):
    plusargs, period = workload_plusargs(arguments.design)
    if arguments.period_ns is not None:
        plusargs = [word for word in plusargs if not word.startswith("+period_ns=")]
        period = arguments.period_ns
    window_path = arguments.window or os.path.join(arguments.out, "workload_%s.json" % ("%g" % period).replace(".", "p"))
    if os.path.exists(window_path):
        os.remove(window_path)
    binary = build(arguments.out, arguments.threads)
    name = "workload_%s" % ("%g" % period).replace(".", "p")
    trace_path = os.path.join(arguments.out, name + ".trace")
    log_path = os.path.join(arguments.out, name + ".log")
    command = [binary, "+verilator+seed+1"] + plusargs + ["+period_ns=%g" % period,
               "+window_trace=%s" % trace_path, "+window_accepts=%d" % arguments.accepts,
               "+window_cycles=%d" % arguments.cycles]
    print("workload window: %s" % " ".join(command))
    if os.path.exists(trace_path):
        os.remove(trace_path)
    with open(log_path, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    lines = open(log_path).read().splitlines()
    if status != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise WindowError("the workload run did not pass (exit %d), see %s" % (status, log_path))
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\S+) (\S+)$", line)
        if match:
            figures[match.group(1)] = match.group(2)

    # Find the probe's marks, then check that both ports moved a copy at every edge in between
    if not os.path.exists(trace_path):
        raise WindowError("the probe wrote no trace at %s" % trace_path)
    accepts, _, marks = read_trace(trace_path)
    if "window_from" not in marks:
        raise WindowError("the run accepted %d descriptors, and the window opens at accept %d" % (len(accepts), arguments.accepts))
    if "window_to" not in marks:
        raise WindowError("the run ended before %d cycles had passed after accept %d" % (arguments.cycles, arguments.accepts))
    start, end = marks["window_from"], marks["window_to"]
    found = contents(trace_path, start, end)
    copies = len(found["copies"])
    print("workload window: accept %d at %.3f ns, %d cycles to %.3f ns, %d descriptors accepted and %d copies moved"
          % (arguments.accepts, start, arguments.cycles, end, len(found["descriptors"]), copies))
    if copies != 2 * arguments.cycles or found["edges"] != arguments.cycles:
        raise WindowError("%d copies on %d edges in %d cycles: the window is not saturated"
                          % (copies, found["edges"], arguments.cycles))
    if found["unknown_copies"]:
        raise WindowError("%d copies of descriptors that the probe did not see accepted" % found["unknown_copies"])
    for index in range(SLICES):
        print("workload window: slice %d, %d descriptors (%.1f%%), %d copies (%.1f%%)"
              % (index, found["descriptor_shares"][index], 100.0 * found["descriptor_shares"][index] / len(found["descriptors"]),
                 found["copy_shares"][index], 100.0 * found["copy_shares"][index] / copies))
    result = {"period_ns": period, "plusargs": command[1:], "accepts": arguments.accepts, "cycles": arguments.cycles,
              "from_ns": start, "to_ns": end, "figures": figures, "trace": trace_path,
              "descriptor_shares": found["descriptor_shares"], "copy_shares": found["copy_shares"],
              "descriptors": len(found["descriptors"]), "copies": copies}
    with open(window_path, "w") as handle:
        json.dump(result, handle, indent=1)
    print("workload window: written to %s" % window_path)


def compare(arguments):
    found = {}
    periods = []
    for path in arguments.windows:
        with open(path) as handle:
            window = json.load(handle)
        period = window["period_ns"]
        periods.append(period)
        edge = (window["to_ns"] - window["from_ns"]) / window["cycles"]
        first = read_trace(window["trace"])[0][0][0]
        spans = {"probe": (window["from_ns"], window["to_ns"]),
                 "bench": (float(window["figures"]["load_from_ns"]), float(window["figures"]["load_to_ns"]))}

        # Place each window in the workload and split it by slice
        for kind, (start, end) in spans.items():
            held = contents(window["trace"], start, end)
            found[kind, period] = held
            print("workload window: %s window, period %g ns, %.3f to %.3f ns, opens %d cycles after the first accept, "
                  "%d descriptors and %d copies" % (kind, period, start, end, round((start - first) / edge),
                                                    len(held["descriptors"]), len(held["copies"])))
            print("workload window:   descriptors by slice %s, copies by slice %s" % (
                " ".join("%.1f%%" % (100.0 * count / max(1, len(held["descriptors"])))
                         for count in held["descriptor_shares"]),
                " ".join("%.1f%%" % (100.0 * count / max(1, len(held["copies"]))) for count in held["copy_shares"])))

    # Count what both periods' windows hold
    same = True
    for kind in ("probe", "bench"):
        first, second = found[kind, periods[0]], found[kind, periods[1]]
        for key in ("descriptors", "copies"):
            common = len(set(first[key]) & set(second[key]))
            print("workload window: %s window, %s in both runs: %d of %d and %d"
                  % (kind, key, common, len(first[key]), len(second[key])))
            if kind == "probe" and set(first[key]) != set(second[key]):
                same = False
    print("workload window: the probe's windows hold %s descriptors and copies at periods of %g and %g ns"
          % ("the same" if same else "different", periods[0], periods[1]))
    return 0 if same else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    find = commands.add_parser("run", help="run the workload test with the probe and find the window")
    find.add_argument("--out", required=True)
    find.add_argument("--design", default="designs/mre_top.json")
    find.add_argument("--period-ns", type=float, help="core clock period instead of the design's")
    find.add_argument("--accepts", type=int, required=True, help="the window opens at this descriptor's accept")
    find.add_argument("--cycles", type=int, required=True, help="the window's length in core cycles")
    find.add_argument("--window", help="file for the window, default OUT/workload_PERIOD.json")
    find.add_argument("--threads", type=int, default=2)
    both = commands.add_parser("compare", help="compare what two windows hold")
    both.add_argument("windows", nargs=2)
    arguments = parser.parse_args()
    try:
        if arguments.command == "run":
            run(arguments)
            print("WORKLOAD WINDOW PASS")
            return 0
        return compare(arguments)
    except (OSError, ValueError, KeyError, WindowError) as error:
        print("workload window: %s" % error)
        print("WORKLOAD WINDOW FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
