#!/usr/bin/env python3
"""Plant one fault for each reset-port assertion in a copy of the tree and require that assertion to fire.

Every fault sits behind its own plusarg, so one build of the planted copy serves all runs, and a run without a
plusarg is the unplanted control, which must fire no assertion.
"""

import argparse
import concurrent.futures
import os
import re
import signal
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TEST = "test_power_on_first_accesses"
BINDS = "tb/top/reset_port_assertions.sv"
CHECKS = "cx_top_harness.dut.core.reset_ports"

# name, assertion instance, file, versions of the fault, what the fault does. A version is the anchor before
# which the plusarg flag is declared and its [(original, planted)] edits, and the first version whose lines the
# file holds is planted. A planted text refers to the flag as PLANT, which becomes plant_<name>.
FAULTS = [
    ("link_hold_ignored", "link_rx", "rtl/core/cx_core.sv",
     [("  assign link_hold = !(&sweep_done);",
       [("  assign link_hold = !(&sweep_done);",
         "  assign link_hold = PLANT ? 1'b0 : !(&sweep_done);")])],
     "a core reset no longer holds the link, so flits keep arriving"),
    ("tx_reset_unwired", "link_tx", "rtl/link/cx_link_tx.sv",
     [("  cx_reset_sync_high reset_synchronizer (",
       [("    .reset_in_n  (tx_reset_n),\n    .reset_out   (reset)\n",
         "    .reset_in_n  (PLANT ? 1'b1 : tx_reset_n),\n    .reset_out   (reset)\n"),
        ("    .reset_in_n  (tx_reset_n),\n    .reset_out   (beat_reset)\n",
         "    .reset_in_n  (PLANT ? 1'b1 : tx_reset_n),\n    .reset_out   (beat_reset)\n")])],
     "the link TX takes no domain reset"),
    ("sdram_ready_ungated", "sdram_requests", "rtl/sdram/cx_sdram_bridge.sv",
     [("  assign request_ready = (core_state == CORE_OPEN)",
       [("  assign request_ready = (core_state == CORE_OPEN) && core_reset_n",
         "  assign request_ready = (PLANT || core_state == CORE_OPEN) && core_reset_n")])],
     "the bridge takes requests while it drains, clears and initializes"),
    ("bridge_core_reset_unwired", "sdram_responses", "rtl/core/cx_core.sv",
     [("  cx_sdram #(",
       [("      .core_reset_n           (core_logic_reset_n),",
         "      .core_reset_n           (PLANT ? power_reset_n : core_logic_reset_n),")])],
     "the SDRAM bridge does not see the core reset and returns read data to the reset core"),
    ("skip_drain", "sdram_controller", "rtl/sdram/cx_sdram_bridge.sv",
     [("  core_state_t             core_state;",
       [("          core_state    <= CORE_DRAIN;\n          drain_request <= 1'b1;",
         "          core_state    <= PLANT ? CORE_FLUSH : CORE_DRAIN;\n          drain_request <= 1'b1;\n"
         "          hold_request  <= PLANT;")])],
     "a reset clears the FIFOs without draining the controller first"),
    ("answer_in_reset", "register_eth", "rtl/host/cx_host_registers.sv",
     [("  assign answer        = ",
       [("  assign answer        = core_pending && bridge_request && !orphan && acknowledge_seen;",
         "  assign answer        = PLANT && !reset_n || core_pending && bridge_request && !orphan && "
         "acknowledge_seen;")])],
     "the host port's answer strobe is not held off by its reset"),
    ("register_strobe_reset_value", "register_core", "rtl/host/cx_register_bridge_core.sv",
     [("  bridge_state_t state;",
       [("      state                  <= IDLE;\n      register_request_valid <= 1'b0;",
         "      state                  <= IDLE;\n      register_request_valid <= PLANT;")])],
     "the register strobe resets to 1"),
    ("trace_write_in_reset", "trace_capture", "rtl/core/cx_trace.sv",
     [("  logic                fire;",
       [("    write_enable = fire ? kept(filter, EVENT_TRIGGER) : write_event;",
         "    write_enable = PLANT && !reset_n || (fire ? kept(filter, EVENT_TRIGGER) : write_event);")])],
     "the trace memory write is not held off by the reset"),
    ("trace_read_in_reset", "trace_stream", "rtl/host/cx_host_trace_stream.sv",
     [("  assign trace_read_enable  = issue;",
       [("  assign trace_read_enable  = issue;",
         "  assign trace_read_enable  = issue || PLANT && !reset_n;")]),
      ("  logic        issue;",
       [("      trace_read_enable <= 1'b0;",
         "      trace_read_enable <= PLANT;")])],
     "the trace stream reads the trace memory while in reset"),
    ("frame_write_reset_value", "frame_buffer_write", "rtl/host/cx_host_mac_rx.sv",
     [("  // Buffer write port, registered",
       [("      memory_write <= 1'b0;",
         "      memory_write <= PLANT;")])],
     "the frame buffer write enable resets to 1"),
    ("unread_reset_value", "frame_buffer_read", "rtl/host/cx_host_mac_rx.sv",
     [("  logic [POINTER_WIDTH-1:0] unread;",
       [("      unread <= '0;",
         "      unread <= PLANT ? POINTER_WIDTH'(2) : '0;")]),
      ("  logic                     unread_behind;",
       [("      unread_several <= 1'b0;",
         "      unread_several <= PLANT;")])],
     "the frame buffer's unread count resets to more than zero"),
    ("transmit_start_reset_value", "transmit", "rtl/host/cx_host_transport.sv",
     [("  // Frame fields for the transmitter",
       [("      transmit_start <= 1'b0;",
         "      transmit_start <= PLANT;")])],
     "the transmit start resets to 1"),
]


def plant(tree):
    """Apply every fault to the copy; a fault none of whose versions matches the file is an error, never a
    skip."""
    problems = []
    for name, _, file_name, versions, _ in FAULTS:
        path = tree / file_name
        text = path.read_text()
        flag = f"plant_{name}"
        for anchor, edits in versions:
            if text.count(anchor) == 1 and all(text.count(original) == 1 for original, _ in edits):
                break
        else:
            problems.append(f"{name}: {file_name} no longer holds the lines of any version of the fault")
            continue
        declaration = f"  bit {flag};\n  initial {flag} = $test$plusargs(\"{flag}\");\n\n"
        text = text.replace(anchor, declaration + anchor)
        for original, planted in edits:
            text = text.replace(original, planted.replace("PLANT", flag))
        path.write_text(text)
    return problems


def make(tree, build, *arguments):
    # The bind file goes on the command line unless the testbench's Makefile already builds it in
    built_in = Path(BINDS).name in (tree / "tb/top/Makefile").read_text()
    binds = [] if built_in else [f"CROSSING_BINDS={tree / BINDS}"]
    return ["make", "--no-print-directory", "-C", str(tree / "tb/top"), f"BUILD={build}", *binds, *arguments]


def run(tree, build, label, plusarg, target, timeout_s):
    """One run of the test. A planted run goes on past other errors, which the fault may cause first, and stops
    as soon as its own assertion has fired."""
    results = build / "results" / label
    shutil.rmtree(results, ignore_errors=True)
    log = results / f"top-{TEST}.log"
    limit = [] if target is None else ["ERROR_LIMIT=1000"]
    command = make(tree, build, f"RESULTS={results}", f"EXTRA_PLUSARGS={plusarg}", *limit,
                   f"{results}/top-{TEST}.xml")
    started = time.monotonic()
    process = subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                               start_new_session=True)
    while process.poll() is None:
        time.sleep(5)
        caught = target is not None and log.exists() and target in fired(log.read_text(errors="replace"))
        if caught or time.monotonic() - started > timeout_s:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            if not caught:
                return label, None, time.monotonic() - started
    return label, log.read_text(errors="replace") if log.exists() else None, time.monotonic() - started


def fired(log):
    return sorted(set(re.findall(re.escape(CHECKS) + r"\.(\w+)\.no_transfer_in_reset", log)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "reset_ports")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for one run")
    parser.add_argument("--only", nargs="*", help="fault names to run")
    parser.add_argument("--reuse", action="store_true", help="run the copy already planted and built in --build")
    args = parser.parse_args()
    build = args.build.resolve()
    tree = build / "tree"

    if not args.reuse:
        shutil.rmtree(tree, ignore_errors=True)
        shutil.copytree(ROOT, tree, symlinks=True, ignore=shutil.ignore_patterns(".git", "build", "__pycache__"))
        problems = plant(tree)
        if problems:
            print("\n".join(problems))
            return 1

    print(f"building the planted copy in {build}", flush=True)
    built = subprocess.run(make(tree, build, "build-top"), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                           text=True)
    (build / "build.log").write_text(built.stdout)
    if built.returncode != 0 or not (build / "top" / "Vtop").exists():
        print(f"the planted copy did not build, see {build / 'build.log'}")
        return 1

    faults = [fault for fault in FAULTS if not args.only or fault[0] in args.only]
    runs = [("control", "", None)] + [(name, f"+plant_{name}", check) for name, check, *_ in faults]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = {label: (log, seconds) for label, log, seconds in
                    pool.map(lambda item: run(tree, build, *item, args.timeout), runs)}

    failures = 0
    log, seconds = outcomes["control"]
    if log is None:
        print(f"FAIL control: no log ({seconds:.0f} s)")
        failures += 1
    elif fired(log):
        print(f"FAIL control: the unplanted copy fired {', '.join(fired(log))} ({seconds:.0f} s)")
        failures += 1
    else:
        verdict = "passed" if "FAIL=0" in log and "PASS=1" in log else "failed for another reason"
        print(f"ok   control: no assertion fired, the test {verdict} ({seconds:.0f} s)")

    caught = 0
    for name, check, file_name, _, description in faults:
        log, seconds = outcomes[name]
        seen = fired(log) if log else []
        if check in seen:
            caught += 1
            print(f"ok   {name}: {check} fired ({seconds:.0f} s); {description}")
        else:
            failures += 1
            reason = "no log" if log is None else f"fired {', '.join(seen)}" if seen else "nothing fired"
            print(f"FAIL {name}: {check} did not fire, {reason} ({seconds:.0f} s); {description} in {file_name}")
    print(f"{caught} of {len(faults)} planted faults caught")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
