#!/usr/bin/env python3
"""Plant known faults in copies of the bank RTL, and in the testbench's own models, and require each run to fail.

Each fault names the check that must catch it. A fault whose edit does not apply, a build that fails, a run that
passes or a run that fails for another reason is reported, and the script exits non-zero.
"""

import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent

BANK = "cx_dir_bank.sv"

# name, file, text, replacement, test, seed, cycles, what the failure must say
FAULTS = [
    ("forward-stage3", BANK,
     "view.entry          = use_last ? last_entry : decide_entry;", "view.entry          = decide_entry;",
     "burst", 11, 0, r"stage 3 sees entry"),
    ("forward-stage2", BANK,
     "if (check_use_last)           check_entry = last_entry;", "if (1'b0)                     check_entry = last_entry;",
     "burst", 11, 0, r"stage 3 sees entry"),
    ("forward-stage1", BANK,
     "check_forward_valid <= lookup_forward_decide || lookup_forward_write;", "check_forward_valid <= 1'b0;",
     "burst", 11, 0, r"stage 3 sees entry"),
    ("forward-ram-write", BANK,
     "lookup_forward_write  <= write_pending && last_index == enter_op.line[11:0];", "lookup_forward_write  <= 1'b0;",
     "burst", 11, 0, r"stage 3 sees entry|alloc_valid"),
    ("forward-line", BANK,
     "          view.line_hit  = decide_line_hit || same_line;", "          view.line_hit  = decide_line_hit;",
     "burst", 11, 0, r"alloc_valid|events"),
    ("no-park-behind-entry", BANK,
     "(view.entry_hit && !op.replay)", "1'b0",
     "random", 1, 20000, r"alloc_valid|events"),
    ("no-park-behind-line", BANK,
     "((view.line_hit && !op.replay) ||", "(1'b0 ||",
     "burst", 11, 0, r"alloc_valid|events"),
    ("snoop-while-pending", BANK,
     "(!passive && (view.entry.pending || (view.entry_hit && !op.replay))));",
     "(!passive && (view.entry_hit && !op.replay)));",
     "link_reset", 7, 30000, r"two in-flight snoops|alloc_valid|events"),
    ("queue-admission", BANK,
     "return count <= 5'(PARK_SLOTS - 1);", "return count <= 5'(PARK_SLOTS);",
     "park", 10, 0, r"conflict queue overflow"),
    ("inflight-admission", BANK,
     "return count <= 5'(SLOTS - 2);", "return count <= 5'(SLOTS);",
     "pressure", 5, 20000, r"in-flight table overflow|admission count"),
    ("no-write-reserve", BANK,
     "return count <= 5'(SLOTS - 2);", "return count <= 5'(SLOTS - 1);",
     "reserve", 12, 0, r"not idle"),
    ("generation-ignored", BANK,
     "slot_generation[response_slot] == check_op.tag[7];", "1'b1;",
     "link_reset", 8, 30000, r"events"),
    ("fence-generation", BANK,
     "snoop_fence_generation <= snoop_record.fence_generation;",
     "snoop_fence_generation <= !snoop_record.fence_generation;",
     "random", 1, 20000, r"fenced"),
    ("conflict-fence", BANK,
     "alloc_fence_valid      = decide_op.conflict && mine;", "alloc_fence_valid      = decide_op.conflict;",
     "random", 1, 20000, r"BIConflictAck fence"),
    ("no-correction", BANK,
     "else                          check_entry = cx_directory_entry_t'(decoded);",
     "else                          check_entry = cx_directory_entry_t'(check_raw[28:0]);",
     "random", 1, 20000, r"stage 3 sees entry|alloc|events|MemData"),
    ("keep-parked", BANK,
     "    if (!reset_n || flush) begin\n      queue_valid <= '0;", "    if (!reset_n) begin\n      queue_valid <= '0;",
     "link_reset", 7, 30000, r"replay|stage 3 decided|response .* with nothing"),
    ("sweep-short", BANK,
     "      if (&sweep_index) sweeping <= 1'b0;", "      if (sweep_index == 12'd4094) sweeping <= 1'b0;",
     "core_reset", 9, 20000, r"sweep took|not cleared"),
    ("ready-after-sweep", BANK,
     "req_ready         <= request_take ?", "req_ready         <= sweeping ? 1'b0 : request_take ?",
     "core_reset", 9, 20000, r"not ready in the first cycle|no message taken"),
    ("no-resend", BANK,
     "assign resend_now            = resend_state == RESEND_WAIT_UP && link_active && !flush;",
     "assign resend_now            = 1'b0;",
     "link_reset", 7, 30000, r"not idle"),
    ("stale-fill", BANK,
     "fill_valid <= write_taken && !taken_stale && !flush;", "fill_valid <= write_taken;",
     "link_reset", 7, 30000, r"fill"),
    ("fill-before-bridge", BANK,
     "fill_valid <= write_taken && !taken_stale && !flush;", "fill_valid <= write_accept && !flush;",
     "random", 1, 20000, r"fill"),
    ("no-overdue", BANK,
     "if (age_valid && age >= 10'(OVERDUE_AGE) && age < 10'(OVERDUE_AGE + 48))", "if (1'b0)",
     "overdue", 14, 0, r"overdue"),
    ("park-clears-overdue", BANK,
     "queue_overdue[queue_tail] <= decide_op.overdue;", "queue_overdue[queue_tail] <= 1'b0;",
     "late_park", 15, 0, r"marked 1: overdue 0"),
    ("incoming-not-overdue", BANK,
     "incoming.overdue         = message_overdue;", "incoming.overdue         = 1'b0;",
     "random", 2, 20000, r"marked 1: overdue 0"),
    ("stale-admission", BANK,
     "request_open        = ready_common && alloc_room && !stale_any;",
     "request_open        = ready_common && alloc_room;",
     "link_reset", 7, 30000, r"read data of another access|waits for no read"),
    ("replay-not-ready", BANK,
     "queue_count != 5'd0 && head_ready &&", "queue_count != 5'd0 &&",
     "park", 10, 0, r"before its entry was released"),
    ("no-release-of-parked", BANK,
     "queue_ready <= queue_ready | release_mask;", "queue_ready <= queue_ready;",
     "park", 10, 0, r"not idle"),
    ("release-forward", BANK,
     "((decide_use_last && last_parked_new) ? PARK_SLOTS'(1) << (queue_tail - 1'b1) : '0);", "'0;",
     "random", 4, 40000, r"not idle"),
    ("beyond-ignored", BANK,
     "incoming.beyond          = message.line >= FIRST_BEYOND;", "incoming.beyond          = 1'b0;",
     "random", 1, 20000, r"allocation|memory command"),
    ("write-as-read", BANK,
     "assign mem_write       = mem_command.write;", "assign mem_write       = 1'b0;",
     "random", 1, 20000, r"memory command write"),
    ("dropped-count", BANK,
     "dropped_count                 <= flush ? 6'(queue_count) + 6'(pipeline_drops) : 6'd0;",
     "dropped_count                 <= flush ? 6'(queue_count) : 6'd0;",
     "link_reset", 7, 30000, r"events"),
    ("no-checker-event", BANK,
     "event_unparked_snooped        <= decide_fire && serve && snooped;", "event_unparked_snooped        <= 1'b0;",
     "lost_entry", 13, 0, r"events|unparked"),
    ("birsps-counted", BANK,
     "(!response_match || decide_op.shared_response);", "!response_match;",
     "random", 1, 20000, r"events"),
    ("snoop-tag-bank", BANK,
     "snoop_message.tag      <= {8'd0, slot_generation[snoop_pick], snoop_pick, BANK_NUMBER};",
     "snoop_message.tag      <= {8'd0, slot_generation[snoop_pick], snoop_pick, 3'd0};",
     "random", 1, 20000, r"snoop message"),
    ("cmp-code", BANK,
     "STATE_S: alloc_message.code = CODE_CMP_S;", "STATE_S: alloc_message.code = CODE_CMP;",
     "random", 1, 20000, r"allocation"),
    ("no-held-register", BANK,
     "    else if (input_take)\n      held_valid <= 1'b1;", "    else if (1'b0)\n      held_valid <= 1'b1;",
     "pressure", 5, 20000, r"stage 3 decided|not idle"),
    ("no-stall", BANK,
     "assign stall       = decide_valid && allocate_scheduler && !alloc_ready;", "assign stall       = 1'b0;",
     "pressure", 5, 20000, r"without a scheduler entry"),
    ("write-busy-ignored", BANK,
     "assign rwd_write_take = rwd_take && !message.code[1];", "assign rwd_write_take = 1'b0;",
     "random", 1, 20000, r"write buffer word overwritten"),
    ("write-busy-until-decide", BANK,
     "if (write_accept || (decide_fire && decide_op.write && decide_op.beyond)",
     "if ((decide_fire && memory_write) || (decide_fire && decide_op.write && decide_op.beyond)",
     "random", 1, 20000, r"write buffer word overwritten"),
    ("ecc-event-forwarded", BANK,
     "event_directory_corrected     <= decide_fire && decide_corrected && !decide_use_last;",
     "event_directory_corrected     <= decide_fire && decide_corrected;",
     "random", 1, 20000, r"events"),
]

ARBITER = "cx_memory_arbiter.sv"

# name, text, replacement, what the failure must say
ARBITER_FAULTS = [
    ("arbiter-fixed-priority", "        last_grant <= grant;", "        last_grant <= last_grant;",
     r"waited through"),
    ("arbiter-buffer-by-last-grant", "assign buffered = write_buffer[grant];",
     "assign buffered = write_buffer[last_grant];", r"out of order or changed"),
    ("arbiter-write-without-take", "    if (|write_take)\n      write_buffer[write_bank] <= incoming;",
     "    if (1'b1)\n      write_buffer[write_bank] <= incoming;", r"out of order or changed"),
    ("arbiter-partial-as-full", "incoming.opcode      = (write_partial && !(&write_byte_enable)) ? 2'd2 : 2'd1;",
     "incoming.opcode      = 2'd1;", r"out of order or changed"),
    ("arbiter-partial-all-enabled", "(write_partial && !(&write_byte_enable)) ? 2'd2", "write_partial ? 2'd2",
     r"out of order or changed"),
    ("arbiter-full-byte-enable", "incoming.byte_enable = write_partial ? write_byte_enable : '1;",
     "incoming.byte_enable = write_byte_enable;", r"out of order or changed"),
    ("arbiter-write-taken-on-load", "if (request_valid && request_ready && request_opcode != 2'd0)",
     "if (load && grant_valid && selected.write)", r"write taken"),
    ("arbiter-read-as-write", "request_opcode      <= selected.write ? buffered.opcode : 2'd0;",
     "request_opcode      <= buffered.opcode;", r"out of order or changed"),
]

# faults planted in the testbench's own models, caught by the end-to-end host checks
PLANTS = [
    ("stale-data", "stale_data", "random", 1, 20000, r"returned stale data"),
    ("host-keeps-line", "host_keeps", "random", 1, 20000, r"host holds .* but|no longer covers"),
]


def build(rtl, build_dir):
    sources = [ROOT / "rtl/core/cx_pkg.sv", ROOT / "rtl/core/cx_secded36.sv", ROOT / "rtl/cells/cx_sram_1r1w.sv",
               rtl / "cx_dir_fifo.sv", rtl / BANK, HERE / "tb_dir_bank.sv"]
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O1", "--top-module", "tb_dir_bank", "-Mdir", str(build_dir),
               "-o", "tb_dir_bank"] + [str(source) for source in sources]
    build_dir.parent.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(command, capture_output=True, text=True)
    (build_dir.parent / (build_dir.name + ".build.log")).write_text(result.stdout + result.stderr)
    return result.returncode == 0


def build_arbiter(rtl, build_dir):
    build_dir.parent.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O1",
               "--top-module", "tb_memory_arbiter", "-Mdir", str(build_dir), "-o", "tb_memory_arbiter",
               str(ROOT / "rtl/core/cx_pkg.sv"), str(rtl / "cx_memory_arbiter.sv"), str(HERE / "tb_memory_arbiter.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    (build_dir.parent / (build_dir.name + ".build.log")).write_text(result.stdout + result.stderr)
    return result.returncode == 0


def run(binary, test, seed, cycles, plant, log):
    arguments = [str(binary), f"+test={test}", f"+seed={seed}", f"+cycles={cycles}"]
    if plant:
        arguments.append(f"+plant={plant}")
    try:
        result = subprocess.run(arguments, capture_output=True, text=True, timeout=900)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "TIMEOUT\n"
    log.write_text(text)
    return text


def judge(name, text, expected, test, seed):
    if f"PASS {test} seed {seed}" in text and "ERROR" not in text and "Assertion failed" not in text:
        return False, f"{name}: FAIL, the fault was not caught"
    lines = [line for line in text.splitlines() if "ERROR" in line or "Assertion failed" in line]
    if not lines:
        return False, f"{name}: FAIL, the run ended without a result line"
    hit = next((line for line in lines if re.search(expected, line)), None)
    if hit is None:
        return False, f"{name}: FAIL, caught by another check: {lines[0].strip()[:150]}"
    return True, f"{name}: caught, {hit.strip()[:160]}"


def mutant(fault, work):
    name, file_name, text, replacement, test, seed, cycles, expected = fault
    rtl = work / name / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl/core", rtl)
    path = rtl / file_name
    source = path.read_text()
    if source.count(text) != 1:
        return False, f"{name}: FAIL, the edit matches {source.count(text)} places"
    path.write_text(source.replace(text, replacement))
    if not build(rtl, work / name / "sim"):
        return False, f"{name}: FAIL, the mutant does not build"
    output = run(work / name / "sim/tb_dir_bank", test, seed, cycles, "", work / name / "run.log")
    return judge(name, output, expected, test, seed)


def arbiter_mutant(fault, work):
    name, text, replacement, expected = fault
    rtl = work / name / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl/core", rtl)
    path = rtl / ARBITER
    source = path.read_text()
    if source.count(text) != 1:
        return False, f"{name}: FAIL, the edit matches {source.count(text)} places"
    path.write_text(source.replace(text, replacement))
    if not build_arbiter(rtl, work / name / "sim"):
        return False, f"{name}: FAIL, the mutant does not build"
    try:
        result = subprocess.run([str(work / name / "sim/tb_memory_arbiter"), "+cycles=20000"], capture_output=True,
                                text=True, timeout=900)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "TIMEOUT\n"
    (work / name / "run.log").write_text(output)
    if "PASS memory arbiter" in output:
        return False, f"{name}: FAIL, the fault was not caught"
    hit = next((line for line in output.splitlines() if "ERROR" in line and re.search(expected, line)), None)
    if hit is None:
        return False, f"{name}: FAIL, not caught by the expected check"
    return True, f"{name}: caught, {hit.strip()[:160]}"


def planted(plant, binary, work):
    name, argument, test, seed, cycles, expected = plant
    (work / name).mkdir(parents=True, exist_ok=True)
    output = run(binary, test, seed, cycles, argument, work / name / "run.log")
    return judge(name, output, expected, test, seed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build/bank/mutants"))
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("names", nargs="*", help="run only these faults")
    arguments = parser.parse_args()
    work = Path(arguments.build)
    work.mkdir(parents=True, exist_ok=True)

    faults = [fault for fault in FAULTS if not arguments.names or fault[0] in arguments.names]
    plants = [plant for plant in PLANTS if not arguments.names or plant[0] in arguments.names]
    arbiter_faults = [fault for fault in ARBITER_FAULTS if not arguments.names or fault[0] in arguments.names]

    stale = []
    for name, file_name, text, *_ in faults:
        found = (ROOT / "rtl/core" / file_name).read_text().count(text)
        if found != 1:
            stale.append(f"{name}: its text matches {found} places in {file_name}")
    for name, text, *_ in arbiter_faults:
        found = (ROOT / "rtl/core" / ARBITER).read_text().count(text)
        if found != 1:
            stale.append(f"{name}: its text matches {found} places in {ARBITER}")
    if stale:
        for line in stale:
            print(f"FAIL {line}", file=sys.stderr)
        print(f"{len(stale)} faults no longer plant, nothing was run", file=sys.stderr)
        return 2

    results = []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results += list(pool.map(lambda fault: mutant(fault, work), faults))
        results += list(pool.map(lambda fault: arbiter_mutant(fault, work), arbiter_faults))
    if plants:
        clean = work / "clean" / "sim"
        if not build(ROOT / "rtl/core", clean):
            results.append((False, "testbench plants: FAIL, the clean design does not build"))
        else:
            results += [planted(plant, clean / "tb_dir_bank", work) for plant in plants]

    for _, line in results:
        print(line)
    missed = sum(1 for caught, _ in results if not caught)
    print(f"{len(results) - missed} of {len(results)} planted faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
