#!/usr/bin/env python3
"""Failing path classes"""
import argparse
import re
import sys
from collections import defaultdict

# Classes in the order that they are tried, each a pattern on "endpoint <- startpoint"
CLASSES = [
    ("scan ports", r"(^|/)scan_(in|out)\[|^scan_(in|out)\["),
    ("clock gate enables", r"(clockgate|clock_gate)[^ ]*/ENA "),
    ("register core counters", r"u_reg_core\.[a-z_]*count"),
    ("window check read-modify-write", r"u_window|check_window|u_lookup\.window|u_lookup\.check"),
    ("walker", r"u_walker\."),
    ("SRAM access", r"u_(node_bank\d|group|template\d?|window)\.u_macro/"),
    ("egress arbiter and masks", r"u_egress\.|u_return\."),
    ("slice boundary", r"u_slice\d/"),
    ("ingress and egress ports", r"^(eg[01]_(desc|valid)|in_ready)\b| <- (in_valid|in_desc|eg[01]_ready)"),
    ("reset", r" <- (rst_n|reg_rst_n)$"),
]


def classify(endpoint, startpoint):
    text = f"{endpoint} <- {startpoint}"
    for name, pattern in CLASSES:
        if re.search(pattern, text):
            return name
    return "other"


def read_slacks(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"path classes: cannot read line of {path}: {line.strip()}")
            _, side, kind, _, slack, endpoint, startpoint = fields
            rows.append((side, kind, float(slack), endpoint, startpoint))
    if not rows:
        sys.exit(f"path classes: {path} holds no slack lines")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LABEL=sta.tsv of a sign-off timing run")
    parser.add_argument("--side", default="max", choices=["max", "min"])
    args = parser.parse_args()
    for item in args.reports:
        label, path = item.split("=", 1)
        rows = [row for row in read_slacks(path) if row[0] == args.side and row[2] < 0]
        print(f"path classes: {label}: {len(rows)} failing {args.side} endpoints")
        groups = defaultdict(list)
        for row in rows:
            groups[classify(row[3], row[4])].append(row)
        for name, members in sorted(groups.items(), key=lambda entry: min(row[2] for row in entry[1])):
            worst = min(members, key=lambda row: row[2])
            print(f"  {name:32s} {len(members):5d} worst {worst[2] * 1000:+7.1f} ps  {worst[3]} <- {worst[4]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
