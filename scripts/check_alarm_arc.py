#!/usr/bin/env python3
# Sensor alarm start-point check
import argparse
import re
import sys


def pin_body(text, pin):
    """Return the text of one pin group of a Liberty cell, braces balanced."""
    match = re.search(r"\bpin\s*\(\s*%s\s*\)\s*\{" % re.escape(pin), text)
    if not match:
        return None
    depth = 1
    index = match.end()
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[match.end():index - 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--pin", default="ALARM")
    parser.add_argument("--instance", default="u_sensor")
    args = parser.parse_args()
    failures = 0

    # Check that no arc ends at the pin, so an input delay there replaces no path
    for path in args.lib:
        text = open(path).read()
        body = pin_body(text, args.pin)
        if body is None:
            print("FAIL  %s: no pin %s" % (path, args.pin))
            failures += 1
            continue
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = len(re.findall(r"\btiming\s*\(", body))
        good = direction is not None and direction.group(1) == "output" and arcs == 0
        print("%s  %s: pin %s is an output with %d timing arcs" % ("pass" if good else "FAIL", path, args.pin, arcs))
        failures += 0 if good else 1

    # Check that each mode starts the pin's paths and bounds them
    target = "%s/%s" % (args.instance, args.pin)
    for path in args.sdc:
        text = open(path).read()
        started = re.search(r"^set_input_delay\b.*\[get_pins %s\]" % re.escape(target), text, re.M)
        bounded = re.search(r"^set_max_delay\s+(\d+(?:\.\d+)?)\s.*-from \[get_pins %s\]" % re.escape(target), text, re.M)
        good = started is not None and bounded is not None and float(bounded.group(1)) <= 941
        print("%s  %s: %s starts its paths and is bounded at most 941 ps" % ("pass" if good else "FAIL", path, target))
        failures += 0 if good else 1

    print("%d checks failed" % failures if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
