"""Unit tests of cx_trace, scored against the trace logic of the reference model's device."""

import os
import random
import sys
from collections import Counter, deque
from pathlib import Path

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, ReadOnly, RisingEdge, Timer

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from cxmodel.device import Device  # noqa: E402
from cxmodel.messages import CODES, NAME_OF, Message  # noqa: E402
from cxmodel.trace import EVENT_NAMES, EVENTS, unpack_entry  # noqa: E402

SOURCES = 14
DEEP_SOURCES = 4
DEEP_DEPTH = 16
DEPTH = 8192
TIME_MASK = 0xFFFFFFFF
TRACE = {"control": 0x1100, "filter": 0x1108, "trigger_code": 0x110C, "trigger_line": 0x1110,
         "trigger_mask": 0x1114, "post_count": 0x1118}
MESSAGE_EVENTS = [EVENTS[name] for name in ("received", "sent", "parked", "birsp_matched", "tag_reused",
                                            "unparked_snooped", "early_snoop", "late")]
PLAIN_EVENTS = [number for number in range(1, 16) if number not in MESSAGE_EVENTS]


def seed_of(offset):
    return int(os.environ.get("TRACE_SEED", "1")) * 1000 + offset


class Failures:
    def __init__(self, log):
        self.log = log
        self.count = 0
        self.checks = Counter()

    def check(self, name, condition, text=""):
        self.checks[name] += 1
        if not condition:
            self.count += 1
            if self.count <= 20:
                self.log.error("FAIL %s: %s", name, text)
        return condition


class Bench:
    def __init__(self, dut, rng):
        self.dut = dut
        self.rng = rng
        self.fail = Failures(dut._log)
        self.model = Device()
        self.cycle = 0
        self.settings = {"control": 0, "filter": 0xFFFFFFFF, "trigger_code": 0, "trigger_line": 0,
                         "trigger_mask": 0, "post_count": 4096}
        self.presented = {}
        self.time_offset = None
        self.pointer_history = deque([0], maxlen=64)
        self.toggle_history = deque(maxlen=64)
        self.clear_toggle = 0
        self.lost_cycles = set()
        self.lost_total = 0
        self.stats = Counter()

    # Settings, as the register block drives them

    async def write(self, name, value):
        dut = self.dut
        await FallingEdge(dut.clock)
        self.model.write_register(TRACE[name], value)
        held = self.model.read_register(TRACE[name])
        self.settings[name] = held
        getattr(dut, name).value = held
        if name == "control":
            dut.control_write.value = 1
            if value & 0x4:
                self.clear_toggle ^= 1
        self.observe()
        self.cycle += 1
        await FallingEdge(dut.clock)
        dut.control_write.value = 0
        self.observe()
        self.cycle += 1

    def observe(self):
        """Core-side outputs after the last rising edge."""
        dut = self.dut
        # event_lost counts the losses of two cycles back
        lost = int(dut.event_lost.value)
        if lost:
            self.lost_cycles.add(self.cycle - 2)
            self.lost_total += lost

    # Events

    def random_event(self, rng, source):
        kind = rng.choice(MESSAGE_EVENTS + PLAIN_EVENTS)
        if kind in MESSAGE_EVENTS:
            code = rng.choice(list(CODES.values()))
            tag = rng.getrandbits(12)
        else:
            code, tag = 0, 0
        line = rng.choice([rng.getrandbits(31), rng.getrandbits(31) & ~0xFFFF | 0x1234, 0x5A5A])
        return {"source": source, "kind": kind, "code": code, "tag": tag, "line": line}

    def model_trace(self, event):
        name = EVENT_NAMES[event["kind"]]
        if event["code"]:
            message = Message(NAME_OF[event["code"]], tag=event["tag"], line=event["line"])
            self.model._trace(name, message)
        else:
            self.model._trace(name, None, line=event["line"])

    async def run(self, cycles, event_rate=0.0, events=None, scored=True, sources=None):
        """Present events; scored runs send at most one event every other cycle and feed the model."""
        dut = self.dut
        rng = self.rng
        last_event = -2
        for _ in range(cycles):
            await FallingEdge(dut.clock)
            self.observe()
            valid = 0
            fields = {"event_type": 0, "event_code": 0, "event_tag": 0, "event_line": 0}
            chosen = []
            if events is not None:
                chosen = events(self)
            elif scored and self.cycle > last_event + 1 and rng.random() < event_rate:
                chosen = [self.random_event(rng, rng.randrange(SOURCES))]
            for event in chosen:
                source = event["source"]
                valid |= 1 << source
                fields["event_type"] |= event["kind"] << (6 * source)
                fields["event_code"] |= event["code"] << (6 * source)
                fields["event_tag"] |= event["tag"] << (12 * source)
                fields["event_line"] |= event["line"] << (31 * source)
                event["cycle"] = self.cycle
                self.presented.setdefault(source, []).append(event)
                if scored:
                    self.model_trace(event)
                    last_event = self.cycle
            dut.event_valid.value = valid
            for port, value in fields.items():
                getattr(dut, port).value = value
            self.stats["events"] += len(chosen)
            await ReadOnly()
            self.cycle += 1

    async def idle(self, cycles=20):
        await self.run(cycles)

    def check_state(self, where):
        dut = self.dut
        model = self.model
        status = int(dut.status.value)
        pointer = int(dut.write_pointer.value)
        self.fail.check("status", status == model.read_register(0x1104),
                        f"{where}: status {status:03b}, model {model.read_register(0x1104):03b}")
        self.fail.check("write pointer", pointer == model.trace_pointer,
                        f"{where}: pointer {pointer}, model {model.trace_pointer}")

    # Host port side

    async def read_entries(self, addresses):
        """Pipelined reads on read_clock, two cycles of latency."""
        dut = self.dut
        data = {}
        queue = list(addresses)
        in_flight = deque()
        while queue or in_flight:
            await FallingEdge(dut.read_clock)
            if queue:
                address = queue.pop(0)
                dut.read_enable.value = 1
                dut.read_address.value = address
                in_flight.append((address, 3))
            else:
                dut.read_enable.value = 0
            await ReadOnly()
            for index, (address, age) in enumerate(list(in_flight)):
                in_flight[index] = (address, age - 1)
            while in_flight and in_flight[0][1] == 0:
                address, _ = in_flight.popleft()
                data[address] = int(dut.read_data.value)
        return data

    async def check_memory(self):
        """Every entry that the model holds, read through the host port side, time field apart."""
        model = self.model
        addresses = sorted(model.trace_buffer)
        data = await self.read_entries(addresses)
        for address in addresses:
            expected = model.trace_buffer[address]
            seen = data[address]
            self.fail.check("entry", seen >> 32 == expected >> 32,
                            f"entry {address}: {unpack_entry(seen)} != {unpack_entry(expected)}")
        self.stats["entries compared"] += len(addresses)
        return data

    async def track_pointer(self):
        dut = self.dut
        while True:
            await RisingEdge(dut.clock)
            await ReadOnly()
            self.pointer_history.append(int(dut.write_pointer.value))

    async def watch_pointer(self):
        """The synchronized pointer is always one the writer held lately, so the Gray crossing holds."""
        dut = self.dut
        while True:
            await RisingEdge(dut.read_clock)
            await ReadOnly()
            pointer = int(dut.read_write_pointer.value)
            toggle = int(dut.read_clear_toggle.value)
            recent = set(self.pointer_history)
            settling = toggle != self.last_toggle or self.settle > 0
            if toggle != self.last_toggle:
                self.settle = 3
                self.stats["clears seen on the read side"] += 1
            elif self.settle > 0:
                self.settle -= 1
            self.last_toggle = toggle
            if not settling:
                self.fail.check("synchronized pointer", pointer in recent,
                                f"read side pointer {pointer} not among the writer's recent {sorted(recent)}")
            self.stats["pointer samples"] += 1


def quiet_inputs(dut):
    """No event, no control write, everything kept and no trigger"""
    dut.event_valid.value = 0
    dut.event_type.value = 0
    dut.event_code.value = 0
    dut.event_tag.value = 0
    dut.event_line.value = 0
    dut.control.value = 0
    dut.control_write.value = 0
    dut.filter.value = 0xFFFFFFFF
    dut.trigger_code.value = 0
    dut.trigger_line.value = 0
    dut.trigger_mask.value = 0
    dut.post_count.value = 4096
    dut.read_enable.value = 0
    dut.read_address.value = 0


async def start(dut, seed, read_period=8.0):
    global SOURCES
    rng = random.Random(seed)
    SOURCES = len(dut.event_valid)
    cocotb.start_soon(Clock(dut.clock, 20, unit="ns").start())
    cocotb.start_soon(Clock(dut.read_clock, read_period, unit="ns").start())
    dut.reset_n.value = 0
    quiet_inputs(dut)
    if hasattr(dut, "read_reset_n"):
        dut.read_reset_n.value = 0
    for _ in range(3):
        await RisingEdge(dut.clock)
    dut.reset_n.value = 1
    if hasattr(dut, "read_reset_n"):
        dut.read_reset_n.value = 1
    bench = Bench(dut, rng)
    bench.last_toggle = 0
    bench.settle = 0
    cocotb.start_soon(bench.track_pointer())
    cocotb.start_soon(bench.watch_pointer())
    return bench


def report(bench):
    bench.dut._log.info("checks: %s", dict(bench.fail.checks))
    bench.dut._log.info("stats: %s", dict(bench.stats))
    assert bench.fail.count == 0, f"{bench.fail.count} check(s) failed"


def check_times(bench, data):
    """Each stored entry's time is the cycle its event was presented, plus one offset for the whole run."""
    by_fields = {}
    for events in bench.presented.values():
        for event in events:
            key = (event["kind"], event["code"], event["tag"], event["line"] & 0xFFFF)
            by_fields.setdefault(key, []).append(event["cycle"])
    offsets = Counter()
    for entry in data.values():
        fields = unpack_entry(entry)
        kinds = [fields["event"]]
        if fields["event"] == EVENTS["trigger"]:
            kinds = list(range(64))
        for kind in kinds:
            for cycle in by_fields.get((kind, fields["code"], fields["tag"], fields["line"]), []):
                offsets[(fields["time"] - cycle) & TIME_MASK] += 1
    offset, hits = offsets.most_common(1)[0] if offsets else (None, 0)
    bench.fail.check("time stamps", hits >= len(data),
                     f"{hits} of {len(data)} entries match the common offset {offset}")


@cocotb.test()
async def capture_scored(dut):
    """Random events and settings against the model: filter, trigger, post count, stop, re-arm, clear, wrap."""
    bench = await start(dut, seed_of(1))
    rng = bench.rng
    await bench.write("control", 0x1)
    for round_number in range(40):
        if rng.random() < 0.5:
            await bench.write("filter", rng.choice([0xFFFFFFFF, rng.getrandbits(32), 0xFFFEFFFF,
                                                    rng.getrandbits(32) | 0x10000]))
        if rng.random() < 0.6:
            event = bench.random_event(rng, 0)
            enable = 1 if rng.random() < 0.8 else 0
            await bench.write("trigger_code", enable << 31 | event["kind"] << 8 | event["code"]
                              | rng.getrandbits(32) & 0x7FFFC0C0)
            await bench.write("trigger_line", rng.choice([0x1234, 0x5A5A, rng.getrandbits(31)]))
            await bench.write("trigger_mask", rng.choice([0, 0xFFFF, 0x7FFFFFFF, rng.getrandbits(31)]))
            await bench.write("post_count", rng.choice([0, 1, 2, 5, 40, 300, rng.getrandbits(13)]))
        choice = rng.random()
        if choice < 0.15:
            await bench.write("control", 0x5)
        elif choice < 0.25:
            await bench.write("control", 0x3)
        elif choice < 0.3:
            await bench.write("control", 0x4)
        elif choice < 0.7:
            await bench.write("control", 0x1)
        await bench.idle()
        bench.check_state(f"round {round_number} start")
        await bench.run(rng.randrange(200, 1200), event_rate=0.6)
        await bench.idle()
        bench.check_state(f"round {round_number} end")
        bench.stats["triggered rounds"] += int(bench.model.trace_triggered)
        bench.stats["full rounds"] += int(len(bench.model.trace_buffer) == DEPTH)

    # A long capture with every event kept, so that the buffer wraps
    await bench.write("trigger_code", 0)
    await bench.write("filter", 0xFFFFFFFF)
    await bench.write("control", 0x1)
    await bench.run(25000, event_rate=0.8)
    await bench.idle()
    bench.check_state("wrap")
    bench.stats["full rounds"] += int(len(bench.model.trace_buffer) == DEPTH)
    data = await bench.check_memory()
    check_times(bench, data)
    bench.fail.check("wrapped", bench.stats["full rounds"] > 0, f"{bench.stats['events']} events")
    bench.fail.check("triggers", bench.stats["triggered rounds"] >= 5, f"{bench.stats['triggered rounds']}")
    report(bench)


@cocotb.test()
async def trigger_cases(dut):
    """Directed triggers: post count 0 and 1, the trigger entry filtered, the triggering event filtered."""
    bench = await start(dut, seed_of(2))
    rng = bench.rng
    cases = [
        ({"filter": 0xFFFFFFFF, "post_count": 0}, False),
        ({"filter": 0xFFFFFFFF, "post_count": 1}, False),
        ({"filter": 0xFFFEFFFF, "post_count": 3}, False),
        ({"filter": 0x00010000, "post_count": 3}, False),
        ({"filter": 0xFFFFFFFF, "post_count": 5}, True),
    ]
    for settings, stop_first in cases:
        await bench.write("control", 0x4)
        for name, value in settings.items():
            await bench.write(name, value)
        target = {"source": 3, "kind": EVENTS["parked"], "code": CODES["MemRd"], "tag": 0x123, "line": 0x7FFF1234}
        await bench.write("trigger_code", 1 << 31 | target["kind"] << 8 | target["code"])
        await bench.write("trigger_line", 0x00001234)
        await bench.write("trigger_mask", 0x0000FFFF)
        await bench.write("control", 0x1)
        if stop_first:
            await bench.write("control", 0x3)
        await bench.run(100, event_rate=0.5)
        pending = [dict(target)]
        await bench.run(2, events=lambda b: [pending.pop()] if pending else [])
        await bench.run(100, event_rate=0.5)
        await bench.idle()
        bench.check_state(f"case {settings}")
        await bench.check_memory()
        if not stop_first:
            bench.fail.check("case triggered", bench.model.trace_triggered, f"{settings}")
    report(bench)


@cocotb.test()
async def collisions(dut):
    """Several sources a cycle: per-source order, time stamps, losses only where flagged, round-robin shares."""
    bench = await start(dut, seed_of(3), read_period=7.93)
    rng = bench.rng
    await bench.write("control", 0x1)
    sequence = Counter()

    def events(bench, rate):
        chosen = []
        for source in range(SOURCES):
            if rng.random() < rate:
                sequence[source] += 1
                chosen.append({"source": source, "kind": EVENTS["sent"], "code": CODES["Cmp"],
                               "tag": sequence[source] & 0xFFF, "line": source})
        return chosen

    await bench.run(3000, events=lambda b: events(b, 0.1), scored=False)
    await bench.run(800, events=lambda b: events(b, 1.0), scored=False)
    saturated_end = int(dut.write_pointer.value)
    await bench.idle(400)
    stored = int(dut.write_pointer.value)
    data = await bench.read_entries(range(stored))

    # Entries by source, each in presentation order, each with its presentation cycle as time
    stored_by_source = {source: [] for source in range(SOURCES)}
    for address in range(stored):
        fields = unpack_entry(data[address])
        stored_by_source[fields["line"]].append(fields)
    offset = None
    for source in range(SOURCES):
        presented = {event["tag"]: event for event in bench.presented.get(source, [])}
        tags = [fields["tag"] for fields in stored_by_source[source]]
        bench.fail.check("per-source order", tags == sorted(tags), f"source {source} out of order")
        for fields in stored_by_source[source]:
            event = presented.get(fields["tag"])
            if not bench.fail.check("stored event presented", event is not None, f"source {source}"):
                continue
            difference = (fields["time"] - event["cycle"]) & TIME_MASK
            offset = difference if offset is None else offset
            bench.fail.check("time stamp", difference == offset, f"source {source}: {difference} != {offset}")
        missing = [event for tag, event in presented.items() if tag not in set(tags)]
        for event in missing:
            bench.fail.check("loss flagged", event["cycle"] in bench.lost_cycles,
                             f"source {source}: event of cycle {event['cycle']} missing without event_lost")
        bench.stats["lost"] += len(missing)
    bench.fail.check("loss count", bench.lost_total == bench.stats["lost"],
                     f"event_lost counted {bench.lost_total}, {bench.stats['lost']} events are missing")

    # With every source firing every cycle, each gets an equal share of the stores
    saturated = [unpack_entry(data[address])["line"] for address in range(saturated_end - 400, saturated_end)]
    shares = Counter(saturated)
    bench.fail.check("round robin", max(shares.values()) - min(shares.values()) <= 1 and len(shares) == SOURCES,
                     f"shares {dict(shares)}")
    bench.fail.check("losses happened", bench.stats["lost"] > 100, f"{bench.stats['lost']}")
    report(bench)


def burst_events(plan, sequence):
    """Events for one cycle from plan, a list of (source, cycles left); each event names its source and number."""
    chosen = []
    for index, (source, left) in enumerate(plan):
        if left > 0:
            sequence[source] += 1
            chosen.append({"source": source, "kind": EVENTS["received"], "code": CODES["MemRd"],
                           "tag": sequence[source] & 0xFFF, "line": source})
            plan[index] = (source, left - 1)
    return chosen


async def stored_by_source(bench):
    """Every entry stored so far, read back and sorted by the source named in its line field."""
    stored = int(bench.dut.write_pointer.value)
    data = await bench.read_entries(range(stored))
    entries = {}
    for address in range(stored):
        fields = unpack_entry(data[address])
        entries.setdefault(fields["line"], []).append(fields)
    return entries


@cocotb.test()
async def bursts_within_queues(dut):
    """Bursts that the queues cover lose nothing: the four deep sources at one event a cycle for 20 cycles, two
    of them for 30 cycles, every source at once with the deep ones going on for a queue's depth, and one flit's
    messages each way with a bank event for each. A longer burst loses events, and event_lost counts exactly the
    missing ones."""
    bench = await start(dut, seed_of(4))
    await bench.write("control", 0x1)
    sequence = Counter()
    deep = min(DEEP_SOURCES, SOURCES)
    cases = [
        ("deep sources together", [(source, 20) for source in range(deep)]),
        ("two deep sources", [(0, 30), (1, 30)]),
        ("every source at once", [(source, DEEP_DEPTH if source < deep else 1) for source in range(SOURCES)]),
        ("one flit each way with bank events", [(0, 15), (1, 15), (2, 15), (3, 2)]),
    ]
    for name, plan in cases:
        before = Counter(sequence)
        lost_before = bench.lost_total
        await bench.run(80, events=lambda b: burst_events(plan, sequence), scored=False)
        await bench.idle(300)
        entries = await stored_by_source(bench)
        for source in range(SOURCES):
            expected = sequence[source] - before[source]
            tags = [fields["tag"] for fields in entries.get(source, []) if fields["tag"] > before[source]]
            bench.fail.check(f"{name}: stored", len(tags) == expected,
                             f"source {source}: {len(tags)} of {expected} events stored")
            bench.fail.check(f"{name}: order", tags == sorted(tags), f"source {source} out of order")
        bench.fail.check(f"{name}: nothing lost", bench.lost_total == lost_before,
                         f"event_lost counted {bench.lost_total - lost_before}")
        bench.stats[f"{name} events"] = sum(sequence.values()) - sum(before.values())

    # Beyond the queues: two sources at one a cycle for 200 cycles
    before = Counter(sequence)
    lost_before = bench.lost_total
    plan = [(0, 200), (1, 200)]
    await bench.run(220, events=lambda b: burst_events(plan, sequence), scored=False)
    await bench.idle(300)
    entries = await stored_by_source(bench)
    missing = 0
    for source in (0, 1):
        kept = [fields for fields in entries.get(source, []) if fields["tag"] > before[source]]
        missing += sequence[source] - before[source] - len(kept)
    bench.fail.check("overload: losses", missing > 0, "no event was lost at two a cycle for 200 cycles")
    bench.fail.check("overload: loss count", bench.lost_total - lost_before == missing,
                     f"event_lost counted {bench.lost_total - lost_before}, {missing} events are missing")
    bench.stats["overload lost"] = missing
    report(bench)


@cocotb.test()
async def clear_drops_queued(dut):
    """A clear with the capture armed again in the same write: events queued before it are never stored after
    it, and the pointer counts only what came later."""
    bench = await start(dut, seed_of(5))
    await bench.write("control", 0x1)
    sequence = Counter()
    plan = [(source, 30) for source in range(SOURCES)]
    await bench.run(30, events=lambda b: burst_events(plan, sequence), scored=False)
    await bench.idle(1)
    clear_cycle = bench.cycle
    await bench.write("control", 0x5)
    await bench.idle(300)
    pointer = int(dut.write_pointer.value)
    bench.fail.check("pointer after clear", pointer == 0, f"{pointer} entries stored after the clear")
    data = await bench.read_entries(range(pointer))
    early = [unpack_entry(entry) for entry in data.values()]
    bench.fail.check("no stale entries", not early, f"entries from before the clear: {early[:3]}")

    # Events after the clear are all stored, from entry 0
    plan = [(0, 5), (1, 3)]
    await bench.run(10, events=lambda b: burst_events(plan, sequence), scored=False)
    await bench.idle(40)
    pointer = int(dut.write_pointer.value)
    bench.fail.check("stored after clear", pointer == 8, f"pointer {pointer}, expected 8")
    bench.stats["clear cycle"] = clear_cycle
    report(bench)


async def sample_read_side(dut, samples):
    while True:
        await RisingEdge(dut.read_clock)
        await ReadOnly()
        samples.append((int(dut.read_write_pointer.value), int(dut.read_clear_toggle.value)))


@cocotb.test()
async def reset_reads_as_clear(dut):
    """A reset in mid-capture returns the pointer to zero, and the read side sees the clear toggle move after it
    whether or not a clear had moved it before, so the reader never takes the drop for a wrap."""
    bench = await start(dut, seed_of(6))
    for clears_before in (0, 1, 2):
        for _ in range(clears_before):
            await bench.write("control", 0x4)
        await bench.write("control", 0x1)
        plan = [(0, 200)]
        await bench.run(210, events=lambda b: burst_events(plan, Counter()), scored=False)
        await bench.idle(20)
        before = int(dut.write_pointer.value)
        seen = bench.stats["clears seen on the read side"]
        samples = []
        watcher = cocotb.start_soon(sample_read_side(dut, samples))
        await FallingEdge(dut.clock)
        dut.reset_n.value = 0
        for _ in range(20):
            await RisingEdge(dut.clock)
        await FallingEdge(dut.clock)
        dut.reset_n.value = 1
        await bench.idle(20)
        watcher.cancel()

        # The reader must hear of the clear no later than it sees the pointer drop
        steps = list(zip(samples, samples[1:]))
        drop = next((index for index, (old, new) in enumerate(steps) if new[0] < old[0]), None)
        told = next((index for index, (old, new) in enumerate(steps) if new[1] != old[1]), None)
        bench.fail.check("clear before drop", drop is not None and told is not None and told <= drop,
                         f"after {clears_before} clears: the pointer drops at read cycle {drop}, the toggle moves "
                         f"at {told}")
        after = int(dut.write_pointer.value)
        changes = bench.stats["clears seen on the read side"] - seen
        bench.fail.check("pointer reset", before == 200 and after == 0,
                         f"pointer {before} before, {after} after")
        bench.fail.check("reset seen as a clear", changes >= 1,
                         f"after {clears_before} clears, the read side saw the toggle move {changes} times over a "
                         f"reset")
    report(bench)


@cocotb.test()
async def trigger_in_burst(dut):
    """A trigger among four sources that fire every cycle: the trigger entry sits just ahead of its event, and
    the event picked while the trigger takes the store is kept like every other."""
    bench = await start(dut, seed_of(7))
    await bench.write("control", 0x4)
    await bench.write("trigger_code", 1 << 31 | EVENTS["parked"] << 8 | CODES["MemRd"])
    await bench.write("trigger_line", 2)
    await bench.write("trigger_mask", 0x7FFFFFFF)
    await bench.write("post_count", 200)
    await bench.write("control", 0x1)
    sequence = Counter()
    cycle = [0]

    def events(bench):
        chosen = burst_events(plan, sequence) if cycle[0] < 12 else []
        for event in chosen:
            if event["source"] == 2 and sequence[2] == 6:
                event["kind"] = EVENTS["parked"]
        cycle[0] += 1
        return chosen

    plan = [(source, 12) for source in range(min(DEEP_SOURCES, SOURCES))]
    lost_before = bench.lost_total
    await bench.run(20, events=events, scored=False)
    await bench.idle(100)
    stored = int(dut.write_pointer.value)
    data = await bench.read_entries(range(stored))
    fields = [unpack_entry(data[address]) for address in range(stored)]
    triggers = [index for index, item in enumerate(fields) if item["event"] == EVENTS["trigger"]]
    bench.fail.check("one trigger", len(triggers) == 1, f"{len(triggers)} trigger entries")
    if triggers:
        following = fields[triggers[0] + 1] if triggers[0] + 1 < stored else None
        bench.fail.check("trigger ahead of its event", following is not None
                         and (following["event"], following["tag"], following["line"]) == (EVENTS["parked"], 6, 2),
                         f"the entry after the trigger is {following}")
    for source in range(min(DEEP_SOURCES, SOURCES)):
        tags = [item["tag"] for item in fields if item["line"] == source and item["event"] != EVENTS["trigger"]]
        bench.fail.check("all stored", tags == list(range(1, 13)), f"source {source} stored tags {tags}")
    bench.fail.check("nothing lost", bench.lost_total == lost_before, f"{bench.lost_total - lost_before} lost")
    report(bench)


@cocotb.test()
async def power_on_reads_no_clear(dut):
    """Power-up with the core clock still stopped and the core reset low from the start, so no reset edge ever
    reaches the core side's registers and they keep whatever they powered up with until the clock runs. The read
    side leaves its reset first. It must show a zero pointer and a steady clear toggle throughout, so that the
    first entry written after power-on reaches the stream as index 0."""
    rng = random.Random(seed_of(8))
    dut.reset_n.value = 0
    dut.read_reset_n.value = 0
    quiet_inputs(dut)

    # An earlier test may have left the reset high, so the power-up contents go in after it has fallen, and no
    # edge of the reset follows them
    await Timer(1, unit="ns")

    # Power-up contents of the core side: running where a register says so, toggled, pointer part way round
    stale = rng.randrange(1, DEPTH)
    if hasattr(dut, "started"):
        dut.started.value = 1
    dut.clear_toggle.value = 1
    dut.pointer.value = stale
    dut.pointer_gray.value = stale ^ (stale >> 1)

    samples = []
    cocotb.start_soon(Clock(dut.read_clock, 8, unit="ns").start())
    for _ in range(10):
        await RisingEdge(dut.read_clock)
    dut.read_reset_n.value = 1
    watcher = cocotb.start_soon(sample_read_side(dut, samples))
    for _ in range(40):
        await RisingEdge(dut.read_clock)

    # The local PLL locks: the core clock starts under reset, then the reset ends and the capture is armed
    cocotb.start_soon(Clock(dut.clock, 20, unit="ns").start())
    for _ in range(5):
        await RisingEdge(dut.clock)
    await FallingEdge(dut.clock)
    dut.reset_n.value = 1
    bench = Bench(dut, rng)
    await bench.write("control", 0x1)
    plan = [(0, 10)]
    await bench.run(12, events=lambda b: burst_events(plan, Counter()), scored=False)
    await bench.idle(40)
    watcher.cancel()

    written = int(dut.write_pointer.value)
    pointers = [pointer for pointer, _ in samples]
    toggles = sorted({toggle for _, toggle in samples})
    stray = sorted({pointer for pointer in pointers if pointer > written})
    bench.fail.check("entries written", written == 10, f"pointer {written} after ten events")
    bench.fail.check("steady toggle", len(toggles) == 1,
                     f"the read side's clear toggle took the values {toggles} over power-on")
    bench.fail.check("no stale pointer", not stray,
                     f"the read side showed pointers {stray[:4]} (power-up value {stale}) beyond the {written} "
                     f"entries written")
    bench.fail.check("pointer reaches the writer", pointers and pointers[-1] == written,
                     f"the read side ends at {pointers[-1] if pointers else None}, the writer at {written}")
    report(bench)
