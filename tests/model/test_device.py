import random
from collections import Counter

import pytest

from model_harness import LATENCY_DRS, LATENCY_NDR, Link, message
from model_reference import A, I, S, columns_to_words, check_bits, flit_bytes, header_slot, H72

LATE_RESPONSES = 0x1030
TAG_REUSE = 0x1034
ORDER_STATUS = 0x1010
SDRAM_CORRECTED = 0x1040
SDRAM_UNCORRECTABLE = 0x1044
DIRECTORY_CORRECTED = 0x1048
DIRECTORY_UNCORRECTABLE = 0x104C
OUT_OF_RANGE = 0x1050
DROPPED_ON_RESET = 0x1054
POISONED_ON_RESET = 0x1058
UNEXPECTED_BIRSP = 0x105C
UNPARKED_SNOOPED = 0x1038
EARLY_SNOOP = 0x103C

NDR_FLOOR = 4
DRS_FLOOR = 8
# Core cycles the packer has for TX flit k, by k mod 3
BUILD_CYCLES = {0: 11, 1: 11, 2: 10}
COMPLETION = {I: "Cmp", S: "Cmp-S", A: "Cmp-E"}


def hold(link, line, tag, meta=A):
    """the host reads a line and waits for its data"""
    link.cycle([message("MemRd", tag, line, meta)])
    return link.until(lambda m: m.name == "MemData" and m.tag == tag)


def answer(link, snoop, name="BIRspI"):
    return link.cycle([message(name, snoop.message.tag, snoop.message.line)])


def assert_no_ordering_faults(link):
    assert link.read_register(ORDER_STATUS) & 0x6 == 0
    assert link.read_register(UNPARKED_SNOOPED) == 0
    assert link.read_register(EARLY_SNOOP) == 0


def write_and_wait(link, line, data, tag=0x700, meta=I):
    link.cycle([message("MemWr", tag, line, meta, data=data)])
    found = link.until(lambda m: m.name == "Cmp" and m.tag == tag)
    link.sent.remove(found)
    return found


def read_data(link, line, tag=0x600, meta=I):
    link.cycle([message("MemRd", tag, line, meta)])
    found = link.until(lambda m: m.name == "MemData" and m.tag == tag)
    link.sent.remove(found)
    return found.message


# Responses and the latency rule
def test_memrd_response():
    link = Link(start=10)
    link.cycle([message("MemRd", 1, 0x100, A)])
    link.idle(20)
    data = link.one("MemData", 1)
    assert data.flit == 10 + DRS_FLOOR
    assert (data.message.line, data.message.meta, data.message.poison) == (0x100, A, 0)
    assert len(link.sent) == 1


@pytest.mark.parametrize("meta", [I, S, A])
def test_meminv_completion(meta):
    link = Link(start=3)
    link.cycle([message("MemInv", 7, 0x2345, meta)])
    link.idle(12)
    done = link.one(tag=7)
    assert done.message.name == COMPLETION[meta]
    assert done.message.meta == meta
    assert (done.flit, done.message.line) == (3 + NDR_FLOOR, 0x2345)
    assert len(link.sent) == 1


def test_write_then_read():
    link = Link()
    data = bytes(range(64))
    link.cycle([message("MemWr", 5, 0x321, I, data=data)])
    link.idle(10)
    done = link.one("Cmp", 5)
    assert (done.flit, done.message.line, done.message.meta) == (NDR_FLOOR, 0x321, 0)
    read = read_data(link, 0x321)
    assert read.data == data and read.poison == 0
    assert link.device.memory.read_line(0x321)[0] == data


def test_partial_write_merges_enabled_bytes():
    link = Link()
    old = bytes([0x11]) * 64
    new = bytes(range(100, 164))
    write_and_wait(link, 0x4444, old)
    enables = 0x8000_0000_00FF_0F01
    link.cycle([message("MemWrPtl", 9, 0x4444, I, be=enables, data=new)])
    link.until(lambda m: m.name == "Cmp" and m.tag == 9)
    expected = bytes(new[b] if enables >> b & 1 else old[b] for b in range(64))
    assert read_data(link, 0x4444).data == expected
    link.cycle([message("MemWrPtl", 10, 0x4444, I, be=(1 << 64) - 1, data=new)])
    link.until(lambda m: m.name == "Cmp" and m.tag == 10)
    assert read_data(link, 0x4444).data == new


@pytest.mark.parametrize("start", [30, 31, 32])
def test_latency_is_the_same_for_every_slot_and_flit(start):
    link = Link(start=start)
    link.write_register(LATENCY_NDR, 37)
    link.write_register(LATENCY_DRS, 123)
    arrivals = {}
    tag = 0
    # Ten requests a flit, three of them reads, so that each TX flit stays within the packer's budget
    for flit in range(6):
        reads = {(flit * 3) % 10, (flit * 3 + 5) % 10, 9 - flit}
        batch = []
        for position in range(10):
            tag += 1
            line = 0x1000 + tag
            batch.append(message("MemRd" if position in reads else "MemInv", tag, line, S))
            arrivals[tag] = link.flit
        link.cycle(batch)
        link.idle(9)
    link.idle(130)
    responses = {item.message.tag: item for item in link.sent}
    assert sorted(responses) == list(range(1, tag + 1))
    for number, item in responses.items():
        latency = 123 if item.message.name == "MemData" else 37
        assert item.flit == arrivals[number] + latency, item
        assert item.message.meta == S


def test_latency_change_in_mid_traffic():
    link = Link(start=100)
    link.write_register(LATENCY_DRS, 30)
    link.cycle([message("MemRd", 1, 0x10)])
    link.cycle([message("MemRd", 2, 0x20)])
    link.write_register(LATENCY_DRS, 10)
    link.cycle([message("MemRd", 3, 0x30)])
    link.write_register(LATENCY_DRS, 50)
    link.cycle([message("MemRd", 4, 0x40)])
    link.idle(80)
    flits = {item.message.tag: item.flit for item in link.sent}
    assert flits == {1: 130, 2: 131, 3: 112, 4: 153}


def test_random_traffic_meets_every_deadline():
    rng = random.Random(11)
    link = Link(start=rng.randrange(1000))
    ndr, drs = rng.randrange(5, 40), rng.randrange(9, 60)
    link.write_register(LATENCY_NDR, ndr)
    link.write_register(LATENCY_DRS, drs)
    lines = []
    while len(lines) < 40:
        line = rng.randrange(917504)
        if all((line ^ other) & 0x7FFF for other in lines):
            lines.append(line)
    shadow = {}
    for index, line in enumerate(lines):
        shadow[line] = bytes(rng.randrange(256) for _ in range(64))
        link.cycle([message("MemWr", 0x8000 + index, line, I, data=shadow[line])])
    link.idle(ndr + 1)
    link.sent.clear()

    expected = {}
    busy = {}
    tag = 0
    for _ in range(400):
        now = link.flit
        for line in [line for line, until in busy.items() if until < now]:
            del busy[line]
        batch = []
        # At most two MemData and two other responses fall in one TX flit, which the packer takes in ten cycles
        for name, limit in (("MemRd", 2), ("MemInv", 1), ("MemWr", 1), ("MemWrPtl", 1)):
            for _ in range(rng.randrange(limit + 1)):
                free = [line for line in lines if line not in busy]
                if not free or (name.startswith("MemWr") and any(m.name.startswith("MemWr") for m in batch)):
                    continue
                line = rng.choice(free)
                tag += 1
                meta = rng.choice([I, S, A])
                if name == "MemRd":
                    expected[tag] = ("MemData", line, meta, now + drs, shadow[line])
                    busy[line] = now + drs
                    batch.append(message(name, tag, line, meta))
                elif name == "MemInv":
                    expected[tag] = (COMPLETION[meta], line, meta, now + ndr, None)
                    batch.append(message(name, tag, line, meta))
                else:
                    data = bytes(rng.randrange(256) for _ in range(64))
                    enables = rng.getrandbits(64) if name == "MemWrPtl" else (1 << 64) - 1
                    shadow[line] = bytes(data[b] if enables >> b & 1 else shadow[line][b] for b in range(64))
                    expected[tag] = ("Cmp", line, 0, now + ndr, None)
                    busy[line] = now + ndr
                    batch.append(message(name, tag, line, meta, be=enables if name == "MemWrPtl" else 0, data=data))
        rng.shuffle(batch)
        link.cycle(batch)
    link.idle(max(ndr, drs) + 2)

    seen = {}
    for item in link.sent:
        assert item.message.tag not in seen, item
        seen[item.message.tag] = item
    assert sorted(seen) == sorted(expected)
    for number, (name, line, meta, flit, data) in expected.items():
        item = seen[number]
        assert (item.message.name, item.message.line, item.message.meta, item.flit) == (name, line, meta, flit)
        if data is not None:
            assert item.message.data == data and item.message.poison == 0
    for line in lines:
        assert link.device.memory.read_line(line) == (shadow[line], False)
    assert link.read_register(LATE_RESPONSES) == 0
    assert_no_ordering_faults(link)


def test_responses_due_together_are_packed_by_deadline_then_scheduler():
    link = Link(start=50)
    link.cycle([message("MemRd", tag, line) for tag, line in ((1, 0x6), (2, 0x4), (3, 0x2), (4, 0x0))])
    link.cycle([message("MemRd", tag, line) for tag, line in ((5, 0x14), (6, 0x12), (7, 0x10))])
    link.idle(20)
    flits = {item.message.tag: item.flit for item in link.sent}
    assert flits == {4: 58, 3: 58, 2: 58, 1: 59, 7: 59, 6: 59, 5: 60}
    assert link.read_register(LATE_RESPONSES) == 2


@pytest.mark.parametrize("written, held", [(0, NDR_FLOOR), (2000, 937)])
def test_clamped_latency_applies_to_responses(written, held):
    link = Link(start=3)
    link.write_register(LATENCY_NDR, written)
    link.cycle([message("MemInv", 1, 0x10, I)])
    link.idle(held + 2)
    assert link.one("Cmp", 1).flit == 3 + held


def test_due_responses_go_ahead_of_a_snoop():
    link = Link(start=40)
    link.write_register(LATENCY_DRS, 20)
    link.cycle([message("MemRd", 1, 0x0, A), message("MemRd", 2, 0x2, A), message("MemRd", 3, 0x4, A)])
    link.cycle([message("MemRd", 4, 0x8000, A)])
    snoop = link.snoop_for(0x0)
    link.idle(2)
    assert sorted(item.flit for item in link.find("MemData")) == [60, 60, 60]
    assert snoop.flit == 61
    assert link.read_register(LATE_RESPONSES) == 0


@pytest.mark.parametrize("start", [30, 31, 32])
def test_packer_takes_one_message_a_core_cycle(start):
    link = Link(start=start)
    first = link.cycle([message("MemInv", tag, 0x100 + tag, I) for tag in range(15)])
    link.idle(NDR_FLOOR + 2)
    due = first + NDR_FLOOR
    budget = BUILD_CYCLES[due % 3]
    assert Counter(item.flit for item in link.sent) == {due: budget, due + 1: 15 - budget}
    assert link.read_register(LATE_RESPONSES) == 15 - budget


@pytest.mark.parametrize("start", [30, 31, 32])
def test_one_scheduler_gives_one_response_every_other_cycle(start):
    link = Link(start=start)
    first = link.cycle([message("MemInv", tag, 0x200 + 8 * tag + tag % 2, I) for tag in range(8)])
    link.idle(NDR_FLOOR + 2)
    due = first + NDR_FLOOR
    taken = (BUILD_CYCLES[due % 3] + 1) // 2
    assert Counter(item.flit for item in link.sent) == {due: taken, due + 1: 8 - taken}


@pytest.mark.parametrize("start", [30, 31, 32])
def test_memdata_starts_three_cycles_before_the_flit_closes(start):
    # Eight completions of schedulers 0 and 1 fill the first eight cycles, and the MemData of scheduler 3 with
    # the same deadline follows only if three cycles are left
    link = Link(start=start)
    read = link.cycle([message("MemRd", 1, 0x306, A)])
    link.idle(DRS_FLOOR - NDR_FLOOR - 1)
    link.cycle([message("MemInv", 10 + index, 0x400 + 8 * index + index % 4, I) for index in range(8)])
    link.idle(NDR_FLOOR + 2)
    due = read + DRS_FLOOR
    assert Counter(item.flit for item in link.find("Cmp")) == {due: 8}
    data = link.one("MemData", 1)
    assert data.flit == (due if BUILD_CYCLES[due % 3] == 11 else due + 1)


def _host_flit(seq=None, msgs=(), replay_req=0):
    slots = b"".join(header_slot(code, meta, 0, tag, line) for code, meta, tag, line in msgs)
    slots += bytes(240 - len(slots))
    return flit_bytes(1 if msgs else 0, seq=seq or 0, ack=255, replay_req=replay_req, credits=(64, 64, 64),
                      slots=slots)


def test_responses_held_by_a_replay_lead_the_next_flit_late():
    from cxmodel.device import Device
    from cxmodel.messages import decode_slots
    device = Device()
    device.receive_flit(0, _host_flit())
    device.receive_flit(1, _host_flit(0, [(0x09, I, 1, 0x10)]))
    device.receive_flit(2, _host_flit(1, [(0x09, I, 2, 0x11)]))
    device.receive_flit(3, _host_flit(2, [(0x09, I, 3, 0x12)]))
    for number in range(1, 6):
        raw = device.transmit_flit(number)
    assert [m.tag for m in decode_slots(raw[8:248], "d2h")] == [1]

    # The host asks for a replay, so TX flit 6 repeats flit 5 and the Cmp due in it waits in the packer
    device.receive_flit(6, _host_flit(replay_req=1))
    replay = device.transmit_flit(6)
    assert replay[1] == 0 and [m.tag for m in decode_slots(replay[8:248], "d2h")] == [1]
    assert device.read_register(LATE_RESPONSES) == 0
    following = device.transmit_flit(7)
    assert device.read_register(LATE_RESPONSES) == 1
    assert following[1] == 1 and [m.tag for m in decode_slots(following[8:248], "d2h")] == [2, 3]


def test_first_flit_after_the_link_comes_up_takes_two_messages():
    from cxmodel.device import Device
    from cxmodel.messages import decode_slots
    device = Device()
    device.receive_flit(0, _host_flit())
    device.receive_flit(1, _host_flit(0, [(0x08, A, tag, 2 * tag) for tag in range(3)]))
    device.receive_flit(2, _host_flit(1, [(0x08, A, 10 + tag, 0x8000 + 2 * tag) for tag in range(3)]))
    for number in range(1, 4 + DRS_FLOOR):
        device.transmit_flit(number)
    assert len(device.outstanding_snoops()) == 3

    device.reset("link")
    device.receive_flit(20, _host_flit())
    first = decode_slots(device.transmit_flit(20)[8:248], "d2h")
    device.receive_flit(21, _host_flit())
    second = decode_slots(device.transmit_flit(21)[8:248], "d2h")
    assert [m.line for m in first] == [0x0, 0x2] and [m.line for m in second] == [0x4]


# Ordering of one line
def test_two_reads_of_one_line():
    link = Link(start=5)
    link.cycle([message("MemRd", 1, 0x77, A)])
    link.cycle([message("MemRd", 2, 0x77, S)])
    link.idle(20)
    first, second = link.one("MemData", 1), link.one("MemData", 2)
    assert (first.flit, first.message.meta) == (5 + DRS_FLOOR, A)
    assert (second.flit, second.message.meta) == (6 + DRS_FLOOR, S)
    assert not link.find("BISnpInv")


def test_two_writes_to_one_line():
    link = Link()
    link.cycle([message("MemWr", 1, 0x99, fill=0x11), message("MemWr", 2, 0x99, fill=0x22)])
    link.cycle([message("MemWr", 3, 0x98, fill=0x33)])
    link.cycle([message("MemWr", 4, 0x98, fill=0x44)])
    link.idle(10)
    assert len(link.find("Cmp")) == 4
    assert read_data(link, 0x99).data == bytes([0x22]) * 64
    assert read_data(link, 0x98).data == bytes([0x44]) * 64


def test_read_and_write_both_outstanding():
    link = Link()
    write_and_wait(link, 0x55, bytes([0x33]) * 64)
    link.cycle([message("MemRd", 1, 0x55), message("MemWr", 2, 0x55, fill=0x44)])
    link.idle(12)
    data = link.one("MemData", 1).message.data
    assert data in (bytes([0x33]) * 64, bytes([0x44]) * 64)
    assert read_data(link, 0x55).data == bytes([0x44]) * 64


def test_out_of_range_lines():
    link = Link(start=20)
    write_and_wait(link, 917495, bytes([0x5A]) * 64)
    link.sent.clear()
    start = link.flit
    link.cycle([message("MemRd", 1, 917504, S), message("MemWr", 2, 917504, fill=0x77),
                message("MemRd", 3, 0x7FFFFFFF, A)])
    link.idle(12)
    for tag, meta in ((1, S), (3, A)):
        data = link.one("MemData", tag)
        assert (data.flit, data.message.poison, data.message.meta) == (start + DRS_FLOOR, 1, meta)
        assert data.message.data == bytes(64)
    assert link.one("Cmp", 2).flit == start + NDR_FLOOR
    assert link.read_register(OUT_OF_RANGE) == 3
    read = read_data(link, 917495)
    assert read.poison == 0 and read.data == bytes([0x5A]) * 64


# Directory
def test_collision_snoops_and_parks():
    link = Link(start=1)
    hold(link, 0x0, 1, A)
    arrival = link.cycle([message("MemRd", 2, 0x8000, A)])
    snoop = link.snoop_for(0x0)
    assert arrival < snoop.flit <= arrival + NDR_FLOOR
    assert snoop.message.meta == 0
    link.idle(3 * DRS_FLOOR)
    assert not link.find("MemData", 2)
    answered = answer(link, snoop)
    data = link.until(lambda m: m.name == "MemData" and m.tag == 2)
    assert answered < data.flit <= answered + DRS_FLOOR
    assert (data.message.line, data.message.meta) == (0x8000, A)
    link.idle(10)
    assert len(link.find("BISnpInv")) == 1

    # the entry now holds 0x8000
    arrival = link.cycle([message("MemRd", 3, 0x0, S)])
    snoop = link.snoop_for(0x8000)
    assert arrival < snoop.flit
    assert_no_ordering_faults(link)


def test_no_collision_between_other_entries():
    link = Link()
    hold(link, 0x0, 1, A)
    link.cycle([message("MemRd", 2, 0x4000, A), message("MemRd", 3, 0x1, A), message("MemRd", 4, 0x10000 + 8, A)])
    link.idle(20)
    assert not link.find("BISnpInv")
    assert len(link.find("MemData")) == 4


def test_memrd_meta_i_does_not_allocate():
    link = Link()
    hold(link, 0x0, 1, I)
    hold(link, 0x8000, 2, A)
    link.idle(10)
    assert not link.find("BISnpInv")


def test_memrd_meta_i_leaves_the_state():
    link = Link()
    hold(link, 0x0, 1, A)
    hold(link, 0x0, 2, I)
    link.cycle([message("MemRd", 3, 0x8000, A)])
    assert link.snoop_for(0x0)


def test_memrd_meta_i_to_another_line_does_not_snoop():
    link = Link()
    hold(link, 0x0, 1, S)
    arrival = link.cycle([message("MemRd", 2, 0x8000, I)])
    link.idle(2 * DRS_FLOOR)
    assert link.one("MemData", 2).flit == arrival + DRS_FLOOR
    assert not link.find("BISnpInv")

    # the entry still holds 0x0, so a caching read of 0x8000 snoops it
    link.cycle([message("MemRd", 3, 0x8000, A)])
    snoop = link.snoop_for(0x0)
    answer(link, snoop)
    link.until(lambda m: m.name == "MemData" and m.tag == 3)


@pytest.mark.parametrize("meta, snooped", [(I, False), (S, True), (A, True)])
def test_meminv_records_its_state(meta, snooped):
    link = Link()
    hold(link, 0x0, 1, A)
    link.cycle([message("MemInv", 2, 0x0, meta)])
    link.until(lambda m: m.tag == 2)
    link.cycle([message("MemRd", 3, 0x8000, A)])
    link.idle(3 * DRS_FLOOR)
    assert bool(link.find("BISnpInv", line=0x0)) == snooped
    assert bool(link.find("MemData", 3)) != snooped


@pytest.mark.parametrize("name", ["MemWr", "MemWrPtl"])
@pytest.mark.parametrize("meta, snooped", [(I, False), (S, True), (A, True)])
def test_write_records_its_meta_on_the_held_line(name, meta, snooped):
    link = Link()
    hold(link, 0x0, 1, S)
    link.cycle([message(name, 2, 0x0, meta, be=0xFF if name == "MemWrPtl" else 0)])
    link.until(lambda m: m.name == "Cmp" and m.tag == 2)
    link.cycle([message("MemRd", 3, 0x8000, A)])
    link.idle(3 * DRS_FLOOR)
    assert bool(link.find("BISnpInv", line=0x0)) == snooped


def test_write_does_not_allocate():
    link = Link()
    write_and_wait(link, 0x0, bytes(64), tag=1, meta=A)
    hold(link, 0x8000, 2, A)
    assert not link.find("BISnpInv")

    write_and_wait(link, 0x0, bytes(64), tag=3, meta=A)
    link.idle(10)
    assert not link.find("BISnpInv")
    link.cycle([message("MemRd", 4, 0x0, A)])
    assert link.snoop_for(0x8000)


def test_parked_requests_replay_in_order():
    link = Link()
    hold(link, 0x0, 1, A)
    link.cycle([message("MemRd", 2, 0x8000, A)])
    link.cycle([message("MemRd", 3, 0x8000, S), message("MemRd", 4, 0x0, A)])
    snoop = link.snoop_for(0x0)
    link.idle(3 * DRS_FLOOR)
    assert not link.find("MemData", 2) and not link.find("MemData", 3) and not link.find("MemData", 4)
    answered = answer(link, snoop)
    link.idle(3 * DRS_FLOOR)
    assert link.one("MemData", 2).message.meta == A
    assert link.one("MemData", 3).message.meta == S
    second = link.one("BISnpInv", line=0x8000)
    assert second.flit > answered
    assert not link.find("MemData", 4)
    answer(link, second)
    link.until(lambda m: m.name == "MemData" and m.tag == 4)
    assert_no_ordering_faults(link)


def test_writeback_crossing_a_snoop():
    link = Link()
    hold(link, 0x0, 1, A)
    link.cycle([message("MemRd", 2, 0x8000, A)])
    snoop = link.snoop_for(0x0)
    dirty = bytes(range(1, 65))
    written = link.cycle([message("MemWr", 3, 0x0, I, data=dirty)])
    done = link.until(lambda m: m.name == "Cmp" and m.tag == 3)
    assert done.flit == written + NDR_FLOOR
    answered = answer(link, snoop)
    link.until(lambda m: m.name == "MemData" and m.tag == 2)
    assert link.one("MemData", 2).flit > answered
    assert link.device.memory.read_line(0x0) == (dirty, False)
    assert_no_ordering_faults(link)


def test_biconflict_crossing_a_snoop():
    link = Link()
    hold(link, 0x0, 1, S)
    link.cycle([message("MemRd", 2, 0x8000, A)])
    link.cycle([message("MemRd", 3, 0x0, A)])
    snoop = link.snoop_for(0x0)
    sent = link.cycle([message("BIConflict", 4, 0x0)])
    ack = link.until(lambda m: m.name == "BIConflictAck")
    assert (ack.message.tag, ack.message.line, ack.message.meta) == (4, 0x0, 0)
    assert sent < ack.flit <= sent + NDR_FLOOR
    assert not link.find("MemData", 3)
    answered = answer(link, snoop)
    link.until(lambda m: m.name == "MemData" and m.tag == 2)
    second = link.snoop_for(0x8000)
    assert second.flit > answered
    assert not link.find("MemData", 3)
    answer(link, second)
    data = link.until(lambda m: m.name == "MemData" and m.tag == 3)
    assert data.message.meta == A


def test_biconflict_without_a_snoop_is_answered():
    link = Link(start=4)
    link.cycle([message("BIConflict", 9, 0x123)])
    link.idle(10)
    ack = link.one("BIConflictAck", 9)
    assert ack.message.line == 0x123 and 4 < ack.flit <= 4 + NDR_FLOOR


def test_unexpected_birsp_is_counted_and_dropped():
    link = Link()
    link.cycle([message("BIRspI", 0x1234, 0x5)])
    link.cycle([message("BIRspS", 0x4321, 0x6)])
    link.idle(10)
    assert link.sent == []
    assert link.read_register(UNEXPECTED_BIRSP) == 2


def test_reused_host_tag_is_served_and_counted():
    link = Link()
    link.write_register(LATENCY_DRS, 40)
    link.cycle([message("MemRd", 7, 0x10)])
    link.cycle([message("MemRd", 7, 0x20)])
    link.idle(50)
    assert sorted(item.message.line for item in link.find("MemData", 7)) == [0x10, 0x20]
    assert link.read_register(TAG_REUSE) == 1
    assert link.read_register(ORDER_STATUS) & 1
    link.write_register(ORDER_STATUS, 1)
    assert link.read_register(ORDER_STATUS) & 1 == 0
    assert link.read_register(TAG_REUSE) == 1
    link.write_register(TAG_REUSE, 0x1234)
    assert link.read_register(TAG_REUSE) == 0


# Fence
def test_snoop_waits_for_the_named_response():
    link = Link(start=10)
    link.write_register(LATENCY_DRS, 100)
    link.cycle([message("MemRd", 1, 0x0, A)])
    link.cycle([message("MemRd", 2, 0x8000, A)])
    snoop = link.snoop_for(0x0)
    data = link.one("MemData", 1)
    assert data.flit == 110
    assert snoop.order > data.order
    assert snoop.flit <= 112
    assert_no_ordering_faults(link)


def test_snoop_waits_for_every_older_response_of_its_line():
    # A latency decrease between two reads of one line makes the named (newer) response due first
    link = Link(start=10)
    link.write_register(LATENCY_DRS, 100)
    link.cycle([message("MemRd", 1, 0x0, S)])
    link.write_register(LATENCY_DRS, DRS_FLOOR)
    link.cycle([message("MemRd", 2, 0x0, S)])
    link.cycle([message("MemRd", 3, 0x8000, A)])
    snoop = link.snoop_for(0x0)
    first = link.one("MemData", 1)
    assert first.flit == 110
    assert link.one("MemData", 2).order < first.order
    assert snoop.order > first.order


def test_biconflictack_waits_for_the_named_response():
    link = Link(start=10)
    link.write_register(LATENCY_DRS, 100)
    link.cycle([message("MemRd", 1, 0x0, A)])
    link.cycle([message("MemRd", 2, 0x8000, A)])
    link.cycle([message("BIConflict", 3, 0x0)])
    ack = link.until(lambda m: m.name == "BIConflictAck")
    data = link.one("MemData", 1)
    assert data.flit == 110
    assert ack.order > data.order
    assert ack.flit <= 112


def test_snoop_does_not_wait_for_other_lines():
    link = Link(start=10)
    link.write_register(LATENCY_DRS, 100)
    link.write_register(LATENCY_NDR, 100)
    link.cycle([message("MemRd", 1, 0x1, A), message("MemRd", 2, 0x10, A), message("MemInv", 3, 0x11, A)])
    link.write_register(LATENCY_DRS, DRS_FLOOR)
    link.cycle([message("MemRd", 4, 0x0, A)])
    link.idle(15)
    arrival = link.cycle([message("MemRd", 5, 0x8000, A)])
    snoop = link.snoop_for(0x0)
    assert snoop.flit <= arrival + NDR_FLOOR
    assert snoop.order > link.one("MemData", 4).order
    assert not link.find("MemData", 1)


def test_fence_ignores_a_reused_scheduler_entry():
    link = Link(start=10)
    hold(link, 0x0, 1, A)
    link.idle(5)
    link.write_register(LATENCY_NDR, 900)
    fillers = [line for line in range(0x8, 0x8000, 8) if line & 0x7FFF != 0][:256]
    # one entry of the scheduler stays free for RwD, so 510 fillers leave the Req exactly one entry to reuse
    fillers += [line + 1 for line in fillers][:254]
    assert len(fillers) == 510
    for start in range(0, 510, 15):
        link.cycle([message("MemInv", 0x100 + index, line, I)
                    for index, line in enumerate(fillers[start:start + 15], start)])
    link.write_register(LATENCY_NDR, NDR_FLOOR)
    arrival = link.cycle([message("MemRd", 2, 0x8000, A)])
    snoop = link.snoop_for(0x0)
    assert snoop.flit <= arrival + NDR_FLOOR
    assert not link.find("Cmp")


# Conflict queue and in-flight table
def test_conflict_queue_full_holds_later_requests():
    link = Link(conflict_depth=16, inflight_depth=16)
    hold(link, 0x0, 1, A)
    link.cycle([message("MemRd", tag, 0x8000, A) for tag in range(2, 17)])
    link.cycle([message("MemRd", 17, 0x8000, A), message("MemRd", 18, 0x8000, A), message("MemRd", 19, 0x1, A)])
    snoop = link.snoop_for(0x0)
    written = link.cycle([message("MemWr", 20, 0x10, I), message("MemWr", 21, 0x0, I, fill=0x5C)])
    link.idle(3 * DRS_FLOOR)
    assert link.one("Cmp", 20).flit == written + NDR_FLOOR
    assert link.one("Cmp", 21).flit == written + NDR_FLOOR
    assert [item.message.tag for item in link.find("MemData")] == [1]
    assert len(link.find("BISnpInv")) == 1
    answered = answer(link, snoop)
    link.idle(40)
    for tag in range(2, 20):
        assert link.one("MemData", tag).flit > answered
    assert len(link.find("BISnpInv")) == 1


def test_inflight_reserve_keeps_writes_moving():
    link = Link(conflict_depth=16, inflight_depth=16)
    held = [8 * index for index in range(16)]
    for index, line in enumerate(held):
        link.cycle([message("MemRd", index, line, A)])
    link.idle(DRS_FLOOR + 1)
    link.sent.clear()
    link.cycle([message("MemRd", 100 + index, line + 0x8000, A) for index, line in enumerate(held[:15])])
    link.cycle([message("MemRd", 115, held[15] + 0x8000, A), message("MemRd", 200, 0x1, A)])
    written = link.cycle([message("MemWr", 300, 8 * 20, I)])
    link.idle(3 * DRS_FLOOR)
    snoops = link.find("BISnpInv")
    assert sorted(item.message.line for item in snoops) == held[:15]
    assert len({item.message.tag for item in snoops}) == 15
    assert link.one("Cmp", 300).flit == written + NDR_FLOOR
    assert not link.find("MemData")
    answered = answer(link, snoops[0])
    last = link.snoop_for(held[15])
    assert last.flit > answered
    link.until(lambda m: m.name == "MemData" and m.tag == 200)
    for snoop in link.find("BISnpInv")[1:]:
        answer(link, snoop)
    link.idle(3 * DRS_FLOOR)
    assert sorted(item.message.tag for item in link.find("MemData")) == list(range(100, 116)) + [200]
    assert_no_ordering_faults(link)


# Resets
def traffic_before_reset(link):
    hold(link, 0x0, 1, A)
    link.cycle([message("MemRd", 2, 0x8000, A)])
    snoop = link.snoop_for(0x0)
    link.cycle([message("MemRd", 3, 0x1, A), message("MemInv", 4, 0x2, S)])
    return snoop


def test_link_reset():
    link = Link()
    traffic_before_reset(link)
    link.device.reset("link")
    marker = len(link.sent)
    first = link.cycle([message("MemRd", 5, 0x3, S)])
    link.idle(3 * DRS_FLOOR)
    after = link.sent[marker:]
    snoop = [item for item in after if item.message.name == "BISnpInv"][0]
    assert [item.message.tag for item in after if item.message.name != "BISnpInv"] == [5]
    assert link.one("MemData", 5).flit == first + DRS_FLOOR
    assert [item.message.line for item in after if item.message.name == "BISnpInv"] == [0x0]
    assert link.read_register(DROPPED_ON_RESET) >= 2
    answer(link, snoop)
    link.idle(3 * DRS_FLOOR)
    assert not link.find("MemData", 2) and not link.find("MemData", 3) and not link.find(tag=4)
    link.cycle([message("MemRd", 6, 0x8000, A)])
    link.idle(3 * DRS_FLOOR)
    assert link.one("MemData", 6)
    assert len(link.find("BISnpInv")) == 2


def test_core_reset():
    link = Link()
    traffic_before_reset(link)
    link.device.reset("core")
    marker = len(link.sent)
    first = link.cycle([message("MemRd", 5, 0x8000, A)])
    link.idle(3 * DRS_FLOOR)
    after = link.sent[marker:]
    assert [(item.message.name, item.message.tag, item.flit) for item in after] == [("MemData", 5, first + DRS_FLOOR)]
    link.cycle([message("MemRd", 6, 0x0, A)])
    assert link.snoop_for(0x8000)


def test_sdram_reset_keeps_the_directory():
    link = Link()
    hold(link, 0x0, 1, A)
    link.device.reset("sdram")
    first = link.cycle([message("MemRd", 2, 0x8000, A), message("MemInv", 3, 0x5, S)])
    snoop = link.snoop_for(0x0)
    link.idle(NDR_FLOOR)
    assert link.one("Cmp-S", 3).flit == first + NDR_FLOOR
    answer(link, snoop)
    link.until(lambda m: m.name == "MemData" and m.tag == 2)
    after = link.flit
    assert write_and_wait(link, 0x9, bytes([0x42]) * 64).flit == after + NDR_FLOOR
    assert read_data(link, 0x9).data == bytes([0x42]) * 64


def test_read_in_flight_at_an_sdram_reset_is_answered():
    link = Link(start=2)
    data = bytes(range(64))
    write_and_wait(link, 0x60, data)
    arrival = link.cycle([message("MemRd", 1, 0x60, A)])
    link.cycle()
    link.device.reset("sdram")
    link.idle(3 * DRS_FLOOR)
    read = link.one("MemData", 1)
    assert read.flit >= arrival + DRS_FLOOR
    assert read.message.poison == 1 or read.message.data == data
    assert link.read_register(POISONED_ON_RESET) == read.message.poison


@pytest.mark.parametrize("kind", ["link", "core", "sdram"])
def test_latency_after_each_reset(kind):
    link = Link(start=7)
    link.cycle([message("MemRd", 1, 0x40, A), message("MemInv", 2, 0x41, A)])
    link.idle(20)
    before = {item.message.tag: item.flit - 7 for item in link.sent}
    link.device.reset(kind)
    link.sent.clear()
    first = link.cycle([message("MemRd", 3, 0x42, A), message("MemInv", 4, 0x43, A)])
    link.idle(20)
    after = {item.message.tag: item.flit - first for item in link.sent if item.message.name != "BISnpInv"}
    assert before == {1: DRS_FLOOR, 2: NDR_FLOOR}
    assert after == {3: DRS_FLOOR, 4: NDR_FLOOR}


# SDRAM errors seen through the device
def test_single_bit_error_is_corrected_and_counted():
    link = Link()
    data = bytes(range(64))
    write_and_wait(link, 0x40, data)
    link.device.memory.flip_bit(0x40, 6, 13)
    read = read_data(link, 0x40)
    assert read.data == data and read.poison == 0
    assert link.read_register(SDRAM_CORRECTED) == 1
    assert link.read_register(SDRAM_UNCORRECTABLE) == 0


def test_double_error_poisons_the_read():
    link = Link()
    write_and_wait(link, 0x40, bytes(range(64)))
    link.device.memory.flip_bit(0x40, 6, 0)
    link.device.memory.flip_bit(0x40, 7, 31)
    assert read_data(link, 0x40).poison == 1
    assert link.read_register(SDRAM_UNCORRECTABLE) >= 1


def test_poison_pattern_after_a_partial_write():
    link = Link()
    data = bytes(range(64))
    write_and_wait(link, 0x40, data)
    link.device.memory.flip_bit(0x40, 6, 0)
    link.device.memory.flip_bit(0x40, 6, 1)
    link.cycle([message("MemWrPtl", 1, 0x40, I, be=0xFF, fill=0xEE)])
    link.until(lambda m: m.name == "Cmp" and m.tag == 1)
    words, checks = columns_to_words(link.device.memory.columns(0x40))
    assert checks[3] == check_bits(words[3], H72) ^ 0xFF
    assert words[0] == int.from_bytes(bytes([0xEE]) * 8, "little") and checks[0] == check_bits(words[0], H72)
    read = read_data(link, 0x40)
    assert read.poison == 1
    write_and_wait(link, 0x40, data)
    read = read_data(link, 0x40)
    assert read.poison == 0 and read.data == data


# Directory errors
def test_directory_error_is_counted_once_by_the_message_that_reads_it():
    link = Link()
    hold(link, 0x0, 1, A)
    link.device.flip_directory_bit(0x0, 20)
    assert link.read_register(DIRECTORY_CORRECTED) == 0
    link.cycle([message("MemRd", 2, 0x0, A)])
    link.cycle([message("MemInv", 3, 0x0, A)])
    link.idle(DRS_FLOOR + 1)
    assert link.read_register(DIRECTORY_CORRECTED) == 1
    assert link.device.directory_entry(0x0)["status"] == "ok"


def test_unmatched_birsp_reads_and_corrects_its_entry():
    link = Link()
    hold(link, 0x8, 1, S)
    link.device.flip_directory_bit(0x8, 3)
    link.cycle([message("BIRspI", 0x55, 0x8)])
    assert link.read_register(UNEXPECTED_BIRSP) == 1
    assert link.read_register(DIRECTORY_CORRECTED) == 1
    entry = link.device.directory_entry(0x8)
    assert entry["status"] == "ok" and entry["holds"] and entry["state"] == S


def test_link_reset_reads_no_directory_entry():
    link = Link()
    hold(link, 0x0, 1, A)
    link.cycle([message("MemRd", 2, 0x8000, A)])
    link.snoop_for(0x0)
    hold(link, 0x10, 3, S)
    link.device.flip_directory_bit(0x0, 5)
    link.device.flip_directory_bit(0x10, 0)
    link.device.flip_directory_bit(0x10, 1)
    link.device.reset("link")
    marker = len(link.sent)
    link.idle(3)
    assert [item.message.line for item in link.sent[marker:] if item.message.name == "BISnpInv"] == [0x0]
    assert link.read_register(DIRECTORY_CORRECTED) == 0
    assert link.read_register(DIRECTORY_UNCORRECTABLE) == 0
    assert link.device.directory_entry(0x0)["status"] == "corrected"
    assert link.device.directory_entry(0x10)["status"] == "uncorrectable"


def test_birsp_leaves_an_entry_that_another_line_took():
    # The entry's pending flag is lost to an uncorrectable read while its snoop is re-sent after a link reset, so
    # another line takes the entry before the BIRsp arrives
    link = Link()
    hold(link, 0x0, 1, A)
    link.cycle([message("MemRd", 2, 0x8000, A)])
    link.snoop_for(0x0)
    link.device.reset("link")
    link.sent.clear()
    resent = link.snoop_for(0x0)
    link.device.flip_directory_bit(0x0, 0)
    link.device.flip_directory_bit(0x0, 1)
    link.cycle([message("MemRd", 3, 0x10000, S)])
    link.until(lambda m: m.name == "MemData" and m.tag == 3)
    assert link.read_register(DIRECTORY_UNCORRECTABLE) == 1
    answer(link, resent)
    entry = link.device.directory_entry(0x10000)
    assert entry["holds"] and entry["state"] == S and not entry["pending"]
    assert link.read_register(UNEXPECTED_BIRSP) == 0


def test_meminv_meta_i_leaves_a_pending_entry_of_another_line():
    # A writeback with meta I leaves the snooped line in state I with its snoop outstanding
    link = Link()
    hold(link, 0x0, 1, A)
    link.cycle([message("MemRd", 2, 0x8000, S)])
    snoop = link.snoop_for(0x0)
    write_and_wait(link, 0x0, bytes([0x3C]) * 64, tag=3, meta=I)
    link.cycle([message("MemInv", 4, 0x10000, I)])
    link.until(lambda m: m.name == "Cmp" and m.tag == 4)
    entry = link.device.directory_entry(0x0)
    assert entry["tag"] == 0 and entry["pending"]
    answer(link, snoop)
    link.until(lambda m: m.name == "MemData" and m.tag == 2)
    assert link.device.directory_entry(0x8000)["holds"]


def test_core_reset_restarts_credits():
    from cxmodel.device import Device
    from cxmodel.flit import unpack_flit
    device = Device()
    device.receive(0, [message("MemRd", tag, 8 * tag, I) for tag in range(10)]
                   + [message("MemWr", 100, 0x40, I)])
    before = unpack_flit(device.transmit_flit(1)).credits
    assert before == (74, 33, 32)

    # the tester's credits do not survive a core reset: the count restarts at the initial grant
    device.reset("core")
    after = unpack_flit(device.transmit_flit(2)).credits
    assert after == (64, 32, 32)
