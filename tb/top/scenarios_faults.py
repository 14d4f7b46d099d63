"""Directed cases at the edges of the write completion and late-response rules."""

from collections import deque

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from cxmodel.device import FLOOR_NDR
from cxmodel.host import merge_bytes
from cxmodel.messages import FULL_BYTE_ENABLES, A, I, S

from environment import LATE_RESPONSES, TestFailure
from scenarios import ENTRY_STRIDE, data_for

ZERO_LINE = bytes(64)


class MessageRecorder:
    """Our TX flit of every message the host sends and our RX flit of every message it takes, with a snoop
    answer for a line held back until a given TX flit.

    Our TX flit k reaches the device as its RX flit k, and our RX flit k is its TX flit k, so the numbers of both
    lists are the device's arrivals and departures."""

    def __init__(self, env):
        self.env = env
        self.sent = []
        self.received = []
        self.answer_from = {}
        self.tx_flit = None
        self.rx_flit = None
        endpoint, agent = env.endpoint, env.agent
        transmit, receive_flit = endpoint.transmit, endpoint.receive
        take, receive = agent.take, agent.receive

        def on_transmit(number):
            self.tx_flit = number
            return transmit(number)

        def on_receive_flit(number, raw, position, good):
            self.rx_flit = number
            receive_flit(number, raw, position, good)

        def on_take(take_credit):
            outbox = agent.host.outbox
            held = [message for message in outbox["BIRsp"]
                    if self.answer_from.get(message.line, self.tx_flit) > self.tx_flit]
            held_ids = {id(message) for message in held}
            outbox["BIRsp"] = deque(message for message in outbox["BIRsp"] if id(message) not in held_ids)
            msgs = take(take_credit)
            outbox["BIRsp"] = deque(held + list(outbox["BIRsp"]))
            self.sent.extend((self.tx_flit, message) for message in msgs)
            return msgs

        def on_receive(msgs):
            now = get_sim_time("ns")
            self.received.extend((self.rx_flit, now, message) for message in msgs)
            receive(msgs)

        endpoint.transmit = on_transmit
        endpoint.receive = on_receive_flit
        agent.take = on_take
        agent.receive = on_receive

    def sent_flit(self, name, tag=None, line=None):
        return next((number for number, message in self.sent if message.name == name
                     and (tag is None or message.tag == tag) and (line is None or message.line == line)), None)

    def received_flit(self, name, tag):
        return next(((number, time) for number, time, message in self.received
                     if message.name == name and message.tag == tag), (None, None))

    def hold_answer(self, line, until=float("inf")):
        self.answer_from[line] = until


async def wait_sent(env, recorder, name, tag, timeout_flits=64):
    for _ in range(timeout_flits * 8):
        number = recorder.sent_flit(name, tag=tag)
        if number is not None:
            return number
        await env.flits(0.125)
    raise TestFailure(f"{name} tag={tag} was not sent within {timeout_flits} flits")


# ---------------------------------------------------------------------------------------------------------------
# Core reset behind write completions


def partial_enables(rng):
    while True:
        be = rng.getrandbits(64)
        if be not in (0, FULL_BYTE_ENABLES):
            return be


async def core_reset_after_write_completions(env, recorder, offsets_ns, lines_per_round=8):
    """Eight MemWrPtl to lines never written and a core reset through CONTROL, its write starting offset_ns from
    the writes, so that it reaches the core while the bridge still works through them. The host sends again only
    the writes it has no Cmp for, then reads every line: each write whose Cmp it received must read back."""
    agent = env.agent
    rng = env.random
    lost = []
    hits = 0
    for round_number, offset_ns in enumerate(offsets_ns):
        lines = [0x10000 + 8 * round_number + 0x1235 * index for index in range(lines_per_round)]
        activations = env.link.activations
        down_ns = []
        link_down = env.endpoint.link_down

        def on_link_down(kind, reason):
            down_ns.append(get_sim_time("ns"))
            link_down(kind, reason)

        # The CONTROL write takes about 2 us to reach the core, so it can start before the writes do
        env.endpoint.link_down = on_link_down
        if offset_ns < 0:
            reset = cocotb.start_soon(env.core_reset())
            await Timer(-offset_ns, "ns")
        writes = {}
        for line in lines:
            data, be = data_for(env, line), partial_enables(rng)
            writes[agent.write(line, data, I, be)] = (line, data, be)
        if offset_ns >= 0:
            if offset_ns:
                await Timer(offset_ns, "ns")
            reset = cocotb.start_soon(env.core_reset())
        await reset
        env.endpoint.link_down = link_down
        if env.link.activations == activations or not down_ns:
            raise TestFailure(f"round {round_number}: the core reset did not take the link down")
        flits = [recorder.sent_flit("MemWrPtl", tag=tag) for tag in writes]
        flits = [number for number in flits if number is not None]

        completed = {tag: recorder.received_flit("Cmp", tag) for tag in writes}
        completed = {tag: found for tag, found in completed.items() if found[0] is not None}
        env.log.info("round %d: CONTROL written %+.0f ns from the writes, which left in TX flits %s; Cmp received "
                     "for %d of %d (%s)", round_number, offset_ns, flits, len(completed), len(writes),
                     ", ".join(f"tag {tag} {down_ns[0] - time:.0f} ns before the link went down"
                               for tag, (_, time) in sorted(completed.items())))

        # The writes the host has no Cmp for go again
        resent = {}
        for tag, (line, data, be) in writes.items():
            if tag not in completed:
                resent[agent.write(line, data, I, be)] = tag
        await env.settle()
        for tag in resent:
            if recorder.received_flit("Cmp", tag)[0] is None:
                env.checker.error(f"round {round_number}: the write sent again as tag {tag} had no Cmp")

        reads = {agent.read(line, I): tag for tag, (line, _, _) in writes.items()}
        await env.settle()
        for read_tag, write_tag in reads.items():
            line, data, be = writes[write_tag]
            expected = merge_bytes(ZERO_LINE, data, be)
            returned = next((message.data for _, _, message in recorder.received
                             if message.name == "MemData" and message.tag == read_tag), None)
            if returned is None:
                env.checker.error(f"round {round_number}: no MemData for the read of line 0x{line:x}")
            elif bytes(returned) != expected:
                before = ("its Cmp reached the host %.0f ns before the link went down"
                          % (down_ns[0] - completed[write_tag][1]) if write_tag in completed
                          else "it was sent again after the reset")
                state = "the line's old data (zeros)" if bytes(returned) == ZERO_LINE else "other data"
                lost.append(f"round {round_number} (CONTROL written {offset_ns:+.0f} ns from the writes): MemWrPtl tag "
                            f"{write_tag} to line 0x{line:x} reads back as {state}; {before}")
        if any(tag in completed for tag in writes) and len(completed) < len(writes):
            hits += 1

    for text in lost:
        env.checker.error(text)
    env.log.info("%d of %d rounds reset the core with some of the writes completed and some not; %d writes lost",
                 hits, len(offsets_ns), len(lost))
    if not hits:
        env.checker.error("no round reset the core between the writes' completions, so the case was not reached")


# ---------------------------------------------------------------------------------------------------------------
# Parked requests served long after their arrival


async def parked_requests_served_late(env, recorder, latency, holds, base, bound_flits=FLOOR_NDR + 1):
    """Line Y in S, then MemInv with meta A for line X of Y's entry: the bank snoops Y and parks X. Our BIRspI for
    Y reaches the device hold flits after X's MemInv did, one line for each hold. X's Cmp-E is late and must leave
    by bound_flits after the BIRsp's flit and be counted in LATE_RESPONSES.

    The bound: the NDR floor (the specification, Latency floors) is the idle time from a request's RX flit to a
    Cmp-E ready for its TX flit. X's replay enters its bank behind the BIRsp, one more pass of the bank loop, which
    is 160 ns and less than one slot."""
    agent = env.agent
    if env.latency["NDR"] != latency:
        await env.set_latency("NDR", latency)
    await env.settle()

    # Each pair on its own entry, two entries a bank at most
    pairs = [(base + 8 * (index // 8) * 0x11 + index % 8, holds[index]) for index in range(len(holds))]
    for cached, _ in pairs:
        agent.read(cached, S)
    await env.settle()
    late_before = await env.read_register(LATE_RESPONSES)

    # One MemInv a flit, with the line's BIRsp held for its own time
    cases = []
    for cached, hold in pairs:
        recorder.hold_answer(cached)
        line = cached + ENTRY_STRIDE
        tag = agent.invalidate(line, A)
        arrival = await wait_sent(env, recorder, "MemInv", tag)
        recorder.hold_answer(cached, arrival + hold)
        cases.append((cached, line, tag, arrival, hold))
    env.log.info("NDR %d: MemInv in TX flits %d to %d, BIRspI held %d to %d flit times", latency, cases[0][3],
                 cases[-1][3], min(holds), max(holds))

    # A response that takes a calendar lap too many leaves about 1,024 slots late
    last_answer = max(arrival + hold for _, _, _, arrival, hold in cases)
    while (recorder.tx_flit or 0) < last_answer:
        await env.flits(16)
    await env.settle(timeout_flits=max(2000, latency + 1200))

    late = 0
    for cached, line, tag, arrival, hold in cases:
        answered = recorder.sent_flit("BIRspI", line=cached)
        departure, _ = recorder.received_flit("Cmp-E", tag)
        if answered is None or departure is None:
            env.checker.error(f"NDR {latency}, held {hold}: line 0x{line:x} had "
                              f"{'no BIRspI sent' if answered is None else 'no Cmp-E'}")
            continue
        slot = arrival + latency
        late += departure > slot
        text = (f"NDR {latency}, BIRspI held {answered - arrival} flit times: Cmp-E for line 0x{line:x} (arrival "
                f"{arrival}, slot {slot}) left in TX flit {departure}, {departure - answered} flits after the BIRspI")
        env.log.info(text)
        if departure > answered + bound_flits:
            env.checker.error(f"{text}, the bound is {bound_flits}")
        if departure <= slot:
            env.checker.error(f"{text}: the case needs a response served after its slot")

    rise = (await env.read_register(LATE_RESPONSES) - late_before) & 0xFFFFFFFF
    env.log.info("NDR %d: LATE_RESPONSES rose by %d for %d late Cmp-E", latency, rise, late)
    if rise != late:
        env.checker.error(f"NDR {latency}: LATE_RESPONSES rose by {rise}, {late} Cmp-E left after their slots")
