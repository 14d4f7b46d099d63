#!/usr/bin/env python3
"""Build the host port testbench and the trace stream's unit bench with Verilator, run their cocotb tests, and with
--mutants check the planted faults: each one must make at least one test fail."""

import argparse
import copy
import re
import shutil
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from cocotb_tools.runner import get_runner

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RTL_FILES = ["cx_host_crc32.sv", "cx_host_mac_rx.sv", "cx_host_parser.sv", "cx_host_registers.sv",
             "cx_host_transport.sv", "cx_host_mac_tx.sv", "cx_host_trace_stream.sv", "cx_host_port.sv",
             "cx_register_bridge_core.sv"]

# Benches: top level, test module, build folder under --build, files from outside rtl/host, host port files. The
# trace stream has a bench of its own because the whole port cannot place a connection on a chosen stream cycle.
BENCHES = [
    ("tb_host_port", "test_host_port", ".",
     ["rtl/cells/cx_sync.sv", "rtl/cells/cx_reset_sync.sv", "rtl/cells/cx_sram_1r1w.sv",
      "rtl/cells/cx_sram_2p_2clk.sv", "rtl/core/cx_trace.sv"], RTL_FILES),
    ("tb_trace_stream", "test_trace_stream", "trace_stream", ["rtl/cells/cx_sram_2p_2clk.sv"],
     ["cx_host_trace_stream.sv"]),
]

# eth_rx_clk against eth_clk: odd seeds run it fast, even seeds slow
RX_PPM = (-150, 100)

# Planted faults: name, file, text in the RTL, replacement
MUTANTS = [
    ("fcs_not_checked", "cx_host_mac_rx.sv",
     "if (frame_bad || length < MINIMUM_LENGTH || crc != CRC_RESIDUE) begin",
     "if (frame_bad || length < MINIMUM_LENGTH) begin"),
    ("runt_accepted", "cx_host_mac_rx.sv",
     "localparam logic [10:0] MINIMUM_LENGTH = 11'd64;",
     "localparam logic [10:0] MINIMUM_LENGTH = 11'd20;"),
    ("binary_commit_pointer", "cx_host_mac_rx.sv",
     "committed_granule_gray <= committed_granule ^ (committed_granule >> 1);",
     "committed_granule_gray <= committed_granule;"),
    ("full_margin_lost", "cx_host_mac_rx.sv",
     "full <= used >= POINTER_WIDTH'(DEPTH - 2);",
     "full <= used >= POINTER_WIDTH'(DEPTH + 2);"),
    ("full_ignored", "cx_host_mac_rx.sv",
     "full <= used >= POINTER_WIDTH'(DEPTH - 2);",
     "full <= 1'b0;"),
    ("ip_checksum_ignored", "cx_host_parser.sv",
     "checksum_good     <= checksum_folded[15:0] + 16'(checksum_folded[16]) == 16'hFFFF;",
     "checksum_good     <= 1'b1;"),
    ("fragments_accepted", "cx_host_parser.sv",
     "ip_version_length == 8'h45 && ip_fragment == 14'd0 &&",
     "ip_version_length == 8'h45 &&"),
    ("arp_any_address", "cx_host_parser.sv",
     "arp_target_ours   <= arp_target_ip == DEVICE_IP;",
     "arp_target_ours   <= 1'b1;"),
    ("arp_any_ether_type", "cx_host_parser.sv",
     "arp_match         <= type_arp && (mac_ours || mac_broadcast) && arp_fields && arp_target_ours;",
     "arp_match         <= (mac_ours || mac_broadcast) && arp_fields && arp_target_ours;"),
    ("arp_match_or", "cx_host_parser.sv",
     "arp_match         <= type_arp && (mac_ours || mac_broadcast) && arp_fields && arp_target_ours;",
     "arp_match         <= type_arp && (mac_ours || mac_broadcast) || arp_fields && arp_target_ours;"),
    ("out_of_order_accepted", "cx_host_parser.sv",
     "data_in_order <= packet_seq == expected;",
     "data_in_order <= packet_seq != expected - 16'd1;"),
    ("reply_limit_off_by_word", "cx_host_parser.sv",
     "reply_room <= 13'(PAYLOAD_MAX) - 13'(header_end);",
     "reply_room <= 13'(PAYLOAD_MAX) + 13'd4 - 13'(header_end);"),
    ("failure_does_not_stop", "cx_host_parser.sv",
     "state      <= status == 2'd0 ? ACCESS : NEXT_WORD;",
     "state      <= ACCESS;"),
    ("no_window_check", "cx_host_parser.sv",
     "            if (window_room) begin",
     "            if (1'b1) begin"),
    ("timeout_not_counted", "cx_host_registers.sv",
     "else if (timeout_event && timeout_count != '1)",
     "else if (1'b0)"),
    ("late_answer_taken", "cx_host_registers.sv",
     "orphan       <= bridge_request || launch;",
     "orphan       <= 1'b0;\n        bridge_request <= 1'b0;"),
    ("clock_loss_bit_not_cleared", "cx_host_registers.sv",
     "else if (local_write && local_address == ADDRESS_CLOCK_STATUS && access_write_data[8])",
     "else if (1'b0)"),
    ("control_pulse_stretched", "cx_host_registers.sv",
     "core_reset_request   <= local_write && local_address == ADDRESS_CONTROL && access_write_data[0];",
     "core_reset_request   <= local_write && local_address == ADDRESS_CONTROL && access_write_data[0] ||\n"
     "                              core_reset_request && !access_valid;"),
    ("window_of_nine", "cx_host_port.sv",
     ".window_room       (!filled_count[3]),",
     ".window_room       (filled_count < 4'd9),"),
    ("ack_off_by_one", "cx_host_transport.sv",
     "assign acknowledged_count = ack_distance[3:0] + 4'd1;",
     "assign acknowledged_count = ack_distance[3:0];"),
    ("resend_from_next", "cx_host_transport.sv",
     "next_send   <= resend ? 4'd0 : send_data ? next_moved : next_kept;",
     "next_send   <= send_data ? next_moved : next_kept;"),
    ("timer_not_restarted_on_ack", "cx_host_transport.sv",
     "timer_restart    = (send_data && transmitted == 4'd0) || release_valid || resend;",
     "timer_restart    = (send_data && transmitted == 4'd0) || resend;"),
    ("no_rst_when_closed", "cx_host_transport.sv",
     "      end else if (packet_other && !connected) begin\n        reset_pending <= 1'b1;",
     "      end else if (packet_other && !connected) begin\n        reset_pending <= 1'b0;"),
    ("stale_ack_field", "cx_host_transport.sv",
     "transmit_ack     <= pick_reset ? 16'd0 : expected - 16'd1;",
     "transmit_ack     <= pick_reset ? 16'd0 : expected - 16'd2;"),
    ("fcs_not_inverted", "cx_host_mac_tx.sv",
     "rgmii_tx_data    <= ~crc[7:0];",
     "rgmii_tx_data    <= crc[7:0];"),
    ("no_padding", "cx_host_mac_tx.sv",
     "frame_bytes   <= transmit_arp || transmit_length < 11'(MINIMUM_BYTES - HEADER_BYTES) ?",
     "frame_bytes   <= transmit_arp && transmit_length < 11'(MINIMUM_BYTES - HEADER_BYTES) ?"),
    ("checksum_carry_dropped", "cx_host_mac_tx.sv",
     "checksum_folded <= 17'(checksum_sum[15:0]) + 17'(checksum_sum[19:16]);",
     "checksum_folded <= 17'(checksum_sum[15:0]);"),
    ("short_gap", "cx_host_mac_tx.sv",
     "localparam int          GAP_BYTES      = 12;",
     "localparam int          GAP_BYTES      = 8;"),
    ("trace_index_not_advanced", "cx_host_trace_stream.sv",
     "position_after <= position + 32'(entry_count);",
     "position_after <= position + 32'(entry_count) - 32'd1;"),
    ("trace_clear_ignored", "cx_host_trace_stream.sv",
     "            written <= {next_lap, pointer_in};\n            origin  <= {next_lap, 13'd0};",
     "            written <= {written[31:13], pointer_in};\n            origin  <= origin;"),
    ("trace_no_lag_limit", "cx_host_trace_stream.sv",
     "localparam logic [31:0] LAG_LIMIT     = 32'd7680;",
     "localparam logic [31:0] LAG_LIMIT     = 32'd8190;"),
    ("trace_resume_too_far", "cx_host_trace_stream.sv",
     "localparam logic [31:0] RESUME_LAG    = 32'd7424;",
     "localparam logic [31:0] RESUME_LAG    = 32'd8100;"),
    ("trace_restart_before_clear", "cx_host_trace_stream.sv",
     "    held_beyond      <= held_count > RESUME_LAG && !cleared;\n"
     "    restart_position <= held_beyond && !cleared ? resume_position : origin;",
     "    held_beyond      <= held_count > RESUME_LAG;\n"
     "    restart_position <= held_beyond ? resume_position : origin;"),
    ("trace_byte_order", "cx_host_trace_stream.sv",
     "held <= {held[63:0], 8'd0};",
     "held <= {8'd0, held[71:8]};"),
    ("bridge_answer_early", "cx_register_bridge_core.sv",
     "          if (register_response_valid) begin\n            bridge_read_data <= register_read_data;",
     "          begin\n            bridge_read_data <= register_read_data;"),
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


def test_names(module):
    """The cocotb tests in a test module, in file order."""
    text = (HERE / f"{module}.py").read_text()
    return re.findall(r"@cocotb\.test\([^)]*\)\nasync def (test_\w+)", text)


def run_one(built, top, module, build, seed, name):
    """One test in a simulation of its own, so that it starts from power-up."""
    xml_path = build / f"results_{seed}_{name}.xml"
    xml_path.unlink(missing_ok=True)
    runner = copy.deepcopy(built)
    try:
        runner.test(test_module=module, hdl_toplevel=top, build_dir=build, test_dir=HERE,
                    results_xml=str(xml_path), testcase=name, extra_env={"HOST_SEED": seed},
                    plusargs=[f"+verilator+seed+{seed}", "+verilator+rand+reset+2",
                              f"+rx_ppm={RX_PPM[int(seed) % 2]}"],
                    log_file=build / f"seed_{seed}_{name}.log")
    except (SystemExit, RuntimeError):
        pass
    return results(xml_path)


def run_suite(rtl, build, seeds, tests=None, jobs=6):
    runs = []
    for top, module, folder, others, host_files in BENCHES:
        names = [name for name in test_names(module) if tests is None or name in tests]
        if not names:
            continue
        bench_build = (build / folder).resolve()
        runner = get_runner("verilator")
        runner.build(
            sources=[ROOT / name for name in others] + [rtl / name for name in host_files] + [HERE / f"{top}.sv"],
            hdl_toplevel=top,
            build_dir=bench_build,
            build_args=["--timing", "--assert", "-Wno-fatal", "-Wno-WIDTH", "-Wno-UNUSEDSIGNAL", "-Wno-lint",
                        "-Wno-style", "--x-assign", "unique", "--x-initial", "unique"],
            timescale=("1ns", "1ps"),
            log_file=bench_build / "build.log",
        )
        runs += [(runner, top, module, bench_build, name) for name in names]
    unknown = set(tests or []) - {run[4] for run in runs}
    if unknown:
        print(f"  no such test: {' '.join(sorted(unknown))}")
        return 0, len(unknown), sorted(unknown)

    total_passed, total_failed, failures = 0, 0, []
    for seed in seeds:
        start = time.time()
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            outcomes = list(pool.map(lambda run: (run[4], run_one(*run[:4], seed, run[4])), runs))
        passed = sum(outcome[0] for _, outcome in outcomes)
        failed = sum(outcome[1] for _, outcome in outcomes)
        names_failed = [name for name, outcome in outcomes if outcome[1]]
        print(f"  seed {seed}: {passed} passed, {failed} failed {' '.join(names_failed)} "
              f"({time.time() - start:.0f} s)", flush=True)
        total_passed += passed
        total_failed += failed
        failures += names_failed
    return total_passed, total_failed, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl/host"), help="folder holding the host port RTL")
    parser.add_argument("--build", default=str(ROOT / "build/host/sim"))
    parser.add_argument("--seeds", default="1", help="comma-separated seeds")
    parser.add_argument("--test", default=None, help="comma-separated tests to run")
    parser.add_argument("--jobs", type=int, default=6, help="tests run at once")
    parser.add_argument("--mutants", action="store_true", help="run the planted faults instead of the design")
    parser.add_argument("--only", default=None, help="comma-separated mutant names")
    arguments = parser.parse_args()
    seeds = arguments.seeds.split(",")
    tests = arguments.test.split(",") if arguments.test else None

    if not arguments.mutants:
        print("host port:")
        passed, failed, _ = run_suite(Path(arguments.rtl).resolve(), Path(arguments.build).resolve(), seeds, tests,
                                      arguments.jobs)
        print(f"{passed} passed, {failed} failed")
        return 1 if failed or not passed else 0

    # Each fault must fail at least one test; a fault whose text is gone is an error, never a pass
    chosen = set(arguments.only.split(",")) if arguments.only else None
    missed = 0
    mutants = [mutant for mutant in MUTANTS if chosen is None or mutant[0] in chosen]
    for name, file_name, old, new in mutants:
        source = (Path(arguments.rtl) / file_name).read_text()
        if source.count(old) != 1:
            print(f"mutant {name}: text not found once in {file_name}")
            missed += 1
            continue
        folder = Path(arguments.build).resolve().parent / "mutants" / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for other in RTL_FILES:
            shutil.copy(Path(arguments.rtl) / other, folder / other)
        (folder / file_name).write_text(source.replace(old, new))
        print(f"mutant {name}:")
        _, failed, failures = run_suite(folder, folder / "sim", seeds[:1], tests, arguments.jobs)
        caught = failed > 0
        print(f"mutant {name}: {'caught by ' + ', '.join(failures) if caught else 'NOT caught'}", flush=True)
        missed += not caught
    print(f"{len(mutants) - missed} of {len(mutants)} mutants caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
