#!/usr/bin/env python3
"""Build cx_packer with Verilator and run its cocotb tests, and count the results."""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

from cocotb_tools.runner import get_runner

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl/core"), help="folder holding cx_packer.sv")
    parser.add_argument("--build", default=str(ROOT / "build/unpack/pack_sim"))
    parser.add_argument("--seeds", default="1", help="comma-separated seeds")
    parser.add_argument("--plant", help="a bad input; the named test must fail with the expected text")
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    rtl = Path(arguments.rtl)
    runner = get_runner("verilator")
    runner.build(
        sources=[ROOT / "rtl/core/cx_pkg.sv", rtl / "cx_packer.sv"],
        hdl_toplevel="cx_packer",
        build_dir=build,
        build_args=["--assert", "-Wno-fatal", "-Wno-WIDTH", "-Wno-UNUSEDSIGNAL"],
        log_file=build / "build.log",
    )

    total_passed, total_failed = 0, 0
    sys.path.insert(0, str(HERE))
    if arguments.plant:
        return planted(runner, build, arguments.plant)
    for seed in arguments.seeds.split(","):
        xml_path = build / f"results_{seed}.xml"
        xml_path.unlink(missing_ok=True)
        runner.test(test_module="test_packer", hdl_toplevel="cx_packer", build_dir=build,
                    test_dir=HERE, results_xml=str(xml_path), extra_env={"PACK_SEED": seed},
                    log_file=build / f"seed_{seed}.log")
        passed, failed, names = results(xml_path)
        print(f"seed {seed}: {passed} passed, {failed} failed {' '.join(names)}")
        total_passed += passed
        total_failed += failed

    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


PLANTS = {
    "wrong_flit": ("random_offers", "cx_packer: link asks for flit"),
    "double_announce": ("random_offers", "announced before the previous slot closed"),
    "number_jump": ("random_offers", "announced while building"),
    "bad_offer": ("random_offers", "cx_packer: scheduler"),
}


def planted(runner, build, plant):
    test, text = PLANTS[plant]
    log = build / f"plant_{plant}.log"
    try:
        runner.test(test_module="test_packer", hdl_toplevel="cx_packer", build_dir=build, test_dir=HERE,
                    results_xml=str(build / f"results_plant_{plant}.xml"), testcase=test,
                    extra_env={"PACK_PLANT": plant, "PACK_SEED": "1"}, log_file=log)
    except (SystemExit, RuntimeError):
        pass
    lines = [line.strip() for line in log.read_text().splitlines() if text in line] if log.exists() else []
    print(f"plant {plant}: {'caught: ' + lines[0][:160] if lines else 'NOT caught'}")
    return 0 if lines else 1


if __name__ == "__main__":
    sys.exit(main())
