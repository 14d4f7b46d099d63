#!/usr/bin/env python3
"""Plant one fault at a time in a copy of the unit's RTL and require the named check to report it."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]

# name: (file, text, replacement, bench, pattern the bench must print)
UNPACKER = {
    "meta_3_accepted": ("cx_unpacker.sv", "slot[7:6] == 2'd3 ||", "1'b0 ||", "unit", r"FAIL message"),
    "byte_enables_unmasked": ("cx_unpacker.sv", "slot[5:0] == CODE_MEM_WR_PTL ? slot[127:64] : 64'd0",
                              "slot[127:64]", "unit", r"FAIL message"),
    "drop_kept": ("cx_unpacker.sv", "assign rebase = f_drop;", "assign rebase = 1'b0;", "unit",
                  r"FAIL (message|head without message)"),
    "data_past_the_flit": ("cx_unpacker.sv", "index > 4'd10", "index > 4'd11", "unit",
                           r"FAIL (message|head without message)"),
    "slot_b_malformed_uncounted": ("cx_unpacker.sv", "(!a_over && result_b.kind == SLOT_BAD)", "1'b0", "unit",
                                   r"FAIL malformed count"),
    "credit_classes_swapped": ("cx_unpacker.sv",
                               "{birsp_pop && birsp_valid, rwd_pop && rwd_valid, req_pop && req_valid}",
                               "{rwd_pop && rwd_valid, birsp_pop && birsp_valid, req_pop && req_valid}", "unit",
                               r"FAIL credit return"),
    "birsp_credit_lost": ("cx_unpacker.sv",
                          "{birsp_pop && birsp_valid, rwd_pop && rwd_valid, req_pop && req_valid}",
                          "{1'b0, rwd_pop && rwd_valid, req_pop && req_valid}", "unit", r"FAIL credit limit"),
    "flush_without_head": ("cx_unpacker.sv", " + 8'(rwd_valid);", ";", "unit", r"FAIL flush count"),
    "arrival_off_by_one": ("cx_unpacker.sv", "first_word ? w_flit[9:0] : arrival",
                           "first_word ? w_flit[9:0] + 10'd1 : arrival", "unit",
                           r"FAIL message|cx_unpacker: flit number"),
    "data_row_halves": ("cx_unpacker.sv", "row_write_data    = {slot_a, held_slot};",
                        "row_write_data    = {held_slot, slot_a};", "unit", r"FAIL message"),
    "conflict_never_loads": ("cx_unpacker.sv", "else if (rwd_queue_valid && head_free)", "else if (1'b0)", "unit",
                             r"FAIL drain"),
    "visible_before_good": ("cx_unpacker.sv", "assign head_valid      = head != committed;",
                            "assign head_valid      = head != tail;", "unit",
                            r"FAIL (head without message|message)"),
    "overdue_lag_31": ("cx_unpacker.sv", "notes[tick_last + 5'd3]", "notes[tick_last + 5'd2]", "unit",
                       r"FAIL overdue"),
    "overdue_before_armed": ("cx_unpacker.sv", "if (ticks >= 5'd30)", "if (1'b1)", "unit", r"FAIL overdue"),
    "rwd_overdue_one_late": ("cx_unpacker.sv", "assign rwd_margin  = rwd_limit - rwd_read;",
                             "assign rwd_margin  = rwd_limit - rwd_read - 16'd1;", "unit", r"FAIL overdue"),
    "req_count_uncommitted": ("cx_unpacker.sv", "assign write_count     = committed;",
                              "assign write_count     = tail;", "unit", r"FAIL overdue"),
    "loop_arrival": ("cx_unpacker.sv", "req_message.arrival     = req_head[59:50];",
                     "req_message.arrival     = req_head[59:50] + 10'd1;", "loop", r"FAIL .*arrives as"),
    "loop_flit_messages": ("cx_packer.sv", "tx_flit_messages <= send_used != 4'd0;",
                           "tx_flit_messages <= read_used != 4'd0;", "loop", r"FAIL (received flit|tester received)"),
    "loop_second_slot_lost": ("cx_unpacker.sv", "b_take = b_message && !a_over && !b_over;",
                              "b_take = b_message && !a_over && !b_over && !a_take;", "loop",
                              r"FAIL .*(messages unpacked|unpacked)"),
}


def run(name, mutant, bench_root):
    file, old, new, bench, pattern = mutant
    folder = bench_root / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    for source in ("cx_unpacker.sv", "cx_packer.sv"):
        shutil.copy(ROOT / "rtl/core" / source, folder / "rtl" / source)
    text = (folder / "rtl" / file).read_text()
    if old not in text:
        return f"{name}: pattern not found in {file}"
    (folder / "rtl" / file).write_text(text.replace(old, new, 1))
    if bench == "unit":
        unit = "unpack" if file == "cx_unpacker.sv" else "pack"
        command = [sys.executable, str(ROOT / f"tb/core/{unit}/run.py"), "--rtl", str(folder / "rtl"),
                   "--build", str(folder / "sim")]
        if unit == "unpack":
            command.append("--skip-overflow")
        logs = folder / "sim"
    else:
        command = [sys.executable, str(ROOT / "tb/core/unpack/loop.py"), "--rtl", str(folder / "rtl"),
                   "--build", str(folder / "loop")]
        logs = folder / "loop"
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    text = result.stdout + result.stderr
    for log in sorted(logs.rglob("*.log")):
        text += log.read_text(errors="replace")
    found = [line.strip() for line in text.splitlines() if re.search(pattern, line)]
    if found:
        return f"{name}: caught: {found[0][:170]}"
    return f"{name}: NOT caught"


def main(mutants, bench_root):
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    survivors = 0
    for name, mutant in mutants.items():
        if arguments.names and name not in arguments.names:
            continue
        line = run(name, mutant, bench_root)
        print(line, flush=True)
        survivors += "caught:" not in line
    print(f"{survivors} mutants survived")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main(UNPACKER, ROOT / "build/unpack/mutants/unpacker"))
