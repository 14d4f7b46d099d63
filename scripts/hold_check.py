#!/usr/bin/env python3
"""Worst hold slack of each clock in a routed nextpnr-ecp5 design, from its SDF."""

import argparse
import json
import os
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import crossings  # noqa: E402
import sdf_timing  # noqa: E402

TRELLIS_CELLS = Path("/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json")

# Launch clock, capture clock and data all take the fast corner of the SDF, and the hold time its largest
# figure. nextpnr gives every load of a global clock net the same zero delay, so the skew between two loads of
# one primary clock is an assumed allowance, subtracted from every slack. It is not a datasheet figure.
# A phase-locked crossing's launch and capture clocks also differ by the PLL output phase error.
ASSUMED = {name: crossings.ASSUMED[name] for name in ("primary clock skew", "PLL output phase error")}


def trellis_figures(path):
    """The fast-corner clock-to-output figures of every mode, and the largest hold time, of each cell type and
    pin in the Trellis speed 8 data, keyed by nextpnr's cell and pin names (the two halves of a slice share
    one name)."""
    with open(path) as source:
        cells = json.load(source)
    launch, hold = {}, {}
    sources = [("TRELLIS_FF", "SLOGICB"), ("TRELLIS_COMB", "SDPRAME")]
    sources += [("DP16KD", name) for name in cells if name.startswith("DP16KD:")]
    for cell, name in sources:
        if name not in cells:
            raise KeyError(f"{path}: no timing for {name}")
        for entry in cells[name]:
            if entry.get("type") == "IOPath" and entry["from_pin"] in sdf_timing.CLOCK_PINS:
                to_pin = re.sub(r"[01]$", "", entry["to_pin"]) if cell != "DP16KD" else entry["to_pin"]
                key = (cell, entry["from_pin"], to_pin)
                launch.setdefault(key, set()).add(min(entry["rising"][0], entry["falling"][0]))
            elif entry.get("type") == "SetupHold" and isinstance(entry.get("pin"), str):
                pin = entry["pin"]
                if cell == "TRELLIS_FF":
                    pin = re.sub(r"^(M|DI)[01]$", r"\1", pin)
                elif cell == "TRELLIS_COMB":
                    pin = re.sub(r"^WD[01]$", "WD", pin)
                key = (cell, pin, entry["clock"][1])
                hold[key] = max(hold.get(key, entry["hold"][2]), entry["hold"][2])
    return launch, hold


def clock_name(root, buffer):
    name = buffer or root
    return name[len("$gbuf$"):] if name.startswith("$gbuf$") else name


def analyse(design, launch_figures, hold_figures, net_names=None):
    """Per clock: worst slack in ps, its launch and capture pins, endpoints checked; the endpoints fed only from
    other clock roots, as (launch clock net, capture clock net, capture pin, launch pin, slack before the
    crossing's hold window) when the routed design is given; and figure sources. Clocks are named by the net at
    the capturing clock pin when the routed design is given."""
    roots_memo = {}
    sources = defaultdict(int)

    # Earliest data arrival at every pin, per clock source, with the launching pin
    arrival = defaultdict(dict)
    for clock_pin, arcs in design.launch.items():
        instance = sdf_timing.instance_of(clock_pin)
        cell = design.cell_type.get(instance)
        roots = sdf_timing.clock_roots(design, clock_pin, roots_memo)
        for output, minimum, _ in arcs:
            pin = output.rsplit("/", 1)[1]
            # The RAM's output register setting is not in the SDF, so the mode whose figure is nearest is taken
            figures = launch_figures.get((cell, clock_pin.rsplit("/", 1)[1], pin))
            figure = min(figures, key=lambda value: abs(value - minimum)) if figures else None
            if figure is not None:
                sources["clock-to-output from Trellis"] += 1
                if abs(figure - minimum) > 1:
                    sources["clock-to-output where the SDF differs from Trellis"] += 1
                minimum = figure
            else:
                sources["clock-to-output from the SDF"] += 1
            for root, (low, _, _) in roots.items():
                time = low + minimum
                if root not in arrival[output] or time < arrival[output][root][0]:
                    arrival[output][root] = (time, output, clock_pin)
    for pin in sdf_timing.topological_order(design):
        here = arrival.get(pin)
        if not here:
            continue
        for target, minimum, _, _ in design.edges.get(pin, []):
            there = arrival[target]
            for root, (time, start, launch_clock) in here.items():
                time += minimum
                if root not in there or time < there[root][0]:
                    there[root] = (time, start, launch_clock)

    skew = ASSUMED["primary clock skew"][0]
    phase_error = ASSUMED["PLL output phase error"][0]
    clocks = {}
    crossing = []
    for instance, data_pin, clock_pin, edge, hold in design.checks:
        data = arrival.get(f"{instance}/{data_pin}")
        if not data:
            continue
        cell = design.cell_type.get(instance)
        figure = hold_figures.get((cell, data_pin, clock_pin))
        if figure is not None:
            sources["hold from Trellis"] += 1
            hold = figure
        else:
            sources["hold from the SDF"] += 1
        roots = sdf_timing.clock_roots(design, f"{instance}/{clock_pin}", roots_memo)
        shared = [root for root in data if root in roots]
        if not shared:
            # The crossing's own hold window is added once its row is known
            latest = max(high for _, high, _ in roots.values())
            for root, (time, start, launch_clock) in data.items():
                names = net_names or {}
                crossing.append((names.get(launch_clock), names.get(f"{instance}/{clock_pin}"),
                                 f"{instance}/{data_pin}", start, time - (latest + hold) - skew - phase_error))
            continue
        for root in shared:
            capture, _, buffer = roots[root]
            time, start, _ = data[root]
            slack = time - (capture + hold) - skew
            name = (net_names or {}).get(f"{instance}/{clock_pin}") or clock_name(root, buffer)
            entry = clocks.setdefault(name, {"slack": None, "path": None, "endpoints": set()})
            entry["endpoints"].add((instance, data_pin))
            if entry["slack"] is None or slack < entry["slack"]:
                entry["slack"] = slack
                entry["path"] = (start, f"{instance}/{data_pin}")
    return clocks, crossing, sources


def judge_crossings(crossing, design_path, list_path):
    """Hold slack of each phase-locked crossing endpoint against its row's hold window, as rows of (list row,
    endpoints, worst slack, its launch and capture pins), with the count of endpoints left to the crossing check."""
    if not crossing:
        return [], 0
    if not design_path:
        raise sdf_timing.SdfError(f"{len(crossing)} endpoints are fed only from other clock roots, and without the "
                                  "routed design their phase-locked crossings cannot be judged")
    rows = crossings.read_list(list_path)
    _, cell_sources = sdf_timing.read_design(design_path)
    matched, unlisted = crossings.match(crossing, rows, cell_sources)
    results, left = [], len(unlisted)
    for index, row in enumerate(rows):
        endpoints = matched.get(index, [])
        if row["hold_window"] is None:
            left += len(endpoints)
            continue
        if not endpoints:
            results.append((row, 0, None, None))
            continue
        slack, start, capture = min((entry[4] + row["hold_window"], entry[3], entry[2]) for entry in endpoints)
        results.append((row, len(endpoints), slack, (start, capture)))
    return results, left


def run(sdf_path, trellis_path, design_path=None, list_path=crossings.LIST):
    design = sdf_timing.read_sdf(sdf_path)
    net_names = sdf_timing.read_design(design_path)[0] if design_path else None
    if not design.checks:
        raise sdf_timing.SdfError(f"{sdf_path}: no SETUPHOLD checks, the TIMINGCHECK sections are missing")
    if not design.launch:
        raise sdf_timing.SdfError(f"{sdf_path}: no clock-to-output arcs")
    launch, hold = trellis_figures(trellis_path)
    clocks, crossing, sources = analyse(design, launch, hold, net_names)
    if not clocks:
        raise sdf_timing.SdfError(f"{sdf_path}: no hold check shares a clock with its launching register")
    windows, left = judge_crossings(crossing, design_path, list_path)
    return clocks, windows, left, sources


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf", nargs="?", help="nextpnr --sdf output")
    parser.add_argument("design", nargs="?", help="nextpnr --write output of the same run, for clock net names")
    parser.add_argument("--list", default=str(crossings.LIST),
                        help="intended crossings with their windows (default constraints/crossings.csv)")
    parser.add_argument("--trellis", default=os.environ.get("TRELLIS_CELLS", str(TRELLIS_CELLS)),
                        help="Trellis speed 8 cells.json")
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args(arguments)
    if options.self_test:
        return self_test(options.trellis)
    if not options.sdf:
        parser.error("an SDF is needed unless --self-test is given")

    try:
        clocks, windows, left, sources = run(options.sdf, options.trellis, options.design, options.list)
    except (OSError, KeyError, ValueError, sdf_timing.SdfError) as error:
        print(f"hold_check: FAIL, {error}")
        return 1

    print("| Clock | Worst hold slack | Endpoints | Launch | Capture |")
    print("|---|---|---|---|---|")
    failing = []
    for name in sorted(clocks):
        entry = clocks[name]
        start, end = entry["path"]
        print(f"| {name} | {entry['slack'] / 1000:.3f} ns | {len(entry['endpoints'])} | {start} | {end} |")
        if entry["slack"] < 0:
            failing.append(name)
    if windows:
        print()
        print("| Crossing | Kind | Hold window | Worst hold slack | Endpoints | Launch | Capture |")
        print("|---|---|---|---|---|---|---|")
    for row, count, slack, path in windows:
        title = f"{row['source']} -> {row['destination']} ({row['location']})"
        if not count:
            print(f"| {title} | {row['kind']} | {row['hold_window'] / 1000:.3f} ns | none | 0 | | |")
            failing.append(f"{title}, listed with a hold window but not found")
            continue
        print(f"| {title} | {row['kind']} | {row['hold_window'] / 1000:.3f} ns | {slack / 1000:.3f} ns | {count} "
              f"| {path[0]} | {path[1]} |")
        if slack < 0:
            failing.append(title)
    print(f"hold_check: {left} endpoints fed only from other clocks, through synchronizers or unlisted, are left to "
          "the crossing check")
    for kind, count in sorted(sources.items()):
        print(f"hold_check: {kind}: {count}")
    for name, (value, source) in ASSUMED.items():
        print(f"hold_check: assumed {name} {value / 1000:.3f} ns ({source})")
    if failing:
        print(f"hold_check: FAIL, negative hold slack on {', '.join(failing)}")
        return 1
    print(f"hold_check: PASS, {len(clocks)} clocks and {len(windows)} phase-locked crossings, no negative hold slack")
    return 0


# Self-test: small SDFs written here, one clean and the others each with one fault
GOOD_SDF = """(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT clk\\$tr_io/O \\$gbuf\\$clk/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \\$gbuf\\$clk/CLKO first/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \\$gbuf\\$clk/CLKO second/CLK (0:0:0) (0:0:0))
        (INTERCONNECT first/Q logic/A (400:450:500) (400:450:500))
        (INTERCONNECT logic/F second/M (300:330:360) (300:330:360))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \\$gbuf\\$clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE logic)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE first)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE second)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
)
"""


def self_test(trellis_path):
    skewed = GOOD_SDF.replace("(INTERCONNECT \\$gbuf\\$clk/CLKO second/CLK (0:0:0) (0:0:0))",
                              "(INTERCONNECT \\$gbuf\\$clk/CLKO gate/A (900:950:1000) (900:950:1000))\n"
                              "        (INTERCONNECT gate/F second/CLK (200:220:240) (200:220:240))")
    skewed = skewed.replace('''  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE first)''', '''  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE gate)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE first)''')
    cases = [
        ("clock gated in fabric, short path", skewed, r"negative hold slack on clk"),
        ("unknown line", GOOD_SDF.replace("(DIVIDER /)", "(DIVIDER /)\n  (INCREMENT)"), r"cannot read: \(INCREMENT\)"),
        ("timing checks missing", GOOD_SDF.replace("(SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))",
                                                   ""), r"no SETUPHOLD checks"),
        ("file cut short", GOOD_SDF[:GOOD_SDF.index("  (CELL\n    (CELLTYPE \"TRELLIS_FF\")")],
         r"ends inside"),
        ("combinational loop", GOOD_SDF.replace("(INTERCONNECT logic/F second/M (300:330:360) (300:330:360))",
                                                "(INTERCONNECT logic/F second/M (300:330:360) (300:330:360))\n"
                                                "        (INTERCONNECT logic/F logic/A (300:330:360) (300:330:360))"),
         r"combinational loop"),
    ]
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        def verdict(text):
            path = Path(folder) / "case.sdf"
            path.write_text(text)
            try:
                clocks, _, _, _ = run(str(path), trellis_path)
            except (OSError, KeyError, ValueError, sdf_timing.SdfError) as error:
                return [str(error)], None
            problems = [f"negative hold slack on {name}" for name, entry in clocks.items() if entry["slack"] < 0]
            return problems, clocks

        problems, clocks = verdict(GOOD_SDF)
        if problems or not clocks:
            failures.append(f"the clean SDF should pass but gives {problems}")
        else:
            # Trellis clock-to-output, 400 + 153 + 300 of data, Trellis hold and the assumed skew
            launch, hold = trellis_figures(trellis_path)
            clock_to_output = min(launch[("TRELLIS_FF", "CLK", "Q")], key=lambda value: abs(value - 329))
            expected = (clock_to_output + 400 + 153 + 300 - hold[("TRELLIS_FF", "M", "CLK")]
                        - ASSUMED["primary clock skew"][0])
            slack = clocks["clk"]["slack"]
            if abs(slack - expected) > 0.5:
                failures.append(f"the clean SDF gives a slack of {slack} ps, expected {expected} ps")
        for title, text, pattern in cases:
            problems, _ = verdict(text)
            for problem in problems:
                print(f"hold_check: self-test: {title}: {problem}")
            if not any(re.search(pattern, problem) for problem in problems):
                failures.append(f"{title}: expected a finding matching /{pattern}/")

        # A phase-locked crossing from clk_a to clk_b with 100 ps of routing, launched on the capturing edge
        # itself (hold window 0) or one eclk ahead of it
        def crossing_verdict(list_text, with_design=True):
            paths = [Path(folder) / name for name in ("crossing.sdf", "crossing.json", "crossing.csv")]
            sdf_text = crossings.SELF_TEST_SDF.replace("source/Q sync.first/M (400:450:500) (400:450:500)",
                                                       "source/Q sync.first/M (100:150:200) (100:150:200)")
            for path, text in zip(paths, (sdf_text, crossings.self_test_design(), list_text)):
                path.write_text(text)
            try:
                _, windows, _, _ = run(str(paths[0]), trellis_path, str(paths[1]) if with_design else None,
                                       str(paths[2]))
            except (OSError, KeyError, ValueError, sdf_timing.SdfError) as error:
                return [str(error)]
            return [f"{row['location']}: {'not found' if slack is None else f'hold slack {slack:.0f} ps'}"
                    for row, _, slack, _ in windows if slack is None or slack < 0]

        window_list = crossings.SELF_TEST_LIST.replace("synchronizer,two flip-flops,test,-,-",
                                                       "phase-locked,two flip-flops,test,3.333,{}")
        problems = crossing_verdict(window_list.format("3.333"))
        if problems:
            failures.append(f"the crossing one eclk after its capture should pass but gives {problems}")
        crossing_cases = [
            ("crossing launched on its capturing edge", window_list.format("0.000"), True, r"test: hold slack -"),
            ("crossing listed but not found",
             window_list.format("3.333") + "clk_b,clk_a,*,rtl/other.sv,phase-locked,none,other,3.333,3.333\n", True,
             r"other: not found"),
            ("crossing without the routed design", window_list.format("3.333"), False,
             r"fed only from other clock roots"),
        ]
        for title, list_text, with_design, pattern in crossing_cases:
            problems = crossing_verdict(list_text, with_design)
            for problem in problems:
                print(f"hold_check: self-test: {title}: {problem}")
            if not any(re.search(pattern, problem) for problem in problems):
                failures.append(f"{title}: expected a finding matching /{pattern}/")
        cases += crossing_cases
    for failure in failures:
        print(f"hold_check: self-test FAIL: {failure}")
    if failures:
        return 1
    print(f"hold_check: self-test PASS, clean SDF at the expected slack, all {len(cases)} bad cases caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
