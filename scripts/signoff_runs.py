#!/usr/bin/env python3
# Whole sign-off runs and the layouts they judged
import hashlib
import json
import os
import sys


class RunError(Exception):
    pass


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Read a run's report, and refuse it unless it judged the layout as it is now
def current_report(run_dir, layout):
    report_path = os.path.join(run_dir, "report.json")
    if not os.path.exists(report_path):
        raise RunError("no sign-off run at %s" % run_dir)
    with open(report_path) as handle:
        report = json.load(handle)
    judged = report.get("inputs", {}).get(layout)
    if judged is None:
        raise RunError("the run at %s names no input %s" % (run_dir, layout))
    if not os.path.exists(layout):
        raise RunError("%s is missing" % layout)
    if file_digest(layout) != judged:
        raise RunError("the run at %s judged another %s than the one in the build" % (run_dir, layout))
    return report


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        print("usage: signoff_runs.py RUN LAYOUT [RUN LAYOUT ...]")
        return 2
    status = 0
    for run_dir, layout in zip(sys.argv[1::2], sys.argv[2::2]):
        try:
            report = current_report(run_dir, layout)
            print("signoff runs: %s judged %s as built, verdict %s" % (run_dir, layout, report.get("verdict")))
        except (OSError, ValueError, RunError) as error:
            print("signoff runs: %s" % error)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
