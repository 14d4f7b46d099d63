"""Unit tests of the trace stream on its own."""

import os
import random

import cocotb
from cocotb.triggers import RisingEdge, Timer

from bench import read_int

SEED = int(os.environ.get("HOST_SEED", "1"))
CLOCK_NS = 8
RESUME_LAG = 7424
TRACE_DEPTH = 8192
ENTRIES_MAX = 113
LATEST_OPEN = 16
PAYLOAD_CYCLES = 4000
NOT_SEEN = 0xFFFFFFFF


def stored_entry(index):
    return 0xC3 << 64 | (index & 0xFFFFFFFF) << 32 | (~index & 0xFFFFFFFF)


async def cycles(dut, count):
    await Timer(count * CLOCK_NS, "ns")
    await RisingEdge(dut.clock)


@cocotb.test(timeout_time=30, timeout_unit="ms")
async def test_open_around_clear(dut):
    """A connection opened in any cycle from the clear toggle's change to four or more cycles after the stream takes
    the clear starts at the new origin, whether the lap before the clear held more than RESUME_LAG entries or fewer.
    Fewer than 300 entries are written after the clear, so the origin is the oldest entry held."""
    rng = random.Random(SEED * 1000 + 21)
    problems = []
    offsets = set()

    def problem(text):
        if len(problems) < 20:
            dut._log.error("FAIL %s", text)
        problems.append(text)

    for held in (rng.randint(RESUME_LAG + 1, 2 * TRACE_DEPTH - 1), rng.randint(1, RESUME_LAG)):
        origin = -(-held // TRACE_DEPTH) * TRACE_DEPTH
        for delay in range(LATEST_OPEN + 1):
            after = rng.randint(1, 300)

            # Fill from reset with the connection closed
            dut.reset_n.value = 0
            await cycles(dut, 4)
            dut.reset_n.value = 1
            dut.write_target.value = held
            await cycles(dut, held + 20)

            # Clear, then open delay cycles after the toggle moves
            dut.write_target.value = origin + after
            dut.open_delay.value = delay
            dut.clear_requests.value = read_int(dut.clear_requests) + 1
            for _ in range(PAYLOAD_CYCLES // 50):
                await cycles(dut, 50)
                if read_int(dut.payload_count):
                    break

            cleared_age = read_int(dut.cleared_age)
            if cleared_age == NOT_SEEN:
                label = f"{held} entries before the clear, open {delay} cycles after the toggle, no clear seen"
            else:
                offset = read_int(dut.open_age) - cleared_age
                offsets.add(offset)
                label = f"{held} entries before the clear, open {offset} cycles after the stream's clear"
            if not read_int(dut.payload_count):
                problem(f"{label}: no payload in {PAYLOAD_CYCLES} cycles")
                continue

            length = read_int(dut.first_length)
            payload = read_int(dut.first_payload).to_bytes(1024, "little")[:length]
            index = int.from_bytes(payload[:4], "big")
            dut._log.info("%s: first index %d, %d bytes", label, index, length)
            if index != origin:
                problem(f"{label}: first index {index}, expected the new origin {origin}")
            if (length - 4) % 9 or not 1 <= (length - 4) // 9 <= min(ENTRIES_MAX, after):
                problem(f"{label}: first payload of {length} bytes with {after} entries written after the clear")
            for number in range((length - 4) // 9):
                entry = int.from_bytes(payload[4 + 9 * number:13 + 9 * number], "big")
                if entry != stored_entry(index + number):
                    problem(f"{label}: entry {number} is {entry:018x}, index {index + number} holds "
                            f"{stored_entry(index + number):018x}")
                    break

    missing = sorted(set(range(5)) - offsets)
    if missing:
        problem(f"no open landed {missing} cycles after the stream's clear, only {sorted(offsets)}")
    assert not problems, f"{len(problems)} problems, first: {problems[0]}"
