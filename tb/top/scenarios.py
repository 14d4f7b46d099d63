"""Directed and random traffic shared by the top-level tests and their loopback runs against the emulated device."""

import cocotb

from cxmodel.messages import A, FULL_BYTE_ENABLES, I, S
from cxmodel.sdram import LINES

from environment import (CLOCK_STATUS, CORE_STATUS, CRC_ERRORS, POISONED_ON_RESET, REPLAYS_REQUESTED,
                         REPLAYS_SENT, TestFailure)

# Lines that share a directory entry differ in bits 30:15 only
ENTRY_STRIDE = 0x8000


def data_for(env, line):
    return bytes(env.random.randrange(256) for _ in range(64))


def line_busy(agent, line):
    host = agent.host
    return any(pending.message.line == line for pending in host.pending.values()) \
        or any(task.line == line for task in host.snoop_tasks) \
        or any(message.line == line for queue in host.outbox.values() for message in queue)


def entry_busy(agent, line):
    entry = line & (ENTRY_STRIDE - 1)
    host = agent.host
    lines = {pending.message.line for pending in host.pending.values()} | {task.line for task in host.snoop_tasks}
    return any(other & (ENTRY_STRIDE - 1) == entry for other in lines)


async def run_steps(env, scripts, timeout_flits=6000, key=line_busy):
    """scripts: (line, [step, ...]); a step is issued once nothing is outstanding on its line (or entry)."""
    scripts = [(line, list(steps)) for line, steps in scripts]
    for _ in range(timeout_flits):
        if not any(steps for _, steps in scripts):
            break
        for line, steps in scripts:
            if steps and env.link.state == "active" and not key(env.agent, line):
                steps.pop(0)(env.agent)
        await env.flits(1)
    else:
        raise TestFailure("the directed steps did not finish in time")
    await env.settle()


class Traffic:
    """Uncached reads and writes (meta I) on a pool of lines, a few a flit, until stopped.

    The directory never holds these lines, so a reset in mid-traffic leaves nothing behind but the memory
    image, whose uncertain lines the scoreboard resolves on the next read."""

    def __init__(self, env, lines, rate=0.6, writes=0.4, partial=0.3):
        self.env = env
        self.lines = list(lines)
        self.rate = rate
        self.writes = writes
        self.partial = partial
        self.running = False
        self.issued = 0

    def start(self):
        self.running = True
        cocotb.start_soon(self._run())

    def stop(self):
        self.running = False

    async def _run(self):
        env = self.env
        rng = env.random
        agent = env.agent
        while self.running:
            while rng.random() < self.rate and len(agent.host.pending) < 48:
                line = rng.choice(self.lines)
                if rng.random() < self.writes:
                    if agent.host.can_change(line) and not agent.host.line_state(line).dirty:
                        be = None
                        if rng.random() < self.partial:
                            be = rng.choice([rng.getrandbits(64), 0xFF << (8 * rng.randrange(8)), 1])
                        agent.write(line, data_for(env, line), I, be)
                        self.issued += 1
                elif not agent.host.line_state(line).dirty:
                    agent.read(line, I)
                    self.issued += 1
                if rng.random() < 0.5:
                    break
            await env.flits(1)


def spread_lines(count, start=0x100, step=0x1235):
    """Lines spread over every directory bank and SDRAM bank."""
    return [(start + step * index) % LINES for index in range(count)]


# ---------------------------------------------------------------------------------------------------------------
# Scenarios


async def link_training(env):
    await env.flits(200)
    status = await env.read_register(CLOCK_STATUS)
    if not status & 0x4:
        env.checker.error(f"CLOCK_STATUS 0x{status:08x} does not show the link active")
    core = await env.read_register(CORE_STATUS)
    if not core & 0x2:
        env.checker.error(f"CORE_STATUS 0x{core:08x} does not show the link active")
    offsets = env.link.grid_offsets
    if not offsets:
        env.checker.error("no active flit was received from the device")
    env.log.info("TX flit grid against RX flits: %d flits, offsets %.3f to %.3f UI", len(offsets),
                 min(offsets, default=0), max(offsets, default=0))
    await env.retrain_from_tester()
    await env.flits(100)


async def reads_and_writes(env):
    """Every request class and size, with the data checked against the model and the host's writes."""
    lines = spread_lines(16)
    scripts = []
    for index, line in enumerate(lines):
        steps = [
            lambda agent, line=line: agent.write(line, data_for(env, line), I),
            lambda agent, line=line: agent.read(line, I),
            lambda agent, line=line: agent.write(line, data_for(env, line), I,
                                                 be=0xFF << (8 * (line % 8))),
            lambda agent, line=line: agent.write(line, data_for(env, line), I, be=env.random.getrandbits(64)),
            lambda agent, line=line: agent.write(line, data_for(env, line), I, be=FULL_BYTE_ENABLES),
            lambda agent, line=line: agent.write(line, data_for(env, line), I, be=0x1),
            lambda agent, line=line: agent.read(line, S),
            lambda agent, line=line: agent.invalidate(line, S),
            lambda agent, line=line: agent.read(line, A),
            lambda agent, line=line: agent.write(line, data_for(env, line), A),
            lambda agent, line=line: agent.write(line, data_for(env, line), S),
            lambda agent, line=line: agent.invalidate(line, A),
            lambda agent, line=line: agent.invalidate(line, I),
            lambda agent, line=line: agent.read(line, I),
        ]
        scripts.append((line, steps))

    # Beyond the device memory: poisoned zero data and dropped writes
    outside = LINES + 0x13
    scripts.append((outside, [
        lambda agent: agent.read(outside, I),
        lambda agent: agent.write(outside, data_for(env, outside), I),
        lambda agent: agent.read(outside, S),
        lambda agent: agent.invalidate(outside, I),
    ]))
    await run_steps(env, scripts)
    counts = env.scoreboard.matched
    for name in ("MemData", "Cmp", "Cmp-S", "Cmp-E"):
        if not counts[name]:
            env.checker.error(f"no {name} was received")


async def same_line_back_to_back(env):
    """Requests to one line in consecutive flits and within one flit."""
    agent = env.agent
    line = 0x2468
    agent.write(line, data_for(env, line), I)
    await env.settle()

    # Fifteen reads in one flit, then a write and a read in one flit (either order is allowed)
    for _ in range(15):
        agent.read(line, I)
    await env.flits(1)
    agent.write(line, data_for(env, line), I)
    agent.read(line, I)
    await env.settle()

    # Writes back to back: arrival order decides the data that remain
    for be in (None, 0x00FF00FF00FF00FF, 0xF0F0F0F0F0F0F0F0, None, 0x8000000000000001):
        agent.write_unchecked(line, data_for(env, line), I, be)
        await env.flits(1)
    await env.settle()
    agent.read(line, I)
    await env.settle()

    # State changes back to back on one line
    scripts = [(line, [
        lambda agent: agent.read(line, S),
        lambda agent: agent.invalidate(line, A),
        lambda agent: agent.invalidate(line, I),
        lambda agent: agent.read(line, A),
        lambda agent: agent.write(line, data_for(env, line), S),
        lambda agent: agent.invalidate(line, I),
    ])]
    await run_steps(env, scripts)
    for turn in range(30):
        agent.read(line, I)
        if turn % 3 == 0:
            agent.write_unchecked(line, data_for(env, line), I)
        await env.flits(1)
    await env.settle()


async def directory_evictions(env):
    """Lines that share an entry evict each other with BISnpInv; the host writes back dirty data first."""
    agent = env.agent
    for bank in range(8):
        first = 0x40 + bank
        second = first + ENTRY_STRIDE
        third = first + 3 * ENTRY_STRIDE
        await run_steps(env, [(first, [
            lambda agent, line=first: agent.read(line, A),
            lambda agent, line=first: agent.modify(line, data_for(env, line)),
            # Evicts the dirty line: writeback, BIRspI, then the read is served
            lambda agent, line=second: agent.read(line, S),
            lambda agent, line=third: agent.read(line, A),
            lambda agent, line=first: agent.read(line, I),
            lambda agent, line=second: agent.read(line, A),
        ])], key=entry_busy)
    # The victim's own read is still waiting for its slot when the eviction comes: the snoop must follow it
    for bank in range(8):
        first = 0x80 + bank
        second = first + ENTRY_STRIDE
        agent.read(first, A)
        await env.flits(1)
        agent.read(second, S)
        await env.settle()
        agent.evict(second)
        await env.settle()
    snoops = agent.received["BISnpInv"]
    if snoops < 24:
        env.checker.error(f"{snoops} BISnpInv received, the evictions need at least 24")
    answered = sum(1 for item in agent.host.cache.values() if item.state != I)
    env.log.info("%d snoops, %d lines still cached", snoops, answered)


async def crc_errors_and_replays(env):
    """Bad flits both ways while traffic runs, then a replay of the full 32 flits."""
    before = {name: await env.read_register(address) for name, address in
              (("crc", CRC_ERRORS), ("sent", REPLAYS_SENT), ("requested", REPLAYS_REQUESTED))}
    traffic = Traffic(env, spread_lines(24), rate=0.7)
    traffic.start()
    endpoint = env.endpoint
    shadow_before = env.scoreboard.shadow.replays_requested
    ours_before = endpoint.port.receiver.replays_requested
    for _ in range(6):
        await env.flits(40)
        endpoint.corrupt_tx.add(max(env.link.tx_started, default=0) + 3)
        await env.flits(30)
        endpoint.corrupt_rx.add(env.scoreboard.next_model_flit + 2)
    await env.flits(60)
    traffic.stop()
    await env.settle()

    # Full window: hold our acknowledgement while the device sends 40 protocol flits, then ask for a replay.
    # The device's own 8 us replay timer may start replays of the window too.
    env.scoreboard.busy = True
    replays_before = env.checker.notes["replayed flits"]
    endpoint.frozen_ack = endpoint.port.receiver.ack
    for _ in range(40):
        env.agent.read(0x777, I)
        await env.flits(1)
    await env.flits(10)
    endpoint.corrupt_rx.add(env.scoreboard.next_model_flit + 1)
    await env.flits(45)
    endpoint.frozen_ack = None
    await env.settle()
    env.scoreboard.busy = False
    replayed = env.checker.notes["replayed flits"] - replays_before
    if replayed < 32:
        env.checker.error(f"{replayed} flits replayed after the full window, expected at least 32")

    shadow_requests = env.scoreboard.shadow.replays_requested - shadow_before
    our_requests = endpoint.port.receiver.replays_requested - ours_before
    after = {name: await env.read_register(address) for name, address in
             (("crc", CRC_ERRORS), ("sent", REPLAYS_SENT), ("requested", REPLAYS_REQUESTED))}
    if after["crc"] - before["crc"] != env.scoreboard.shadow.crc_errors:
        env.checker.error(f"CRC_ERRORS moved by {after['crc'] - before['crc']}, "
                          f"{env.scoreboard.shadow.crc_errors} bad flits were sent")
    if after["requested"] - before["requested"] != shadow_requests:
        env.checker.error(f"REPLAYS_REQUESTED moved by {after['requested'] - before['requested']}, "
                          f"expected {shadow_requests}")
    if after["sent"] - before["sent"] < our_requests:
        env.checker.error(f"REPLAYS_SENT moved by {after['sent'] - before['sent']}, we asked for {our_requests}")


async def writeback_crossing_snoop(env):
    """The host's writeback of X is in flight when BISnpInv X arrives: the host waits for its Cmp first."""
    agent = env.agent
    for bank in range(8):
        line = 0x300 + bank
        other = line + ENTRY_STRIDE
        await run_steps(env, [(line, [lambda agent, line=line: agent.read(line, A)])])
        agent.modify(line, data_for(env, line))
        agent.read(other, A)
        await env.flits(1)
        agent.evict(line)
        await env.settle()
        await run_steps(env, [(line, [lambda agent, line=line: agent.read(line, I)])])
        agent.evict(other)
        await env.settle()
    if agent.received["BISnpInv"] < 8:
        env.checker.error(f"only {agent.received['BISnpInv']} snoops crossed a writeback")


async def biconflict(env):
    """The host's own read or invalidate of X crosses BISnpInv X: BIConflict, BIConflictAck, then BIRsp."""
    agent = env.agent
    for turn, request in enumerate(("read S", "read A", "invalidate S", "read I")):
        line = 0x500 + turn
        other = line + ENTRY_STRIDE
        await run_steps(env, [(line, [lambda agent, line=line: agent.read(line, S)])])
        agent.read(other, A)
        await env.flits(1)
        if request == "read S":
            agent.read(line, S)
        elif request == "read A":
            agent.read(line, A)
        elif request == "invalidate S":
            agent.invalidate(line, S)
        else:
            agent.read(line, I)
        await env.settle()
        for victim in (line, other):
            agent.evict(victim)
        await env.settle()
    if agent.received["BIConflictAck"] < 4:
        env.checker.error(f"{agent.received['BIConflictAck']} BIConflictAck received, expected 4")


async def parked_requests_beyond_queue(env):
    """Seventeen and more requests wait on one entry: the conflict queue fills, the Req queue stalls behind
    it, writes and snoop responses still move."""
    agent = env.agent
    env.scoreboard.busy = True
    line = 0x610
    other = line + ENTRY_STRIDE
    elsewhere = 0x613
    await run_steps(env, [(line, [lambda agent: agent.read(line, S)])])
    agent.write(elsewhere, data_for(env, elsewhere), I)
    await env.settle()

    agent.hold_birsp = True
    agent.read(other, A)
    await env.flits(2)
    for _ in range(20):
        agent.read(line, I)
        await env.flits(1)
    # A read for another bank waits behind the full queue; writes to either bank move
    agent.read(elsewhere, I)
    agent.write_unchecked(elsewhere, data_for(env, elsewhere), I)
    agent.write(line + 0x18, data_for(env, line), I)
    await env.flits(40)
    agent.hold_birsp = False
    await env.settle()
    agent.evict(other)
    await env.settle()
    env.scoreboard.busy = False


async def sdram_reset_mid_traffic(env):
    """An SDRAM reset while reads are in every stage: each read returns, whole or poisoned."""
    lines = spread_lines(32, start=0x1000, step=0x777)
    for line in lines:
        env.agent.write(line, data_for(env, line), I)
    await env.settle()
    before = await env.read_register(POISONED_ON_RESET)
    traffic = Traffic(env, lines, rate=0.9, writes=0.3)
    traffic.start()
    await env.flits(60)
    await env.sdram_reset()
    # The first access after the SDRAM is ready again
    env.agent.read(lines[0], I)
    await env.flits(60)
    traffic.stop()
    await env.settle()
    after = await env.read_register(POISONED_ON_RESET)
    if after - before != env.scoreboard.poisoned_on_reset:
        env.checker.error(f"POISONED_ON_RESET moved by {after - before}, {env.scoreboard.poisoned_on_reset} "
                          f"poisoned reads arrived")
    for line in lines:
        env.agent.read(line, I)
    await env.settle()


async def latency_change_mid_traffic(env):
    """Latency decreases and increases while requests flow; each response keeps its own arrival's latency."""
    traffic = Traffic(env, spread_lines(20, start=0x2000), rate=0.8)
    traffic.start()
    await env.flits(40)
    for name, value in (("DRS", 60), ("NDR", 45), ("DRS", 8), ("NDR", 4), ("DRS", 1000), ("DRS", 2),
                        ("NDR", 0)):
        held = await env.set_latency(name, value)
        readback = await env.read_register(0x1004 if name == "NDR" else 0x1008)
        if readback != held:
            env.checker.error(f"LATENCY_{name} reads {readback} after writing {value}, expected {held}")
        await env.flits(80)
    traffic.stop()
    await env.settle()


async def measure_idle_latency(env, rounds=4, gap_flits=24):
    """A lone request of each class at a time, so every response leaves from the calendar."""
    agent = env.agent
    line = 0x3300 + env.random.randrange(64) * 8
    results = {}
    start = len(env.scoreboard.samples)
    for _ in range(rounds):
        agent.read(line, I)
        await env.flits(gap_flits)
        agent.write(line, data_for(env, line), I)
        await env.flits(gap_flits)
        agent.invalidate(line, S)
        await env.flits(gap_flits)
        agent.invalidate(line, I)
        await env.flits(gap_flits)
    await env.settle()
    for sample in env.scoreboard.samples[start:]:
        results.setdefault(sample.name, []).append(sample)
    return results


def check_latency(env, results, reference=None):
    expected_slots = {"MemData": env.latency["DRS"], "Cmp": env.latency["NDR"], "Cmp-S": env.latency["NDR"],
                      "Cmp-E": env.latency["NDR"]}
    summary = {}
    for name, samples in results.items():
        values = [sample.latency_ui for sample in samples]
        target = 128 * expected_slots[name] + 64
        for sample in samples:
            if sample.latency_slots != expected_slots[name] or abs(sample.latency_ui - target) > 0.25:
                env.checker.error(f"{name}: idle latency {sample.latency_ui:.3f} UI in {sample.latency_slots} "
                                  f"slots, expected {target} UI")
        spread = max(values) - min(values)
        if spread > 0.1:
            env.checker.error(f"{name}: idle latency varies by {spread:.3f} UI")
        summary[name] = sum(values) / len(values)
        if reference is not None and name in reference and abs(summary[name] - reference[name]) > 0.1:
            env.checker.error(f"{name}: idle latency {summary[name]:.3f} UI, {reference[name]:.3f} UI before")
    for name in ("MemData", "Cmp", "Cmp-S"):
        if name not in results:
            env.checker.error(f"no idle {name} was measured")
    return summary


async def idle_latency_at_floor_with_drift(env, drifts=(80_000, -80_000, 40_000)):
    """Idle latency at the class floors while the tester's clock drifts against the local oscillator."""
    reference = None
    for drift in drifts:
        env.phy.set_drift(drift)
        await env.flits(50)
        results = await measure_idle_latency(env)
        reference = check_latency(env, results, reference)
        env.log.info("drift %+d ppb: %s", drift, {name: f"{value:.3f} UI" for name, value in reference.items()})


async def idle_latency_over_retrains_and_resets(env, kinds):
    """The same idle latency in UI at the pins after every retrain and core reset."""
    reference = check_latency(env, await measure_idle_latency(env, rounds=2))
    for kind in kinds:
        env.log.info("%s, then the idle latency again", kind)
        if kind == "tester retrain":
            await env.retrain_from_tester()
        elif kind == "register retrain":
            await env.retrain_from_register()
        elif kind == "core reset":
            await env.core_reset()
        elif kind == "clock loss":
            await env.clock_loss()
        results = await measure_idle_latency(env, rounds=2)
        check_latency(env, results, reference)


async def snoop_pending_across_link_reset(env):
    """A snoop still unanswered at a link reset is sent again after training; the request parked behind it
    died with the reset and is issued again."""
    agent = env.agent
    line = 0x720
    other = line + ENTRY_STRIDE
    await run_steps(env, [(line, [lambda agent: agent.read(line, S)])])
    agent.hold_birsp = True
    agent.read(other, A)
    await env.flits(30)
    snoops = agent.received["BISnpInv"]
    if not snoops:
        env.checker.error("no BISnpInv for the entry before the reset")
    await env.retrain_from_tester()
    agent.hold_birsp = False
    # The snoop can go out before our side is active, and then comes back with the device's replay timer
    await env.flits(80)
    if agent.received["BISnpInv"] <= snoops:
        env.checker.error("the pending snoop was not sent again after the link reset")
    await env.settle()
    await run_steps(env, [(other, [lambda agent: agent.read(other, A), lambda agent: agent.evict(other)])])


async def each_reset_mid_traffic(env, kinds):
    """Each reset alone while uncached traffic runs; requests wait in the host so the first active flit
    after the reset carries one."""
    lines = spread_lines(24, start=0x4000, step=0x531)
    for line in lines:
        env.agent.write(line, data_for(env, line), I)
    await env.settle()
    for kind in kinds:
        traffic = Traffic(env, lines, rate=0.8)
        traffic.start()
        await env.flits(50)
        activations = env.link.activations
        if kind == "tester retrain":
            await env.retrain_from_tester()
        elif kind == "register retrain":
            await env.retrain_from_register()
        elif kind == "core reset":
            await env.core_reset()
        elif kind == "sdram reset":
            await env.sdram_reset()
        elif kind == "clock loss":
            await env.clock_loss()
        if kind != "sdram reset" and env.link.activations == activations:
            env.checker.error(f"{kind}: the link never left the active state")
        await finish_round(env, traffic, lines)


async def finish_round(env, traffic, lines):
    """Traffic runs on after a reset, then every line is read back."""
    await env.flits(60)
    traffic.stop()
    await env.settle()
    for line in lines:
        env.agent.read(line, I)
    await env.settle()
