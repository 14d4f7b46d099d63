#!/usr/bin/env python3
"""Build cx_core_registers with Verilator, run its cocotb tests, and with --mutants check the planted faults."""

import argparse
import shutil
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

from cocotb_tools.runner import get_runner

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
UNIT = "cx_core_registers"

# Planted faults: name, text in the RTL, replacement
MUTANTS = [
    ("clamp_above_937",
     "if (value > 32'(LATENCY_MAX))",
     "if (value > 32'(LATENCY_MAX + 1))"),
    ("drs_floor_from_ndr",
     "latency_drs        <= clamp(register_write_data, FLOOR_DRS);",
     "latency_drs        <= clamp(register_write_data, FLOOR_NDR);"),
    ("clamp_on_ten_bits",
     "function automatic logic [9:0] clamp(input logic [31:0] value, input int floor);",
     "function automatic logic [9:0] clamp(input logic [9:0] value, input int floor);"),
    ("counter_wraps",
     "count[i] <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];",
     "count[i] <= sum[31:0];"),
    ("clear_drops_increment",
     "count[i] <= 32'(counter_increment[i]);",
     "count[i] <= '0;"),
    ("order_status_clears_all",
     "register_write_data[2:0] : 3'd0) | order_set;",
     "3'b111 : 3'd0) | order_set;"),
    ("clear_wins_over_set",
     "order_status <= order_status & ~(write && register_address == ADDRESS_ORDER_STATUS ?\n"
     "                                       register_write_data[2:0] : 3'd0) | order_set;",
     "order_status <= (order_status | order_set) & ~(write && register_address == ADDRESS_ORDER_STATUS ?\n"
     "                                       register_write_data[2:0] : 3'd0);"),
    ("counter_range_too_long",
     "assign counter_hit    = counter_offset < 16'(4 * COUNTERS) && counter_offset[1:0] == 2'd0;",
     "assign counter_hit    = counter_offset < 16'(4 * COUNTERS + 4) && counter_offset[1:0] == 2'd0;"),
    ("counter_range_or_alignment",
     "assign counter_hit    = counter_offset < 16'(4 * COUNTERS) && counter_offset[1:0] == 2'd0;",
     "assign counter_hit    = counter_offset < 16'(4 * COUNTERS) || counter_offset[1:0] == 2'd0;"),
    ("misaligned_counter_accepted",
     "assign counter_hit    = counter_offset < 16'(4 * COUNTERS) && counter_offset[1:0] == 2'd0;",
     "assign counter_hit    = counter_offset < 16'(4 * COUNTERS);"),
    ("alignment_ignored",
     "  always_comb\n    unique case (register_address)\n",
     "  always_comb\n    unique case ({register_address[15:2], 2'b00})\n"),
    ("write_response_carries_data",
     "register_read_data <= known && !register_request_write ? read_value : 32'd0;",
     "register_read_data <= known ? read_value : 32'd0;"),
    ("trigger_code_mask",
     "localparam logic [31:0] TRIGGER_CODE_MASK = 32'h80003F3F;",
     "localparam logic [31:0] TRIGGER_CODE_MASK = 32'h80003FFF;"),
    ("no_control_strobe",
     "trace_control_write <= write && register_address == ADDRESS_TRACE_CONTROL;",
     "trace_control_write <= 1'b0;"),
    ("post_count_reset",
     "trace_post_count    <= 13'd4096;",
     "trace_post_count    <= 13'd4095;"),
    ("no_write_response",
     "register_response_valid <= register_request_valid;",
     "register_response_valid <= register_request_valid && !register_request_write;"),
    ("status_bits_swapped",
     "ADDRESS_CORE_STATUS:         read_value = {29'd0, sdram_ready, link_active, sweep_done};",
     "ADDRESS_CORE_STATUS:         read_value = {29'd0, link_active, sdram_ready, sweep_done};"),
]


def results(xml_path):
    """(passed, failed, names of failures) from a cocotb results file; a missing file is a failure."""
    if not xml_path.exists():
        return 0, 1, ["no results file"]
    passed, failed, names = 0, 0, []
    for case in ElementTree.parse(xml_path).getroot().iter("testcase"):
        if case.find("skipped") is not None:
            continue
        if case.find("failure") is not None or case.find("error") is not None:
            failed += 1
            names.append(case.get("name"))
        else:
            passed += 1
    return passed, failed, names


def run_suite(rtl, build, seeds, testcase=None):
    runner = get_runner("verilator")
    runner.build(
        sources=[ROOT / "rtl/core/cx_pkg.sv", rtl / f"{UNIT}.sv"],
        hdl_toplevel=UNIT,
        build_dir=build,
        build_args=["--assert", "-Wno-fatal", "-Wno-WIDTH", "-Wno-UNUSEDSIGNAL"],
        log_file=build / "build.log",
    )
    total_passed, total_failed, failures = 0, 0, []
    for seed in seeds:
        xml_path = build / f"results_{seed}.xml"
        xml_path.unlink(missing_ok=True)
        try:
            runner.test(test_module="test_registers", hdl_toplevel=UNIT, build_dir=build, test_dir=HERE,
                        results_xml=str(xml_path), testcase=testcase, extra_env={"REGISTERS_SEED": seed},
                        log_file=build / f"seed_{seed}.log")
        except (SystemExit, RuntimeError):
            pass
        passed, failed, names = results(xml_path)
        print(f"  seed {seed}: {passed} passed, {failed} failed {' '.join(names)}", flush=True)
        total_passed += passed
        total_failed += failed
        failures += names
    return total_passed, total_failed, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl/core"), help=f"folder holding {UNIT}.sv")
    parser.add_argument("--build", default=str(ROOT / "build/tracker/registers/sim"))
    parser.add_argument("--seeds", default="1", help="comma-separated seeds")
    parser.add_argument("--mutants", action="store_true", help="run the planted faults instead of the design")
    arguments = parser.parse_args()
    seeds = arguments.seeds.split(",")

    if not arguments.mutants:
        print(f"{UNIT}:")
        passed, failed, _ = run_suite(Path(arguments.rtl), Path(arguments.build).resolve(), seeds)
        print(f"{passed} passed, {failed} failed")
        return 1 if failed or not passed else 0

    # Each fault must fail at least one test; a fault whose text is gone is an error, never a pass
    source = (Path(arguments.rtl) / f"{UNIT}.sv").read_text()
    missed = 0
    for name, old, new in MUTANTS:
        if source.count(old) != 1:
            print(f"mutant {name}: text not found once in {UNIT}.sv")
            missed += 1
            continue
        folder = Path(arguments.build).resolve().parent / "mutants" / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        (folder / f"{UNIT}.sv").write_text(source.replace(old, new))
        print(f"mutant {name}:")
        _, failed, failures = run_suite(folder, folder / "sim", seeds[:1])
        caught = failed > 0
        print(f"mutant {name}: {'caught by ' + ', '.join(failures) if caught else 'NOT caught'}")
        missed += not caught
    print(f"{len(MUTANTS) - missed} of {len(MUTANTS)} mutants caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
