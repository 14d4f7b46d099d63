#!/usr/bin/env python3
"""Checks that every SDRAM pin register sits in its I/O cell, in a packed or routed nextpnr JSON of cx_top."""
import json
import re
import sys

# pins of each group, and the I/O cell registers that each of them must use
GROUPS = {
    "sdram_cke": (1, {"output"}),
    "sdram_cs_n": (1, {"output"}),
    "sdram_ras_n": (1, {"output"}),
    "sdram_cas_n": (1, {"output"}),
    "sdram_we_n": (1, {"output"}),
    "sdram_ba": (2, {"output"}),
    "sdram_a": (13, {"output"}),
    "sdram_dqm": (4, {"output"}),
    "sdram_dq": (32, {"output", "tristate", "input"}),
}


def registers_of(parameters):
    used = set()
    if parameters.get("OUTREG.OUTREGMODE") == "FF":
        used.add("output")
    if parameters.get("TSREG.OUTREGMODE") == "FF":
        used.add("tristate")
    if parameters.get("FF.INREGMODE") == "FF":
        used.add("input")
    return used


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_io_registers.py <packed or routed cx_top JSON>")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    cells = next(iter(design["modules"].values()))["cells"]

    # I/O logic cells are named after their pin's buffer, e.g. sdram_dq_TRELLIS_IO_B_31$IOL
    found = {group: [] for group in GROUPS}
    for name, cell in cells.items():
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
            continue
        pin = name.split("_TRELLIS_IO")[0]
        if pin in found:
            found[pin].append(registers_of(cell["parameters"]))

    failures = 0
    for group, (pins, wanted) in GROUPS.items():
        complete = sum(1 for used in found[group] if wanted <= used)
        print(f"{group}: {complete} of {pins} pins with {', '.join(sorted(wanted))} registers in the I/O cell")
        if complete != pins:
            failures += 1

    # a pin register that nextpnr could not pack stays a fabric flip-flop under its RTL name
    fabric = [name for name, cell in cells.items()
              if cell["type"] == "TRELLIS_FF" and re.match(r"sdram_(dq_pins|\w+_q_TRELLIS_FF)", name)]
    for name in fabric:
        print(f"FAIL pin register left in fabric: {name}")
    failures += len(fabric)

    if failures:
        sys.exit(f"check_io_registers: {failures} failures")
    print("check_io_registers: every SDRAM pin register is in its I/O cell")


if __name__ == "__main__":
    main()
