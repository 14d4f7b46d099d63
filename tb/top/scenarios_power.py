"""Power-on and the first access through each port, and accesses waiting at the end of each reset."""

from collections import deque

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from cxmodel.messages import I
from cxmodel.trace import EVENTS, unpack_entry
from cxmodel.udp import ACK, CHANNEL_REGISTER, CHANNEL_TRACE, pack_transport, unpack_trace_payload

import scenarios
from environment import BRING_UP_US, CLOCK_STATUS, CONTROL, CORE_STATUS, TestFailure
from host_agent import read_int

ID = 0x0000
ID_VALUE = 0x43584C33
REGISTER_TIMEOUTS = 0x0014
STATUS_DONE = 0
STATUS_TIMEOUT = 1
TRACE_CONTROL = 0x1100
TRACE_STATUS = 0x1104
TRACE_WRITE_POINTER = 0x111C

# The board reset ends at 200 ns and the host port's receive reset two eth_rx_clk edges later, at 212 ns. The PHY
# model takes a frame at the start of its next 8 ns cycle and shows the first nibble at the clock edge 4 ns
# later, so a frame handed over at 212 ns starts at 220 ns, the first receive edge out of reset.
FIRST_FRAME_NS = 212

LINE_WRITTEN = 0x5100
LINE_UNWRITTEN = 0x5203


class TraceTap(deque):
    """The UDP register port's packet queue, with trace packets taken out in order and acknowledged at once, so
    that a register access neither drops nor waits for them."""

    def __init__(self, port):
        super().__init__(port.packets)
        self.port = port
        self.packets = []

    def append(self, packet):
        port = self.port
        if packet["data"] and packet["channel"] == CHANNEL_TRACE:
            if packet["seq"] == port.expected:
                port.expected = (port.expected + 1) % (1 << 16)
                self.packets.append(packet["payload"])
            port._send(pack_transport(ACK, CHANNEL_REGISTER, port.next_seq, (port.expected - 1) % (1 << 16)))
            return
        super().append(packet)


class FirstFlits:
    """How many messages the tester's first flit after each activation of its link carried, and at which flit
    the first message left."""

    def __init__(self, env):
        self.env = env
        self.first = {}
        self.first_message = {}
        self.taken = 0
        transmit = env.endpoint.transmit
        take = env.agent.take

        def counting_take(take_credit):
            messages = take(take_credit)
            self.taken += len(messages)
            return messages

        def watched_transmit(number):
            self.taken = 0
            raw = transmit(number)
            activation = env.link.activations
            if activation not in self.first:
                self.first[activation] = (number, self.taken)
            if self.taken and activation not in self.first_message:
                self.first_message[activation] = number
            return raw

        env.agent.take = counting_take
        env.endpoint.transmit = watched_transmit

    def report(self, activation, what):
        """The flits from activation to the first message; requests wait, so the gap is the credit round trip."""
        if activation not in self.first:
            self.env.checker.error(f"{what}: the tester sent no flit after its link became active")
            return None
        number, _ = self.first[activation]
        if activation not in self.first_message:
            self.env.checker.error(f"{what}: the waiting requests never left")
            return None
        gap = self.first_message[activation] - number
        self.env.log.info("%s: first active flit %d, first message in flit %d (%d flits later)", what, number,
                          self.first_message[activation], gap)
        return gap


def reset_ports(env):
    """The bound reset-port checks, which also count the accesses this test is meant to cause."""
    try:
        return env.dut.dut.core.reset_ports
    except AttributeError:
        raise TestFailure("the reset-port checks are not bound into this build, so the first-cycle accesses "
                          "cannot be counted") from None


async def wait_for_trace(env, tap, count, timeout_us=200):
    deadline = get_sim_time("ns") + timeout_us * 1000
    while len(tap.packets) < count:
        if get_sim_time("ns") > deadline:
            raise TestFailure(f"no trace stream packet within {timeout_us} us")
        await Timer(1, "us")


async def power_on(env, first_flits, tap):
    """The first register read, core register read, trace read, link request and SDRAM accesses after power-on."""
    await env.start()

    # The host port's reset is the power-on reset, and the connection's SYN arrives in its first cycle out of it
    await Timer(FIRST_FRAME_NS - get_sim_time("ns"), "ns")
    sent_ns = get_sim_time("ns")
    identity = await env.read_register(ID)
    answered_us = (get_sim_time("ns") - sent_ns) / 1000
    if identity != ID_VALUE:
        env.checker.error(f"the first register read returned ID 0x{identity:08x}")
    if answered_us * 1000 >= env.registers.retransmit_ns:
        env.checker.error(f"the first register read took {answered_us:.1f} us, so its first frame was lost")
    env.log.info("first register read answered %.1f us after the frame that opened the connection", answered_us)

    # Until the core is clocked and out of reset its registers time out, and the host port counts each timeout
    timeouts = 0
    deadline = get_sim_time("ns") + 1000 * 1000
    while True:
        reply = (await env.registers.transact([("read", CORE_STATUS, 1)]))[0]
        if reply["status"] == STATUS_DONE:
            status = reply["words"][0]
            break
        if reply["status"] != STATUS_TIMEOUT:
            raise TestFailure(f"a core register read after power-on returned status {reply['status']}")
        timeouts += 1
        if get_sim_time("ns") > deadline:
            raise TestFailure("the core registers did not answer within 1 ms of power-on")
    env.log.info("first CORE_STATUS answer 0x%08x at %.1f us, after %d timeouts", status, get_sim_time("us"),
                 timeouts)
    if status & 0x6:
        env.checker.error(f"CORE_STATUS 0x{status:08x} shows the link active or the SDRAM ready in the first "
                          f"microseconds of the core")
    # The core starts on the local clock, so it must answer before it moves to the link clock about 1 ms later
    if not (await env.read_register(CLOCK_STATUS)) & 0x2:
        env.checker.error(f"the core registers first answered at {get_sim_time('us'):.1f} us, after the core had "
                          f"moved to the link clock, so the core did not run on the local clock")
    counted = await env.read_register(REGISTER_TIMEOUTS)
    if counted != timeouts:
        env.checker.error(f"REGISTER_TIMEOUTS reads {counted} after {timeouts} timed-out reads")

    pointer = await env.read_register(TRACE_WRITE_POINTER)
    if pointer:
        env.checker.error(f"TRACE_WRITE_POINTER reads {pointer} after power-on")
    await env.write_register(TRACE_CONTROL, 0x1)
    if not (await env.read_register(TRACE_STATUS)) & 0x1:
        env.checker.error("the trace did not arm")

    # Requests wait in the host for the first flit after training, so they are the first SDRAM write and read
    deadline = get_sim_time("ns") + 1000 * 1000
    while not (await env.read_register(CORE_STATUS)) & 0x4:
        if get_sim_time("ns") > deadline:
            raise TestFailure("CORE_STATUS did not show the SDRAM ready within 1 ms of power-on")
    env.log.info("SDRAM ready seen at %.1f us", get_sim_time("us"))
    written = scenarios.data_for(env, LINE_WRITTEN)
    write_tag = env.agent.write(LINE_WRITTEN, written, I)
    read_tag = env.agent.read(LINE_UNWRITTEN, I)
    await env.wait_active(timeout_us=BRING_UP_US)
    await env.check_late_count()
    await env.settle()
    first_flits.report(env.link.activations, "power-on")
    env.agent.read(LINE_WRITTEN, I)
    await env.settle()
    if env.scoreboard.matched["MemData"] < 2 or env.scoreboard.matched["Cmp"] < 1:
        env.checker.error(f"the first write and reads were not all answered: {dict(env.scoreboard.matched)}")

    # The trace stream starts at entry 0, and its first entries hold the receipt of both first requests
    await wait_for_trace(env, tap, 1)
    first, entries = unpack_trace_payload(tap.packets[0])
    if first != 0:
        env.checker.error(f"the first trace packet starts at entry {first}")
    for payload in tap.packets[1:]:
        index, more = unpack_trace_payload(payload)
        if index != first + len(entries):
            break
        entries += more
    received = [unpack_entry(entry) for entry in entries]
    tags = {entry["tag"] for entry in received if entry["event"] == EVENTS["received"]}
    if (write_tag & 0xFFF) not in tags or (read_tag & 0xFFF) not in tags:
        env.checker.error(f"the first {len(entries)} trace entries miss the receipt of the first requests "
                          f"(tags 0x{write_tag:x}, 0x{read_tag:x}; received {sorted(tags)})")
    env.log.info("first trace packets: %d packets, entries %d to %d", len(tap.packets), first,
                 first + len(entries) - 1)
    env.log.info("link activations seen by the device: %d", read_int(reset_ports(env).link_activations))


async def link_resets_with_requests_waiting(env, first_flits):
    """A core reset, a link retrain and a clock loss in mid-traffic, with more requests queued in the host while
    the link is down, so they leave in the first flits that the credits allow. The clock loss is the one link
    reset that also resets the link's clock domains."""
    lines = scenarios.spread_lines(16, start=0x6000, step=0x351)
    for line in lines:
        env.agent.write(line, scenarios.data_for(env, line), I)
    await env.settle()
    for kind in ("core reset", "tester retrain", "clock loss"):
        traffic = scenarios.Traffic(env, lines[:8], rate=0.8)
        traffic.start()
        await env.flits(40)
        activations = env.link.activations
        clock_loss = None
        if kind == "core reset":
            env.endpoint.pending_reset_kind = "core"
            await env.write_register(CONTROL, 0x1)
        elif kind == "tester retrain":
            env.link.restart("test")
        else:
            clock_loss = cocotb.start_soon(env.clock_loss())
        deadline = get_sim_time("ns") + 100_000
        while env.link.state == "active" and env.link.activations == activations:
            if get_sim_time("ns") > deadline:
                raise TestFailure(f"{kind}: the link never left the active state")
            await Timer(100, "ns")
        traffic.stop()
        for line in lines[8:12]:
            env.agent.write(line, scenarios.data_for(env, line), I)
        for line in lines[12:]:
            env.agent.read(line, I)
        if clock_loss is not None:
            await clock_loss
        await env.wait_active(activations=activations + 1, timeout_us=BRING_UP_US)
        activation = env.link.activations
        await scenarios.finish_round(env, traffic, lines)
        first_flits.report(activation, kind)
        gap = read_int(reset_ports(env).first_flit_gap)
        env.log.info("%s: the device committed its first protocol flit %d core cycles after becoming active",
                     kind, gap)


async def sdram_reset_with_requests_waiting(env):
    """Traffic goes on through an SDRAM reset, so requests wait at the closed port and one is taken in the first
    cycle that it is open again."""
    counts = reset_ports(env)
    before = read_int(counts.sdram_first_cycle_accepts)
    lines = scenarios.spread_lines(16, start=0x7000, step=0x2a3)
    for line in lines:
        env.agent.write(line, scenarios.data_for(env, line), I)
    await env.settle()
    traffic = scenarios.Traffic(env, lines, rate=0.9, writes=0.4)
    traffic.start()
    await env.flits(40)
    await env.sdram_reset()
    await scenarios.finish_round(env, traffic, lines)
    taken = read_int(counts.sdram_first_cycle_accepts) - before
    env.log.info("SDRAM reset: %d requests taken in the first cycle the port was open again", taken)
    if not taken:
        env.checker.error("no request was taken in the first cycle after the SDRAM reset")


async def power_on_and_first_accesses(env):
    tap = TraceTap(env.registers)
    env.registers.packets = tap
    first_flits = FirstFlits(env)
    await power_on(env, first_flits, tap)
    await sdram_reset_with_requests_waiting(env)
    await link_resets_with_requests_waiting(env, first_flits)
