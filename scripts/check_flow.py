#!/usr/bin/env python3
"""Check that the flow scripts build for the one device that the documents name, with the recorded synthesis options."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DOCUMENTS = ["README.md", "doc/interface.rst", "doc/specification.rst", "doc/pins.rst"]
FLOW_SCRIPTS = ["flow/pnr.sh", "flow/pack.sh"]
SYNTHESIS_SCRIPT = "flow/synth.tcl"
PIN_SCRIPTS = ["scripts/check_lpf.py", "scripts/pin_plan.py"]

DEVICE_FLAGS = {
    "LFE5U-12F": "--12k", "LFE5U-25F": "--25k", "LFE5U-45F": "--45k", "LFE5U-85F": "--85k",
    "LFE5UM-25F": "--um-25k", "LFE5UM-45F": "--um-45k", "LFE5UM-85F": "--um-85k",
    "LFE5UM5G-25F": "--um5g-25k", "LFE5UM5G-45F": "--um5g-45k", "LFE5UM5G-85F": "--um5g-85k",
}

# synth_ecp5 options of the top level. -iopad lets each tristate register drive its buffer's T pin directly, and
# -nowidelut keeps the memory arbiter's 625-bit select out of wide LUTs, where it grew past 11,000 LUT4s. A new
# option changes the netlist of every run, so it is added here with its reason.
SYNTHESIS_OPTIONS = {"-top", "-iopad", "-nowidelut", "-json"}

DEVICE_NAME = re.compile(r"\b(LFE5U(?:M5G|M)?-\d+F)(?:-(\d))?\b")
GRADE = re.compile(r"\bgrade (\d)\b")
PACKAGE_NAME = re.compile(r"\b(CABGA\d+|CSFBGA\d+|TQFP\d+)\b")
NEXTPNR = re.compile(r"(?:^|[\s;&|(])nextpnr-ecp5\s(.*)")
DEVICE_FLAG = re.compile(r"^--(?:um5g-|um-)?\d+k$")


class Sources:
    """Files of the tree, with optional replacements for the self-test."""

    def __init__(self, root, replacements=None):
        self.root = root
        self.replacements = replacements or {}

    def read(self, name):
        if name in self.replacements:
            return self.replacements[name]
        return (self.root / name).read_text()

    def scripts(self):
        """Every file under flow/ and tb/ that may start nextpnr, and the top Makefile."""
        found = ["Makefile"]
        for folder in ("flow", "tb"):
            for path in sorted((self.root / folder).rglob("*")):
                if path.is_file() and (path.suffix in (".sh", ".mk", ".tcl") or path.name == "Makefile"):
                    found.append(str(path.relative_to(self.root)))
        return found


def joined_lines(text):
    """Lines with shell and make continuations joined, comments dropped."""
    lines, pending = [], ""
    for raw in text.splitlines():
        if raw.lstrip().startswith("#") and not pending:
            continue
        if raw.rstrip().endswith("\\"):
            pending += raw.rstrip()[:-1] + " "
            continue
        lines.append(pending + raw)
        pending = ""
    if pending:
        lines.append(pending)
    return lines


def read_or_report(sources, name, problems):
    """The file's text, or None with the reason added to problems."""
    try:
        return sources.read(name)
    except OSError as error:
        problems.append(f"{name}: cannot be read ({error.strerror})")
        return None


def documented_device(sources, problems):
    names, grades, packages = {}, {}, {}
    for document in DOCUMENTS:
        text = read_or_report(sources, document, problems)
        if text is None:
            continue
        for match in DEVICE_NAME.finditer(text):
            names.setdefault(match.group(1), document)
            if match.group(2):
                grades.setdefault(match.group(2), document)
        for match in GRADE.finditer(text):
            grades.setdefault(match.group(1), document)
        for match in PACKAGE_NAME.finditer(text):
            packages.setdefault(match.group(1), document)

    device = {}
    for field, found in (("device", names), ("speed grade", grades), ("package", packages)):
        if not found:
            problems.append(f"the documents name no {field}")
        elif len(found) > 1:
            listed = ", ".join(f"{value} ({where})" for value, where in sorted(found.items()))
            problems.append(f"the documents name more than one {field}: {listed}")
        else:
            device[field] = next(iter(found))
    if "device" in device and device["device"] not in DEVICE_FLAGS:
        problems.append(f"device {device['device']} has no nextpnr-ecp5 option known to this check")
    return device if len(device) == 3 and not problems else None


def check_nextpnr(sources, device, problems):
    expected_flag = DEVICE_FLAGS[device["device"]]
    runs = {}
    for name in sources.scripts():
        text = read_or_report(sources, name, problems)
        if text is None:
            continue
        for line in joined_lines(text):
            match = NEXTPNR.search(line)
            if not match:
                continue
            runs[name] = runs.get(name, 0) + 1
            words = match.group(1).split()
            flags = [word for word in words if DEVICE_FLAG.match(word)]
            if flags != [expected_flag]:
                problems.append(f"{name}: nextpnr-ecp5 device {' '.join(flags) or 'missing'}, the documents name "
                                f"{device['device']} ({expected_flag})")
            for option, field in (("--package", "package"), ("--speed", "speed grade")):
                values = [words[index + 1] for index, word in enumerate(words[:-1]) if word == option]
                if values != [device[field]]:
                    problems.append(f"{name}: nextpnr-ecp5 {option} {' '.join(values) or 'missing'}, the documents "
                                    f"name {device[field]}")
    for name in FLOW_SCRIPTS:
        if name not in runs:
            problems.append(f"{name}: no nextpnr-ecp5 run found")
    return sum(runs.values())


def check_synthesis(sources, problems):
    text = read_or_report(sources, SYNTHESIS_SCRIPT, problems)
    if text is None:
        return
    commands = [line.split("synth_ecp5", 1)[1].split() for line in joined_lines(text)
                if re.search(r"\bsynth_ecp5\b", line)]
    if len(commands) != 1:
        problems.append(f"{SYNTHESIS_SCRIPT}: {len(commands)} synth_ecp5 commands, expected one")
        return
    options = {word for word in commands[0] if word.startswith("-")}
    for option in sorted(SYNTHESIS_OPTIONS - options):
        problems.append(f"{SYNTHESIS_SCRIPT}: synth_ecp5 lacks {option}")
    for option in sorted(options - SYNTHESIS_OPTIONS):
        problems.append(f"{SYNTHESIS_SCRIPT}: synth_ecp5 has {option}, which is not among the recorded options")


def check_pin_scripts(sources, device, problems):
    for name in PIN_SCRIPTS:
        text = read_or_report(sources, name, problems)
        if text is None:
            continue
        for constant, field in (("DEVICE", "device"), ("PACKAGE", "package")):
            values = re.findall(rf'^{constant} = "([^"]*)"', text, flags=re.M)
            if values != [device[field]]:
                problems.append(f"{name}: {constant} is {' '.join(values) or 'missing'}, the documents name "
                                f"{device[field]}")


def check(sources):
    problems = []
    device = documented_device(sources, problems)
    if device is None:
        return problems, None, 0
    runs = check_nextpnr(sources, device, problems)
    check_synthesis(sources, problems)
    check_pin_scripts(sources, device, problems)
    return problems, device, runs


# Self-test: each bad tree must give a finding that matches its pattern
def self_test():
    good = Sources(ROOT)
    cases = [
        ("flow/pack.sh", "--speed 8", "--speed 6", r"flow/pack.sh: nextpnr-ecp5 --speed 6"),
        ("flow/pnr.sh", "--85k", "--45k", r"flow/pnr.sh: nextpnr-ecp5 device --45k"),
        ("flow/pnr.sh", "--package CABGA554", "--package CABGA381", r"flow/pnr.sh: nextpnr-ecp5 --package CABGA381"),
        ("flow/pack.sh", "nextpnr-ecp5", "echo", r"flow/pack.sh: no nextpnr-ecp5 run"),
        (SYNTHESIS_SCRIPT, " -nowidelut", "", r"synth_ecp5 lacks -nowidelut"),
        (SYNTHESIS_SCRIPT, " -iopad", " -iopad -abc9", r"synth_ecp5 has -abc9"),
        ("scripts/pin_plan.py", 'PACKAGE = "CABGA554"', 'PACKAGE = "CABGA756"', r"pin_plan.py: PACKAGE is CABGA756"),
        ("README.md", "LFE5U-85F", "LFE5U-45F", r"more than one device: LFE5U-45F \(README.md\), LFE5U-85F"),
        ("doc/pins.rst", "LFE5U-85F-8", "LFE5U-85F-7", r"more than one speed grade"),
    ]
    failures = []
    problems, device, runs = check(good)
    if problems:
        failures.append(f"the tree should pass but gives {len(problems)} problem(s): {problems[0]}")
    for name, old, new, pattern in cases:
        text = read_or_report(good, name, failures)
        if text is None:
            continue
        if old not in text:
            failures.append(f"{name}: '{old}' not found, so the bad case cannot be made")
            continue
        found, _, _ = check(Sources(ROOT, {name: text.replace(old, new)}))
        for problem in found:
            print(f"check_flow: self-test: {name} '{old}' -> '{new}': {problem}")
        if not any(re.search(pattern, problem) for problem in found):
            failures.append(f"{name} '{old}' -> '{new}': expected a finding matching /{pattern}/")
    for failure in failures:
        print(f"check_flow: self-test FAIL: {failure}")
    if failures:
        return 1
    print(f"check_flow: self-test PASS, tree clean, all {len(cases)} bad cases caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()

    problems, device, runs = check(Sources(ROOT))
    for problem in problems:
        print(f"check_flow: {problem}")
    if problems:
        print(f"check_flow: FAIL, {len(problems)} problem(s)")
        return 1
    print(f"check_flow: PASS, {runs} nextpnr-ecp5 runs and {SYNTHESIS_SCRIPT} match {device['device']}-"
          f"{device['speed grade']} {device['package']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
