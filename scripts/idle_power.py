#!/usr/bin/env python3
# Idle to full-load power ratio of the standard cells
import argparse
import csv
import json
import os
import re
import subprocess
import sys

from signoff_runs import RunError, current_report


WINDOWS = ("load", "idle")
IDLE_SPAN = ("idle_from_ns", "idle_to_ns")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SLICE_COPIES = 4


class PowerError(Exception):
    pass


# Read the full-load window that the probe found on the workload run
def read_window(path):
    try:
        with open(path) as handle:
            window = json.load(handle)
        start = float(window["from_ns"])
        end = float(window["to_ns"])
        figures = dict(window["figures"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise PowerError("no full-load window in %s (%s)" % (path, error))
    if not 0 < start < end or not figures:
        raise PowerError("%s: no usable window (%s to %s ns, %d figures)" % (path, start, end, len(figures)))
    print("idle power: full-load window %.3f to %.3f ns, from accept %s over %s cycles of the probe's run"
          % (start, end, window.get("accepts"), window.get("cycles")))
    return start, end, figures


def write_config(path, level, span, base):
    start, end = span
    with open(path, "w") as handle:
        handle.write('include = "%s"\n' % base)
        handle.write('name = "%s"\n\n' % level)
        handle.write("[power]\n")
        for key, value in (("from_ns", start), ("to_ns", end)):
            if isinstance(value, str):
                handle.write('%s = "%s"\n' % (key, value))
            else:
                handle.write("%s = %.3f\n" % (key, value))


def run_power(out_dir, level, window, span, threads, base):
    config = os.path.join(out_dir, "%s_%s.toml" % (level, window))
    run_dir = os.path.join(out_dir, "%s_%s" % (level, window))
    write_config(config, level, span, base)
    print("idle power: %s, %s window, power check into %s" % (level, window, run_dir))
    with open(run_dir + ".log", "w") as log:
        status = subprocess.call(["signoff", "run", config, "--only", "power", "-j", str(threads), "--out", run_dir],
                                 stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        print("idle power: the power check of %s in the %s window exited with %d, see %s.log" % (level, window, status, run_dir))


# The power run's own workload must be the probe's, or the window's times name other events
def same_workload(run_dir, level, window, figures):
    log_path = os.path.join(run_dir, "activity", "run.log")
    seen = {}
    try:
        with open(log_path) as handle:
            for line in handle:
                match = re.match(r"^FIGURE (\S+) (\S+)$", line.strip())
                if match:
                    seen[match.group(1)] = match.group(2)
    except OSError as error:
        raise PowerError("%s %s window: cannot read the workload run's log (%s)" % (level, window, error))
    differ = ["%s %s against %s" % (name, seen.get(name), value) for name, value in sorted(figures.items())
              if seen.get(name) != value]
    if differ:
        raise PowerError("%s %s window: the power run's workload is not the probe's: %s" % (level, window, "; ".join(differ)))


def read_power(run_dir, level, window, span, figures):
    report_path = os.path.join(run_dir, "report.json")
    table_path = os.path.join(run_dir, "power", "instances.tsv")
    if not os.path.exists(report_path) or not os.path.exists(table_path):
        raise PowerError("%s %s window: no report.json or power/instances.tsv in %s" % (level, window, run_dir))
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        texts = "; ".join(item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass")
        raise PowerError("%s %s window: the power check says %s (%s)" % (level, window, check.get("status"), texts[:300]))
    notes = [note for note in check.get("notes", []) if note.startswith("activity is counted")]
    if not notes:
        raise PowerError("%s %s window: the power check names no window of the run" % (level, window))
    counted = re.match(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns", notes[0])
    if not counted:
        raise PowerError("%s %s window: cannot read '%s'" % (level, window, notes[0]))
    if not isinstance(span[0], str) and any(abs(float(counted.group(k + 1)) - span[k]) > 0.06 for k in (0, 1)):
        raise PowerError("%s %s window: the power check says '%s', not %.3f to %.3f ns"
                         % (level, window, notes[0], span[0], span[1]))
    same_workload(run_dir, level, window, figures)
    standard = 0.0
    leakage = 0.0
    other = 0.0
    rows = 0
    with open(table_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                total = float(row["total_w"])
                leak = float(row["leakage_w"])
            except (KeyError, TypeError, ValueError):
                raise PowerError("%s: unreadable row %s" % (table_path, row))
            rows += 1
            if STANDARD_CELL.search(row["cell"]):
                standard += total
                leakage += leak
            else:
                other += total
    if rows == 0:
        raise PowerError("%s has no rows" % table_path)
    print("idle power: %s %s window: %s, standard cells %.3f mW (leakage %.3f mW), macros and blocks %.3f mW"
          % (level, window, notes[0], standard * 1e3, leakage * 1e3, other * 1e3))
    return standard * 1e3


def whole_power(run_dir, level, layout):
    try:
        report = current_report(run_dir, layout)
    except RunError as error:
        raise PowerError("%s: %s" % (level, error))
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        raise PowerError("%s: the whole run's power check says %s" % (level, check.get("status")))
    texts = [item.get("text", "") for item in check.get("items", [])]
    print("idle power: %s whole run at %s: power %s" % (level, run_dir, "; ".join(texts)[:200]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", nargs=2, default=["mre_slice", "mre_top"], metavar=("SLICE", "TOP"),
                        help="the slice's level and the top's level")
    parser.add_argument("--load-window", required=True, help="full-load window of workload_window.py")
    parser.add_argument("--reuse", action="store_true", help="read earlier runs in --out instead of running the checks")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--spine-limit", type=float, help="most idle power of the top's own cells, in percent of their load")
    parser.add_argument("--engine-idle-mw", type=float, help="most idle standard-cell power of the engine")
    parser.add_argument("--engine-load-mw", type=float, help="most full-load standard-cell power of the engine")
    parser.add_argument("--whole", action="append", default=[], metavar="LEVEL=RUN",
                        help="a level's whole sign-off run, whose power check must have passed")
    parser.add_argument("--base", action="append", default=[], metavar="LEVEL=CONFIG",
                        help="a level's sign-off configuration, where it is not signoff/LEVEL.toml")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=DEF",
                        help="a level's layout, where it is not build/LEVEL/final.def")
    arguments = parser.parse_args()
    bases = {level: "signoff/%s.toml" % level for level in arguments.levels}
    layouts = {level: "build/%s/final.def" % level for level in arguments.levels}
    for option, table in ((arguments.base, bases), (arguments.layout, layouts)):
        for entry in option:
            level, _, path = entry.partition("=")
            if level not in table or not path:
                print("idle power: cannot read %s" % entry)
                return 1
            table[level] = path
    os.makedirs(arguments.out, exist_ok=True)
    failures = []

    # Read each level's whole run, whose power covers the whole workload run
    for entry in arguments.whole:
        level, _, run_dir = entry.partition("=")
        if level not in bases or not run_dir:
            print("idle power: cannot read --whole %s" % entry)
            return 1
        try:
            whole_power(run_dir, level, layouts[level])
        except (OSError, ValueError, PowerError) as error:
            failures.append(str(error))
            print("idle power: %s" % error)

    # Take the full-load window as numbers, and keep the idle window on the bench's figures
    try:
        start, end, figures = read_window(arguments.load_window)
    except PowerError as error:
        print("idle power: %s" % error)
        print("IDLE POWER FAIL")
        return 1
    spans = {"load": (start, end), "idle": IDLE_SPAN}

    # Measure each level in each window
    power = {}
    for level in arguments.levels:
        for window in WINDOWS:
            run_dir = os.path.join(arguments.out, "%s_%s" % (level, window))
            try:
                if not arguments.reuse:
                    run_power(arguments.out, level, window, spans[window], arguments.threads, bases[level])
                power[level, window] = read_power(run_dir, level, window, spans[window], figures)
            except (OSError, ValueError, PowerError) as error:
                failures.append(str(error))
                print("idle power: %s" % error)

    # Compare the windows for each level, and for the engine of four slices and the spine
    rows = []
    for level in arguments.levels:
        if (level, "load") in power and (level, "idle") in power:
            rows.append((level, power[level, "load"], power[level, "idle"]))
    # The slice's run takes u_slice0 of the top's workload, so the four copies are counted at its power
    slice_level, top_level = arguments.levels
    if all((level, window) in power for level in arguments.levels for window in WINDOWS):
        rows.append(("engine", SLICE_COPIES * power[slice_level, "load"] + power[top_level, "load"],
                     SLICE_COPIES * power[slice_level, "idle"] + power[top_level, "idle"]))
    print("%-13s %12s %12s %8s" % ("level", "load (mW)", "idle (mW)", "ratio"))
    for name, load, idle in rows:
        ratio = 100.0 * idle / load if load > 0 else float("inf")
        print("%-13s %12.3f %12.3f %7.1f%%" % (name, load, idle, ratio))
        if name == "engine" and not ratio <= arguments.limit:
            failures.append("%s: idle power is %.1f%% of full load, over %.0f%%" % (name, ratio, arguments.limit))
        if name == top_level and arguments.spine_limit is not None and not ratio <= arguments.spine_limit:
            failures.append("spine: idle power is %.1f%% of its full load, over %.0f%%" % (ratio, arguments.spine_limit))
        if name == "engine" and arguments.engine_idle_mw is not None and not idle <= arguments.engine_idle_mw:
            failures.append("engine: idle power %.3f mW, over %.3f mW" % (idle, arguments.engine_idle_mw))
        if name == "engine" and arguments.engine_load_mw is not None and not load <= arguments.engine_load_mw:
            failures.append("engine: full-load power %.3f mW, over %.3f mW" % (load, arguments.engine_load_mw))
    if not any(name == "engine" for name, _, _ in rows):
        failures.append("the engine's ratio needs both levels in both windows")

    for failure in failures:
        print("idle power: %s" % failure)
    if failures:
        print("IDLE POWER FAIL")
        return 1
    print("IDLE POWER PASS: engine idle power %.1f%% of full load, limit %.0f%%"
          % (100.0 * rows[-1][2] / rows[-1][1], arguments.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
