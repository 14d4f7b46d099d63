#!/usr/bin/env python3
"""Clock-domain crossings of a routed nextpnr-ecp5 design, from its SDF, against the list of intended ones."""

import argparse
import csv
import json
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sdf_timing  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LIST = ROOT / "constraints" / "crossings.csv"
KINDS = {"synchronizer", "reset synchronizer", "gray", "handshake", "memory", "phase-locked", "phase detector",
         "quasi-static"}
WINDOWED = {"phase-locked", "phase detector"}
COLUMNS = ["source", "destination", "instance", "capture", "kind", "synchronizer", "location", "setup_window",
           "hold_window"]

# Allowances beside the routed delays. Neither is a datasheet value.
ASSUMED = {
    "PLL output phase error": (500.0, "assumed allowance between two outputs of one PLL or of two PLLs locked to one "
                                      "reference"),
    "primary clock skew": (300.0, "assumed allowance, nextpnr models the global network without skew"),
}
LINK_CYCLE = 6667.0

# Synchronizer cells of the cell library, whose first stage must see exactly one register
SYNCHRONIZERS = ("rtl/ecp5/cx_sync.sv", "rtl/ecp5/cx_reset_sync.sv")


def read_list(path):
    rows = []
    with open(path, newline="") as source:
        lines = [line for line in source if line.strip() and not line.lstrip().startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != COLUMNS:
        raise ValueError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
    for number, row in enumerate(reader, 2):
        if row["kind"] not in KINDS:
            raise ValueError(f"{path}: row {number}: kind '{row['kind']}' is not one of {sorted(KINDS)}")
        if not all(row[column] for column in COLUMNS):
            raise ValueError(f"{path}: row {number}: empty field")
        for column in ("setup_window", "hold_window"):
            value = row[column]
            if row["kind"] not in WINDOWED:
                if value != "-":
                    raise ValueError(f"{path}: row {number}: a {row['kind']} row takes no {column}, '-' expected")
                row[column] = None
                continue
            try:
                row[column] = float(value) * 1000.0
            except ValueError:
                raise ValueError(f"{path}: row {number}: {column} '{value}' is not a time in ns") from None
            if row[column] < 0:
                raise ValueError(f"{path}: row {number}: {column} {value} is negative")
        rows.append(row)
    if not rows:
        raise ValueError(f"{path}: no crossings listed")
    return rows


def find(design, clocks):
    """Every capture pin fed from a register or RAM on another clock net, as (source clock, destination clock,
    capture pin, launch pin, latest data delay in ps, launch clock pin, capture clock pin), and every block RAM
    whose two ports are on different clock nets."""
    arrival = defaultdict(dict)
    for clock_pin, arcs in design.launch.items():
        name = clocks.get(clock_pin)
        if name is None:
            raise ValueError(f"no clock net on {clock_pin} in the routed design")
        for output, _, maximum in arcs:
            if name not in arrival[output] or maximum > arrival[output][name][0]:
                arrival[output][name] = (maximum, output, clock_pin)
    for pin in sdf_timing.topological_order(design):
        here = arrival.get(pin)
        if not here:
            continue
        for target, _, maximum, _ in design.edges.get(pin, []):
            there = arrival[target]
            for name, (time, start, launch_clock) in here.items():
                time += maximum
                if name not in there or time > there[name][0]:
                    there[name] = (time, start, launch_clock)

    found = []
    for instance, data_pin, clock_pin, _, _ in design.checks:
        data = arrival.get(f"{instance}/{data_pin}")
        if not data:
            continue
        capture_clock = f"{instance}/{clock_pin}"
        destination = clocks.get(capture_clock)
        if destination is None:
            raise ValueError(f"no clock net on {capture_clock} in the routed design")
        for name, (time, start, launch_clock) in data.items():
            if name != destination:
                found.append((name, destination, f"{instance}/{data_pin}", start, time, launch_clock, capture_clock))

    # A block RAM written on one clock and read on another is a crossing in itself
    for instance, cell in design.cell_type.items():
        if cell == "DP16KD":
            ports = [clocks.get(f"{instance}/{pin}") for pin in ("CLKA", "CLKB")]
            if all(ports) and ports[0] != ports[1]:
                found.append((ports[0], ports[1], f"{instance}/CLKB", f"{instance}/CLKA", 0.0, f"{instance}/CLKA",
                              f"{instance}/CLKB"))
    return found


def match(found, rows, sources):
    matched = defaultdict(list)
    unlisted = []
    for crossing in found:
        source, destination, capture = crossing[:3]
        cell = capture.rsplit("/", 1)[0]
        where = sources.get(cell, cell)
        for index, row in enumerate(rows):
            if (row["source"] == source and row["destination"] == destination and where.startswith(row["capture"])
                    and (row["instance"] == "*" or cell.startswith(row["instance"]))):
                matched[index].append(crossing)
                break
        else:
            unlisted.append(crossing + (where,))
    return matched, unlisted


def registers_feeding(design, pin, launch_outputs, limit=20000):
    """The register outputs in the fan-in cone of a pin, or None when the cone is larger than the limit."""
    found, seen, stack = set(), set(), [pin]
    while stack:
        here = stack.pop()
        if here in seen:
            continue
        seen.add(here)
        if len(seen) > limit:
            return None
        if here in launch_outputs:
            found.add(here)
            continue
        stack.extend(source for source, _, _, _ in design.incoming.get(here, []))
    return found


def line_of(where):
    """An RTL source location without its column, or a cell name with its bit index folded."""
    if re.search(r"\.s?v:\d", where):
        return re.sub(r"(\.s?v:\d+)\..*$", r"\1", where)
    return re.sub(r"_\d+(?=\$|$)", "_*", where)


def windows_of(row):
    if row["setup_window"] is None:
        return "-"
    return f"setup {row['setup_window'] / 1000:.3f} ns, hold {row['hold_window'] / 1000:.3f} ns"


def check(sdf_path, design_path, list_path):
    """Findings and the report lines."""
    rows = read_list(list_path)
    design = sdf_timing.read_sdf(sdf_path)
    if not design.checks:
        raise sdf_timing.SdfError(f"{sdf_path}: no SETUPHOLD checks, the TIMINGCHECK sections are missing")
    clocks, sources = sdf_timing.read_design(design_path)
    found = find(design, clocks)
    matched, unlisted = match(found, rows, sources)
    problems, lines = [], []

    lines.append("| Source | Destination | Instance | Capture | Kind | Windows | Endpoints | Worst data delay |")
    lines.append("|---|---|---|---|---|---|---|---|")
    for index, row in enumerate(rows):
        crossings = matched.get(index, [])
        worst = max((crossing[4] for crossing in crossings), default=0.0)
        lines.append(f"| {row['source']} | {row['destination']} | {row['instance']} | {row['capture']} "
                     f"| {row['kind']} | {windows_of(row)} | {len(crossings)} | {worst / 1000:.2f} ns |")
        if not crossings:
            lines.append(f"crossings: listed but not found in the design: {row['source']} -> {row['destination']} "
                         f"at {row['capture']}")

    # A synchronizer's first stage must see one register, at most through an inverter, or logic that merges
    # several registers can glitch and the glitch be captured
    launch_outputs = {output for arcs in design.launch.values() for output, _, _ in arcs}
    for index, row in enumerate(rows):
        if not row["capture"].startswith(SYNCHRONIZERS):
            continue
        for crossing in matched.get(index, []):
            capture = crossing[2]
            registers = registers_feeding(design, capture, launch_outputs)
            if registers is None or len(registers) != 1:
                count = "a large cone" if registers is None else f"{len(registers)} register(s)"
                problems.append(f"synchronizer input {capture} is fed through logic from {count}, "
                                f"first {sorted(registers or [])[:2]}")

    # Phase-locked crossings and phase detectors: clock-to-output and data delay, clock insertion difference,
    # the assumed skew and PLL phase error and the capturing register's setup time against the row's setup window
    memo = {}
    phase_error = ASSUMED["PLL output phase error"][0] + ASSUMED["primary clock skew"][0]
    setups = defaultdict(float)
    for (instance, data_pin, clock_pin, _), value in design.setup.items():
        setups[(instance, data_pin, clock_pin)] = max(setups[(instance, data_pin, clock_pin)], value)
    for index, row in enumerate(rows):
        if row["setup_window"] is None:
            continue
        window = row["setup_window"]
        if not matched.get(index):
            problems.append(f"{row['kind']} crossing {row['source']} -> {row['destination']} at {row['capture']} "
                            f"is listed with a {window / 1000:.3f} ns window but has no endpoint, so it is unchecked")
            continue
        endpoints = []
        for _, _, capture, start, time, launch_clock, capture_clock in matched[index]:
            launch_roots = sdf_timing.clock_roots(design, launch_clock, memo)
            capture_roots = sdf_timing.clock_roots(design, capture_clock, memo)
            latest = max(high for _, high, _ in launch_roots.values())
            earliest = min(low for low, _, _ in capture_roots.values())
            skew = max(0.0, latest - earliest)
            instance, data_pin = capture.rsplit("/", 1)
            setup = setups.get((instance, data_pin, capture_clock.rsplit("/", 1)[1]))
            if setup is None:
                raise sdf_timing.SdfError(f"no setup time for {capture} in the SDF")
            total = time + skew + phase_error + setup
            endpoints.append((window - total, time, skew, setup, total, start, capture))
        endpoints.sort()
        # Every endpoint of a window under one link cycle is listed, the worst of the others
        shown = endpoints if window < LINK_CYCLE else endpoints[:1]
        for slack, time, skew, setup, total, start, capture in shown:
            verdict = "within" if slack >= 0 else "OUTSIDE"
            lines.append(f"crossings: {row['kind']} {row['source']} -> {row['destination']}: {start} -> {capture}: "
                         f"data {time / 1000:.3f} + insertion difference {skew / 1000:.3f} + assumed skew and PLL "
                         f"phase error {phase_error / 1000:.3f} + setup {setup / 1000:.3f} = {total / 1000:.3f} ns, "
                         f"{verdict} its {window / 1000:.3f} ns window (slack {slack / 1000:.3f} ns)")
        if len(shown) < len(endpoints):
            lines.append(f"crossings: {row['kind']} {row['source']} -> {row['destination']} ({row['capture']}): "
                         f"worst of {len(endpoints)} endpoints shown")
        for slack, time, skew, setup, total, start, capture in endpoints:
            if slack < 0:
                problems.append(f"{row['kind']} crossing {row['source']} -> {row['destination']} at {capture} takes "
                                f"{total / 1000:.3f} ns, outside its {window / 1000:.3f} ns window")

    groups = defaultdict(list)
    for crossing in unlisted:
        groups[(crossing[0], crossing[1], line_of(crossing[7]))].append(crossing)
    for (source, destination, where), crossings in sorted(groups.items()):
        problems.append(f"unlisted crossing {source} -> {destination} into {where}: {len(crossings)} endpoint(s), "
                        f"first {crossings[0][3]} -> {crossings[0][2]}")
    for name, (value, source) in ASSUMED.items():
        lines.append(f"crossings: assumed {name} {value / 1000:.2f} ns ({source})")
    lines.append(f"crossings: {len(found)} crossing endpoints, {len(found) - len(unlisted)} listed")
    return problems, lines


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf", nargs="?", help="nextpnr --sdf output")
    parser.add_argument("design", nargs="?", help="nextpnr --write output of the same run")
    parser.add_argument("--list", default=str(LIST), help="intended crossings (default constraints/crossings.csv)")
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args(arguments)
    if options.self_test:
        return self_test()
    if not options.sdf or not options.design:
        parser.error("an SDF and the routed design are needed unless --self-test is given")
    try:
        problems, lines = check(options.sdf, options.design, options.list)
    except (OSError, ValueError, sdf_timing.SdfError) as error:
        print(f"crossings: FAIL, {error}")
        return 1
    for line in lines:
        print(line)
    for problem in problems:
        print(f"crossings: {problem}")
    if problems:
        print(f"crossings: FAIL, {len(problems)} problem(s)")
        return 1
    print("crossings: PASS, every crossing is listed and every phase-locked one is inside its setup window")
    return 0


# Self-test: a small SDF with a two-flop synchronizer on clk_b fed from clk_a
SELF_TEST_SDF = """(DELAYFILE
  (SDFVERSION "3.0")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \\$gbuf\\$clk_a/CLKO source/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \\$gbuf\\$clk_b/CLKO sync.first/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \\$gbuf\\$clk_b/CLKO sync.second/CLK (0:0:0) (0:0:0))
        (INTERCONNECT source/Q sync.first/M (400:450:500) (400:450:500))
        (INTERCONNECT sync.first/Q sync.second/M (300:330:360) (300:330:360))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \\$gbuf\\$clk_a)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \\$gbuf\\$clk_b)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE source)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE sync.first)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE sync.second)
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
)
"""
SELF_TEST_LIST = """source,destination,instance,capture,kind,synchronizer,location,setup_window,hold_window
clk_a,clk_b,sync.,rtl/ecp5/cx_sync.sv,synchronizer,two flip-flops,test,-,-
"""
PHASE_LOCKED_LIST = SELF_TEST_LIST.replace("synchronizer,two flip-flops,test,-,-",
                                           "phase-locked,two flip-flops,test,{},3.333")


def self_test_design():
    """The routed design that goes with the self-test SDF: clock nets and RTL lines of its cells."""
    cells = {
        "source": {"type": "TRELLIS_FF", "attributes": {"src": "rtl/source.sv:7.3"}, "connections": {"CLK": [2]}},
        "other": {"type": "TRELLIS_FF", "attributes": {"src": "rtl/source.sv:8.3"}, "connections": {"CLK": [2]}},
        "merge": {"type": "TRELLIS_COMB", "attributes": {"src": "rtl/source.sv:9.3"}, "connections": {}},
        "sync.first": {"type": "TRELLIS_FF", "attributes": {"src": "rtl/ecp5/cx_sync.sv:67.5"},
                       "connections": {"CLK": [3]}},
        "sync.second": {"type": "TRELLIS_FF", "attributes": {"src": "rtl/ecp5/cx_sync.sv:67.5"},
                        "connections": {"CLK": [3]}},
    }
    netnames = {"$glbnet$clk_a": {"bits": [2]}, "$glbnet$clk_b": {"bits": [3]}}
    return json.dumps({"modules": {"top": {"cells": cells, "netnames": netnames}}})


def self_test():
    slow = SELF_TEST_SDF.replace("(INTERCONNECT source/Q sync.first/M (400:450:500) (400:450:500))",
                                 "(INTERCONNECT source/Q sync.first/M (400:450:9500) (400:450:9500))")
    # 4 ns of routing: inside a link cycle, outside one eclk
    one_eclk = SELF_TEST_SDF.replace("(INTERCONNECT source/Q sync.first/M (400:450:500) (400:450:500))",
                                     "(INTERCONNECT source/Q sync.first/M (400:450:4000) (400:450:4000))")
    design = self_test_design()
    merged = SELF_TEST_SDF.replace(
        "(INTERCONNECT source/Q sync.first/M (400:450:500) (400:450:500))",
        "(INTERCONNECT source/Q merge/A (400:450:500) (400:450:500))\n"
        "        (INTERCONNECT other/Q merge/B (400:450:500) (400:450:500))\n"
        "        (INTERCONNECT \\$gbuf\\$clk_a/CLKO other/CLK (0:0:0) (0:0:0))\n"
        "        (INTERCONNECT merge/F sync.first/M (100:110:120) (100:110:120))")
    merged = merged.replace('''  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE sync.first)''', '''  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE other)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE merge)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE sync.first)''')
    cases = [
        ("crossing not listed", SELF_TEST_SDF, design, SELF_TEST_LIST.replace("rtl/ecp5/cx_sync.sv,", "rtl/other.sv,"),
         r"unlisted crossing clk_a -> clk_b into rtl/ecp5/cx_sync.sv:67"),
        ("crossing in another instance", SELF_TEST_SDF, design, SELF_TEST_LIST.replace("sync.,", "other.,"),
         r"unlisted crossing clk_a -> clk_b into rtl/ecp5/cx_sync.sv:67"),
        ("logic ahead of a synchronizer", merged, design, SELF_TEST_LIST,
         r"synchronizer input sync.first/M is fed through logic from 2 register"),
        ("phase-locked path past its window", slow, design, PHASE_LOCKED_LIST.format("10.000"),
         r"phase-locked crossing clk_a -> clk_b at sync.first/M takes 10\.695 ns, outside its 10\.000 ns window"),
        ("one-eclk path between one eclk and one link cycle", one_eclk, design, PHASE_LOCKED_LIST.format("3.333"),
         r"phase-locked crossing clk_a -> clk_b at sync.first/M takes 5\.195 ns, outside its 3\.333 ns window"),
        ("phase detector path past one eclk", one_eclk, design,
         PHASE_LOCKED_LIST.format("3.333").replace("phase-locked", "phase detector"),
         r"phase detector crossing clk_a -> clk_b at sync.first/M takes 5\.195 ns"),
        ("windowed row without endpoints", SELF_TEST_SDF, design,
         SELF_TEST_LIST + "clk_b,clk_a,*,rtl/other.sv,phase-locked,none,test,3.333,3.333\n",
         r"listed with a 3\.333 ns window but has no endpoint"),
        ("phase-locked row without a window", SELF_TEST_SDF, design, PHASE_LOCKED_LIST.format("-"),
         r"setup_window '-' is not a time"),
        ("synchronizer row with a window", SELF_TEST_SDF, design, SELF_TEST_LIST.replace(",-,-", ",3.333,-"),
         r"a synchronizer row takes no setup_window"),
        ("unknown kind", SELF_TEST_SDF, design, SELF_TEST_LIST.replace(",synchronizer,two", ",hope,two"),
         r"kind 'hope'"),
        ("empty list", SELF_TEST_SDF, design, SELF_TEST_LIST.splitlines()[0] + "\n", r"no crossings listed"),
        ("unreadable SDF", SELF_TEST_SDF.replace("(TIMESCALE 1ps)", "(TIMESCALE 1ns)"), design, SELF_TEST_LIST,
         r"only a 1 ps time scale"),
        ("clock net missing", SELF_TEST_SDF, design.replace('"CLK": [3]}}, "sync.second"', '"D": [3]}}, "sync.second"'),
         SELF_TEST_LIST, r"no clock net on sync.first/CLK"),
    ]
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        def verdict(sdf_text, design_text, list_text):
            paths = [Path(folder) / name for name in ("case.sdf", "case.json", "case.csv")]
            for path, text in zip(paths, (sdf_text, design_text, list_text)):
                path.write_text(text)
            try:
                return check(*(str(path) for path in paths))[0]
            except (OSError, ValueError, sdf_timing.SdfError) as error:
                return [str(error)]

        for title, sdf_text, list_text in [("synchronizer", SELF_TEST_SDF, SELF_TEST_LIST),
                                           ("one-eclk path in a link-cycle window", one_eclk,
                                            PHASE_LOCKED_LIST.format("6.667"))]:
            problems = verdict(sdf_text, design, list_text)
            if problems:
                failures.append(f"the clean {title} case should pass but gives {problems}")
        for title, sdf_text, design_text, list_text, pattern in cases:
            problems = verdict(sdf_text, design_text, list_text)
            for problem in problems:
                print(f"crossings: self-test: {title}: {problem}")
            if not any(re.search(pattern, problem) for problem in problems):
                failures.append(f"{title}: expected a finding matching /{pattern}/")
    for failure in failures:
        print(f"crossings: self-test FAIL: {failure}")
    if failures:
        return 1
    print(f"crossings: self-test PASS, clean cases pass, all {len(cases)} bad cases caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
