#!/usr/bin/env python3
"""Summary of the cocotb result files of a run; a missing or unreadable result counts as a failure.

Usage: summary.py RESULTS [--known FILE] NAME...

A test named in the known-misses file (one "name  reason" a line, # for comments) that fails is reported as a
known miss and does not fail the run; one that passes fails it, so that the list is kept current. A name ending
in .sN is the test on seed N, and a name listed without it stands for every seed.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path


def read_known(path):
    known = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        parts = line.split(None, 1)
        if len(parts) != 2:
            raise SystemExit(f"{path}:{number}: expected a test name and a reason")
        known[parts[0]] = parts[1]
    return known


def main():
    arguments = sys.argv[1:]
    results = Path(arguments.pop(0))
    known = {}
    if arguments[:1] == ["--known"]:
        known = read_known(arguments[1])
        arguments = arguments[2:]
    names = arguments
    failed = 0
    misses = 0
    for name in names:
        listed = name if name in known else re.sub(r"\.s\d+$", "", name)
        path = results / f"{name}.xml"
        log = results / f"{name}.log"
        try:
            cases = ElementTree.parse(path).getroot().iter("testcase")
            cases = list(cases)
        except (OSError, ElementTree.ParseError):
            cases = []
        if not cases:
            print(f"FAIL {name}: no result (see {log})")
            failed += 1
            continue
        for case in cases:
            problem = next((child for child in case if child.tag in ("failure", "error")), None)
            skipped = case.find("skipped") is not None
            seconds = float(case.get("time", "0"))
            properties = {item.get("name"): item.get("value") for item in case.iter("property")}
            sim_ns = float(properties.get("sim_time_duration", "0"))
            timing = f"({seconds:.0f} s, {sim_ns / 1000:.0f} us simulated)"
            if problem is not None or skipped:
                lines = (problem.get("message") or "").splitlines() if problem is not None else []
                reason = "skipped" if skipped else (lines[0] if lines else "no message")
                if listed in known and not skipped:
                    misses += 1
                    print(f"KNOWN MISS {name}: {reason} {timing}; listed: {known[listed]}")
                else:
                    failed += 1
                    print(f"FAIL {name}: {reason} {timing}")
            elif listed in known:
                failed += 1
                print(f"FAIL {name}: passed but is listed as a known miss; take it off the list {timing}")
            else:
                print(f"PASS {name} {timing}")
    print(f"{len(names) - failed - misses} passed, {misses} known misses, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
