#!/usr/bin/env python3
"""Utilization of the whole design by unit, beside the estimates of the requirements."""

import argparse
import contextlib
import copy
import io
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Rows of the requirements' estimates table: name, count, LUTs each, block RAMs each, and the unit modules with the
# number of instances each must have. The memory arbiter holds the banks' write data, and the read buffer is the
# four schedulers' line store, so each is counted with the unit it serves.
UNITS = [
    ("Flit link RX and TX", 1, 4000, 6, [("cx_link", 1), ("cx_link_io", 1)]),
    ("Flit unpacker and packer", 1, 5000, 8, [("cx_unpacker", 1), ("cx_packer", 1)]),
    ("Directory bank", 8, 2500, 8, [("cx_dir_bank", 8), ("cx_memory_arbiter", 1)]),
    ("Request tracker and ordering checker", 1, 6000, 10, [("cx_tracker", 1)]),
    ("Response scheduler", 4, 1500, 3, [("cx_scheduler", 4), ("cx_scheduler_buffer", 1)]),
    ("SDRAM controller and bridge", 1, 2500, 8, [("cx_sdram", 1)]),
    ("Trace capture", 1, 3000, 32, [("cx_trace", 1)]),
    ("Host port", 1, 4000, 8, [("cx_host_port", 1)]),
    ("Registers, clocks and resets, cell wrappers", 1, 2500, 0,
     [("cx_core_registers", 1), ("cx_register_bridge_core", 1), ("cx_clocking", 1), (None, 1)]),
]
REST = "rest of cx_core and cx_top"

# Cell types of a synthesized netlist. The LUT positions follow the README's count: a carry cell takes two LUTs and
# a distributed-RAM cell six (four LUTs of RAM and the two of its write port).
COUNTED = {
    "LUT4": "lut4", "CCU2C": "ccu2c", "TRELLIS_DPR16X4": "dpr", "TRELLIS_FF": "ff",
    "DP16KD": "dp16kd", "PDPW16KD": "pdpw16kd", "PFUMX": "mux", "L6MUX21": "mux",
}
# I/O and clock cells are not counted, nor the scope markers that a kept module can hold, which map to nothing.
OTHER_CELLS = {
    "TRELLIS_IO", "DELAYF", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "ECLKSYNCB", "CLKDIVF", "EHXPLLL",
    "DCCA", "DCSC", "$scopeinfo",
}
COLUMNS = ["lut4", "ccu2c", "dpr", "ff", "dp16kd", "pdpw16kd"]

# Each unit module has one instance, so opt_hier can carry constants and unused outputs across its ports as the flat
# synthesis does. LUT mapping still stops at the ports, so the kept netlist may differ a little from the flat one.
# Block RAMs must match exactly, logic within the margin below.
MARGIN = {"lut4": 0.05, "ccu2c": 0.05, "dpr": 0.05, "ff": 0.05, "mux": 0.05, "dp16kd": 0.0, "pdpw16kd": 0.0}

STAT_HEADER = re.compile(r"^\d+\. Printing statistics\.$")
STAT_MODULE = re.compile(r"^=== (\S+) ===$")
STAT_COUNT = re.compile(r"^(\d+|-) (wires|wire bits|public wires|public wire bits|ports|port bits|memories|"
                        r"memory bits|processes|cells|submodules)$")
STAT_CELL = re.compile(r"^(\d+)   (\S+)$")


class UtilizationError(Exception):
    pass


def lut_positions(counts):
    return counts["lut4"] + 2 * counts["ccu2c"] + 6 * counts["dpr"]


def block_rams(counts):
    return counts["dp16kd"] + counts["pdpw16kd"]


def empty_counts():
    return {name: 0 for name in set(COUNTED.values())}


def add_cell(counts, cell_type, number, where, kept_types):
    if cell_type in COUNTED:
        counts[COUNTED[cell_type]] += number
    elif cell_type not in OTHER_CELLS and cell_type not in kept_types:
        raise UtilizationError(f"{where}: unknown cell type {cell_type} ({number})")


# Synthesis scripts

def flow_scripts(root, build):
    """The flow's synthesis script rewritten for our build folder, once flat and once with the units kept."""
    source = root / "flow" / "synth.tcl"
    text = source.read_text()
    lines = text.splitlines()

    def only_line(pattern):
        found = [index for index, line in enumerate(lines) if re.match(pattern, line)]
        if len(found) != 1:
            raise UtilizationError(f"{source}: expected one line matching /{pattern}/, found {len(found)}")
        return found[0]

    root_line = only_line(r"set root ")
    build_line = only_line(r"set build ")
    read_line = only_line(r"yosys read_slang ")
    synth_line = only_line(r"yosys synth_ecp5 ")
    stat_line = only_line(r"yosys tee -o \$build/synth_stat\.txt stat$")
    if not re.search(r" -json \S+", lines[synth_line]):
        raise UtilizationError(f"{source}: synth_ecp5 line has no -json output to drop")

    flat = list(lines)
    flat[root_line] = f"set root {{{root}}}"
    flat[build_line] = f"set build {{{build / 'flat'}}}"
    flat[synth_line] = re.sub(r" -json \S+", "", lines[synth_line])

    kept = list(flat)
    kept[build_line] = f"set build {{{build / 'kept'}}}"
    kept[read_line] = lines[read_line] + " --keep-hierarchy"
    patterns = " ".join(f"{{{module}$*}}" for _, _, _, _, members in UNITS for module, _ in members if module)
    kept[synth_line] = (f"yosys setattr -mod -set keep_hierarchy 1 {patterns}\n"
                        "yosys flatten\nyosys opt_clean\nyosys opt_hier\n" + flat[synth_line])
    kept[stat_line] = "yosys tee -q -o $build/unit_stat.json stat -json"
    return "\n".join(flat) + "\n", "\n".join(kept) + "\n"


def synthesize(root, build, with_flat):
    build.mkdir(parents=True, exist_ok=True)
    flat_script, kept_script = flow_scripts(root, build)
    runs = {}
    scripts = [("flat", flat_script), ("kept", kept_script)] if with_flat else [("kept", kept_script)]
    for name, script in scripts:
        (build / name).mkdir(exist_ok=True)
        path = build / f"{name}.tcl"
        path.write_text(script)
        log = build / f"{name}.log"
        print(f"unit_utilization: yosys -c {path} (log {log})", flush=True)
        runs[name] = (subprocess.Popen(["yosys", "-q", "-l", str(log), "-c", str(path)],
                                       stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT), log)
    for name, (process, log) in runs.items():
        if process.wait() != 0:
            raise UtilizationError(f"{name} synthesis failed with exit {process.returncode}, see {log}")
    return build / "flat" / "synth_stat.txt", build / "kept" / "unit_stat.json"


# Reports

def parse_flat_stat(text, where):
    """Totals of the flat netlist from the text of yosys stat; every line must be understood."""
    counts = empty_counts()
    modules = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line in ("|", "+----------Local Count, excluding submodules.") or STAT_HEADER.match(line):
            continue
        module = STAT_MODULE.match(line)
        if module:
            modules.append(module.group(1))
            continue
        if STAT_COUNT.match(line):
            continue
        cell = STAT_CELL.match(line)
        if cell:
            add_cell(counts, cell.group(2), int(cell.group(1)), f"{where}:{number}", set())
            continue
        raise UtilizationError(f"{where}:{number}: unparsed line: {raw!r}")
    if modules != ["cx_top"]:
        raise UtilizationError(f"{where}: expected the flat cx_top alone, found modules {modules}")
    return counts


def module_type(name):
    return name.lstrip("\\").split("$", 1)[0]


def parse_kept_stat(report, where):
    """Counts of every kept unit instance and of the rest, from yosys stat -json."""
    modules = report.get("modules")
    if not isinstance(modules, dict):
        raise UtilizationError(f"{where}: no modules in the report")
    names = {name.lstrip("\\"): body for name, body in modules.items()}
    kept_types = set(names)
    instances = {}
    for name, body in names.items():
        cells = body.get("num_cells_by_type")
        if not isinstance(cells, dict):
            raise UtilizationError(f"{where}: module {name} has no cell counts")
        counts = empty_counts()
        for cell_type, number in cells.items():
            if not isinstance(number, int):
                raise UtilizationError(f"{where}: module {name}: count of {cell_type} is {number!r}")
            add_cell(counts, cell_type, number, f"{where}: {name}", kept_types)
        instances[name] = counts

    top = [name for name in names if module_type(name) == "cx_top"]
    if len(top) != 1:
        raise UtilizationError(f"{where}: expected one cx_top module, found {top}")
    top_cells = names[top[0]]["num_cells_by_type"]
    rows = []
    claimed = {top[0]}
    for title, count, luts, rams, members in UNITS:
        row = []
        for module, expected in members:
            if module is None:
                row.append((REST, instances[top[0]]))
                continue
            found = sorted(name for name in names if module_type(name) == module)
            if len(found) != expected:
                raise UtilizationError(f"{where}: {title}: expected {expected} instance(s) of {module}, "
                                       f"found {len(found)} {found}")
            for name in found:
                if top_cells.get(name, top_cells.get("\\" + name)) != 1:
                    raise UtilizationError(f"{where}: {name} is not instantiated once in cx_top")
                row.append((name.split("$", 1)[1] if "$" in name else name, instances[name]))
                claimed.add(name)
        rows.append((title, count, luts, rams, row))
    unclaimed = sorted(set(names) - claimed)
    if unclaimed:
        raise UtilizationError(f"{where}: modules outside every unit: {unclaimed}")
    return rows


def total(rows):
    counts = empty_counts()
    for _, _, _, _, members in rows:
        for _, member in members:
            for key in counts:
                counts[key] += member[key]
    return counts


def compare(kept, flat):
    problems = []
    for key in MARGIN:
        allowed = MARGIN[key] * flat[key]
        if abs(kept[key] - flat[key]) > allowed:
            problems.append(f"{key}: kept hierarchy {kept[key]}, flat {flat[key]}, margin {MARGIN[key]:.0%}")
    return problems


def table(rows, flat):
    header = ("| Unit | Count | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | PDPW16KD | LUT positions | LUT estimate "
              "| Block RAMs | Block RAM estimate |")
    out = [header, "|" + "---|" * (header.count("|") - 1)]
    grand_luts = grand_rams = 0
    for title, count, luts, rams, members in rows:
        sums = empty_counts()
        for _, member in members:
            for key in sums:
                sums[key] += member[key]
        grand_luts += count * luts
        grand_rams += count * rams
        out.append(f"| **{title}** | {count} | " + " | ".join(f"{sums[key]:,}" for key in COLUMNS) +
                   f" | **{lut_positions(sums):,}** | {count * luts:,} | **{block_rams(sums)}** | {count * rams} |")
        if len(members) > 1:
            for name, member in members:
                out.append(f"| {name} | | " + " | ".join(f"{member[key]:,}" for key in COLUMNS) +
                           f" | {lut_positions(member):,} | | {block_rams(member)} | |")
    kept = total(rows)
    out.append("| Total, units kept | | " + " | ".join(f"{kept[key]:,}" for key in COLUMNS) +
               f" | {lut_positions(kept):,} | {grand_luts:,} | {block_rams(kept)} | {grand_rams} |")
    if flat is not None:
        out.append("| Total, flat synthesis | | " + " | ".join(f"{flat[key]:,}" for key in COLUMNS) +
                   f" | {lut_positions(flat):,} | {grand_luts:,} | {block_rams(flat)} | {grand_rams} |")
    return "\n".join(out)


def report(kept_path, flat_path):
    rows = parse_kept_stat(json.loads(Path(kept_path).read_text()), str(kept_path))
    flat = parse_flat_stat(Path(flat_path).read_text(), str(flat_path)) if flat_path else None
    print(table(rows, flat))
    if total(rows)["mux"] or (flat and flat["mux"]):
        print(f"unit_utilization: wide multiplexers (PFUMX and L6MUX21), not in the table: {total(rows)['mux']} kept, "
              f"{flat['mux'] if flat else 'no'} flat")
    if flat is None:
        print("unit_utilization: FAIL, no flat synthesis to compare with")
        return 1
    problems = compare(total(rows), flat)
    for problem in problems:
        print(f"unit_utilization: FAIL, totals differ beyond the margin, {problem}")
    if problems:
        return 1
    print("unit_utilization: PASS, every unit found and the kept totals within the margin of the flat synthesis")
    return 0


# Self-test

def sample_reports():
    """A consistent kept report and flat statistics that the checks must accept."""
    modules = {}
    top_cells = {"LUT4": 100, "TRELLIS_FF": 50, "TRELLIS_IO": 10}
    flat = empty_counts()
    flat["lut4"], flat["ff"] = 100, 50
    for _, _, _, _, members in UNITS:
        for module, expected in members:
            if module is None:
                continue
            for index in range(expected):
                name = f"{module}$cx_top.core.unit{index}"
                modules["\\" + name] = {"num_cells_by_type": {"LUT4": 1000, "CCU2C": 10, "TRELLIS_FF": 800,
                                                              "DP16KD": 2}}
                top_cells[name] = 1
                flat["lut4"] += 1000
                flat["ccu2c"] += 10
                flat["ff"] += 800
                flat["dp16kd"] += 2
    modules["\\cx_top"] = {"num_cells_by_type": top_cells}
    lines = ["6. Printing statistics.", "", "=== cx_top ===", "",
             "        +----------Local Count, excluding submodules.", "        | ", "    41766 wires",
             f"   {sum(flat.values()) + 10} cells"]
    for cell_type, key in (("CCU2C", "ccu2c"), ("DP16KD", "dp16kd"), ("LUT4", "lut4"), ("TRELLIS_FF", "ff")):
        lines.append(f"   {flat[key]:>6}   {cell_type}")
    lines.append(f"   {10:>6}   TRELLIS_IO")
    return {"modules": modules}, "\n".join(lines) + "\n"


def self_test():
    good_kept, good_flat = sample_reports()
    cases = []

    missing_bank = copy.deepcopy(good_kept)
    del missing_bank["modules"]["\\cx_dir_bank$cx_top.core.unit3"]
    del missing_bank["modules"]["\\cx_top"]["num_cells_by_type"]["cx_dir_bank$cx_top.core.unit3"]
    cases.append(("a directory bank missing", missing_bank, good_flat, r"expected 8 instance\(s\) of cx_dir_bank"))

    unknown_cell = copy.deepcopy(good_kept)
    unknown_cell["modules"]["\\cx_tracker$cx_top.core.unit0"]["num_cells_by_type"]["MULT18X18D"] = 1
    cases.append(("an unknown cell type", unknown_cell, good_flat, r"unknown cell type MULT18X18D"))

    stray = copy.deepcopy(good_kept)
    stray["modules"]["\\cx_stray$cx_top.core.stray"] = {"num_cells_by_type": {"LUT4": 1}}
    cases.append(("a module outside every unit", stray, good_flat, r"modules outside every unit"))

    cases.append(("an unparsed statistics line", good_kept, good_flat.replace("41766 wires", "41766 wirez"),
                  r"unparsed line"))
    cases.append(("one block RAM more in the flat netlist", good_kept,
                  re.sub(r"(\d+)(   DP16KD)", lambda m: f"{int(m.group(1)) + 1}{m.group(2)}", good_flat),
                  r"totals differ.*dp16kd"))
    cases.append(("a tenth more LUT4s in the flat netlist", good_kept,
                  re.sub(r"(\d+)(   LUT4)", lambda m: f"{int(m.group(1)) * 11 // 10}{m.group(2)}", good_flat),
                  r"totals differ.*lut4"))

    failures = []
    with tempfile.TemporaryDirectory() as folder:
        def run(kept, flat):
            kept_path, flat_path = Path(folder) / "kept.json", Path(folder) / "flat.txt"
            kept_path.write_text(json.dumps(kept))
            flat_path.write_text(flat)
            try:
                buffer = io.StringIO()
                with contextlib.redirect_stdout(buffer):
                    status = report(kept_path, flat_path)
                output = buffer.getvalue()
            except UtilizationError as error:
                status, output = 1, f"unit_utilization: FAIL, {error}"
            return status, output

        status, output = run(good_kept, good_flat)
        if status != 0:
            failures.append(f"the good case fails: {output.strip().splitlines()[-1]}")
        for name, kept, flat, expected in cases:
            status, output = run(kept, flat)
            if status == 0 or not re.search(expected, output):
                failures.append(f"{name} is not caught (exit {status}), expected /{expected}/")
            else:
                print(f"unit_utilization: self-test: {name} caught: {output.strip().splitlines()[-1]}")
    # The flow's script must still have every line that we rewrite.
    flow = (ROOT / "flow" / "synth.tcl").read_text()
    with tempfile.TemporaryDirectory() as folder:
        copy_root = Path(folder)
        (copy_root / "flow").mkdir()
        try:
            (copy_root / "flow" / "synth.tcl").write_text(flow)
            flow_scripts(copy_root, copy_root / "build")
        except UtilizationError as error:
            failures.append(f"the flow's own synth.tcl is refused: {error}")
        (copy_root / "flow" / "synth.tcl").write_text(re.sub(r"(?m)^yosys synth_ecp5 .*$", "", flow))
        try:
            flow_scripts(copy_root, copy_root / "build")
            failures.append("a synth.tcl without its synth_ecp5 line is not caught")
        except UtilizationError as error:
            print(f"unit_utilization: self-test: a synth.tcl without synth_ecp5 caught: {error}")
    cases.append(("a synth.tcl without synth_ecp5", None, None, None))

    for failure in failures:
        print(f"unit_utilization: self-test FAIL: {failure}")
    if failures:
        return 1
    print(f"unit_utilization: self-test PASS, good case clean, all {len(cases)} bad cases caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=ROOT, help="tree to synthesize (default: this checkout)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "utilization")
    parser.add_argument("--kept-stat", type=Path, help="report from an earlier run instead of synthesizing")
    parser.add_argument("--flat-stat", type=Path, help="flat statistics from an earlier run")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        if args.self_test:
            return self_test()
        if args.kept_stat:
            return report(args.kept_stat, args.flat_stat)
        flat_path, kept_path = synthesize(args.root.resolve(), args.build.resolve(), args.flat_stat is None)
        return report(kept_path, args.flat_stat or flat_path)
    except (UtilizationError, OSError, ValueError, KeyError) as error:
        print(f"unit_utilization: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
