#!/usr/bin/env python3
# Egress data toggle model
import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")
PAIRINGS = ((0, 1, 2, 3), (0, 2, 1, 3), (0, 3, 1, 2))
ACTIVITY = re.compile(r'^set "::so::activity\((eg[01])_desc\\\[(\d+)\\\]\)" \{(\S+) (\S+)\}\s*$')


class ModelError(Exception):
    pass


def distance(first, second):
    return bin(first ^ second).count("1")


def read_window(log_path):
    figures = {}
    with open(log_path) as handle:
        for line in handle:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = match.group(2)
    try:
        return float(figures["load_from_ns"]), float(figures["load_to_ns"])
    except (KeyError, ValueError):
        raise ModelError("%s names no load_from_ns and load_to_ns figures" % log_path)


def read_trace(trace_path, window, width):
    start, end = window
    rows = []
    with open(trace_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 13:
                raise ModelError("%s:%d: %d fields, expected 13" % (trace_path, number, len(fields)))
            try:
                time = float(fields[0])
                counts = [int(field) for field in fields[1:9]]
                grants = [int(field, 16) for field in fields[9:11]]
                descs = [int(field, 16) for field in fields[11:13]]
            except ValueError:
                raise ModelError("%s:%d: unreadable line" % (trace_path, number))
            if start < time <= end:
                rows.append((counts, grants, descs))
    if not rows:
        raise ModelError("%s has no edge in the window %.1f to %.1f ns" % (trace_path, start, end))
    for counts, grants, descs in rows:
        for grant in grants:
            if grant not in (0, 1, 2, 4, 8):
                raise ModelError("%s: grant %x is not one-hot" % (trace_path, grant))
        if max(counts) > width:
            raise ModelError("%s: a toggle count above %d bits" % (trace_path, width))
    return rows


def measure(name, rows, width):
    edges = len(rows)
    sums = [0] * 8
    copies = {slice_index: [] for slice_index in range(4)}
    last = [None, None]
    replay = [0, 0]
    for counts, grants, descs in rows:
        for index in range(8):
            sums[index] += counts[index]
        for port in (0, 1):
            if grants[port]:
                copies[grants[port].bit_length() - 1].append(descs[port])
                if last[port] is not None:
                    replay[port] += distance(last[port], descs[port])
                last[port] = descs[port]
    rates = [value / width / edges for value in sums]
    replayed = [value / width / edges for value in replay]
    return {"name": name, "edges": edges, "rates": rates, "replayed": replayed, "copies": copies}


def read_activity(path, clock_ghz, width):
    toggles = {"eg0": [], "eg1": []}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if match:
                toggles[match.group(1)].append(float(match.group(3)))
    for port, values in toggles.items():
        if len(values) != width:
            raise ModelError("%s: %d bits of %s_desc, expected %d" % (path, len(values), port, width))
    return [sum(toggles[port]) / width / (clock_ghz * 1e9) for port in ("eg0", "eg1")]


def read_spine_power(path):
    total = 0.0
    rows = 0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        try:
            cell_column = header.index("cell")
            total_column = header.index("total_w")
        except ValueError:
            raise ModelError("%s: no cell and total_w columns" % path)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                if re.search(r"_ASAP7_75t_(R|L|SL)$", fields[cell_column]):
                    total += float(fields[total_column])
            except (IndexError, ValueError):
                raise ModelError("%s: unreadable row %r" % (path, line[:80]))
            rows += 1
    if rows == 0:
        raise ModelError("%s has no rows" % path)
    return total * 1e3


def port_toggles(sequence):
    return sum(distance(sequence[index], sequence[index + 1]) for index in range(len(sequence) - 1))


def schedules(copies, width):
    rounds = min(len(values) for values in copies.values())
    if rounds < 2:
        raise ModelError("fewer than two copies of a slice in the window")
    edges = 2 * rounds
    results = []
    for first_a, first_b, second_a, second_b in PAIRINGS:
        pairs = ((first_a, first_b), (second_a, second_b))
        # Keep each port on the same place of each pair
        for place_first in (0, 1):
            for place_second in (0, 1):
                places = (place_first, place_second)
                total = 0
                for port in (0, 1):
                    sequence = []
                    for edge in range(edges):
                        pair = pairs[edge % 2]
                        slice_index = pair[places[edge % 2] if port == 0 else 1 - places[edge % 2]]
                        sequence.append(copies[slice_index][edge // 2])
                    total += port_toggles(sequence)
                port0 = (pairs[0][places[0]], pairs[1][places[1]])
                results.append(("%d%d|%d%d" % (first_a, first_b, second_a, second_b),
                                "port 0 takes %d and %d" % port0, total / width / (edges - 1)))

        # Find the best assignment at each edge, with every copy known in advance
        def loaded(edge, place):
            pair = pairs[edge % 2]
            return copies[pair[place]][edge // 2], copies[pair[1 - place]][edge // 2]

        cost = [0, 0]
        for edge in range(1, edges):
            cost = [min(cost[before] + distance(loaded(edge - 1, before)[0], loaded(edge, place)[0])
                        + distance(loaded(edge - 1, before)[1], loaded(edge, place)[1]) for before in (0, 1))
                    for place in (0, 1)]
        results.append(("%d%d|%d%d" % (first_a, first_b, second_a, second_b), "best assignment at each edge",
                        min(cost) / width / (edges - 1)))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, metavar="TRACE,LOG", help="the run on release 1.2's RTL")
    parser.add_argument("--fix", required=True, metavar="TRACE,LOG", help="the run on the fixed RTL")
    parser.add_argument("--activity", action="append", default=[], metavar="release|fix=FILE",
                        help="the sign-off power check's activity of that top in the same window")
    parser.add_argument("--power", action="append", default=[], metavar="release|fix=FILE",
                        help="the sign-off power check's instance table of that top at full load")
    parser.add_argument("--clock-ghz", type=float, default=1.0625)
    parser.add_argument("--width", type=int, default=256)
    parser.add_argument("--tolerance", type=float, default=0.002, help="per bit and edge")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        runs = {}
        for name, entry in (("release", arguments.release), ("fix", arguments.fix)):
            trace, _, log = entry.partition(",")
            if not trace or not log:
                raise ModelError("cannot read --%s %s" % (name, entry))
            runs[name] = measure(name, read_trace(trace, read_window(log), arguments.width), arguments.width)
        lines = []
        for name in ("release", "fix"):
            run = runs[name]
            rates = run["rates"]
            lines.append("%s: %d edges; toggles per bit and edge: eg0_desc %.4f, eg1_desc %.4f, granted heads %.4f %.4f, "
                         "heads %.4f %.4f %.4f %.4f" % ((name, run["edges"]) + tuple(rates)))
            lines.append("%s: port toggles replayed from the loads %.4f %.4f; copies by slice %s"
                         % (name, run["replayed"][0], run["replayed"][1],
                            " ".join(str(len(run["copies"][index])) for index in range(4))))
            for port in (0, 1):
                if abs(run["replayed"][port] - rates[port]) > arguments.tolerance:
                    failures.append("%s: eg%d_desc replayed %.4f against %.4f in the trace"
                                    % (name, port, run["replayed"][port], rates[port]))
        for entry in arguments.activity:
            name, _, path = entry.partition("=")
            if name not in runs or not path:
                raise ModelError("cannot read --activity %s" % entry)
            signoff = read_activity(path, arguments.clock_ghz, arguments.width)
            lines.append("%s: the sign-off's activity gives eg0_desc %.4f, eg1_desc %.4f" % (name, signoff[0], signoff[1]))
            for port in (0, 1):
                if abs(signoff[port] - runs[name]["rates"][port]) > arguments.tolerance:
                    failures.append("%s: eg%d_desc toggles %.4f in the sign-off's activity against %.4f in the trace"
                                    % (name, port, signoff[port], runs[name]["rates"][port]))

        # Check the fair share in the window
        counts = [len(runs["fix"]["copies"][index]) for index in range(4)]
        if max(counts) - min(counts) > 1:
            failures.append("fix: copies by slice %s are not a fair share, so the schedules below do not apply" % counts)
        results = schedules(runs["fix"]["copies"], arguments.width)
        measured = {name: runs[name]["rates"][0] + runs[name]["rates"][1] for name in runs}
        lines.append("port toggles, eg0_desc and eg1_desc together: release %.4f, fix %.4f"
                     % (measured["release"], measured["fix"]))

        powers = {}
        for entry in arguments.power:
            name, _, path = entry.partition("=")
            if name not in runs or not path:
                raise ModelError("cannot read --power %s" % entry)
            powers[name] = read_spine_power(path)
        slope = None
        if arguments.power:
            if set(powers) != {"release", "fix"}:
                raise ModelError("--power needs both tops")
            slope = (powers["fix"] - powers["release"]) / (measured["fix"] - measured["release"])
            lines.append("spine standard cells at full load: release %.3f mW, fix %.3f mW; %.3f mW for each toggle "
                         "per bit and edge of the two ports" % (powers["release"], powers["fix"], slope))

        with open(arguments.out, "w") as table:
            table.write("pairing\tassignment\tport_toggles\tspine_load_mw_estimate\n")
            for pairing, assignment, toggles in results:
                estimate = "" if slope is None else "%.3f" % (powers["fix"] + slope * (toggles - measured["fix"]))
                table.write("%s\t%s\t%.4f\t%s\n" % (pairing, assignment, toggles, estimate))
                lines.append("fair schedule %s, %s: %.4f%s" % (pairing, assignment, toggles,
                                                              "" if slope is None else ", spine about %s mW" % estimate))
        best = min(toggles for _, _, toggles in results)
        lines.append("least port toggles of any fair schedule: %.4f, against %.4f on release 1.2's RTL"
                     % (best, measured["release"]))
        for line in lines:
            print("egress power model: " + line)
    except (OSError, ModelError) as error:
        failures.append(str(error))

    for failure in failures:
        print("egress power model: %s" % failure)
    if failures:
        print("EGRESS POWER MODEL FAIL")
        return 1
    print("EGRESS POWER MODEL PASS: the trace, its replay%s agree; table in %s"
          % (" and the sign-off's activity" if arguments.activity else "", arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
