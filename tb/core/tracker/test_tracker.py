"""Unit tests of cx_tracker: message choice, the bank bus, tracker entries, the tag checker and resets."""

import os
import random
from collections import Counter, deque

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import ClockCycles, FallingEdge, ReadOnly, RisingEdge

ENTRIES = 512
CLEAR_CYCLES = 16384
SWEEP_CYCLES = 512
REUSE_DELAY = 3
CLASSES = ("birsp", "rwd", "req")
CODES = {"req": (0x08, 0x09), "rwd": (0x10, 0x11, 0x12), "birsp": (0x18, 0x19)}
MESSAGE_BITS = 130


def seed_of(offset):
    return int(os.environ.get("TRACKER_SEED", "1")) * 1000 + offset


def pack_message(message):
    return (message["code"] << 124 | message["meta"] << 122 | message["poison"] << 121 | message["tag"] << 105
            | message["line"] << 74 | message["byte_enable"] << 10 | message["arrival"])


def without_data_fields(message):
    """The message as the checker reports it: poison and byte enables are not kept."""
    return dict(message, poison=0, byte_enable=0)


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
        self.cycle = 0
        self.queues = {name: deque() for name in CLASSES}
        self.rates = {"req": 0.5, "rwd": 0.25, "birsp": 0.15}
        self.ready_rates = {"req": 0.7, "rwd": 0.8, "birsp": 0.95}
        self.tag_pool = [rng.getrandbits(16) for _ in range(6)]
        self.pool_rate = 0.3
        self.release_delay = (3, 120)
        self.releasing = True
        self.unparked_rate = 0.02
        self.early_rate = 0.02
        self.link_active = True
        self.link_down_until = None
        self.resets = []

        # Model of the entries and of the checker
        self.outstanding = {}
        self.tracked = {}
        self.exact = Counter()
        self.busy_until = -1
        self.free_before = ENTRIES
        self.busy_before = 1

        # Expected registered outputs, by the cycle in which they show
        self.expected_reuse = {}
        self.expected_received = {}
        self.expected_order = {}
        self.expected_dropped = {}

        self.stats = Counter()

    # Stimulus

    def new_message(self, name):
        rng = self.rng
        tag = rng.choice(self.tag_pool) if rng.random() < self.pool_rate else rng.getrandbits(16)
        code = rng.choice(CODES[name])
        message = {
            "code": code,
            "meta": rng.randrange(3),
            "poison": rng.getrandbits(1),
            "tag": tag,
            "line": rng.getrandbits(31),
            "byte_enable": rng.getrandbits(64) if code == 0x11 else 0,
            "arrival": rng.getrandbits(10),
            "data": rng.getrandbits(512) if code in (0x10, 0x11) else 0,
            "overdue": rng.getrandbits(1),
            "shown": self.cycle + rng.randrange(0, 3),
        }
        return message

    def fill_queues(self):
        depth = {"req": 64, "rwd": 32, "birsp": 32}
        for name in CLASSES:
            if len(self.queues[name]) < depth[name] and self.rng.random() < self.rates[name]:
                self.queues[name].append(self.new_message(name))

    def head(self, name):
        queue = self.queues[name]
        if queue and queue[0]["shown"] <= self.cycle:
            return queue[0]
        return None

    def due_release(self):
        due = [(at, entry) for entry, (_, at, _) in self.outstanding.items() if at <= self.cycle]
        return min(due)[1] if due else None

    # One cycle

    def observe_registered(self):
        dut = self.dut
        fail = self.fail
        t = self.cycle

        busy = int(dut.busy.value)
        fail.check("busy", busy == int(t <= self.busy_until),
                   f"cycle {t}: busy {busy}, expected until {self.busy_until}")
        if not busy and t > 0:
            fail.check("entries used", int(dut.entries_used.value) == len(self.outstanding),
                       f"cycle {t}: {int(dut.entries_used.value)} in use, model {len(self.outstanding)}")

        reuse = self.expected_reuse.pop(t, None)
        seen = int(dut.event_tag_reuse.value)
        if fail.check("tag reuse event", seen == int(reuse is not None),
                      f"cycle {t}: event {seen}, expected {reuse is not None}") and reuse is not None:
            fail.check("tag reuse message", int(dut.tag_reuse_message.value) == pack_message(reuse),
                       f"cycle {t}: 0x{int(dut.tag_reuse_message.value):x} != 0x{pack_message(reuse):x}")

        received = self.expected_received.pop(t, None)
        seen = int(dut.event_received.value)
        if fail.check("received event", seen == int(received is not None),
                      f"cycle {t}: event {seen}, expected {received is not None}") and received is not None:
            fail.check("received message", int(dut.received_message.value) == pack_message(received),
                       f"cycle {t}: received message differs")

        unparked, early = self.expected_order.pop(t, (0, 0))
        reuse_bit = int(reuse is not None)
        order_set = early << 2 | int(unparked != 0) << 1 | reuse_bit
        order_count = early << 8 | bin(unparked).count("1") << 4 | reuse_bit
        fail.check("order status set", int(dut.order_set.value) == order_set,
                   f"cycle {t}: {int(dut.order_set.value):03b} != {order_set:03b}")
        fail.check("order counts", int(dut.order_count.value) == order_count,
                   f"cycle {t}: 0x{int(dut.order_count.value):03x} != 0x{order_count:03x}")

        dropped = self.expected_dropped.pop(t, None)
        seen = int(dut.event_dropped.value)
        if fail.check("dropped event", seen == int(dropped is not None),
                      f"cycle {t}: event {seen}, expected {dropped}") and dropped is not None:
            fail.check("dropped count", int(dut.dropped_count.value) == dropped,
                       f"cycle {t}: dropped {int(dut.dropped_count.value)}, expected {dropped}")
        return busy

    def drive(self, busy):
        dut = self.dut
        rng = self.rng
        t = self.cycle

        # Link down and up, with a reset pulse on the way down
        flush = 0
        link_reset = core_reset = 0
        if self.resets and t >= self.resets[0][0] and self.link_active:
            _, kind, down = self.resets.pop(0)
            self.link_active = False
            self.link_down_until = t + down
            link_reset = int(kind == "link")
            core_reset = int(kind == "core")
            flush = 1
            # Messages are usually flushed with the link, and kept sometimes so that the tracker must hold them
            if rng.random() < 0.5:
                for queue in self.queues.values():
                    queue.clear()
        elif not self.link_active and t >= self.link_down_until:
            self.link_active = True
            # An access in the first cycle the link is back
            for name in CLASSES:
                message = self.new_message(name)
                message["shown"] = t
                self.queues[name].append(message)
        elif not self.link_active and busy and rng.random() < 0.01:
            # A second reset during the sweep counts nothing and changes nothing
            core_reset = 1
            flush = 1
            self.stats["reset during sweep"] += 1
        self.flush = flush
        dut.link_active.value = int(self.link_active)
        dut.link_reset.value = link_reset
        dut.core_reset.value = core_reset

        self.fill_queues()

        for name in CLASSES:
            head = self.head(name)
            getattr(dut, f"{name}_valid").value = int(head is not None)
            if head is not None:
                getattr(dut, f"{name}_message").value = pack_message(head)
                if name == "rwd":
                    dut.rwd_data.value = head["data"]
            else:
                getattr(dut, f"{name}_message").value = rng.getrandbits(MESSAGE_BITS)
            if name != "birsp":
                getattr(dut, f"{name}_overdue").value = head["overdue"] if head is not None else rng.getrandbits(1)

        self.ready = {}
        for name in CLASSES:
            ready = sum(int(rng.random() < self.ready_rates[name]) << bank for bank in range(8))
            self.ready[name] = ready
            getattr(dut, f"bank_{name}_ready").value = ready

        # Releases, also in the cycle of a reset, where the packer's release of its take two cycles before the
        # reset arrives. The packer counts that response as dropped, so the tracker must not. A stale release is
        # sometimes sent during the sweep.
        self.release = None
        entry = self.due_release() if self.releasing and not busy else None
        if entry is not None:
            self.release = entry
            if flush:
                self.stats["release in the reset cycle"] += 1
            dut.tracker_release_valid.value = 1
            dut.tracker_release_index.value = entry
        elif busy and rng.random() < 0.05:
            dut.tracker_release_valid.value = 1
            dut.tracker_release_index.value = rng.randrange(ENTRIES)
            self.stats["stale releases"] += 1
        else:
            dut.tracker_release_valid.value = 0
            dut.tracker_release_index.value = rng.randrange(ENTRIES)

        # A take in the cycle before a reset, whose release comes during the sweep, is the packer's drop too. In
        # other cycles the announcement changes nothing.
        self.release_next = None
        if flush and not busy and rng.random() < 0.5:
            taken = [entry for entry in self.outstanding if entry != self.release]
            if taken:
                self.release_next = rng.choice(taken)
                self.stats["take in the cycle before a reset"] += 1
        dut.tracker_release_next.value = int(self.release_next is not None or (not flush and rng.random() < 0.1))

        unparked = sum(int(rng.random() < self.unparked_rate) << bank for bank in range(8))
        early = int(rng.random() < self.early_rate)
        dut.unparked_snooped.value = unparked
        dut.early_snoop.value = early
        self.expected_order[t + 1] = (unparked, early)

    def settle(self, busy):
        dut = self.dut
        fail = self.fail
        t = self.cycle

        candidate_valid = int(dut.candidate_valid.value)
        if self.free_before >= 2 and not busy and not self.busy_before:
            fail.check("candidate ready", candidate_valid == 1,
                       f"cycle {t}: no candidate with {self.free_before} entries free a cycle before")
        self.busy_before = busy
        self.free_before = ENTRIES - len(self.outstanding)

        # The expected choice
        heads = {name: self.head(name) for name in CLASSES}

        def bank_ready(name):
            return heads[name] is not None and self.ready[name] >> (heads[name]["line"] & 7) & 1

        go = {name: False for name in CLASSES}
        open_for_entries = self.link_active and not self.flush and not busy and candidate_valid
        if self.link_active and not self.flush and bank_ready("birsp"):
            go["birsp"] = True
        elif open_for_entries and bank_ready("rwd"):
            go["rwd"] = True
        elif open_for_entries and bank_ready("req"):
            go["req"] = True

        for name in CLASSES:
            pop = int(getattr(dut, f"{name}_pop").value)
            fail.check(f"{name} pop", pop == int(go[name]),
                       f"cycle {t}: {name}_pop {pop}, expected {int(go[name])}")
            valid = int(getattr(dut, f"bank_{name}_valid").value)
            expected = 1 << (heads[name]["line"] & 7) if go[name] else 0
            fail.check(f"bank {name} valid", valid == expected,
                       f"cycle {t}: bank_{name}_valid {valid:08b}, expected {expected:08b}")
            fail.check(f"bank {name} valid only with ready", valid & ~self.ready[name] == 0,
                       f"cycle {t}: bank_{name}_valid {valid:08b} with ready {self.ready[name]:08b}")

        moved = [name for name in CLASSES if go[name]]
        if moved:
            name = moved[0]
            message = heads[name]
            fail.check("bank message", int(dut.bank_message.value) == pack_message(message),
                       f"cycle {t}: bus carries a different message than the {name} head")
            # a bank reads the flag only with a Req or RwD
            if name != "birsp":
                fail.check("bank overdue", int(dut.bank_overdue.value) == message["overdue"],
                           f"cycle {t}: bank_overdue {int(dut.bank_overdue.value)} with the {name} head's "
                           f"{message['overdue']}")
            if name == "rwd":
                fail.check("bank data", int(dut.bank_data.value) == message["data"],
                           f"cycle {t}: bus data differ from the RwD head")
            self.queues[name].popleft()
            self.expected_received[t + 1] = message
            self.stats[f"{name} sent"] += 1

        in_use = set(self.outstanding)

        # A release accepted in this cycle counts before an allocation of the same cycle
        if self.release is not None:
            entry = self.release
            tag, _, taken = self.outstanding.pop(entry)
            self.stats[f"released after {min(t - taken, 4)}"] += 1
            self.exact[tag] -= 1
            if self.tracked.get(tag) == entry:
                del self.tracked[tag]

        if moved and moved[0] != "birsp":
            message = heads[moved[0]]
            entry = int(dut.bank_tracker.value)
            fail.check("tracker entry free", entry not in in_use,
                       f"cycle {t}: entry {entry} handed out while in use")
            tag = message["tag"]
            if self.exact[tag]:
                self.stats["reuse, exact"] += 1
            if tag in self.tracked:
                self.expected_reuse[t + REUSE_DELAY] = without_data_fields(message)
                self.stats["reuse expected"] += 1
            else:
                self.tracked[tag] = entry
            self.exact[tag] += 1
            low, high = self.release_delay
            self.outstanding[entry] = (tag, t + self.rng.randint(low, high), t)

        if self.flush and not busy:
            if self.release_next is not None:
                self.outstanding.pop(self.release_next)
            self.expected_dropped[t + 1] = len(self.outstanding)
            self.outstanding.clear()
            self.tracked.clear()
            self.exact.clear()
            self.busy_until = t + SWEEP_CYCLES
            self.stats["resets"] += 1

    async def run(self, cycles):
        dut = self.dut
        for _ in range(cycles):
            await FallingEdge(dut.clock)
            busy = self.observe_registered()
            self.drive(busy)
            await ReadOnly()
            self.settle(busy)
            self.cycle += 1

    async def skip(self, cycles):
        """Idle inputs without checks, used to pass the bitmap clear quickly."""
        dut = self.dut
        await FallingEdge(dut.clock)
        for name in CLASSES:
            getattr(dut, f"{name}_valid").value = 0
        dut.tracker_release_valid.value = 0
        dut.tracker_release_next.value = 0
        dut.unparked_snooped.value = 0
        dut.early_snoop.value = 0
        await ClockCycles(dut.clock, cycles)
        self.cycle += cycles
        self.expected_order.clear()

    def idle_queues(self):
        self.rates = {name: 0.0 for name in CLASSES}
        for queue in self.queues.values():
            queue.clear()

    async def quiet(self, cycles):
        """Stop new messages and let every entry go, then check that the checker is clear."""
        self.rates = {name: 0.0 for name in CLASSES}
        self.release_delay = (3, 3)
        self.releasing = True
        await self.run(cycles)
        self.fail.check("all entries released", not self.outstanding, f"{len(self.outstanding)} still in use")


async def start(dut, seed, bench_setup=None):
    rng = random.Random(seed)
    cocotb.start_soon(Clock(dut.clock, 20, unit="ns").start())
    dut.reset_n.value = 0
    dut.link_active.value = 0
    dut.link_reset.value = 0
    dut.core_reset.value = 0
    for name in CLASSES:
        getattr(dut, f"{name}_valid").value = 0
        getattr(dut, f"{name}_message").value = 0
        getattr(dut, f"bank_{name}_ready").value = 0
    dut.rwd_data.value = 0
    dut.req_overdue.value = 0
    dut.rwd_overdue.value = 0
    dut.tracker_release_valid.value = 0
    dut.tracker_release_next.value = 0
    dut.tracker_release_index.value = 0
    dut.unparked_snooped.value = 0
    dut.early_snoop.value = 0
    for _ in range(3):
        await RisingEdge(dut.clock)
    dut.reset_n.value = 1
    bench = Bench(dut, rng)
    # The reset is released at this edge, and the bitmap clear runs for CLEAR_CYCLES from it
    bench.busy_until = CLEAR_CYCLES - 1
    return bench


def report(bench):
    bench.dut._log.info("checks: %s", dict(bench.fail.checks))
    bench.dut._log.info("stats: %s", dict(bench.stats))
    assert bench.fail.count == 0, f"{bench.fail.count} check(s) failed"


@cocotb.test()
async def power_on_clear(dut):
    """No Req or RwD moves during the bitmap clear, BIRsp does, and a Req moves in the first cycle after it."""
    bench = await start(dut, seed_of(1))
    bench.ready_rates = {name: 1.0 for name in CLASSES}
    await bench.run(CLEAR_CYCLES + 400)
    bench.fail.check("traffic after the clear", bench.stats["req sent"] > 0 and bench.stats["birsp sent"] > 0)
    await bench.quiet(300)
    report(bench)


@cocotb.test()
async def random_traffic(dut):
    """Random heads, readies and releases, tags drawn from a small pool, link and core resets in mid-traffic."""
    bench = await start(dut, seed_of(2))
    await bench.skip(CLEAR_CYCLES)
    rng = bench.rng
    start_cycle = bench.cycle
    bench.resets = [(start_cycle + 1000 + 3800 * i + rng.randrange(500), rng.choice(["link", "core"]),
                     rng.choice([1, 40, 300, 511, 512, 513, 900])) for i in range(8)]
    await bench.run(32000)
    await bench.quiet(400)
    bench.fail.check("resets happened", bench.stats["resets"] == 8, f"{bench.stats['resets']} resets")
    bench.fail.check("release in a reset cycle", bench.stats["release in the reset cycle"] > 0)
    bench.fail.check("take before a reset", bench.stats["take in the cycle before a reset"] > 0)
    bench.fail.check("reuse seen", bench.stats["reuse expected"] > 50, f"{bench.stats['reuse expected']}")
    report(bench)


@cocotb.test()
async def full_tracker(dut):
    """With no releases the 513th request waits while BIRsp still moves, and one release lets one more in."""
    bench = await start(dut, seed_of(3))
    await bench.skip(CLEAR_CYCLES)
    bench.releasing = False
    bench.ready_rates = {name: 1.0 for name in CLASSES}
    bench.rates = {"req": 0.9, "rwd": 0.5, "birsp": 0.2}
    await bench.run(1500)
    bench.fail.check("tracker full", len(bench.outstanding) == ENTRIES, f"{len(bench.outstanding)} in use")
    sent = bench.stats["req sent"] + bench.stats["rwd sent"]
    birsp = bench.stats["birsp sent"]
    await bench.run(200)
    bench.fail.check("nothing allocated when full", bench.stats["req sent"] + bench.stats["rwd sent"] == sent)
    bench.fail.check("BIRsp moves when full", bench.stats["birsp sent"] > birsp)
    bench.releasing = True
    bench.release_delay = (3, 3)
    await bench.quiet(1200)
    report(bench)


@cocotb.test()
async def head_of_line(dut):
    """A Req whose bank is not ready holds the Req queue, while RwD and BIRsp for any bank still move."""
    bench = await start(dut, seed_of(4))
    await bench.skip(CLEAR_CYCLES)
    bench.idle_queues()
    for line in (0x13, 0x21, 0x42):
        message = bench.new_message("req")
        message.update(line=line, shown=bench.cycle)
        bench.queues["req"].append(message)
    bench.ready_rates = {"req": 0.0, "rwd": 1.0, "birsp": 1.0}
    bench.rates = {"req": 0.0, "rwd": 0.3, "birsp": 0.3}
    await bench.run(100)
    bench.fail.check("Req held", bench.stats["req sent"] == 0 and len(bench.queues["req"]) == 3)
    bench.fail.check("others move", bench.stats["rwd sent"] > 5 and bench.stats["birsp sent"] > 5)
    bench.ready_rates = {"req": 1.0, "rwd": 1.0, "birsp": 1.0}
    bench.rates = {"req": 0.0, "rwd": 0.0, "birsp": 0.0}
    await bench.run(20)
    bench.fail.check("Req released", bench.stats["req sent"] == 3)
    await bench.quiet(200)
    report(bench)


@cocotb.test()
async def back_to_back_reuse(dut):
    """One tag every cycle, and reuse right after, at, and before the release of the first holder."""
    bench = await start(dut, seed_of(5))
    await bench.skip(CLEAR_CYCLES)
    bench.idle_queues()
    bench.ready_rates = {name: 1.0 for name in CLASSES}
    bench.rates = {"req": 1.0, "rwd": 0.0, "birsp": 0.0}
    bench.pool_rate = 1.0
    bench.tag_pool = [0x1234]
    await bench.run(60)
    bench.fail.check("reuse every cycle", bench.stats["reuse expected"] >= 40, f"{bench.stats['reuse expected']}")
    bench.tag_pool = [0x1234, 0x1235, 0x5234, 0x9234, 0xD234]
    bench.release_delay = (2, 6)
    await bench.run(3000)

    # Sparse requests released two and three cycles after their allocation, the earliest the entry table allows
    await bench.quiet(200)
    bench.rates = {"req": 0.3, "rwd": 0.1, "birsp": 0.0}
    for delay in ((2, 2), (2, 3), (3, 3)):
        bench.release_delay = delay
        await bench.run(1500)
    await bench.quiet(300)
    bench.fail.check("earliest releases", bench.stats["released after 2"] > 200, f"{bench.stats['released after 2']}")
    report(bench)


@cocotb.test(skip=os.environ.get("TRACKER_BAD") is None)
async def bad_release(dut):
    """Run only on purpose: a release of a free entry, or one the cycle after its allocation, trips an assertion."""
    bench = await start(dut, seed_of(6))
    await bench.skip(CLEAR_CYCLES)
    await FallingEdge(dut.clock)
    dut.link_active.value = 1
    dut.bank_req_ready.value = 0xFF
    if os.environ["TRACKER_BAD"] == "free":
        dut.tracker_release_valid.value = 1
        dut.tracker_release_index.value = 17
    else:
        dut.req_valid.value = 1
        dut.req_message.value = pack_message(bench.new_message("req"))
        await ReadOnly()
        entry = int(dut.bank_tracker.value)
        await FallingEdge(dut.clock)
        dut.req_valid.value = 0
        dut.tracker_release_valid.value = 1
        dut.tracker_release_index.value = entry
    await FallingEdge(dut.clock)
    dut.tracker_release_valid.value = 0
    await bench.skip(10)
