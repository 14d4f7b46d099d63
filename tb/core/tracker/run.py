#!/usr/bin/env python3
"""Build cx_tracker with Verilator, run its cocotb tests, and with --mutants show that planted faults are caught.

The suite runs twice: once on the generic memory cell, and its checker tests once more on a read-first memory,
which returns the old word on a read that collides with a write, as block RAM can.
"""

import argparse
import shutil
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

from cocotb_tools.runner import get_runner

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
UNIT = "cx_tracker"

# Planted faults: name, text in the RTL, replacement
MUTANTS = [
    ("priority_rwd_over_birsp",
     "assign rwd_go   = !birsp_go && open",
     "assign rwd_go   = open"),
    ("req_ignores_ready",
     "req_valid && bank_req_ready[req_bank]",
     "req_valid"),
    ("no_allocated_forwarding",
     "if (allocated_last && allocated_last_tag == decide_message.tag)",
     "if (1'b0)"),
    ("no_released_forwarding",
     "if (released_last && released_last_tag == decide_message.tag)",
     "if (1'b0)"),
    ("no_entry_forwarding",
     "if (entry_last_valid && entry_last_index == release_read_index)",
     "if (1'b0)"),
    ("sweep_skips_release",
     "assign release_go    = sweeping ? used[sweep_index] :",
     "assign release_go    = sweeping ? 1'b0 :"),
    ("dropped_off_by_one",
     "dropped_count <= entries_used - 10'(releases_in_flight);",
     "dropped_count <= entries_used - 10'(releases_in_flight) - 10'd1;"),
    ("dropped_counts_packer_takes",
     "dropped_count <= entries_used - 10'(releases_in_flight);",
     "dropped_count <= entries_used;"),
    ("dropped_counts_take_before_reset",
     "2'(tracker_release_valid && used[tracker_release_index]) + 2'(tracker_release_next);",
     "2'(tracker_release_valid && used[tracker_release_index]);"),
    ("candidate_not_excluded",
     "free_now[i] = !used[i] && !(candidate_valid && candidate == 9'(i));",
     "free_now[i] = !used[i];"),
    ("unparked_not_counted",
     "order_count[1]  <= 4'($countones(unparked_snooped));",
     "order_count[1]  <= 4'(unparked_snooped != 8'd0);"),
    ("short_clear",
     "if (clear_address == 14'(BLOCK_DEPTH - 1))",
     "if (clear_address == 14'(BLOCK_DEPTH - 2))"),
    ("received_message_from_req",
     "received_message <= bank_message;",
     "received_message <= req_message;"),
    ("reuse_message_from_lookup",
     "tag_reuse_message <= decide_message;",
     "tag_reuse_message <= lookup_message;"),
    ("birsp_while_link_down",
     "assign birsp_go = link_active && !flush && birsp_valid",
     "assign birsp_go = !flush && birsp_valid"),
    ("overdue_of_req_for_rwd",
     "bank_overdue     = rwd_go ? rwd_overdue : req_overdue;",
     "bank_overdue     = req_overdue;"),
    ("overdue_of_rwd_for_req",
     "bank_overdue     = rwd_go ? rwd_overdue : req_overdue;",
     "bank_overdue     = rwd_overdue;"),
    ("untracked_release_writes",
     "released_write      = release_read_valid && release_record.tracked;",
     "released_write      = release_read_valid;"),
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


MEMORIES = {
    "generic": (ROOT / "rtl/cells/cx_sram_1r1w.sv", None),
    "read-first": (HERE / "cx_sram_1r1w_read_first.sv", ["back_to_back_reuse", "random_traffic"]),
}


def run_suite(rtl, build, seeds, memory="generic"):
    cell, testcase = MEMORIES[memory]
    runner = get_runner("verilator")
    runner.build(
        sources=[cell, ROOT / "rtl/core/cx_pkg.sv", rtl / f"{UNIT}.sv"],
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
            runner.test(test_module="test_tracker", hdl_toplevel=UNIT, build_dir=build, test_dir=HERE,
                        results_xml=str(xml_path), testcase=testcase, extra_env={"TRACKER_SEED": seed},
                        log_file=build / f"seed_{seed}.log")
        except (SystemExit, RuntimeError):
            pass
        passed, failed, names = results(xml_path)
        print(f"  {memory} memory, seed {seed}: {passed} passed, {failed} failed {' '.join(names)}", flush=True)
        total_passed += passed
        total_failed += failed
        failures += [f"{name} ({memory})" for name in names]
    return total_passed, total_failed, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl/core"), help=f"folder holding {UNIT}.sv")
    parser.add_argument("--build", default=str(ROOT / "build/tracker/sim"))
    parser.add_argument("--seeds", default="1", help="comma-separated seeds")
    parser.add_argument("--mutants", action="store_true", help="run the planted faults instead of the design")
    parser.add_argument("--only", help="with --mutants, the one fault to run")
    arguments = parser.parse_args()
    seeds = arguments.seeds.split(",")

    if not arguments.mutants:
        print(f"{UNIT}:")
        passed, failed = 0, 0
        for memory in MEMORIES:
            build = Path(arguments.build).resolve() / memory
            memory_passed, memory_failed, _ = run_suite(Path(arguments.rtl), build, seeds, memory)
            passed += memory_passed
            failed += memory_failed
        # Releases that the packer can never send must trip the assertions
        for case, text in (("free", "which is free"), ("early", "released the cycle after its allocation")):
            build = Path(arguments.build).resolve() / "generic"
            log = build / f"bad_{case}.log"
            try:
                get_runner("verilator").test(test_module="test_tracker", hdl_toplevel=UNIT, build_dir=build,
                                             test_dir=HERE, results_xml=str(build / f"results_bad_{case}.xml"),
                                             testcase="bad_release", extra_env={"TRACKER_BAD": case}, hdl_toplevel_lang="verilog",
                                             log_file=log)
            except (SystemExit, RuntimeError):
                pass
            caught = text in (log.read_text() if log.exists() else "")
            print(f"bad release ({case}): assertion {'fired' if caught else 'did NOT fire'}")
            passed += caught
            failed += not caught
        print(f"{passed} passed, {failed} failed")
        return 1 if failed or not passed else 0

    # Each fault must fail at least one test; a fault whose text is gone is an error, never a pass
    source = (Path(arguments.rtl) / f"{UNIT}.sv").read_text()
    mutants = [mutant for mutant in MUTANTS if arguments.only in (None, mutant[0])]
    missed = 0
    for name, old, new in mutants:
        if source.count(old) != 1:
            print(f"mutant {name}: text not found once in {UNIT}.sv")
            missed += 1
            continue
        folder = Path(arguments.build).resolve().parent / "mutants" / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        (folder / f"{UNIT}.sv").write_text(source.replace(old, new))
        print(f"mutant {name}:")
        failed, failures = 0, []
        for memory in MEMORIES:
            _, memory_failed, memory_failures = run_suite(folder, folder / memory, seeds[:1], memory)
            failed += memory_failed
            failures += memory_failures
        caught = failed > 0
        print(f"mutant {name}: {'caught by ' + ', '.join(failures) if caught else 'NOT caught'}")
        missed += not caught
    print(f"{len(mutants) - missed} of {len(mutants)} mutants caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
