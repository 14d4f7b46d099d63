#!/usr/bin/env python3
"""Build cx_trace with Verilator, run its cocotb tests, and with --mutants check the planted faults."""

import argparse
import shutil
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

from cocotb_tools.runner import get_runner

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
UNIT = "cx_trace"

# Planted faults: name, text in the RTL, replacement
MUTANTS = [
    ("filter_ignored_at_store",
     "write_event  = stage_valid && armed && !fire && kept(filter, stage.kind);",
     "write_event  = stage_valid && armed && !fire;"),
    ("trigger_entry_dropped",
     "write_enable = fire ? kept(filter, EVENT_TRIGGER) : write_event;",
     "write_enable = fire ? 1'b0 : write_event;"),
    ("post_count_one_short",
     "if (remaining == 13'd1)",
     "if (remaining == 13'd2)"),
    ("trigger_mask_ignored",
     "((event_line[s] ^ trigger_line) & trigger_mask) == 31'd0;",
     "(event_line[s] ^ trigger_line) == 31'd0;"),
    ("no_trigger_stall",
     "stage_hold   = fire && post_count != 13'd0;",
     "stage_hold   = 1'b0;"),
    ("binary_pointer_crossing",
     "pointer_gray <= pointer ^ (pointer >> 1);",
     "pointer_gray <= pointer;"),
    ("fixed_priority",
     "above_last <= ~(pick | (pick - SOURCES'(1)));",
     "above_last <= '0;"),
    ("trigger_skid_dropped",
     "      skid_valid  <= advance;\n",
     "      skid_valid  <= 1'b0;\n"),
    ("time_at_store",
     "fire ? EVENT_TRIGGER : stage.kind, time_now - 32'(age)};",
     "fire ? EVENT_TRIGGER : stage.kind, time_now};"),
    ("clear_keeps_pointer",
     "        pointer      <= '0;\n        clear_toggle <= !clear_toggle;",
     "        clear_toggle <= !clear_toggle;"),
    ("rearm_keeps_trigger",
     "if (control_write && (control[2] || (control[0] && !control[1]))) begin",
     "if (control_write && control[2]) begin"),
    ("stop_ignored",
     "assign armed  = control[0] && !control[1] && !done;",
     "assign armed  = control[0] && !done;"),
    ("loss_not_counted",
     "event_lost <= (SOURCE_BITS + 1)'($countones(lost_seen));",
     "event_lost <= (SOURCE_BITS + 1)'(lost_seen != '0);"),
    ("single_holding_register",
     "if (s < DEEP_SOURCES) begin : deep",
     "if (s < 0) begin : deep"),
    ("reset_start_not_told",
     "if ((late[1][13] != toggle_last && !stopped) || (stopped && !stopped_history[0]))",
     "if (late[1][13] != toggle_last && !stopped)"),
    ("toggle_taken_in_reset",
     "if ((late[1][13] != toggle_last && !stopped) || (stopped && !stopped_history[0]))",
     "if (late[1][13] != toggle_last || (stopped && !stopped_history[0]))"),
    ("queues_kept_over_clear",
     "assign flush = !armed || (control_write && control[2]);",
     "assign flush = !armed;"),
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
        sources=[ROOT / "rtl/cells/cx_sram_2p_2clk.sv", ROOT / "rtl/cells/cx_sync.sv", rtl / f"{UNIT}.sv"],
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
            runner.test(test_module="test_trace", hdl_toplevel=UNIT, build_dir=build, test_dir=HERE,
                        results_xml=str(xml_path), testcase=testcase, extra_env={"TRACE_SEED": seed},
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
    parser.add_argument("--build", default=str(ROOT / "build/tracker/trace/sim"))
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
