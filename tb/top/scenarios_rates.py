"""Traffic at the stated rates for the long top-level runs, and the probes they read."""

import sys
import time
from collections import Counter
from dataclasses import dataclass, field

import cocotb
from cocotb.triggers import RisingEdge
from cocotb.utils import get_sim_time

from cxmodel.device import FLOOR_DRS, FLOOR_NDR
from cxmodel.flit import IDLE, PROTOCOL
from cxmodel.messages import FULL_BYTE_ENABLES, I
from cxmodel.sdram import LINES

from environment import FLIT_NS, LATE_RESPONSES, LATENCY_DRS, TestFailure
from host_agent import read_int

# Signals the rate runs read through the Verilator hierarchy. Running this file prints them as a Verilator
# configuration file, which the rate build adds to its sources, because the top-level build makes public only
# the testbench's own controls.
PROBES = {
    "cx_core": ["core_clk"],
    "cx_unpacker": ["req_valid"],
    "cx_dir_bank": ["alloc_room", "stall", "input_take", "decide_fire"],
    "cx_packer": ["offer_valid", "offer_take"],
    "cx_link_rx_core": ["flit_end", "in_order"],
    "cx_link_tx_core": ["p_valid", "p_word", "p_plan", "protocol_now"],
    "sdram_model": ["cycle", "count_read", "count_write", "count_activate", "count_refresh", "max_refresh_gap"],
}

CORE_NS = 20.0
BANKS = 8
PLAN_REPLAY = 4
LATENCY_MAXIMUM = 937
REFRESH_INTERVAL_NS = 7800.0
DRS_NAMES = ("MemData",)


def probe_config():
    lines = ["`verilator_config"]
    for module, names in PROBES.items():
        lines += [f'public_flat_rd -module "{module}" -var "{name}"' for name in names]
    return "\n".join(lines) + "\n"


def flits_in(window_ns):
    return window_ns / FLIT_NS


# ---------------------------------------------------------------------------------------------------------------
# Probes


class Probes:
    """Handles on the device's internals and the SDRAM model; a missing one fails the test at once."""

    def __init__(self, dut):
        try:
            core = dut.dut.core
            self.clock = core.core_clk
            self.queue_req_valid = core.unpacker.req_valid
            self.offer_valid = core.packer.offer_valid
            self.offer_take = core.packer.offer_take
            self.rx = core.link.rx_core
            self.tx = core.link.tx_core
            self.banks = [core.banks[bank].directory for bank in range(BANKS)]
            self.sdram = dut.sdram
            for handle in (self.rx.flit_end, self.rx.in_order, self.tx.p_valid, self.tx.p_word, self.tx.p_plan,
                           self.tx.protocol_now, self.sdram.cycle, self.sdram.count_read,
                           self.sdram.count_write, self.sdram.count_refresh, self.sdram.max_refresh_gap):
                handle.value
            for bank in self.banks:
                bank.input_take.value
                bank.decide_fire.value
                bank.alloc_room.value
                bank.stall.value
            self.offer_valid.value
            self.offer_take.value
        except AttributeError as error:
            raise TestFailure(f"a rate probe is not visible ({error}); the model must be built by the rates "
                              f"target, which adds the probe configuration") from error

    def sdram_counts(self):
        sdram = self.sdram
        return {"cycle": read_int(sdram.cycle), "read": read_int(sdram.count_read),
                "write": read_int(sdram.count_write), "activate": read_int(sdram.count_activate),
                "refresh": read_int(sdram.count_refresh), "max_refresh_gap": float(sdram.max_refresh_gap.value)}


@dataclass
class LinkCount:
    """Flits counted at the device's RX CRC check and at its TX header stage."""
    cycles: int = 0
    rx_flits: int = 0
    rx_in_order: int = 0
    tx_flits: int = 0
    tx_protocol: int = 0
    tx_replay: int = 0


async def count_link(probes, count, start_ns, end_ns):
    rx, tx = probes.rx, probes.tx
    while True:
        await RisingEdge(probes.clock)
        now = get_sim_time("ns")
        if now >= end_ns:
            return
        if now < start_ns:
            continue
        count.cycles += 1
        if rx.flit_end.value:
            count.rx_flits += 1
            if rx.in_order.value:
                count.rx_in_order += 1
        if tx.p_valid.value and read_int(tx.p_word) == 0:
            count.tx_flits += 1
            if read_int(tx.p_plan) == PLAN_REPLAY:
                count.tx_replay += 1
            elif tx.protocol_now.value:
                count.tx_protocol += 1


@dataclass
class BankCount:
    cycles: int = 0
    taken: list = field(default_factory=lambda: [0] * BANKS)
    decided: list = field(default_factory=lambda: [0] * BANKS)
    # cycles in which a Req waited at the head of its queue and the bank took nothing, and those of them in which
    # the bank's scheduler had no room beyond its RwD reserve; cycles in which stage 3 waited for a scheduler entry
    waiting: int = 0
    no_room: int = 0
    stalled: int = 0
    # the bank's scheduler: cycles with an offer up, and offers the packer took
    offered: int = 0
    released: int = 0


async def count_banks(probes, count, bank, start_ns, end_ns):
    banks = probes.banks
    scheduler_bit = 1 << (bank // 2)
    while True:
        await RisingEdge(probes.clock)
        now = get_sim_time("ns")
        if now >= end_ns:
            return
        if now < start_ns:
            continue
        count.cycles += 1
        for index, handle in enumerate(banks):
            if handle.input_take.value:
                count.taken[index] += 1
            if handle.decide_fire.value:
                count.decided[index] += 1
        target = banks[bank]
        if target.stall.value:
            count.stalled += 1
        if not target.input_take.value and probes.queue_req_valid.value:
            count.waiting += 1
            if not target.alloc_room.value:
                count.no_room += 1
        if read_int(probes.offer_valid) & scheduler_bit:
            count.offered += 1
        if read_int(probes.offer_take) & scheduler_bit:
            count.released += 1


# ---------------------------------------------------------------------------------------------------------------
# Tester-side flit counts


class FlitTally:
    """Wraps the tester's endpoint to count the flits it builds and the device flits it receives, by type."""

    def __init__(self, env):
        self.env = env
        self.sent = {}
        self.started = {}
        self.received = []
        endpoint = env.endpoint
        transmit, receive = endpoint.transmit, endpoint.receive
        flit_started = env.link._flit_started

        def counted_transmit(number):
            raw = transmit(number)
            self.sent[number] = raw[0] & 0x3
            return raw

        def counted_receive(number, raw, position, good):
            self.received.append((get_sim_time("ns"), raw[0] & 0x3 if good else None))
            receive(number, raw, position, good)

        # The link keeps only the last 4,096 start times, fewer than a 1 ms window holds
        def recorded_start(number, ui, fs):
            self.started[number] = fs / 1e6
            flit_started(number, ui, fs)

        endpoint.transmit = counted_transmit
        endpoint.receive = counted_receive
        env.link._flit_started = recorded_start

    def tx_between(self, start_ns, end_ns):
        """Types of our flits that began at the pins inside the window."""
        return Counter(kind for number, kind in self.sent.items()
                       if number in self.started and start_ns <= self.started[number] < end_ns)

    def rx_between(self, start_ns, end_ns):
        return Counter(kind for time_ns, kind in self.received if start_ns <= time_ns < end_ns)


# ---------------------------------------------------------------------------------------------------------------
# Traffic


class RateTraffic:
    """Uncached reads, full and partial writes at a fixed rate, paced flit by flit, and optionally MemInv to a
    separate pool of lines. The pacing carries the fraction over, so every window of a few flits holds the rate.

    Lines are drawn over the whole device memory, so nearly every access opens a new row, which is the closed-page
    case of the SDRAM budget."""

    def __init__(self, env, accesses_per_second=4e6, read_share=0.5, partial_share=0.5, invalidates_per_flit=0.0,
                 lines=None, rotate_banks=False, interleaved=False):
        self.env = env
        self.per_flit = accesses_per_second * FLIT_NS * 1e-9
        self.read_share = read_share
        self.partial_share = partial_share
        self.invalidates_per_flit = invalidates_per_flit
        self.lines = lines
        self.rotate_banks = rotate_banks
        self.interleaved = interleaved
        self.invalidate_lines = [LINES - 4096 + index for index in range(2048)]
        self.running = False
        self.issued = Counter()
        self.skipped = 0
        self.pattern = []
        self.next_bank = 0
        self.next_invalidate = 0

    def start(self):
        self.running = True
        cocotb.start_soon(self._run())

    def stop(self):
        self.running = False

    def _line(self):
        rng = self.env.random
        if self.lines is not None:
            return rng.choice(self.lines)
        line = rng.randrange(LINES - 4096)
        if self.rotate_banks:
            line = line - line % BANKS + self.next_bank
            self.next_bank = (self.next_bank + 1) % BANKS
        return line

    def _kind(self):
        """An independent draw for every access, or with interleaved set, the next access from a shuffled group of
        four, so the shares hold exactly over every four accesses and no long run of one kind occurs."""
        if not self.interleaved:
            draw = self.env.random.random()
            if draw < self.read_share:
                return "MemRd"
            return "MemWrPtl" if draw < self.read_share + (1 - self.read_share) * self.partial_share else "MemWr"
        if not self.pattern:
            reads = round(4 * self.read_share)
            partials = round((4 - reads) * self.partial_share)
            self.pattern = ["MemRd"] * reads + ["MemWrPtl"] * partials + ["MemWr"] * (4 - reads - partials)
            self.env.random.shuffle(self.pattern)
        return self.pattern.pop()

    def _access(self):
        env = self.env
        rng = env.random
        agent = env.agent
        kind = self._kind()
        if kind == "MemRd":
            agent.read(self._line(), I)
            self.issued[kind] += 1
            return
        for _ in range(8):
            line = self._line()
            if agent.host.can_change(line) and not agent.host.line_state(line).dirty:
                break
        else:
            self.skipped += 1
            return
        if kind == "MemWrPtl":
            enables = rng.getrandbits(64) | 1
            if enables == FULL_BYTE_ENABLES:
                enables ^= 1 << 63
            agent.write(line, rng.randbytes(64), I, enables)
        else:
            agent.write(line, rng.randbytes(64), I)
        self.issued[kind] += 1

    def _invalidate(self):
        host = self.env.agent.host
        for _ in range(len(self.invalidate_lines)):
            line = self.invalidate_lines[self.next_invalidate]
            self.next_invalidate = (self.next_invalidate + 1) % len(self.invalidate_lines)
            if host.can_change(line):
                self.env.agent.invalidate(line, I)
                self.issued["MemInv"] += 1
                return
        self.skipped += 1

    async def _run(self):
        env = self.env
        owed = 0.0
        invalidates_owed = 0.0
        while self.running:
            if env.link.state == "active":
                owed += self.per_flit
                while owed >= 1.0:
                    self._access()
                    owed -= 1.0
                invalidates_owed += self.invalidates_per_flit
                while invalidates_owed >= 1.0:
                    self._invalidate()
                    invalidates_owed -= 1.0
            await env.flits(1)


def invalidate_unchecked(agent, line):
    """MemInv meta I to a line that already has one outstanding. The host model refuses a second state-setting
    request to a line because their order at the device is free, but two MemInv meta I leave the line in I
    whatever their order, so we queue it directly."""
    agent.touch(line)
    return agent.host._issue("MemInv", line, I)


# ---------------------------------------------------------------------------------------------------------------
# Measurements


@dataclass
class Window:
    start_ns: float
    end_ns: float
    received: Counter
    sdram: dict

    @property
    def length_ns(self):
        return self.end_ns - self.start_ns


class WindowMeter:
    """Snapshots of the host's received messages and the SDRAM model's counters."""

    def __init__(self, env, probes):
        self.env = env
        self.probes = probes

    def snapshot(self):
        return get_sim_time("ns"), Counter(self.env.agent.received), self.probes.sdram_counts()

    @staticmethod
    def window(first, last):
        sdram = {key: last[2][key] - first[2][key] for key in ("cycle", "read", "write", "activate", "refresh")}
        sdram["max_refresh_gap"] = last[2]["max_refresh_gap"]
        return Window(first[0], last[0], last[1] - first[1], sdram)


def sdram_efficiency(window):
    cycles = window.sdram["cycle"]
    return (window.sdram["read"] + window.sdram["write"]) / cycles if cycles else 0.0


def latency_histogram(samples):
    """Responses by class and latency in slots, as "slots:count" in rising order."""
    counts = {"NDR": Counter(), "DRS": Counter()}
    for sample in samples:
        counts["DRS" if sample.name in DRS_NAMES else "NDR"][sample.latency_slots] += 1
    return {name: " ".join(f"{slots}:{count}" for slots, count in sorted(table.items()))
            for name, table in counts.items()}


def late_by_class(env, samples):
    """Late responses and the worst lateness in slots, per class, from the scoreboard's latency samples."""
    late = {"NDR": 0, "DRS": 0}
    worst = {"NDR": 0, "DRS": 0}
    for sample in samples:
        name = "DRS" if sample.name in DRS_NAMES else "NDR"
        beyond = sample.latency_slots - env.latency[name]
        if beyond > 0:
            late[name] += 1
            worst[name] = max(worst[name], beyond)
    return late, worst


@dataclass
class LoadPhase:
    ndr: int
    drs: int
    window_us: float
    accesses_per_second: float
    reads_per_second: float
    writes_per_second: float
    efficiency: float
    refreshes: int
    max_refresh_gap_ns: float
    late_register: int
    late_scored: int
    late: dict
    worst: dict
    issued: Counter
    wall_s: float = 0.0


async def set_latencies(env, ndr, drs):
    """Between phases, with nothing outstanding, so no request sees a latency write on its way."""
    for name, value in (("NDR", ndr), ("DRS", drs)):
        if env.latency[name] != value:
            held = await env.set_latency(name, value)
            if held != value:
                raise TestFailure(f"LATENCY_{name} holds {held} after writing {value}")


async def load_phase(env, probes, ndr, drs, window_us, lead_in_flits=100, **traffic_settings):
    """The required load for a window of window_us at one pair of latencies, then every response collected."""
    await set_latencies(env, ndr, drs)
    await env.settle()
    wall_start = time.monotonic()
    meter = WindowMeter(env, probes)
    late_before = await env.read_register(LATE_RESPONSES)
    scored_before = env.scoreboard.late
    samples_before = len(env.scoreboard.samples)

    traffic = RateTraffic(env, **traffic_settings)
    traffic.start()
    await env.flits(lead_in_flits)
    first = meter.snapshot()
    await env.flits(round(window_us * 1000 / FLIT_NS))
    last = meter.snapshot()
    traffic.stop()
    await env.settle(timeout_flits=4000)
    window = meter.window(first, last)
    if traffic.skipped:
        env.checker.error(f"NDR {ndr} DRS {drs}: {traffic.skipped} accesses found no free line and were not sent")

    late_after = await env.read_register(LATE_RESPONSES)
    late, worst = late_by_class(env, env.scoreboard.samples[samples_before:])
    env.log.info("NDR %d DRS %d: responses by latency in slots %s", ndr, drs,
                 latency_histogram(env.scoreboard.samples[samples_before:]))
    seconds = window.length_ns * 1e-9
    writes = window.received["Cmp"]
    reads = window.received["MemData"]
    phase = LoadPhase(ndr=ndr, drs=drs, window_us=window.length_ns / 1000,
                      accesses_per_second=(reads + writes) / seconds, reads_per_second=reads / seconds,
                      writes_per_second=writes / seconds, efficiency=sdram_efficiency(window),
                      refreshes=window.sdram["refresh"], max_refresh_gap_ns=window.sdram["max_refresh_gap"],
                      late_register=(late_after - late_before) & 0xFFFFFFFF,
                      late_scored=env.scoreboard.late - scored_before, late=late, worst=worst,
                      issued=traffic.issued, wall_s=time.monotonic() - wall_start)
    env.log.info("load phase NDR %d DRS %d: %.3f M accesses/s (%.3f M reads, %.3f M writes) over %.1f us, "
                 "SDRAM data cycles %.1f %%, %d refreshes (longest gap %.0f ns), late %s (worst %s slots), "
                 "LATE_RESPONSES +%d, scoreboard +%d, issued %s, %.0f s wall",
                 ndr, drs, phase.accesses_per_second / 1e6, phase.reads_per_second / 1e6,
                 phase.writes_per_second / 1e6, phase.window_us, 100 * phase.efficiency, phase.refreshes,
                 phase.max_refresh_gap_ns, late, worst, phase.late_register, phase.late_scored,
                 dict(traffic.issued), phase.wall_s)
    return phase


def check_load(env, phase, target_per_second=4e6, tolerance=0.02):
    """The device must carry the offered load: every response of the window returned at the offered rate."""
    if phase.accesses_per_second < target_per_second * (1 - tolerance):
        env.checker.error(f"NDR {phase.ndr} DRS {phase.drs}: {phase.accesses_per_second / 1e6:.3f} M accesses/s "
                          f"returned, {target_per_second / 1e6:.1f} M offered")
    if phase.window_us < 1000:
        env.checker.error(f"the load window lasted {phase.window_us:.1f} us, less than 1 ms")
    expected_refreshes = int(phase.window_us * 1000 / REFRESH_INTERVAL_NS)
    if phase.refreshes < expected_refreshes:
        env.checker.error(f"{phase.refreshes} refreshes in {phase.window_us:.0f} us, tREFI asks for "
                          f"{expected_refreshes}")
    if phase.late_register != phase.late_scored:
        env.checker.error(f"NDR {phase.ndr} DRS {phase.drs}: LATE_RESPONSES rose by {phase.late_register}, the "
                          f"scoreboard saw {phase.late_scored} late")
    if sum(phase.late.values()) != phase.late_scored:
        env.checker.error(f"NDR {phase.ndr} DRS {phase.drs}: {sum(phase.late.values())} late by the latency "
                          f"samples, {phase.late_scored} by the scoreboard")


# ---------------------------------------------------------------------------------------------------------------
# Scenarios


async def link_full_rate(env, probes, window_us=1000.0, invalidates_per_flit=2.0):
    """Both directions carry a protocol flit in every flit time for window_us, counted at both ends."""
    tally = FlitTally(env)
    traffic = RateTraffic(env, invalidates_per_flit=invalidates_per_flit)
    traffic.start()
    await env.flits(60)

    start_ns = get_sim_time("ns")
    end_ns = start_ns + window_us * 1000
    device = LinkCount()
    await count_link(probes, device, start_ns, end_ns)
    await env.flits(10)
    traffic.stop()
    await env.settle(timeout_flits=4000)
    if traffic.skipped:
        env.checker.error(f"{traffic.skipped} accesses found no free line and were not sent")

    expected = flits_in(end_ns - start_ns)
    sent = tally.tx_between(start_ns, end_ns)
    received = tally.rx_between(start_ns, end_ns)
    rows = {
        "tester TX": (sum(sent.values()), sent[PROTOCOL]),
        "device RX": (device.rx_flits, device.rx_in_order),
        "device TX": (device.tx_flits, device.tx_protocol + device.tx_replay),
        "tester RX": (sum(received.values()), received[PROTOCOL]),
    }
    env.log.info("full rate over %.1f us (%.1f flit times, %d core cycles): %s; device TX replays %d, "
                 "tester RX idle %d, bad CRC %d, tester TX idle %d; responses %s; issued %s",
                 window_us, expected, device.cycles,
                 ", ".join(f"{name} {total} flits, {protocol} protocol" for name, (total, protocol) in rows.items()),
                 device.tx_replay, received[IDLE], received[None], sent[IDLE], dict(env.agent.received),
                 dict(traffic.issued))
    for name, (total, protocol) in rows.items():
        if abs(total - expected) > 1.0:
            env.checker.error(f"{name}: {total} flits in {window_us:.0f} us, {expected:.1f} flit times")
        if protocol != total:
            env.checker.error(f"{name}: {total - protocol} of {total} flits carried no messages")
    return rows, expected


async def required_load_sweep(env, probes, window_us=1000.0, max_phases=8, **traffic_settings):
    """The required load at the floors, then each class raised by its worst lateness until none of its responses
    is late, then lowered a step at a time until one is. The classes are searched side by side, each judged by its
    own late responses, and the pair found is run once more as a pair unless it already was."""
    floors = {"NDR": FLOOR_NDR, "DRS": FLOOR_DRS}
    setting = dict(floors)
    good = {"NDR": None, "DRS": None}
    bad = {"NDR": None, "DRS": None}
    clean = set()
    phases = []
    while len(phases) < max_phases:
        phase = await load_phase(env, probes, setting["NDR"], setting["DRS"], window_us, **traffic_settings)
        check_load(env, phase)
        phases.append(phase)
        if not any(phase.late.values()):
            clean.add((setting["NDR"], setting["DRS"]))
        for name in setting:
            value = setting[name]
            if phase.late[name]:
                bad[name] = value if bad[name] is None else max(bad[name], value)
                if good[name] is not None and good[name] <= value:
                    env.checker.error(f"{name} {value} showed late responses after a run without any")
                    good[name] = None
            elif good[name] is None or value < good[name]:
                good[name] = value

        settled = {name: good[name] is not None and (good[name] == floors[name] or bad[name] == good[name] - 1)
                   for name in setting}
        if all(settled.values()):
            pair = (good["NDR"], good["DRS"])
            if pair in clean:
                return phases, pair, bad
            setting = dict(NDR=pair[0], DRS=pair[1])
            continue
        for name in setting:
            if good[name] is None:
                setting[name] += max(1, phase.worst[name])
            elif not settled[name]:
                setting[name] = good[name] - 1
            else:
                setting[name] = good[name]
    env.checker.error(f"the latency search did not finish in {max_phases} phases: no late response at "
                      f"{sorted(clean)}, late at NDR up to {bad['NDR']} and DRS up to {bad['DRS']}")
    return phases, None, bad


async def same_line_each_bank(env, probes, stretch_us=10.7, lead_in_flits=8, queued=24, banks=range(BANKS)):
    """MemInv meta I to one line of each bank in turn, as fast as the host can send them, with the bank's
    operations counted every core cycle."""
    agent = env.agent
    results = []

    async def feed(line, running):
        while running:
            while len(agent.host.outbox["Req"]) < queued:
                invalidate_unchecked(agent, line)
            await env.flits(1)

    for bank in banks:
        line = 0x2460 + bank
        running = [True]
        cocotb.start_soon(feed(line, running))
        await env.flits(lead_in_flits)
        start_ns = get_sim_time("ns")
        count = BankCount()
        await count_banks(probes, count, bank, start_ns, start_ns + stretch_us * 1000)
        running.clear()
        await env.settle()
        rate = count.taken[bank] / count.cycles
        others = sum(count.taken) - count.taken[bank]
        results.append((bank, line, count))
        env.log.info("bank %d line 0x%x: %d operations in %d cycles, %.3f a cycle, %d decided, %d in other banks; "
                     "a Req waited untaken in %d cycles, %d of them with no scheduler room; stage 3 waited for a "
                     "scheduler entry in %d cycles; scheduler %d offered in %d cycles and released %d (%.3f a cycle)",
                     bank, line, count.taken[bank], count.cycles, rate, count.decided[bank], others, count.waiting,
                     count.no_room, count.stalled, bank // 2, count.offered, count.released,
                     count.released / count.cycles)
        if count.cycles * CORE_NS < 10_000:
            env.checker.error(f"bank {bank}: the stretch lasted {count.cycles} cycles, less than 10 us")
        if count.taken[bank] < count.cycles - 2:
            env.checker.error(f"bank {bank}: {count.taken[bank]} operations in {count.cycles} cycles "
                              f"({rate:.3f} a cycle), one a cycle is the target")
    return results


async def drs_latency_at_maximum(env, reads_per_second=0.6e6, traffic_us=400.0):
    """Reads at the DRS latency the register allows for 200 us, spread evenly over the four schedulers, every one
    on its slot."""
    written = 1023
    await env.set_latency("DRS", written)
    held = await env.read_register(LATENCY_DRS)
    if held != LATENCY_MAXIMUM:
        env.checker.error(f"LATENCY_DRS reads {held} after writing {written}, the maximum is {LATENCY_MAXIMUM}")
    await env.settle()
    late_before = await env.read_register(LATE_RESPONSES)
    samples_before = len(env.scoreboard.samples)

    traffic = RateTraffic(env, accesses_per_second=reads_per_second, read_share=1.0, rotate_banks=True)
    traffic.start()
    await env.flits(round(traffic_us * 1000 / FLIT_NS))
    traffic.stop()
    await env.settle(timeout_flits=int(1.3 * LATENCY_MAXIMUM) + 200)
    late_after = await env.read_register(LATE_RESPONSES)

    samples = [sample for sample in env.scoreboard.samples[samples_before:] if sample.name == "MemData"]
    target_ui = 128 * LATENCY_MAXIMUM + 64
    off_slot = [sample for sample in samples if sample.latency_slots != LATENCY_MAXIMUM
                or abs(sample.latency_ui - target_ui) > 0.25]
    issued = traffic.issued["MemRd"]
    env.log.info("DRS %d: %d reads issued at %.2f M/s over %.0f us, %d MemData measured at the pins, latency "
                 "%.3f to %.3f UI (target %d UI), %d off their slot, LATE_RESPONSES +%d",
                 LATENCY_MAXIMUM, issued, reads_per_second / 1e6, traffic_us, len(samples),
                 min((sample.latency_ui for sample in samples), default=0),
                 max((sample.latency_ui for sample in samples), default=0), target_ui, len(off_slot),
                 (late_after - late_before) & 0xFFFFFFFF)
    if len(samples) != issued:
        env.checker.error(f"{len(samples)} MemData measured at the pins for {issued} reads")
    for sample in off_slot[:10]:
        env.checker.error(f"MemData of RX flit {sample.arrival} left in TX flit {sample.departure}, "
                          f"{sample.latency_ui:.3f} UI after it, {target_ui} UI expected")
    if late_after != late_before:
        env.checker.error(f"LATE_RESPONSES rose by {(late_after - late_before) & 0xFFFFFFFF}")
    return samples, issued


if __name__ == "__main__":
    sys.stdout.write(probe_config())
