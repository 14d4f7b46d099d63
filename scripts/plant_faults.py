#!/usr/bin/env python3
"""Draw planted faults into the committed table, and plant and check each one in its own copy of the tree."""

import argparse
import csv
import io
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "cases" / "planted_faults.csv"
WORK = ROOT / "build" / "faults"
COLUMNS = ["id", "target", "line", "original", "operator", "replacement", "check", "status"]
IODB = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")) / "ECP5" / "LFE5U-85F" / "iodb.json"

# Checks: command run at the top of the copy, the tools it needs, and its time limit in seconds
COCOTB = ["python3", "verilator", "cocotb"]
CHECKS = {
    "make -C tb/core/scheduler test": (["make", "verilator"], 600),
    "mkdir -p build/bank && make -C tb/core/bank test": (["make", "verilator"], 300),
    "mkdir -p build/bank && make -C tb/core/bank arbiter": (["make", "verilator"], 300),
    "python3 tb/core/pack/run.py": (COCOTB, 600),
    "python3 tb/core/unpack/run.py": (COCOTB, 600),
    "python3 tb/core/tracker/run.py": (COCOTB, 600),
    "python3 tb/core/registers/run.py": (COCOTB, 300),
    "python3 tb/core/trace/run.py": (COCOTB, 300),
    "python3 tb/host/run.py": (COCOTB, 360),
    "sh tb/link/run.sh": (["verilator"], 300),
    "make -C tb/sdram secded": (["make", "verilator"], 300),
    "make -C tb/sdram map": (["make", "verilator"], 300),
    "make -C tb/sdram fifo": (["make", "verilator"], 300),
    "make -C tb/sdram unit": (["make", "verilator"], 900),
    "make check-pins": (["make", "python3"], 120),
    "python3 scripts/check_flow.py": (["python3"], 60),
}

# The draw picks a target, then a line uniformly among its lines where an operator applies, then the operator, then
# one of its replacements. Each target comes with the fastest check that exercises it. The core top level, the
# clocking and I/O wrappers and the cells are left out, because only the top-level testbench or the four-minute
# primitive run reaches them.
DESIGN_TARGETS = {
    "rtl/core/cx_scheduler.sv": "make -C tb/core/scheduler test",
    "rtl/core/cx_scheduler_list.sv": "make -C tb/core/scheduler test",
    "rtl/core/cx_scheduler_buffer.sv": "make -C tb/core/scheduler test",
    "rtl/core/cx_dir_bank.sv": "mkdir -p build/bank && make -C tb/core/bank test",
    "rtl/core/cx_dir_fifo.sv": "mkdir -p build/bank && make -C tb/core/bank test",
    "rtl/core/cx_memory_arbiter.sv": "mkdir -p build/bank && make -C tb/core/bank arbiter",
    "rtl/core/cx_packer.sv": "python3 tb/core/pack/run.py",
    "rtl/core/cx_unpacker.sv": "python3 tb/core/unpack/run.py",
    "rtl/core/cx_tracker.sv": "python3 tb/core/tracker/run.py",
    "rtl/core/cx_core_registers.sv": "python3 tb/core/registers/run.py",
    "rtl/core/cx_trace.sv": "python3 tb/core/trace/run.py",
    "rtl/core/cx_secded36.sv": "make -C tb/sdram secded",
    "rtl/core/cx_secded72.sv": "make -C tb/sdram secded",
    "rtl/sdram/cx_sdram_map.sv": "make -C tb/sdram map",
    "rtl/sdram/cx_sdram_fifo.sv": "make -C tb/sdram fifo",
    "rtl/sdram/cx_sdram_ctrl.sv": "make -C tb/sdram unit",
    "rtl/sdram/cx_sdram_bridge.sv": "make -C tb/sdram unit",
    "rtl/sdram/cx_sdram.sv": "make -C tb/sdram unit",
    **{f"rtl/link/{name}.sv": "sh tb/link/run.sh" for name in (
        "cx_link_pkg", "cx_link_crc_data", "cx_link_beat", "cx_link_delay_line", "cx_link_rx_lane", "cx_link_rx", "cx_link_rx_core",
        "cx_link_control", "cx_link_tx_core", "cx_link_tx", "cx_link")},
    **{f"rtl/host/{name}.sv": "python3 tb/host/run.py" for name in (
        "cx_host_crc32", "cx_host_mac_rx", "cx_host_parser", "cx_host_registers", "cx_host_transport",
        "cx_host_mac_tx", "cx_host_trace_stream", "cx_host_port", "cx_register_bridge_core")},
}

SETTINGS_TARGETS = {
    "constraints/cx_top.lpf": "make check-pins",
    "flow/pnr.sh": "python3 scripts/check_flow.py",
    "flow/pack.sh": "python3 scripts/check_flow.py",
    "flow/synth.tcl": "python3 scripts/check_flow.py",
}
TARGETS = {**DESIGN_TARGETS, **SETTINGS_TARGETS}


# Operators
#
# SystemVerilog
#   equal_to_not_equal      a == b    ->  a != b
#   not_equal_to_equal      a != b    ->  a == b
#   and_to_or               &&        ->  ||
#   or_to_and               ||        ->  &&
#   less_to_less_equal      < or >    ->  <= or >=
#   less_equal_to_less      <= or >=  ->  < or >      (comparisons only, never a nonblocking assignment)
#   increment_by_two        + 1, + 1'b1, + N'd1  ->  + 2, + 2'd2, + N'd2
#   flip_constant_bit       = 1'b0; or <= 1'b1;  ->  the other value
#   invert_if               if (c)    ->  if (!(c))
# LPF
#   move_pin                LOCATE site -> another unused pin of the same bank (an A or C pin for a pair)
#   change_io_type          IO_TYPE=LVDS -> LVCMOS25, IO_TYPE=LVCMOS33 -> LVCMOS25
#   change_frequency        FREQUENCY value -> four fifths of it
# Flow settings
#   change_device           --85k -> --45k, --um-85k or --um5g-85k
#   change_package          --package CABGA554 -> CABGA381, CABGA756 or CSFBGA285
#   change_speed            --speed 8 -> 6 or 7
#   drop_synthesis_option   one option of synth_ecp5 other than -top and -json removed

SIMULATION_ONLY = re.compile(r"\bassert\b|\bassume\b|\bcover\b|\$(?:error|fatal|warning|info|display|write)\b")


def splice(line, start, end, text):
    return line[:start] + text + line[end:]


def paren_depths(code):
    """Parenthesis and bracket depth before each character."""
    depths, depth = [], 0
    for char in code:
        depths.append(depth)
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
    return depths


def simple_swap(pattern, new):
    def operator(line, code, context):
        return [splice(line, m.start(), m.end(), new) for m in re.finditer(pattern, code)]
    return operator


def less_to_less_equal(line, code, context):
    variants = []
    for match in re.finditer(r"(?<![<>=!-])([<>])(?![<>=])", code):
        if match.group(1) == ">" and code[:match.start()].rstrip().endswith("-"):
            continue
        variants.append(splice(line, match.start(), match.end(), match.group(1) + "="))
    return variants


def less_equal_to_less(line, code, context):
    depths = paren_depths(code)
    variants = []
    for match in re.finditer(r"(?<![<>=!])([<>])=(?!=)", code):
        if match.group(1) == "<":
            earlier = code[:match.start()]
            assigned = re.search(r"(?<![<>=!])(?:<=|=)(?!=)", earlier) is not None
            if depths[match.start()] == 0 and not assigned:
                continue
        variants.append(splice(line, match.start(), match.end(), match.group(1)))
    return variants


def increment_by_two(line, code, context):
    variants = []
    for match in re.finditer(r"\+\s*(?:(\d+)'([dDbBhH])0*1|1)(?![\d'.\w])", code):
        width = match.group(1)
        if width is None:
            new = "2"
        elif int(width) < 2:
            new = "2'd2"
        else:
            new = f"{width}'d2"
        number_start = match.start() + len(re.match(r"\+\s*", match.group(0)).group(0))
        variants.append(splice(line, number_start, match.end(), new))
    return variants


def flip_constant_bit(line, code, context):
    variants = []
    for match in re.finditer(r"(?<![<>=!])(?:<=|=)\s*1'b([01])\s*;", code):
        bit = match.start(1)
        variants.append(splice(line, bit, bit + 1, "1" if match.group(1) == "0" else "0"))
    return variants


def invert_if(line, code, context):
    variants = []
    for match in re.finditer(r"\bif\s*\(", code):
        open_at = match.end() - 1
        depth = 0
        for index in range(open_at, len(code)):
            if code[index] == "(":
                depth += 1
            elif code[index] == ")":
                depth -= 1
                if depth == 0:
                    condition = line[open_at + 1:index]
                    variants.append(splice(line, open_at + 1, index, f"!({condition})"))
                    break
    return variants


SV_OPERATORS = {
    "equal_to_not_equal": simple_swap(r"(?<![=!<>])==(?!=)", "!="),
    "not_equal_to_equal": simple_swap(r"(?<![!=])!=(?!=)", "=="),
    "and_to_or": simple_swap(r"(?<!&)&&(?!&)", "||"),
    "or_to_and": simple_swap(r"(?<!\|)\|\|(?!\|)", "&&"),
    "less_to_less_equal": less_to_less_equal,
    "less_equal_to_less": less_equal_to_less,
    "increment_by_two": increment_by_two,
    "flip_constant_bit": flip_constant_bit,
    "invert_if": invert_if,
}


def move_pin(line, code, context):
    match = re.search(r'^(\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+")([^"]+)(")', line)
    if not match:
        return []
    port, pin = match.group(2), match.group(3)
    pins = context["pins"]
    if pin not in pins:
        return []
    differential = context["io_types"].get(port) == "LVDS"
    variants = []
    for other, info in sorted(pins.items()):
        if other == pin or info["bank"] != pins[pin]["bank"] or other in context["used"]:
            continue
        if differential:
            if info["pio"] != pins[pin]["pio"] or info["complement"] is None or info["complement"] in context["used"]:
                continue
        variants.append(splice(line, match.start(3), match.end(3), other))
    return variants


LPF_OPERATORS = {
    "move_pin": move_pin,
    "change_io_type": lambda line, code, context: [
        splice(line, m.start(1), m.end(1), "LVCMOS25") for m in re.finditer(r"\bIO_TYPE=(LVDS|LVCMOS33)\b", code)],
    "change_frequency": lambda line, code, context: [
        splice(line, m.start(1), m.end(1), f"{float(m.group(1)) * 0.8:g}")
        for m in re.finditer(r"^\s*FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+([\d.]+)\s", code)],
}

SYNTHESIS_FLAGS = ["-iopad", "-nowidelut", "-abc9", "-abc2", "-dff", "-retime", "-noflatten", "-nodsp", "-nobram",
                   "-nolutram", "-noccu2", "-nodffe", "-no-rw-check", "-asyncprld", "-widelut"]


def drop_synthesis_option(line, code, context):
    if not re.search(r"\bsynth_ecp5\b", code):
        return []
    return [splice(line, m.start(), m.end(), "") for flag in SYNTHESIS_FLAGS
            for m in re.finditer(rf" {re.escape(flag)}(?=\s|$)", code)]


FLOW_OPERATORS = {
    "change_device": lambda line, code, context: [
        splice(line, m.start(), m.end(), new) for m in re.finditer(r"(?<=\s)--85k(?=\s|$)", code)
        for new in ("--45k", "--um-85k", "--um5g-85k")],
    "change_package": lambda line, code, context: [
        splice(line, m.start(1), m.end(1), new) for m in re.finditer(r"--package\s+(CABGA554)\b", code)
        for new in ("CABGA381", "CABGA756", "CSFBGA285")],
    "change_speed": lambda line, code, context: [
        splice(line, m.start(1), m.end(1), new) for m in re.finditer(r"--speed\s+(8)\b", code) for new in ("6", "7")],
    "drop_synthesis_option": drop_synthesis_option,
}


# Lines where operators may apply

def sv_lines(text):
    """(number, line, code) of each SystemVerilog line that may be drawn; code has comments and strings blanked.

    A line that guards an $error or $fatal on the next line checks parameters, so it is left out with the message."""
    result = []
    in_block = False
    conditions = []
    previous = 0
    for number, line in enumerate(text.splitlines(), start=1):
        code = []
        index = 0
        in_string = False
        while index < len(line):
            pair = line[index:index + 2]
            char = line[index]
            if in_block:
                if pair == "*/":
                    in_block = False
                    code.append("  ")
                    index += 2
                    continue
                code.append(" ")
            elif in_string:
                if char == "\\":
                    code.append("  ")
                    index += 2
                    continue
                if char == '"':
                    in_string = False
                code.append(" ")
            elif pair == "//":
                code.append(" " * (len(line) - index))
                break
            elif pair == "/*":
                in_block = True
                code.append("  ")
                index += 2
                continue
            elif char == '"':
                in_string = True
                code.append(" ")
            else:
                code.append(char)
            index += 1
        code = "".join(code)[:len(line)]
        directive = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)", code)
        if directive:
            kind, name = directive.groups()
            if kind in ("ifdef", "ifndef"):
                conditions.append("simulation" if (kind == "ifndef" and name == "SYNTHESIS") else
                                  "synthesis" if name == "SYNTHESIS" else "other")
            elif kind in ("else", "elsif") and conditions:
                conditions[-1] = {"simulation": "synthesis", "synthesis": "simulation"}.get(conditions[-1], "other")
            elif kind == "endif" and conditions:
                conditions.pop()
            continue
        if not code.strip() or "simulation" in conditions or SIMULATION_ONLY.search(code):
            if re.search(r"\$(?:error|fatal)\b", code) and result and result[-1][0] == previous:
                result.pop()
            previous = number if code.strip() else previous
            continue
        result.append((number, line, code))
        previous = number
    return result


def hash_comment_lines(text, markers=("#",)):
    result = []
    for number, line in enumerate(text.splitlines(), start=1):
        stripped = line.strip()
        if not stripped or stripped.startswith(markers):
            continue
        code = line
        for marker in markers:
            if marker in code:
                code = code[:code.index(marker)] + " " * (len(code) - code.index(marker))
        result.append((number, line, code))
    return result


def load_pins():
    iodb = json.loads(IODB.read_text())
    sites = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins, by_site = {}, {}
    for pin, location in iodb["packages"]["CABGA554"].items():
        key = (location["row"], location["col"], location["pio"])
        pins[pin] = {"pio": location["pio"], "bank": sites.get(key, {}).get("bank"), "key": key}
        by_site[key] = pin
    for info in pins.values():
        row, column, pio = info["key"]
        mate = {"A": "B", "C": "D"}.get(pio)
        info["complement"] = by_site.get((row, column, mate)) if mate else None
    return pins


def lpf_context(text):
    pins = load_pins()
    used = set()
    io_types = {}
    for match in re.finditer(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', text):
        used.add(match.group(2))
    for match in re.finditer(r'IOBUF\s+PORT\s+"([^"]+)"[^;]*\bIO_TYPE=(\w+)', text):
        io_types[match.group(1)] = match.group(2)
    for match in re.finditer(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', text):
        if io_types.get(match.group(1)) == "LVDS" and match.group(2) in pins:
            complement = pins[match.group(2)]["complement"]
            if complement:
                used.add(complement)
    return {"pins": pins, "used": used, "io_types": io_types}


def sites(target, text):
    """{line number: (line, {operator: [replacement lines]})} for every line of the target where an operator applies."""
    if target.endswith(".sv"):
        lines, operators, context = sv_lines(text), SV_OPERATORS, {}
    elif target.endswith(".lpf"):
        lines, operators, context = hash_comment_lines(text, ("#", "//")), LPF_OPERATORS, lpf_context(text)
    else:
        lines, operators, context = hash_comment_lines(text), FLOW_OPERATORS, {}
    found = {}
    for number, line, code in lines:
        applicable = {}
        for name, operator in operators.items():
            variants = [variant for variant in operator(line, code, context) if variant != line]
            if variants:
                applicable[name] = variants
        if applicable:
            found[number] = (line, applicable)
    return found


# Table

def read_table(path):
    if not path.exists():
        return []
    text = path.read_text()
    body = "\n".join(line for line in text.splitlines() if not line.startswith("#"))
    rows = list(csv.DictReader(io.StringIO(body)))
    for row in rows:
        if list(row.keys()) != COLUMNS or None in row.values():
            raise SystemExit(f"plant_faults: {path}: row {row.get('id')} does not have the columns {','.join(COLUMNS)}")
    return rows


def draw(arguments):
    if arguments.count < 1 or not 0 <= arguments.settings <= arguments.count:
        raise SystemExit("plant_faults: need --count of at least one and --settings from 0 to --count")
    table = arguments.table
    rows = read_table(table)
    taken = {(row["target"], int(row["line"])) for row in rows}
    numbers = [int(row["id"][1:]) for row in rows if re.fullmatch(r"F\d+", row["id"])]
    next_number = max(numbers, default=0) + 1
    rng = random.Random(arguments.seed)

    new_rows = []
    for index in range(arguments.count):
        group = SETTINGS_TARGETS if index < arguments.settings else DESIGN_TARGETS
        candidates = sorted(group)
        while True:
            if not candidates:
                raise SystemExit("plant_faults: no line left to draw in the target list")
            target = rng.choice(candidates)
            found = sites(target, (ROOT / target).read_text())
            numbers_left = sorted(number for number in found if (target, number) not in taken)
            if numbers_left:
                break
            candidates.remove(target)
        number = rng.choice(numbers_left)
        line, applicable = found[number]
        operator = rng.choice(sorted(applicable))
        replacement = rng.choice(applicable[operator])
        taken.add((target, number))
        new_rows.append({"id": f"F{next_number:02d}", "target": target, "line": str(number), "original": line,
                         "operator": operator, "replacement": replacement, "check": TARGETS[target],
                         "status": "open"})
        next_number += 1

    command = f"draw --seed {arguments.seed} --count {arguments.count} --settings {arguments.settings}"
    out = io.StringIO()
    if not table.exists():
        out.write(f"# Generated by scripts/plant_faults.py {command}; later draws append rows, and a status is "
                  "changed by hand only after a run has shown it\n")
        csv.writer(out, lineterminator="\n", quoting=csv.QUOTE_ALL).writerow(COLUMNS)
    else:
        out.write(f"# scripts/plant_faults.py {command}\n")
    writer = csv.DictWriter(out, fieldnames=COLUMNS, lineterminator="\n", quoting=csv.QUOTE_ALL)
    for row in new_rows:
        writer.writerow(row)
    if table.exists() and not table.read_text().endswith("\n"):
        out.seek(0)
        out = io.StringIO("\n" + out.read())
    with table.open("a") as handle:
        handle.write(out.getvalue())
    for row in new_rows:
        print(f"{row['id']} {row['target']}:{row['line']} {row['operator']}")
        print(f"    - {row['original'].strip()}")
        print(f"    + {row['replacement'].strip()}")
    return 0


# Run

def tracked_files():
    """Files of the checkout that git tracks or would add, so a new check is planted before it is committed."""
    listing = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"], cwd=ROOT,
                             capture_output=True, check=False)
    if listing.returncode != 0:
        raise SystemExit(f"plant_faults: git ls-files failed: {listing.stderr.decode().strip()}")
    return [name for name in listing.stdout.decode().split("\0") if name]


def copy_tree(files, folder):
    if folder.exists():
        shutil.rmtree(folder)
    for name in files:
        source = ROOT / name
        if not source.is_file():
            continue
        destination = folder / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, destination)
    (folder / "build").mkdir()


def plant(row, folder):
    """Apply the row to its copy; return (None or the reason it cannot be applied, a note)."""
    path = folder / row["target"]
    if not path.is_file():
        return f"{row['target']} is not in the tree", None
    lines = path.read_text().split("\n")
    number = int(row["line"])
    note = None
    if not (1 <= number <= len(lines) and lines[number - 1] == row["original"]):
        # An edit above the line moves it without removing it, so a line that still occurs exactly once is followed
        matches = [index + 1 for index, line in enumerate(lines) if line == row["original"]]
        if len(matches) != 1:
            where = "nowhere else" if not matches else f"{len(matches)} times"
            return f"line {number} of {row['target']} no longer reads as recorded, and the text occurs {where}", None
        number = matches[0]
        note = f"line moved from {row['line']} to {number}"
    lines[number - 1] = row["replacement"]
    path.write_text("\n".join(lines))
    return None, note


def missing_tools(tools):
    missing = [tool for tool in tools if tool != "cocotb" and shutil.which(tool) is None]
    if "cocotb" in tools and "python3" not in missing:
        probe = subprocess.run(["python3", "-c", "import cocotb_tools.runner"], capture_output=True)
        if probe.returncode != 0:
            missing.append("cocotb")
    return missing


BUILD_FAILURE = re.compile(r"%Error: Exiting due to|%Error: .*: Cannot find|syntax error")
TOOL_FAILURE = re.compile(r"command not found|ModuleNotFoundError|No module named")


def run_check(command, folder, limit):
    """(exit code, seconds, output) of one check inside a copy."""
    start = time.time()
    log = folder / "check.log"
    with log.open("w") as handle:
        process = subprocess.run(["timeout", "--kill-after=20", str(limit), "bash", "-c", command], cwd=folder,
                                 stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    return process.returncode, time.time() - start, log.read_text(errors="replace")


def build_failure(folder, output):
    texts = [output] + [path.read_text(errors="replace") for path in (folder / "build").rglob("*.log")
                        if path.is_file()]
    for text in texts:
        for line in text.splitlines():
            if BUILD_FAILURE.search(line):
                return line.strip()[:200]
    return None


# Caught means the check failed for a reason other than a time-out, a missing tool or a build failure. The same
# check must also pass on an unplanted copy, which run() compares afterwards.
def classify(code, output, folder):
    if code in (124, 137):
        return "time-out", None
    if code in (126, 127) or TOOL_FAILURE.search(output):
        return "tool missing", next((line for line in output.splitlines() if TOOL_FAILURE.search(line)), None)
    if code == 0:
        return "NOT caught", None
    failure = build_failure(folder, output)
    if failure:
        return "no build", failure
    return "caught", None


FAILURE_LINE = re.compile(r"\bFAIL|\bERROR\b|%Error|%Fatal|Assertion failed|\d+ failed|timeout", re.I)


def tail(output, count):
    """The first lines that report a failure, then the last lines of the output."""
    lines = output.rstrip().splitlines()
    last = lines[-count:]
    first = [line for line in lines[:-count] if FAILURE_LINE.search(line)][:3]
    return [line[:160] for line in first + (["..."] if first else []) + last]


def run(arguments):
    rows = read_table(arguments.table)
    known = {row["id"] for row in rows}
    unknown = [name for name in arguments.ids if name not in known]
    if unknown:
        raise SystemExit(f"plant_faults: no row {', '.join(unknown)} in {arguments.table}")
    # A status other than open is set by hand, and only after a run has shown it
    for row in rows:
        if not re.fullmatch(r"open|(equivalent|no build): \S.*", row["status"]):
            raise SystemExit(f"plant_faults: row {row['id']} has status '{row['status']}', which is not open, "
                             "'equivalent: <reason>' or 'no build: <reason>'")
    chosen = [row for row in rows if not arguments.ids or row["id"] in arguments.ids]
    selected = [row for row in chosen if row["status"] == "open"]
    for row in chosen:
        if row["status"] != "open":
            print(f"{row['id']}: not run, {row['status']}")

    problems = []
    if not arguments.ids:
        open_settings = [row for row in selected if row["target"] in SETTINGS_TARGETS]
        if len(selected) < 3:
            problems.append(f"{len(selected)} open row(s), at least three must be planted")
        if not open_settings:
            problems.append("no open row in constraints or flow settings")
    if not selected:
        problems.append("no open row to run")

    files = tracked_files()
    WORK.mkdir(parents=True, exist_ok=True)
    results, notes = {}, {}
    checks = sorted({row["check"] for row in selected})
    baseline_folders = {command: WORK / f"baseline-{index + 1}" for index, command in enumerate(checks)}
    jobs = []
    for command in checks:
        tools, limit = CHECKS.get(command, ([], 300))
        missing = missing_tools(tools)
        if missing:
            results[command] = ("tool missing", 0.0, f"missing {' '.join(missing)}", [])
            continue
        copy_tree(files, baseline_folders[command])
        jobs.append(("baseline", command, baseline_folders[command], limit))
    for row in selected:
        folder = WORK / row["id"]
        copy_tree(files, folder)
        reason, notes[row["id"]] = plant(row, folder)
        if reason:
            results[row["id"]] = ("line gone", 0.0, reason, [])
            continue
        tools, limit = CHECKS.get(row["check"], ([], 300))
        limit = arguments.time_limit or limit
        missing = missing_tools(tools)
        if missing:
            results[row["id"]] = ("tool missing", 0.0, f"missing {' '.join(missing)}", [])
            continue
        jobs.append((row["id"], row["check"], folder, limit))

    start = time.time()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_check, command, folder, limit): (name, command, folder)
                   for name, command, folder, limit in jobs}
        for future in as_completed(futures):
            name, command, folder = futures[future]
            code, seconds, output = future.result()
            if name == "baseline":
                verdict = "passes" if code == 0 else "time-out" if code in (124, 137) else "FAILS"
                results[command] = (verdict, seconds, f"exit {code}", tail(output, arguments.lines))
                print(f"baseline {command}: {verdict} unplanted ({seconds:.0f} s)", flush=True)
            else:
                verdict, detail = classify(code, output, folder)
                results[name] = (verdict, seconds, detail or f"exit {code}", tail(output, arguments.lines))
                print(f"{name}: {verdict} ({seconds:.0f} s)", flush=True)
    elapsed = time.time() - start

    # A check that fails unplanted catches nothing, so its rows fail too
    print()
    print(f"{'row':<5} {'result':<13} {'time':>6}  {'target:line':<34} {'operator':<22} check")
    failed = 0
    for row in selected:
        verdict, seconds, detail, _ = results[row["id"]]
        baseline = results.get(row["check"], ("passes",))[0]
        if verdict == "caught" and baseline != "passes":
            verdict = "check broken"
            detail = f"the check {baseline.lower()} without the fault"
        caught = verdict == "caught"
        failed += not caught
        results[row["id"]] = (verdict, seconds, detail, results[row["id"]][3])
        print(f"{row['id']:<5} {verdict:<13} {seconds:5.0f}s  {row['target'] + ':' + row['line']:<34} "
              f"{row['operator']:<22} {row['check']}")
    for command in checks:
        verdict, seconds, detail, _ = results[command]
        if verdict != "passes":
            print(f"baseline of '{command}' {verdict} ({detail}), so its rows count as not caught")

    for row in selected:
        verdict, seconds, detail, lines = results[row["id"]]
        print(f"\n{row['id']} {verdict}: {detail}")
        if notes.get(row["id"]):
            print(f"  note: {notes[row['id']]}")
        print(f"  - {row['original'].strip()}")
        print(f"  + {row['replacement'].strip()}")
        for line in lines:
            print(f"  | {line}")
    for command in checks:
        verdict, seconds, detail, lines = results[command]
        if verdict != "passes":
            print(f"\nbaseline '{command}' {verdict}: {detail}")
            for line in lines:
                print(f"  | {line}")

    for problem in problems:
        print(f"plant_faults: {problem}")
    caught = len(selected) - failed
    print(f"\nplant_faults: {caught} of {len(selected)} open rows caught, {len(checks)} checks run unplanted, "
          f"{elapsed:.0f} s with {arguments.jobs} jobs")
    return 1 if failed or problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw", help="append new rows to the table")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--settings", type=int, default=1, help="rows drawn from constraints and flow settings")
    draw_parser.add_argument("--table", type=Path, default=TABLE)
    run_parser = commands.add_parser("run", help="plant the open rows and run their checks")
    run_parser.add_argument("ids", nargs="*")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--table", type=Path, default=TABLE)
    run_parser.add_argument("--time-limit", type=int, help="seconds for each planted check, instead of its own")
    run_parser.add_argument("--lines", type=int, default=6, help="lines of each check's output to print")
    arguments = parser.parse_args()
    return draw(arguments) if arguments.command == "draw" else run(arguments)


if __name__ == "__main__":
    sys.exit(main())
