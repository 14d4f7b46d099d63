"""Top-level scenarios of the host port: trace capture and readout, register access over a lossy network, a
host-port reset, a hung core and a clock loss."""

from collections import deque

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from cxmodel.flit import CrcError, unpack_flit
from cxmodel.messages import CLASS_NUMBERS, CODES, I
from cxmodel.trace import EVENTS, unpack_entry
from cxmodel.udp import CHANNEL_REGISTER, SYN, pack_transport

from environment import BRING_UP_US, CLOCK_STATUS, CONTROL, CORE_STATUS, CRC_ERRORS, LATENCY_DRS, LATENCY_FLOOR, \
    POISONED_ON_RESET, TestFailure
from host_agent import read_int
from scenarios import Traffic, data_for, finish_round, spread_lines

ID = 0x0000
VERSION = 0x0004
CLOCK_LOSS_COUNT = 0x0010
REGISTER_TIMEOUTS = 0x0014
LATENCY_NDR = 0x1004
TRACE_CONTROL = 0x1100
TRACE_STATUS = 0x1104
TRACE_FILTER = 0x1108
TRACE_TRIGGER_CODE = 0x110C
TRACE_TRIGGER_LINE = 0x1110
TRACE_TRIGGER_MASK = 0x1114
TRACE_POST_COUNT = 0x1118
TRACE_WRITE_POINTER = 0x111C

DESIGN_ID = 0x43584C33
INTERFACE_VERSION = 0x00010000
TRACE_ENTRIES = 8192
TIMEOUT_NS = 10_000
# A request frame and its reply take about 0.7 us each on the wire, and the port parses and builds them
TIMEOUT_SLACK_NS = 4_000
# 1 ms of lock, then the divider alignment, about 1.2 us a try with half of the tries good
EYE_SEARCH_DUE_US = 1_050


def event_mask(*names):
    mask = 0
    for name in names:
        mask |= 1 << EVENTS[name]
    return mask


def key_of(message):
    return CODES[message.name], message.tag & 0xFFF, message.line & 0xFFFF


class LinkEvents:
    """The messages that the device accepted from the link and those it sent, in order, as the trace must show
    them in its received and sent entries."""

    def __init__(self, env):
        self.received = []
        self.sent = []
        scoreboard = env.scoreboard
        agent = env.agent
        host_sent = scoreboard.host_sent
        agent_receive = agent.receive

        def record_sent(number, raw):
            before = len(scoreboard.arrivals)
            host_sent(number, raw)
            if len(scoreboard.arrivals) > before:
                self.received.extend(key_of(message) for message in scoreboard.arrivals[-1][1])

        def record_received(msgs):
            self.sent.extend(key_of(message) for message in msgs)
            agent_receive(msgs)

        scoreboard.host_sent = record_sent
        agent.receive = record_received


class FlitWatch:
    """Device flits at the tester from a clock stop until the device begins its next eye search, with the times
    at which the tester's clock came back and that eye search was seen."""

    def __init__(self, env):
        self.env = env
        self.handle = env.phy.handle
        self.watching = False
        self.bad = 0
        self.good = 0

    def start(self):
        self.watching = True
        self.bad = self.good = 0
        self.flit_ns = []
        self.clock_back_ns = None
        self.training_ns = None
        self.frame_errors = read_int(self.handle.rx_frame_errors)
        self.prbs_starts = read_int(self.handle.rx_prbs_starts)
        self.retrains = read_int(self.handle.rx_retrain_seen)
        cocotb.start_soon(self._watch())

    def _training_began(self):
        return (read_int(self.handle.rx_prbs_starts) != self.prbs_starts
                or read_int(self.handle.rx_retrain_seen) != self.retrains)

    async def _watch(self):
        clock_stopped = False
        while self.watching and not self._training_began():
            count = read_int(self.handle.rx_flit_count)
            await Timer(50, "ns")
            if not read_int(self.handle.clock_enable):
                clock_stopped = True
            elif clock_stopped and self.clock_back_ns is None:
                self.clock_back_ns = get_sim_time("ns")
            if self._training_began():
                self.training_ns = get_sim_time("ns")
                continue
            if read_int(self.handle.rx_flit_count) == count:
                continue
            self.flit_ns.append(read_int(self.handle.rx_flit_start_fs) / 1e6)
            raw = read_int(self.handle.rx_flit_data).to_bytes(256, "little")
            try:
                unpack_flit(raw)
                self.good += 1
            except CrcError:
                self.bad += 1
        self.frame_errors = read_int(self.handle.rx_frame_errors) - self.frame_errors
        self.watching = False


# ---------------------------------------------------------------------------------------------------------------
# Trace checks


def split_trace(entries):
    fields = [unpack_entry(entry) for _, entry in entries]
    by_event = {}
    for item in fields:
        by_event.setdefault(item["event"], []).append((item["code"], item["tag"], item["line"]))
    return fields, by_event


def find_run(sequence, run):
    """Where run sits in sequence as a contiguous stretch, or None."""
    if not run:
        return 0
    first = run[0]
    for start in range(len(sequence) - len(run) + 1):
        if sequence[start] == first and sequence[start:start + len(run)] == run:
            return start
    return None


def describe_stream(entries):
    """First and last index, and the entries of each event type, for the log."""
    if not entries:
        return "no entries"
    counts = {}
    for _, entry in entries:
        event = unpack_entry(entry)["event"]
        counts[event] = counts.get(event, 0) + 1
    return f"indices {entries[0][0]} to {entries[-1][0]}, {len(entries)} entries, by event {dict(sorted(counts.items()))}"


def longest_prefix(sequence, run):
    """The longest prefix of run found contiguous in sequence, and where."""
    best, where = 0, None
    for start in range(len(sequence)):
        length = 0
        while length < len(run) and start + length < len(sequence) and sequence[start + length] == run[length]:
            length += 1
        if length > best:
            best, where = length, start
    return best, where


def subsequence_gaps(sequence, run, start):
    """Walking run through sequence from start in order: the messages skipped up to the last entry found, and the
    entries found nowhere after their predecessor."""
    position, missing, stray = start, 0, 0
    for key in run:
        try:
            found = sequence.index(key, position)
        except ValueError:
            stray += 1
            continue
        missing += found - position
        position = found + 1
    return missing, stray


def check_stream_indices(env, entries, label):
    indices = [index for index, _ in entries]
    for before, after in zip(indices, indices[1:]):
        if after != (before + 1) & 0xFFFFFFFF:
            env.checker.error(f"{label}: trace stream index goes from {before} to {after}")
            return False
    return True


def check_entries_against_link(env, entries, events, label, kinds=("received", "sent")):
    """Each received and sent entry, in order, against the messages the tester saw the device accept and
    send, as one unbroken stretch of each. Received messages of different classes are not ordered with one
    another, so each class is a stretch of its own."""
    fields, by_event = split_trace(entries)
    for name in kinds:
        run = by_event.get(EVENTS[name], [])
        sequence = events.received if name == "received" else events.sent
        if not run:
            env.checker.error(f"{label}: no {name} entries in the trace")
            continue
        groups = {None: (run, sequence)}
        if name == "received":
            groups = {number: ([key for key in run if key[0] >> 3 == number],
                               [key for key in sequence if key[0] >> 3 == number])
                      for number in sorted({key[0] >> 3 for key in run})}
        for number, (part, whole) in groups.items():
            kind = name if number is None else f"{name} {CLASS_NUMBERS.get(number, number)}"
            start = find_run(whole, part)
            if start is None:
                # Tell entries that match no message apart from messages that have no entry
                matched, at = longest_prefix(whole, part)
                missing, stray = subsequence_gaps(whole, part, at or 0)
                env.checker.error(f"{label}: the {len(part)} {kind} entries are not one stretch of the "
                                  f"{len(whole)} such messages on the link. The first {matched} match from "
                                  f"message {at}; after that {missing} messages have no entry and {stray} "
                                  f"entries match no message in order")
            else:
                env.log.info("%s: %d %s entries match messages %d to %d on the link", label, len(part), kind,
                             start, start + len(part) - 1)
    for event in by_event:
        times = [item["time"] for item in fields if item["event"] == event]
        backwards = sum(1 for before, after in zip(times, times[1:]) if (after - before) & 0xFFFFFFFF >= 1 << 31)
        if backwards:
            env.checker.error(f"{label}: event {event} time stamps go backwards {backwards} times")
    return fields, by_event


async def wait_stream(env, port, quiet_us=40, timeout_us=3000):
    """Until the trace stream has been quiet for quiet_us."""
    deadline = get_sim_time("ns") + timeout_us * 1000
    count = len(port.trace)
    quiet_since = get_sim_time("ns")
    while get_sim_time("ns") - quiet_since < quiet_us * 1000:
        if get_sim_time("ns") > deadline:
            raise TestFailure(f"the trace stream did not go quiet within {timeout_us} us")
        await Timer(2, "us")
        if len(port.trace) != count:
            count = len(port.trace)
            quiet_since = get_sim_time("ns")


async def read_checked(env, address, expected, label, mask=0xFFFFFFFF):
    value = await env.read_register(address)
    if value & mask != expected & mask:
        env.checker.error(f"{label}: register 0x{address:04x} reads 0x{value:08x}, expected 0x{expected:08x}")
    return value


# ---------------------------------------------------------------------------------------------------------------
# Trace capture


async def trace_capture_over_udp(env, post_count=3000, pre_entries=5600):
    """Trace armed with a filter and a trigger on MemWr to a masked line, a post-trigger count, more than 8K
    entries written so the memory wraps, and every entry read over the trace stream while frames are lost,
    duplicated and reordered."""
    # The capture is cleared before the stream's connection opens, so the stream starts from an empty trace
    await env.write_register(TRACE_CONTROL, 0x4)
    port = await env.open_reliable_port()
    network = env.network
    network.rates["to_device"] = {"drop": 0.05, "duplicate": 0.05, "reorder": 0.05}
    events = LinkEvents(env)
    agent = env.agent

    trigger_line = 0x2A5A0
    trigger_mask = 0x7FFFFFF0
    hit = trigger_line | 0x5
    trigger_code = 1 << 31 | EVENTS["received"] << 8 | CODES["MemWr"]
    kept = event_mask("received", "sent", "trigger")
    settings = [(TRACE_FILTER, kept), (TRACE_TRIGGER_CODE, trigger_code), (TRACE_TRIGGER_LINE, trigger_line),
                (TRACE_TRIGGER_MASK, trigger_mask), (TRACE_POST_COUNT, post_count)]

    lines = [line for line in spread_lines(48, start=0x40000, step=0x2F1)
             if (line ^ trigger_line) & trigger_mask]
    for line in lines:
        agent.write(line, data_for(env, line), I)
    await env.settle()

    reply = await port.transact([("write", address, [value]) for address, value in settings])
    if any(item["status"] for item in reply):
        env.checker.error(f"trace settings: write statuses {[item['status'] for item in reply]}")
    for address, value in settings:
        await read_checked(env, address, value, "trace settings")
    await read_checked(env, TRACE_WRITE_POINTER, 0, "after a clear")

    await env.write_register(TRACE_CONTROL, 0x1)
    status = await env.read_register(TRACE_STATUS)
    if status & 0x7 != 0x1:
        env.checker.error(f"TRACE_STATUS 0x{status:x} after arming, expected armed only")
    crc_before = await env.read_register(CRC_ERRORS)

    # Device frames are lost, duplicated and reordered too. Each loss stops the stream for the device's 1 ms
    # timer, so the losses are far apart and the traffic light enough for the stream to catch up.
    network.plans["from_device"] = deque(["pass"] * 3 + ["drop"] + ["pass"] * 5 + ["duplicate"] + ["pass"] * 3
                                         + ["reorder"] + ["pass"] * 12 + ["duplicate", "pass", "reorder"]
                                         + ["pass"] * 40 + ["drop"])
    received_at_arm = len(events.received)
    sent_at_arm = len(events.sent)
    traffic = Traffic(env, lines, rate=0.35, writes=0.5, partial=0.0)
    traffic.start()

    # A CRC error and its replay, which the filter leaves out
    env.endpoint.corrupt_tx.add(env.scoreboard.last_built + 20)

    while (len(events.received) - received_at_arm) + (len(events.sent) - sent_at_arm) < pre_entries:
        await env.flits(20)

    # Near misses first: the line matches but not the code, then the code but not the masked line
    agent.read(hit, I)
    await env.flits(20)
    agent.write(trigger_line ^ 0x10, data_for(env, trigger_line ^ 0x10), I)
    await env.flits(20)
    trigger_tag = agent.write(hit, data_for(env, hit), I)
    env.log.info("trigger write: tag %d line 0x%x", trigger_tag, hit)

    deadline = get_sim_time("ns") + 4_000_000
    while True:
        await env.flits(100)
        status = await env.read_register(TRACE_STATUS)
        if status & 0x4:
            break
        if get_sim_time("ns") > deadline:
            env.checker.error(f"the capture did not stop within 4 ms of the trigger (TRACE_STATUS 0x{status:x})")
            break
    traffic.stop()
    await env.settle()
    pointer = await env.read_register(TRACE_WRITE_POINTER)
    status = await env.read_register(TRACE_STATUS)
    if status & 0x7 != 0x6:
        env.checker.error(f"TRACE_STATUS 0x{status:x} after the post-trigger count, expected triggered and "
                          f"stopped")
    crc_after = await env.read_register(CRC_ERRORS)
    if crc_after == crc_before:
        env.checker.error("no CRC error was counted, so the filter's exclusion of it is untested")
    await wait_stream(env, port)
    await port.drain()

    # Checks
    entries = list(port.trace)
    total = len(entries)
    env.log.info("trace: %d entries streamed, write pointer %d, gaps %s, %d device resends, host "
                 "retransmissions %d, network %s; %s", total, pointer, port.trace_gaps, port.device_resends,
                 port.retransmissions, dict(network.counts), describe_stream(entries))
    if port.trace_gaps:
        env.checker.error(f"the trace stream skipped entries: {port.trace_gaps[:5]}")
    check_stream_indices(env, entries, "trace capture")
    if total <= TRACE_ENTRIES:
        env.checker.error(f"only {total} entries were written, so the memory never wrapped")
    if total % TRACE_ENTRIES != pointer:
        env.checker.error(f"{total} entries streamed, but TRACE_WRITE_POINTER is {pointer}")
    if not port.device_resends:
        env.checker.error("the device never resent a packet, so its retransmission is untested")

    fields, by_event = check_entries_against_link(env, entries, events, "trace capture")
    other = sorted(set(by_event) - {EVENTS["received"], EVENTS["sent"], EVENTS["trigger"]})
    if other:
        env.checker.error(f"the filter let through events {other}")
    triggers = [index for index, item in enumerate(fields) if item["event"] == EVENTS["trigger"]]
    if len(triggers) != 1:
        env.checker.error(f"{len(triggers)} trigger entries, expected one")
        return
    position = triggers[0]
    trigger = fields[position]
    if (trigger["code"], trigger["line"]) != (CODES["MemWr"], hit & 0xFFFF):
        env.checker.error(f"the trigger entry holds code 0x{trigger['code']:x} line 0x{trigger['line']:x}, "
                          f"expected MemWr to 0x{hit & 0xFFFF:x}")
    after = total - position - 1
    if after != post_count:
        env.checker.error(f"{after} entries follow the trigger entry, TRACE_POST_COUNT is {post_count}")
    following = next((item for item in fields[position + 1:] if item["event"] == EVENTS["received"]), None)
    if following is None or (following["code"], following["tag"], following["line"]) != \
            (trigger["code"], trigger["tag"], trigger["line"]):
        env.checker.error(f"the received entry after the trigger entry is {following}, not the triggering MemWr")
    early = [item for item in fields[:position] if item["event"] == EVENTS["received"]
             and item["code"] == CODES["MemWr"] and (item["line"] ^ trigger_line) & trigger_mask & 0xFFFF == 0]
    if early:
        env.checker.error(f"{len(early)} MemWr entries before the trigger already match its line and mask")
    near = [item for item in fields[:position] if item["event"] == EVENTS["received"]
            and item["line"] in (hit & 0xFFFF, (trigger_line ^ 0x10) & 0xFFFF)]
    if len(near) != 2:
        env.checker.error(f"{len(near)} entries of the two near misses before the trigger, expected 2")

    # A clear and a new capture with the stream connected, whose filter stores nothing, so nothing may be streamed
    await env.write_register(TRACE_CONTROL, 0x4)
    await env.write_register(TRACE_FILTER, 0)
    await env.write_register(TRACE_CONTROL, 0x1)
    traffic = Traffic(env, lines, rate=0.35, writes=0.5, partial=0.0)
    traffic.start()
    await env.flits(100)
    traffic.stop()
    await env.settle()
    await wait_stream(env, port)
    extra = port.trace[total:]
    if extra:
        env.checker.error(f"a clear and a capture that stores nothing, with the stream connected, streamed "
                          f"{len(extra)} entries that were never written ({describe_stream(extra)})")


# ---------------------------------------------------------------------------------------------------------------
# Register access over a lossy network, the window, and a host-port reset


class RegisterShadow:
    """Scratch registers of the core with the values the host has written, in request order."""

    REGISTERS = {TRACE_TRIGGER_LINE: 0x7FFFFFFF, TRACE_TRIGGER_MASK: 0x7FFFFFFF, TRACE_FILTER: 0xFFFFFFFF}

    def __init__(self, env):
        self.env = env
        self.values = {address: None for address in self.REGISTERS}

    def request(self):
        rng = self.env.random
        transactions, expected = [], []
        for _ in range(rng.randrange(1, 4)):
            address = rng.choice(list(self.REGISTERS))
            draw = rng.random()
            if draw < 0.4:
                value = rng.getrandbits(32)
                transactions.append(("write", address, [value]))
                self.values[address] = value & self.REGISTERS[address]
                expected.append(None)
            elif draw < 0.85 and self.values[address] is not None:
                transactions.append(("read", address, 1))
                expected.append(self.values[address])
            else:
                transactions.append(("read", ID, 1))
                expected.append(DESIGN_ID)
        return transactions, expected

    def check(self, label, transactions, expected, reply):
        if len(reply) != len(transactions):
            self.env.checker.error(f"{label}: {len(reply)} replies to {len(transactions)} transactions")
            return
        for transaction, value, answer in zip(transactions, expected, reply):
            if answer["status"] or answer["address"] != transaction[1] or answer["op"] != transaction[0]:
                self.env.checker.error(f"{label}: {transaction[0]} 0x{transaction[1]:04x} answered {answer}")
            elif value is not None and answer["words"] != [value]:
                self.env.checker.error(f"{label}: read 0x{transaction[1]:04x} gave {answer['words']}, "
                                       f"expected 0x{value:08x}")


async def register_burst(env, shadow, count, label):
    """count register requests submitted at once, so the host's window of eight fills."""
    port = env.host_port
    submitted = []
    for _ in range(count):
        transactions, expected = shadow.request()
        submitted.append((port.submit(transactions), transactions, expected))
    for handle, transactions, expected in submitted:
        shadow.check(label, transactions, expected, await port.wait(handle))


async def device_window_full(env, shadow, count=12):
    """With our acknowledgements held back, the device may have eight replies unacknowledged and no more."""
    port = env.host_port
    port.hold_acks = True
    submitted = []
    for _ in range(count):
        transactions, expected = shadow.request()
        submitted.append((port.submit(transactions), transactions, expected))
    await Timer(150, "us")
    answered = sum(1 for handle, _, _ in submitted if handle in port.replies)
    env.log.info("device window: %d of %d replies arrived with acknowledgements held back", answered, count)
    if answered != 8:
        env.checker.error(f"with acknowledgements held back, the device sent {answered} replies, expected its "
                          f"window of 8")
    port.hold_acks = False
    port._send(0x2)
    for handle, transactions, expected in submitted:
        shadow.check("device window", transactions, expected, await port.wait(handle))


async def host_port_under_loss_and_reset(env):
    port = await env.open_reliable_port()
    network = env.network
    shadow = RegisterShadow(env)
    lines = spread_lines(24, start=0x6000, step=0x3A7)
    for line in lines:
        env.agent.write(line, data_for(env, line), I)
    await env.settle()
    traffic = Traffic(env, lines, rate=0.6)
    traffic.start()

    # Lost, duplicated and reordered frames both ways, with the host's window full
    network.rates["to_device"] = {"drop": 0.1, "duplicate": 0.1, "reorder": 0.1}
    network.plans["from_device"] = deque(["pass"] * 2 + ["duplicate"] + ["pass"] * 4 + ["reorder"] + ["pass"] * 6
                                         + ["drop"] + ["pass"] * 8 + ["duplicate", "reorder"] + ["pass"] * 5
                                         + ["drop"])
    await register_burst(env, shadow, 40, "lossy network")
    if port.most_unacked < port.window:
        env.checker.error(f"the host never had its window of {port.window} full ({port.most_unacked} at most)")
    if not port.device_resends:
        env.checker.error("the device never resent a packet")
    env.log.info("lossy network: %d device resends, %d host retransmissions, network %s", port.device_resends,
                 port.retransmissions, dict(network.counts))
    await port.drain()
    network.rates["to_device"] = {"drop": 0.0, "duplicate": 0.0, "reorder": 0.0}
    network.plans["from_device"].clear()

    await device_window_full(env, shadow)

    # Host-port reset alone in mid-traffic, with a SYN arriving in the port's first cycle out of reset
    kept = {address: value for address, value in shadow.values.items() if value is not None}
    activations = env.link.activations
    trainings = read_int(env.dut.device_trainings)
    scored = sum(env.scoreboard.matched.values())
    port.forget()
    first = port.next_seq
    syn = port._frame(pack_transport(SYN, CHANNEL_REGISTER, first, 0))
    port.synack = None
    ended_fs = await env.host_port_reset(cycles=32, until_frame=syn)
    env.log.info("host-port reset ended at %.3f ns with the SYN's first nibble on the pins", ended_fs / 1e6)
    waited = 0
    while port.synack is None and waited < 60:
        await Timer(1, "us")
        waited += 1
    if port.synack is None:
        env.checker.error("the SYN that reached the host port in its first cycle out of reset was not answered")
        await port.open()
    else:
        port.connected = True
        port.expected = (port.synack + 1) % (1 << 16)
        port.next_seq = (first + 1) % (1 << 16)
        port.device_ack = port.synack
        port.device_highest = None
        port.trace_next = None
        env.log.info("SYN answered %d us after the host-port reset", waited)

    await env.flits(40)
    if env.link.activations != activations or env.link.state != "active":
        env.checker.error(f"the link left the active state over a host-port reset (activations "
                          f"{activations} to {env.link.activations}, state {env.link.state})")
    if read_int(env.dut.device_trainings) != trainings:
        env.checker.error("the device restarted training over a host-port reset")
    if sum(env.scoreboard.matched.values()) <= scored:
        env.checker.error("no response was scored across the host-port reset")
    for address, value in kept.items():
        await read_checked(env, address, value, "core register across a host-port reset")

    network.rates["to_device"] = {"drop": 0.1, "duplicate": 0.1, "reorder": 0.1}
    await register_burst(env, shadow, 16, "after the host-port reset")
    await port.drain()
    network.rates["to_device"] = {"drop": 0.0, "duplicate": 0.0, "reorder": 0.0}
    await finish_round(env, traffic, lines)


# ---------------------------------------------------------------------------------------------------------------
# Host-port reset and the control requests


async def host_reset_keeps_control_requests(env):
    """A host-port reset after a register retrain and an SDRAM reset must start neither again."""
    port = await env.open_reliable_port()
    lines = spread_lines(24, start=0x9000, step=0x2B3)
    for line in lines:
        env.agent.write(line, data_for(env, line), I)
    await env.settle()
    await env.retrain_from_register()
    await env.sdram_reset()
    await env.settle()

    traffic = Traffic(env, lines, rate=0.6)
    traffic.start()
    await env.flits(40)
    activations = env.link.activations
    trainings = read_int(env.dut.device_trainings)
    poisoned = await env.read_register(POISONED_ON_RESET)
    port.forget()
    await env.host_port_reset(cycles=16)

    left_active = False
    sdram_not_ready = False
    for _ in range(20):
        await env.flits(4)
        if env.link.state != "active":
            left_active = True
    await port.open()
    for _ in range(6):
        if not (await env.read_register(CORE_STATUS)) & 0x4:
            sdram_not_ready = True
    if left_active or env.link.activations != activations:
        env.checker.error("the link left the active state after a host-port reset")
    if read_int(env.dut.device_trainings) != trainings:
        env.checker.error(f"a host-port reset restarted the device's training "
                          f"{read_int(env.dut.device_trainings) - trainings} times")
    if sdram_not_ready:
        env.checker.error("the SDRAM was not ready after a host-port reset")
    poisoned_after = await env.read_register(POISONED_ON_RESET)
    if poisoned_after != poisoned:
        env.checker.error(f"POISONED_ON_RESET rose from {poisoned} to {poisoned_after} over a host-port reset")
    if env.link.state != "active":
        await env.wait_active(timeout_us=BRING_UP_US)
    await finish_round(env, traffic, lines)


# ---------------------------------------------------------------------------------------------------------------
# Hung core


async def timed_access(env, transactions):
    port = env.host_port
    handle = port.submit(transactions)
    reply = await port.wait(handle)
    return reply, port.answered_at[handle] - port.sent_at[handle]


async def hung_core(env, kind):
    """The core stops answering (its reset held, or its clock stopped). Core register accesses time out after
    10 us and are counted, host-port registers answer, the trace is read, and a core reset through the host port
    brings the core back."""
    await env.write_register(TRACE_CONTROL, 0x4)
    port = await env.open_reliable_port()
    events = LinkEvents(env)
    lines = spread_lines(24, start=0xB000, step=0x2D9)
    for line in lines:
        env.agent.write(line, data_for(env, line), I)
    await env.settle()

    await env.write_register(TRACE_FILTER, 0xFFFFFFFF)
    await env.write_register(TRACE_TRIGGER_CODE, 0)
    await env.write_register(TRACE_CONTROL, 0x1)
    traffic = Traffic(env, lines, rate=0.6)
    traffic.start()
    await env.flits(150)
    traffic.stop()
    await env.settle()
    pointer = await env.read_register(TRACE_WRITE_POINTER)
    await wait_stream(env, port)
    before = list(port.trace)
    env.log.info("%s: %d trace entries streamed before the hang, write pointer %d, %s", kind, len(before), pointer,
                 describe_stream(before))
    if len(before) != pointer:
        env.checker.error(f"{kind}: {len(before)} trace entries streamed before the hang, write pointer {pointer}")
    check_entries_against_link(env, before, events, f"{kind}, before the hang")
    timeouts = await env.read_register(REGISTER_TIMEOUTS)

    # Hang
    errors_before_hang = len(env.checker.errors)
    env.endpoint.pending_reset_kind = "core"
    if kind == "held in reset":
        env.hold_core_reset(True)
    else:
        env.stop_core_clock(True)
    await Timer(2, "us")

    await read_checked(env, ID, DESIGN_ID, f"{kind}: ID")
    await read_checked(env, VERSION, INTERFACE_VERSION, f"{kind}: VERSION")
    status = await env.read_register(CLOCK_STATUS)
    if kind == "held in reset" and not status & 0x8:
        env.checker.error(f"{kind}: CLOCK_STATUS 0x{status:x} does not show the core in reset")

    reply, elapsed = await timed_access(env, [("read", CORE_STATUS, 1)])
    env.log.info("%s: core register read answered with status %d after %.3f us", kind, reply[0]["status"],
                 elapsed / 1000)
    if reply[0]["status"] != 1:
        env.checker.error(f"{kind}: a core register read returned status {reply[0]['status']}, expected timeout")
    if not TIMEOUT_NS <= elapsed <= TIMEOUT_NS + TIMEOUT_SLACK_NS:
        env.checker.error(f"{kind}: the timeout came {elapsed / 1000:.3f} us after the request was sent, "
                          f"expected {TIMEOUT_NS / 1000:.0f} us plus at most {TIMEOUT_SLACK_NS / 1000:.0f} us on "
                          f"the wire")
    reply, elapsed = await timed_access(env, [("read", LATENCY_NDR, 3), ("read", ID, 1)])
    if reply[0]["status"] != 1 or reply[1]["status"] != 0 or reply[1]["words"] != [DESIGN_ID]:
        env.checker.error(f"{kind}: a burst of a core read and an ID read was answered {reply}")
    reply, elapsed = await timed_access(env, [("write", LATENCY_NDR, [5])])
    if reply[0]["status"] != 1:
        env.checker.error(f"{kind}: a core register write returned status {reply[0]['status']}, expected timeout")
    counted = await env.read_register(REGISTER_TIMEOUTS)
    if counted != timeouts + 3:
        env.checker.error(f"{kind}: REGISTER_TIMEOUTS went from {timeouts} to {counted} over three timed-out "
                          f"accesses")

    # The trace, read over a new connection while the core is hung. The first connection's entries are kept
    # apart, because the new connection starts again from the oldest entry.
    port.forget()
    streamed = len(port.trace)
    await port.open()
    await wait_stream(env, port)
    during = [entry for _, entry in port.trace[streamed:]]
    env.log.info("%s: trace over a new connection during the hang: %s", kind,
                 describe_stream(port.trace[streamed:]))
    # A held power-on reset of the core clears the trace with everything else, so nothing is left to stream
    expected = [] if kind == "held in reset" else [entry for _, entry in before]
    if during != expected:
        env.checker.error(f"{kind}: a new connection during the hang streamed {len(during)} trace entries, "
                          f"{len(before)} were written before it"
                          + ("" if len(during) != len(before) else " (with different contents)"))

    # Core reset through the host port
    await env.write_register(CONTROL, 0x1)
    await Timer(2, "us")
    if kind == "held in reset":
        env.hold_core_reset(False)
    else:
        env.stop_core_clock(False)
    await env.wait_active(timeout_us=BRING_UP_US)

    # The interface document lets a hung core's flits leave with a bad CRC or a broken frame lane. Such flits,
    # and flit starts that the tester finds off the grid in them, are logged and counted here, not failed; every
    # other error stands.
    hung_errors = env.checker.errors[errors_before_hang:]
    cut = [text for text in hung_errors if text.endswith("the device sent a flit with a bad CRC")
           or "frame nibble" in text or "UI away from 64 UI after TX flit" in text]
    env.checker.errors[errors_before_hang:] = [text for text in hung_errors if text not in cut]
    if cut:
        env.checker.note(f"{kind}: device flits with a bad CRC while hung", len(cut))
        env.log.info("%s: %d device flits with a bad CRC while the core was hung", kind, len(cut))
    env.late_counted = None
    env.dropped_counted = None
    await env.check_late_count()
    core = await env.read_register(CORE_STATUS)
    if core & 0x3 != 0x3:
        env.checker.error(f"{kind}: CORE_STATUS 0x{core:x} after the core reset, expected the sweep done and "
                          f"the link active")
    if kind == "clock stopped":
        await wait_stream(env, port)
        kinds = {unpack_entry(entry)["event"] for _, entry in port.trace[streamed + len(during):]}
        if EVENTS["core_reset"] not in kinds:
            env.checker.error(f"{kind}: no core-reset entry in the trace after the core reset (events "
                              f"{sorted(kinds)})")

    traffic = Traffic(env, lines, rate=0.6)
    traffic.start()
    await finish_round(env, traffic, lines)


# ---------------------------------------------------------------------------------------------------------------
# Core reset during a sweep

# 4,096 core cycles
SWEEP_NS = 81_920
# The reset starts when the host port takes the write, up to a reply frame before the reply reaches us
WRITE_SLACK_NS = 2_000


async def sweep_done(env, want, timeout_us):
    deadline = get_sim_time("ns") + timeout_us * 1000
    while bool((await env.read_register(CORE_STATUS)) & 0x1) != want:
        if get_sim_time("ns") > deadline:
            return None
    return get_sim_time("ns")


async def core_reset_during_sweep(env):
    """A core reset written while the directory sweep of an earlier one runs resets the core again: the sweep
    starts over, and the trace holds a core-reset entry for each write."""
    port = await env.open_reliable_port()
    lines = spread_lines(16, start=0x7300, step=0x2B1)
    for line in lines:
        env.agent.write(line, data_for(env, line), I)
    await env.settle()

    await env.write_register(TRACE_CONTROL, 0x4)
    await env.write_register(TRACE_FILTER, event_mask("core_reset"))
    await env.write_register(TRACE_CONTROL, 0x1)
    await wait_stream(env, port)
    streamed = len(port.trace)

    # First reset
    activations = env.link.activations
    env.endpoint.pending_reset_kind = "core"
    await env.write_register(CONTROL, 0x1)
    first_ns = get_sim_time("ns")
    if await sweep_done(env, False, 20) is None:
        raise TestFailure("CORE_STATUS never showed the directory sweep after a core reset")

    # Second reset, somewhere in the first sweep
    await Timer(env.random.randrange(8_000, 50_000), "ns")
    await env.write_register(CONTROL, 0x1)
    second_ns = get_sim_time("ns")
    done_ns = await sweep_done(env, True, 200)
    if done_ns is None:
        raise TestFailure("the directory sweep did not end within 200 us of the second core reset")
    env.log.info("core resets written %.1f us apart, sweep done %.1f us after the second",
                 (second_ns - first_ns) / 1000, (done_ns - second_ns) / 1000)
    if done_ns - second_ns < SWEEP_NS - WRITE_SLACK_NS:
        env.checker.error(f"the directory sweep ended {(done_ns - second_ns) / 1000:.1f} us after a core reset "
                          f"written during it, so the sweep did not start over")

    await env.wait_active(timeout_us=BRING_UP_US, activations=activations + 1)
    await wait_stream(env, port)
    resets = [unpack_entry(entry) for _, entry in port.trace[streamed:]]
    resets = [entry for entry in resets if entry["event"] == EVENTS["core_reset"]]
    if len(resets) != 2:
        env.checker.error(f"{len(resets)} core-reset entries in the trace over two core resets")
    else:
        apart_ns = ((resets[1]["time"] - resets[0]["time"]) & 0xFFFFFFFF) * 20
        if abs(apart_ns - (second_ns - first_ns)) > WRITE_SLACK_NS:
            env.checker.error(f"the core-reset entries are {apart_ns / 1000:.1f} us apart, the writes "
                              f"{(second_ns - first_ns) / 1000:.1f} us")

    for line in lines:
        env.agent.read(line, I)
    await env.settle()


# ---------------------------------------------------------------------------------------------------------------
# Clock loss


async def clock_loss_mid_traffic(env):
    """The tester's clock stops in mid-traffic: the loss is reported, registers answer while the core runs on the
    local oscillator, no flit leaves half sent, the link trains again without a reload, and every line written
    before the loss reads back."""
    port = await env.open_reliable_port()
    written = spread_lines(32, start=0xD000, step=0x3C5)
    pool = spread_lines(24, start=0x21000, step=0x2E3)
    for line in written + pool:
        env.agent.write(line, data_for(env, line), I)
    await env.settle()

    scratch = 0x1234567
    await env.write_register(TRACE_TRIGGER_MASK, scratch)
    await env.write_register(TRACE_CONTROL, 0x4)
    await env.write_register(TRACE_FILTER, event_mask("link_reset", "clock_loss"))
    await env.write_register(TRACE_CONTROL, 0x1)
    losses = await env.read_register(CLOCK_LOSS_COUNT)
    status = await env.read_register(CLOCK_STATUS)
    if status & 0x106 != 0x4:
        env.checker.error(f"CLOCK_STATUS 0x{status:x} before the loss, expected the link active on the link clock")

    traffic = Traffic(env, pool, rate=0.8)
    traffic.start()
    await env.flits(60)
    watch = FlitWatch(env)
    watch.start()

    async def while_lost():
        # The device's forwarded clock stops with ours. A receiver restarts at the eye search on a loss of the
        # forwarded clock, so the flit that the loss cut off is dropped rather than completed when the clock returns.
        env.phy.restart_rx()
        deadline = get_sim_time("ns") + 20_000
        status = 0
        while not status & 0x2:
            status = await env.read_register(CLOCK_STATUS)
            if get_sim_time("ns") > deadline:
                env.checker.error(f"CLOCK_STATUS 0x{status:x}: the core did not move to the local clock "
                                  f"within 20 us")
                break
        if not status & 0x100:
            env.checker.error(f"CLOCK_STATUS 0x{status:x} does not show the clock loss (bit 8)")
        if status & 0x4:
            env.checker.error(f"CLOCK_STATUS 0x{status:x} shows the link active while the clock is lost")
        count = await env.read_register(CLOCK_LOSS_COUNT)
        if count != losses + 1:
            env.checker.error(f"CLOCK_LOSS_COUNT went from {losses} to {count} over one loss")
        core = await env.read_register(CORE_STATUS)
        if core & 0x2:
            env.checker.error(f"CORE_STATUS 0x{core:x} shows the link active while the clock is lost")
        await read_checked(env, LATENCY_DRS, env.latency["DRS"], "on the local clock")
        await read_checked(env, LATENCY_FLOOR, 0x00080004, "on the local clock")
        await read_checked(env, TRACE_TRIGGER_MASK, scratch, "on the local clock")
        await env.write_register(TRACE_TRIGGER_LINE, 0x2468)
        await read_checked(env, TRACE_TRIGGER_LINE, 0x2468, "written on the local clock")
        env.log.info("on the local clock: CLOCK_STATUS 0x%x, CORE_STATUS 0x%x", status, core)

    stopped_ns = get_sim_time("ns")
    await env.clock_loss(stop_us=60, during=while_lost)
    watch.watching = False
    # The device trains again once its core clock is back on the link PLL, 1 ms after the clock returns, and
    # sends no flit before that training. EYE_SEARCH_DUE_US adds the divider alignment to the 1 ms.
    starts = [round(start - stopped_ns) for start in watch.flit_ns]
    search_us = (None if watch.training_ns is None or watch.clock_back_ns is None
                 else (watch.training_ns - watch.clock_back_ns) / 1000)
    env.log.info("device flits at the tester after the clock stop: %d whole and %d with a bad CRC (beginning %s ns "
                 "after the stop), %d missing frame markers; eye search %s us after the clock returned", watch.good,
                 watch.bad, starts[:4], watch.frame_errors, "never" if search_us is None else f"{search_us:.1f}")
    if watch.good or watch.bad or watch.frame_errors:
        env.checker.error(f"{watch.good} whole device flits, {watch.bad} with a bad CRC and {watch.frame_errors} "
                          f"missing frame markers reached the tester between the clock stop and the device's next "
                          f"training")
    if search_us is None or search_us > EYE_SEARCH_DUE_US:
        env.checker.error(f"the device's eye search reached the tester "
                          f"{'never' if search_us is None else f'{search_us:.1f} us'} after the clock returned, "
                          f"expected within {EYE_SEARCH_DUE_US} us")

    status = await env.read_register(CLOCK_STATUS)
    if status & 0x7 != 0x5 or not status & 0x100:
        env.checker.error(f"CLOCK_STATUS 0x{status:x} after the clock returned, expected locked, on the link "
                          f"clock, link active and the loss still flagged")
    await env.write_register(CLOCK_STATUS, 0x100)
    status = await env.read_register(CLOCK_STATUS)
    if status & 0x100:
        env.checker.error(f"CLOCK_STATUS 0x{status:x}: writing 1 to bit 8 did not clear it")
    await read_checked(env, TRACE_TRIGGER_MASK, scratch, "after the clock loss, so no reload")
    await read_checked(env, TRACE_TRIGGER_LINE, 0x2468, "after the clock loss, so no reload")

    await wait_stream(env, port)
    kinds = [unpack_entry(entry)["event"] for _, entry in port.trace]
    if EVENTS["clock_loss"] not in kinds:
        env.checker.error(f"no clock-loss entry in the trace (events {kinds[:10]})")

    await finish_round(env, traffic, pool)
    for line in written:
        env.agent.read(line, I)
    await env.settle()
