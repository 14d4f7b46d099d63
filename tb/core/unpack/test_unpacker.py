"""Unit tests of cx_unpacker, scored against the reference model's slot decoder."""

import os
import random
import sys
from collections import Counter, deque
from pathlib import Path

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, RisingEdge

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from cxmodel.flit import PROTOCOL, Flit, flit_to_core_words, pack_flit  # noqa: E402
from cxmodel.messages import (CLASS_OF, CODES, SLOT_BYTES, SLOT_COUNT, MalformedSlot,  # noqa: E402
                              decode_slots)

CLASSES = ("Req", "RwD", "BIRsp")
DEPTHS = {"Req": 64, "RwD": 32, "BIRsp": 32}
HOST_MESSAGES = [name for name in CODES if CLASS_OF[name] in CLASSES]
DEVICE_CODES = [code for name, code in CODES.items() if CLASS_OF[name] not in CLASSES]
UNKNOWN_CODES = [code for code in range(1, 64) if code not in CODES.values()]
FLIT_NUMBERS = 3072
# A Req or RwD head is overdue once it arrived before the multiple of 32 that lies 960 flits below the multiple of 32
# at or below the last RX flit number, counted only after 31 multiples have passed since the queues were cleared
OVERDUE_LAG = 960
ARMING_TICKS = 31

# A bad input for showing that a check can fail: short_flits, skip_word, pop_empty or wrong_number
PLANT = os.environ.get("UNPACK_PLANT", "")


class Failures:
    def __init__(self, log):
        self.log = log
        self.count = 0
        self.checks = {}
        self.failed = {}

    def check(self, name, condition, text):
        self.checks[name] = self.checks.get(name, 0) + 1
        if not condition:
            self.count += 1
            self.failed[name] = self.failed.get(name, 0) + 1
            if self.failed[name] <= 5:
                self.log.error("FAIL %s: %s", name, text)
        return condition


def random_slot(rng, name, fill):
    """Raw header slot of a host message, with random bits in the fields the receiver must ignore."""
    value = CODES[name] | rng.randrange(3) << 6 | rng.getrandbits(16) << 16 | rng.getrandbits(31) << 32
    if fill:
        value |= rng.getrandbits(1) << 8 | rng.getrandbits(7) << 9 | rng.getrandbits(1) << 63
        value |= rng.getrandbits(64) << 64
    elif name == "MemWrPtl":
        value |= rng.getrandbits(64) << 64
    return value.to_bytes(SLOT_BYTES, "little")


def malformed_slot(rng, slot_index):
    kind = rng.choice(["unknown", "meta", "direction", "fit"] if slot_index >= 11 else
                      ["unknown", "meta", "direction"])
    if kind == "unknown":
        value = rng.choice(UNKNOWN_CODES) | rng.getrandbits(122) << 6
    elif kind == "meta":
        value = CODES[rng.choice(HOST_MESSAGES)] | 3 << 6 | rng.getrandbits(120) << 8
    elif kind == "direction":
        value = rng.choice(DEVICE_CODES) | rng.randrange(3) << 6 | rng.getrandbits(120) << 8
    else:
        value = CODES[rng.choice(["MemWr", "MemWrPtl"])] | rng.randrange(3) << 6 | rng.getrandbits(56) << 8
    return value.to_bytes(SLOT_BYTES, "little"), kind


class Host:
    """Builds protocol flits within the credits the device has granted."""

    def __init__(self, rng, respect_credits=True):
        self.rng = rng
        self.respect_credits = respect_credits
        self.outstanding = {name: 0 for name in CLASSES}
        self.mix = (0.5, 0.3, 0.2)
        self.fill_junk = True
        self.malformed_rate = 0.1
        self.empty_rate = 0.1
        self.one_slot_only = False
        self.send_at = None

    def available(self, name):
        if not self.respect_credits:
            return 1 << 20
        return DEPTHS[name] - self.outstanding[name]

    def build(self, use_credits):
        """Raw slot bytes and the messages charged against the credits."""
        rng = self.rng
        slots = bytearray()
        charged = {name: 0 for name in CLASSES}
        malformed = None
        while len(slots) < SLOT_BYTES * SLOT_COUNT:
            index = len(slots) // SLOT_BYTES
            if PLANT == "short_flits" and index == SLOT_COUNT - 1:
                slots += bytes(SLOT_BYTES)
                continue
            if rng.random() < self.empty_rate:
                slots += bytes(SLOT_BYTES)
                continue
            if malformed is None and rng.random() < self.malformed_rate / 4:
                raw, malformed = malformed_slot(rng, index)
                slots += raw
                continue
            if malformed is not None:
                slots += rng.getrandbits(128).to_bytes(SLOT_BYTES, "little")
                continue
            weights = [w if self.available(c) - charged[c] > 0 and use_credits else 0
                       for c, w in zip(CLASSES, self.mix)]
            if sum(weights) == 0:
                slots += bytes(SLOT_BYTES)
                continue
            message_class = rng.choices(CLASSES, weights)[0]
            names = [name for name in HOST_MESSAGES if CLASS_OF[name] == message_class
                     and not (self.one_slot_only and name in ("MemWr", "MemWrPtl"))]
            name = rng.choice(names)
            if name in ("MemWr", "MemWrPtl") and index + 4 >= SLOT_COUNT:
                slots += bytes(SLOT_BYTES)
                continue
            slots += random_slot(rng, name, self.fill_junk)
            charged[message_class] += 1
            if name in ("MemWr", "MemWrPtl"):
                slots += rng.randbytes(4 * SLOT_BYTES)
        return bytes(slots[:SLOT_BYTES * SLOT_COUNT]), charged, malformed


def expected_messages(slots):
    try:
        return decode_slots(slots, "h2d"), False
    except MalformedSlot as error:
        return error.messages, True


def message_fields(message, arrival):
    data = int.from_bytes(message.data, "little") if message.data is not None else None
    return (CODES[message.name], message.meta, message.tag, message.line, message.be, arrival, data)


class Bench:
    def __init__(self, dut, rng, respect_credits=True):
        self.dut = dut
        self.rng = rng
        self.fail = Failures(dut._log)
        self.host = Host(rng, respect_credits)
        self.expected = {name: deque() for name in CLASSES}
        self.arrivals = {name: deque() for name in CLASSES}
        self.pop_rate = {name: 0.6 for name in CLASSES}
        self.pop_age = None
        self.cycle = 0
        self.phase = rng.randrange(3)
        self.word_count = 0
        self.flit_number = rng.randrange(FLIT_NUMBERS)
        self.unwrapped = self.flit_number
        self.last_number = 0
        self.last_unwrapped = 0
        self.ticks = 0
        self.overdue_stats = Counter()
        self.current = None
        self.pending_good = None
        self.active = True
        self.drop_rate = 0.1
        self.malformed_expected = 0
        self.malformed_seen = 0
        self.credit_pops = {name: 0 for name in CLASSES}
        self.credit_returns = {name: 0 for name in CLASSES}
        self.pending_pops = [0, 0, 0]
        self.flushes_expected = []
        self.flushes_seen = []
        self.highest = {name: 0 for name in CLASSES}
        self.flits = {"good": 0, "dropped": 0, "malformed": 0, "idle": 0}
        self.messages_checked = 0
        self.coincident = 0
        self.full_run = 0
        self.longest_full_run = 0

    # Link side: word j of the stream reaches the unpacker in core cycle (4j + phase) / 3
    def word_due(self):
        return (4 * self.word_count + self.phase) // 3 == self.cycle

    def start_flit(self):
        self.flit_number = (self.flit_number + 1) % FLIT_NUMBERS
        self.unwrapped += 1
        rng = self.rng
        idle = rng.random() < 0.05
        drop = idle or rng.random() < self.drop_rate
        if idle or (self.host.send_at is not None and self.unwrapped % 32 not in self.host.send_at):
            slots, charged, malformed = bytes(SLOT_BYTES * SLOT_COUNT), {c: 0 for c in CLASSES}, None
        else:
            slots, charged, malformed = self.host.build(True)
        for name in CLASSES:
            self.host.outstanding[name] += charged[name]
        raw = pack_flit(Flit(PROTOCOL, seq=rng.randrange(256), slots=slots))
        self.current = {
            "words": flit_to_core_words(raw),
            "slots": slots,
            "drop": drop,
            "idle": idle,
            "charged": charged,
            "number": self.flit_number,
            "unwrapped": self.unwrapped,
            "index": 0,
        }

    def drive_link(self):
        dut = self.dut
        dut.rx_word_valid.value = 0
        dut.rx_flit_good.value = 0
        dut.rx_flit_drop.value = 0

        # The strobe of a flit comes the cycle after its word 7, perhaps with the next flit's word 0
        if self.pending_good is not None and self.pending_good["at"] == self.cycle:
            flit = self.pending_good
            self.pending_good = None
            dut.rx_flit_number.value = flit["number"]
            if PLANT == "wrong_number" and self.flits["good"] == 20:
                dut.rx_flit_number.value = (flit["number"] + 1) % FLIT_NUMBERS
            if flit["number"] >> 5 & 31 != self.last_number >> 5 & 31:
                self.ticks += 1
            self.last_number = flit["number"]
            self.last_unwrapped = flit["unwrapped"]
            if flit["drop"]:
                dut.rx_flit_drop.value = 1
                for name in CLASSES:
                    self.host.outstanding[name] -= flit["charged"][name]
                self.flits["idle" if flit["idle"] else "dropped"] += 1
            else:
                dut.rx_flit_good.value = 1
                messages, malformed = expected_messages(flit["slots"])
                assert sum(flit["charged"].values()) == len(messages), "the bench's host miscounted its messages"
                for name in CLASSES:
                    used = sum(1 for m in messages if CLASS_OF[m.name] == name)
                    self.host.outstanding[name] -= flit["charged"][name] - used
                for message in messages:
                    self.expected[CLASS_OF[message.name]].append(message_fields(message, flit["number"] % 1024))
                    self.arrivals[CLASS_OF[message.name]].append(flit["unwrapped"])
                self.full_run = self.full_run + 1 if len(messages) == SLOT_COUNT else 0
                self.longest_full_run = max(self.longest_full_run, self.full_run)
                self.flits["good"] += 1
                if malformed:
                    self.malformed_expected += 1
                    self.flits["malformed"] += 1
            if self.word_due():
                self.coincident += 1

        if self.word_due():
            if self.current is None:
                self.start_flit()
            flit = self.current
            index = flit["index"]
            dut.rx_word_valid.value = 1
            dut.rx_word_index.value = index
            dut.rx_word_data.value = flit["words"][index]
            dut.rx_word_flit.value = flit["number"]
            flit["index"] += 1
            if PLANT == "skip_word" and self.flits["good"] == 20 and index == 3:
                flit["index"] += 1
            self.word_count += 1
            if index == 7:
                flit["at"] = self.cycle + 1
                self.pending_good = flit
                self.current = None

    # Tracker side
    def sample_and_pop(self):
        dut = self.dut
        pops = [0, 0, 0]
        returns = int(dut.credit_return.value)
        for i, name in enumerate(CLASSES):
            # The link counts returned credits only while it is active
            if returns >> i & 1:
                self.credit_returns[name] += 1
                if self.active:
                    self.host.outstanding[name] -= 1
            self.fail.check("credit return", (returns >> i & 1) == self.pending_pops[i],
                            f"{name} credit_return {returns >> i & 1}, pops {self.pending_pops[i]} a cycle before")
        if int(dut.event_malformed.value):
            self.malformed_seen += 1
        if int(dut.event_flush.value):
            self.flushes_seen.append(int(dut.flushed_messages.value))

        heads = {
            "Req": (dut.req_valid, dut.req_message, None),
            "RwD": (dut.rwd_valid, dut.rwd_message, dut.rwd_data),
            "BIRsp": (dut.birsp_valid, dut.birsp_message, None),
        }
        flags = {"Req": dut.req_overdue, "RwD": dut.rwd_overdue}
        for i, name in enumerate(CLASSES):
            valid, message, data = heads[name]
            self.highest[name] = max(self.highest[name], len(self.expected[name]))
            if not int(valid.value):
                continue
            if not self.active:
                continue
            if not self.fail.check("head without message", len(self.expected[name]) > 0,
                                   f"{name} head valid with nothing committed"):
                continue
            if name in flags:
                self.check_overdue(name, int(flags[name].value))
            if self.pop_age is not None and name in flags:
                pop = self.last_unwrapped - self.arrivals[name][0] >= self.pop_age
            else:
                pop = self.rng.random() < self.pop_rate[name]
            if pop:
                got = decode_message(int(message.value), int(data.value) if data is not None else None)
                want = self.expected[name].popleft()
                self.arrivals[name].popleft()
                if name != "RwD" or want[0] == CODES["BIConflict"]:
                    want = want[:6] + (None,)
                    got = got[:6] + (None,)
                self.fail.check("message", got == want, f"{name} head {fmt(got)}, model {fmt(want)}")
                self.messages_checked += 1
                pops[i] = 1
                self.credit_pops[name] += 1
        if PLANT == "pop_empty" and self.cycle == 500 and not int(dut.req_valid.value):
            pops[0] = 1
        elif PLANT == "pop_empty" and self.cycle > 500 and not int(dut.req_valid.value) and self.cycle % 7 == 0:
            pops[0] = 1
        dut.req_pop.value = pops[0]
        dut.rwd_pop.value = pops[1]
        dut.birsp_pop.value = pops[2]
        self.pending_pops = pops

    def check_overdue(self, name, flag):
        """The head's overdue flag against its age in RX flits, exactly at the rule's bounds."""
        arrival = self.arrivals[name][0]
        age = self.last_unwrapped - arrival
        limit = (self.last_unwrapped // 32) * 32 - OVERDUE_LAG
        want = int(self.ticks >= ARMING_TICKS and arrival < limit)
        self.fail.check("overdue", flag == want,
                        f"{name} head of RX flit {arrival} is {age} flits old after RX flit {self.last_unwrapped}, "
                        f"{self.ticks} multiples of 32 since the clear: overdue {flag}, expected {want}")
        self.fail.check("overdue bounds", (age >= 961) if flag else (age <= 991 or self.ticks < ARMING_TICKS),
                        f"{name} head {age} flits old: overdue {flag}")
        if flag:
            self.overdue_stats[f"{name} overdue"] += 1
        elif age >= 961:
            self.overdue_stats[f"{name} on time at 961 or more"] += 1

    def link_reset(self):
        """Queued messages are dropped, credits restart."""
        count = len(self.expected["Req"]) + len(self.expected["RwD"])
        self.flushes_expected.append(count)
        self.ticks = 0
        for name in CLASSES:
            self.expected[name].clear()
            self.arrivals[name].clear()
            self.host.outstanding[name] = 0

    def core_reset(self):
        """Queued messages are dropped without a flush event, and this cycle's pops never happen."""
        self.ticks = 0
        for i, name in enumerate(CLASSES):
            self.credit_pops[name] -= self.pending_pops[i]
            self.expected[name].clear()
            self.arrivals[name].clear()
            self.host.outstanding[name] = 0
        self.pending_pops = [0, 0, 0]
        self.dut.req_pop.value = 0
        self.dut.rwd_pop.value = 0
        self.dut.birsp_pop.value = 0

    async def run(self, cycles, resets=(), core=False):
        """Run, with the link (or, with core, reset_n as well) going down at the given cycles."""
        dut = self.dut
        resets = sorted(resets)
        down_until = None
        for _ in range(cycles):
            await FallingEdge(dut.clock)
            self.sample_and_pop()
            if resets and self.cycle == resets[0] and self.active:
                resets.pop(0)
                down_until = self.cycle + self.rng.randrange(3, 40)
                dut.link_active.value = 0
                self.active = False
                if core:
                    dut.reset_n.value = 0
                    self.core_reset()
                else:
                    self.link_reset()
            if not self.active and self.cycle == down_until:
                # The reset ends here and the next flit's first word arrives in this very cycle
                dut.link_active.value = 1
                dut.reset_n.value = 1
                self.active = True
                self.word_count = 0
                self.phase = 3 * self.cycle
            if not self.active:
                # The link sends nothing while training, and the unpacker drops what is queued
                self.pending_good = None
                self.current = None
                if self.word_due():
                    self.word_count += 1
                dut.rx_word_valid.value = 0
                dut.rx_flit_good.value = 0
                dut.rx_flit_drop.value = 0
            else:
                self.drive_link()
            self.cycle += 1


def decode_message(value, data):
    # cx_message_t packed: code, meta, poison, tag, line, byte_enable, arrival (arrival lowest)
    arrival = value & 0x3FF
    byte_enable = value >> 10 & (1 << 64) - 1
    line = value >> 74 & 0x7FFFFFFF
    tag = value >> 105 & 0xFFFF
    poison = value >> 121 & 1
    meta = value >> 122 & 3
    code = value >> 124 & 0x3F
    return (code, meta, tag, line, byte_enable, arrival, data) if not poison else ("poison", code)


def fmt(fields):
    if len(fields) != 7:
        return str(fields)
    code, meta, tag, line, be, arrival, data = fields
    text = f"code 0x{code:02x} meta {meta} tag 0x{tag:04x} line 0x{line:x} be 0x{be:x} arrival {arrival}"
    if data is not None:
        text += f" data 0x{data:0128x}"[:40] + "..."
    return text


async def start(dut, seed):
    rng = random.Random(seed)
    cocotb.start_soon(Clock(dut.clock, 20, unit="ns").start())
    dut.reset_n.value = 0
    dut.link_active.value = 0
    dut.rx_word_valid.value = 0
    dut.rx_word_index.value = 0
    dut.rx_word_data.value = 0
    dut.rx_word_flit.value = 0
    dut.rx_flit_good.value = 0
    dut.rx_flit_drop.value = 0
    dut.rx_flit_number.value = 0
    dut.req_pop.value = 0
    dut.rwd_pop.value = 0
    dut.birsp_pop.value = 0
    for _ in range(3):
        await RisingEdge(dut.clock)
    dut.reset_n.value = 1
    await RisingEdge(dut.clock)
    dut.link_active.value = 1
    await RisingEdge(dut.clock)
    return rng


def seed_of(name):
    return int(os.environ.get("UNPACK_SEED", "1")) * 1000 + name


def finish(bench, drain=True):
    fail = bench.fail
    if drain:
        for name in CLASSES:
            fail.check("drain", not bench.expected[name],
                       f"{len(bench.expected[name])} {name} messages the model decoded never reached the head")
    fail.check("malformed count", bench.malformed_seen == bench.malformed_expected,
               f"event_malformed {bench.malformed_seen} times, model {bench.malformed_expected}")
    fail.check("credit count", bench.credit_returns == bench.credit_pops,
               f"credits returned {bench.credit_returns}, pops {bench.credit_pops}")
    fail.check("flush count", bench.flushes_seen == bench.flushes_expected,
               f"flushed_messages {bench.flushes_seen}, model {bench.flushes_expected}")
    bench.dut._log.info("flits %s, strobes with a word 0: %d, messages checked %d, deepest %s, checks %s, ages %s",
                        bench.flits, bench.coincident, bench.messages_checked, bench.highest, fail.checks,
                        dict(bench.overdue_stats))
    assert fail.count == 0, f"{fail.count} checks failed"


async def drain(bench, cycles=400):
    bench.host.malformed_rate = 0
    for name in CLASSES:
        bench.pop_rate[name] = 1.0
    bench.host.mix = (0, 0, 0)
    await bench.run(cycles)


@cocotb.test()
async def random_traffic(dut):
    """Random flits at full rate with malformed slots, drops and a tracker that stalls at random."""
    rng = await start(dut, seed_of(1))
    bench = Bench(dut, rng)
    for phase in range(8):
        for name in CLASSES:
            bench.pop_rate[name] = rng.choice([0.0, 0.1, 0.5, 1.0])
        bench.host.mix = tuple(rng.choice([0.0, 0.2, 1.0]) for _ in CLASSES)
        await bench.run(1500)
    await drain(bench)
    finish(bench)


@cocotb.test()
async def full_rate_one_slot(dut):
    """Fifteen one-slot messages in every flit and a tracker that pops every cycle."""
    rng = await start(dut, seed_of(2))
    bench = Bench(dut, rng)
    bench.host.malformed_rate = 0
    bench.host.empty_rate = 0
    bench.drop_rate = 0
    bench.host.mix = (1.0, 0.0, 0.0)
    for name in CLASSES:
        bench.pop_rate[name] = 1.0
    bench.host.one_slot_only = True
    for mix in ((1.0, 0.0, 0.0), (0.0, 0.0, 1.0), (0.0, 1.0, 0.0), (1.0, 1.0, 1.0)):
        bench.host.mix = mix
        await bench.run(3000)
    bench.fail.check("full rate", bench.longest_full_run >= 200,
                     f"longest run of back-to-back flits with 15 messages is {bench.longest_full_run}")
    bench.host.one_slot_only = False
    await bench.run(3000)
    await drain(bench)
    bench.dut._log.info("longest run of back-to-back flits with 15 messages: %d", bench.longest_full_run)
    finish(bench)


@cocotb.test()
async def queues_to_credit_limit(dut):
    """The tracker stops, the host sends until its credits run out, then the queues drain."""
    rng = await start(dut, seed_of(3))
    bench = Bench(dut, rng)
    bench.host.malformed_rate = 0
    bench.drop_rate = 0
    for _ in range(3):
        for name in CLASSES:
            bench.pop_rate[name] = 0.0
        bench.host.mix = (1.0, 1.0, 1.0)
        await bench.run(1200)
        for name in CLASSES:
            bench.fail.check("credit limit", len(bench.expected[name]) == DEPTHS[name],
                             f"{name} queue holds {len(bench.expected[name])}, credits allow {DEPTHS[name]}")
        for name in CLASSES:
            bench.pop_rate[name] = 1.0
        await bench.run(300)
    await drain(bench)
    finish(bench)


@cocotb.test()
async def link_resets(dut):
    """The link leaves the active state in mid-traffic: queued messages go, credits restart."""
    rng = await start(dut, seed_of(4))
    bench = Bench(dut, rng)
    resets = [rng.randrange(200, 6000) for _ in range(6)]
    for name in CLASSES:
        bench.pop_rate[name] = 0.3
    await bench.run(6500, resets)
    await drain(bench)
    finish(bench)


@cocotb.test()
async def core_resets(dut):
    """reset_n in mid-traffic: everything queued goes, and a word arrives in the first cycle after the reset."""
    rng = await start(dut, seed_of(6))
    bench = Bench(dut, rng)
    resets = [rng.randrange(200, 6000) for _ in range(6)]
    for name in CLASSES:
        bench.pop_rate[name] = 0.3
    await bench.run(6500, resets, core=True)
    await drain(bench)
    finish(bench)


@cocotb.test()
async def overdue_heads(dut):
    """Req and RwD heads held for more than 961 RX flits are overdue, exactly at the rule's bounds, before and
    after a link reset."""
    rng = await start(dut, seed_of(7))
    bench = Bench(dut, rng)
    bench.host.malformed_rate = 0.02
    await bench.run(11000)
    bench.fail.check("armed", bench.ticks >= ARMING_TICKS, f"{bench.ticks} multiples of 32 passed")

    # A trickle of messages waits at the heads for a whole turn, then leaves one at a time
    for reset in (False, True):
        bench.host.empty_rate = 0.95
        bench.pop_rate.update(Req=0.0, RwD=0.0)
        await bench.run(11500, [bench.cycle + 5] if reset else ())
        bench.pop_rate.update(Req=0.004, RwD=0.004)
        await bench.run(6000)

    # Messages only in the flits on either side of a multiple of 32, each held at the head until it is 1,000 flits
    # old, so that every head passes through the ages where the rule's bounds lie
    bench.host.send_at = (31, 0)
    bench.host.empty_rate = 0.9
    bench.pop_age = 1000
    await bench.run(22000)
    bench.pop_age = None
    bench.host.send_at = None
    await drain(bench)
    for name in ("Req", "RwD"):
        for kind in ("overdue", "on time at 961 or more"):
            bench.fail.check("overdue reach", bench.overdue_stats[f"{name} {kind}"] > 0,
                             f"no {name} head seen {kind}: {dict(bench.overdue_stats)}")
    finish(bench)


@cocotb.test(skip=os.environ.get("UNPACK_OVERFLOW") != "1")
async def host_overruns_credits(dut):
    """A host that ignores its credits: the overflow assertion must stop the simulation."""
    rng = await start(dut, seed_of(5))
    bench = Bench(dut, rng, respect_credits=False)
    bench.host.malformed_rate = 0
    bench.drop_rate = 0
    bench.host.mix = (1.0, 0.0, 0.0)
    for name in CLASSES:
        bench.pop_rate[name] = 0.0
    await bench.run(400)
    finish(bench, drain=False)
