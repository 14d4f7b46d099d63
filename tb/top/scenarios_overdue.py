"""Requests that wait more than a turn of the calendar outside the conflict queue before they are served."""

from cocotb.utils import get_sim_time

from cxmodel.device import FLOOR_DRS, FLOOR_NDR, TRACKER_ENTRIES
from cxmodel.messages import CLASS_OF, A, I, S

from environment import LATE_RESPONSES, TestFailure
from host_agent import CALENDAR_SLOTS, DEVICE_CLASS_INDEX, HOST_CLASS_INDEX
from scenarios import ENTRY_STRIDE, data_for
from scenarios_faults import wait_sent

LATENCY = 600
# The host answers a snoop this many flit times after it reaches the host, more than a turn of the calendar
ANSWER_FLITS = 1040
REQUEST_OF = {"Cmp": "MemInv", "Cmp-E": "MemInv", "MemData": "MemRd"}


# The documents give no replay rate. The bank replays one parked request at a time, each through its three
# stages, in about five core cycles, and a BIRsp between two replays takes one more. We allow seven, and a flit is
# ten core cycles at least.
REPLAY_CYCLES = 7
FLIT_CYCLES = 10


def late_bound(name, replays=0):
    """Flits from the flit that frees a waiting request to the departure of its late response, when the bank may
    replay that many parked requests ahead of it.

    The class floor is the idle time from a request's RX flit to its response ready for its TX flit (the
    specification, Latency floors), and the freed request passes the bank once more behind the message that frees
    it, less than a flit. A MemData gets one flit more, because the SDRAM figures measured since the DRS floor was
    set come to about 9 slots. Each replay ahead of it adds REPLAY_CYCLES core cycles."""
    floor = FLOOR_DRS + 1 if name == "MemData" else FLOOR_NDR
    return floor + 1 + -(-replays * REPLAY_CYCLES // FLIT_CYCLES)


def line_of(bank, entry, tag=0):
    return tag * ENTRY_STRIDE | entry << 3 | bank


def invalidate_unchecked(agent, line, meta=I):
    """A MemInv while another request that sets the line's state is outstanding, which the host model refuses.
    Req messages are served in arrival order, so the outcome is still fixed."""
    agent.touch(line)
    return agent.host._issue("MemInv", line, meta)


class CreditReturns:
    """The RX flit in which each Req and RwD credit came back after the watch began, which is the flit after the
    one in which the device took the message from its class queue."""

    def __init__(self, env, recorder):
        self.env = env
        self.recorder = recorder
        self.returned = {"Req": [], "RwD": []}
        credits = env.endpoint.port.credits
        self.granted = {name: credits[HOST_CLASS_INDEX[name]].granted for name in self.returned}
        receive = env.endpoint.receive

        def on_receive(number, raw, position, good):
            receive(number, raw, position, good)
            if good:
                self._update(number)

        env.endpoint.receive = on_receive

    def _update(self, number):
        credits = self.env.endpoint.port.credits
        for name, flits in self.returned.items():
            granted = credits[HOST_CLASS_INDEX[name]].granted
            flits.extend([number] * ((granted - self.granted[name]) % 256))
            self.granted[name] = granted

    def left_queue(self, name, tag):
        """The RX flit that returned the credit of our message, or None while the device still queues it"""
        message_class = CLASS_OF[name]
        index = 0
        for _, message in self.recorder.sent:
            if message.name == name and message.tag == tag:
                flits = self.returned[message_class]
                return flits[index] if index < len(flits) else None
            index += CLASS_OF[message.name] == message_class
        return None


class HeldCredits:
    """The host keeps back the credits of one of its classes instead of returning one with every message."""

    def __init__(self, env, name):
        self.port = env.endpoint.port
        self.index = DEVICE_CLASS_INDEX[name]
        self.kept = 0
        self.port.grant = self._grant

    def _grant(self, class_index, count=1):
        if class_index == self.index:
            self.kept += count
        else:
            type(self.port).grant(self.port, class_index, count)

    def release(self):
        del self.port.grant
        self.port.grant(self.index, self.kept)
        self.kept = 0


async def set_latencies(env):
    for name in ("NDR", "DRS"):
        if env.latency[name] != LATENCY:
            await env.set_latency(name, LATENCY)
    await env.settle()


def answer_snoops(recorder, lines):
    """Hold each line's BIRsp until ANSWER_FLITS after its snoop reached us; the flit of each snoop, or None"""
    snoops = {}
    for line in lines:
        snoop = next((number for number, _, message in recorder.received
                      if message.name == "BISnpInv" and message.line == line), None)
        if snoop is not None:
            recorder.hold_answer(line, snoop + ANSWER_FLITS)
        snoops[line] = snoop
    return snoops


async def hold_snoops_until_answered(env, recorder, lines, timeout_flits=64):
    """Every snoop must reach us within timeout_flits; then wait until the last answer has left"""
    for _ in range(timeout_flits):
        snoops = answer_snoops(recorder, lines)
        if None not in snoops.values():
            break
        await env.flits(1)
    else:
        missing = [f"0x{line:x}" for line, snoop in snoops.items() if snoop is None]
        raise TestFailure(f"no BISnpInv for lines {', '.join(missing)} within {timeout_flits} flits")
    last = max(snoops.values()) + ANSWER_FLITS
    while (recorder.tx_flit or 0) < last:
        await env.flits(16)
    return snoops


def check_late(env, recorder, cases, late_before, late_after, name):
    """cases: (what, response name, tag, arrival, freed, since, bound). Every response must leave late, no later
    than bound flits after flit freed (since says what happened in it), and be counted in LATE_RESPONSES."""
    late = 0
    for number, (what, response, tag, arrival, freed, since, bound) in enumerate(cases):
        departure, _ = recorder.received_flit(response, tag)
        if departure is None:
            env.checker.error(f"{name}: no {response} for the {what}")
            continue
        slot = arrival + LATENCY
        late += departure > slot
        text = (f"{name}: {response} for the {what} (arrival {arrival}, slot {slot}) left in TX flit {departure}, "
                f"{departure - freed} flits after {since} in flit {freed}")
        if number < 20:
            env.log.info(text)
        if departure > freed + bound:
            env.checker.error(f"{text}, the bound is {bound}")
        if departure <= slot:
            env.checker.error(f"{text}: the case needs a response served after its slot")
    rise = (late_after - late_before) & 0xFFFFFFFF
    env.log.info("%s: LATE_RESPONSES rose by %d for %d late responses", name, rise, late)
    if rise != late:
        env.checker.error(f"{name}: LATE_RESPONSES rose by {rise}, {late} responses left after their slots")


def check_waited(env, name, what, arrival, moved, freed):
    """The request must have left its class queue (moved, the RX flit with its credit) only after the flit that
    freed it, more than a calendar turn after its arrival, or the case was not reached"""
    if moved is None:
        env.checker.error(f"{name}: the device never returned the credit of the {what}")
        return
    env.log.info("%s: the %s (arrival %d) left its class queue by RX flit %d, %d flits after TX flit %d freed it",
                 name, what, arrival, moved, moved - freed, freed)
    if moved <= freed or moved - arrival <= CALENDAR_SLOTS:
        env.checker.error(f"{name}: the {what} (arrival {arrival}) left its class queue by RX flit {moved}, TX flit "
                          f"{freed} freed it; the case needs a wait of more than {CALENDAR_SLOTS} slots")
    return moved


# ---------------------------------------------------------------------------------------------------------------
# Reads behind a full in-flight table


async def reads_behind_full_inflight_table(env, recorder, credits, bank=5, first_entry=0x140):
    """Fifteen lines of one bank in S, each in an entry of its own, then a MemInv with meta A for another line of
    each entry: the bank snoops every cached line, parks every MemInv, and its fifteen snoops fill the in-flight
    table. Two flits later a MemRd with meta I for a line of that bank and one for a line of a bank in another
    scheduler wait in the Req queue until the first BIRsp, which we send more than a calendar turn after their
    arrival. Both MemData must leave within late_bound of the flit in which the device takes the read from the
    queue, and every Cmp-E within late_bound of its own BIRsp, or of the first with the replays ahead of it. All
    of them are counted late."""
    agent = env.agent
    name = "full in-flight table"
    await set_latencies(env)

    # One read a flit, so that their MemData are not all due in one slot
    cached = [line_of(bank, first_entry + index) for index in range(15)]
    for line in cached:
        agent.read(line, S)
        await env.flits(1)
    await env.settle()
    late_before = await env.read_register(LATE_RESPONSES)

    invalidations = []
    for line in cached:
        recorder.hold_answer(line)
        invalidations.append((line, agent.invalidate(line + ENTRY_STRIDE, A)))
    arrivals = [await wait_sent(env, recorder, "MemInv", tag) for _, tag in invalidations]
    await env.flits(2)
    same_bank = line_of(bank, first_entry + 0x40)
    other_bank = line_of((bank + 2) % 8, first_entry + 0x40)
    reads = [(f"MemRd of line 0x{line:x}", line, agent.read(line, I)) for line in (same_bank, other_bank)]
    read_arrivals = [await wait_sent(env, recorder, "MemRd", tag) for _, _, tag in reads]
    env.log.info("%s: MemInv in TX flits %d to %d, MemRd in TX flits %s", name, min(arrivals), max(arrivals),
                 read_arrivals)

    snoops = await hold_snoops_until_answered(env, recorder, cached)
    env.log.info("%s: BISnpInv reached us in RX flits %d to %d", name, min(snoops.values()), max(snoops.values()))
    await env.settle(timeout_flits=LATENCY + 800)

    answers = {line: recorder.sent_flit("BIRspI", line=line) for line in cached}
    if None in answers.values():
        raise TestFailure(f"{name}: a BIRspI was never sent")
    first_answer = min(answers.values())

    # The replays of the BIRsps before it can hold a Cmp-E back. A read is served when the device takes it from
    # the Req queue, the flit before its credit comes back.
    cases = []
    for rank, ((line, tag), arrival) in enumerate(zip(invalidations, arrivals)):
        own = answers[line]
        bound = max(late_bound("Cmp-E"), first_answer + late_bound("Cmp-E", rank) - own)
        cases.append((f"MemInv of line 0x{line + ENTRY_STRIDE:x}", "Cmp-E", tag, arrival, own, "its BIRspI",
                      bound))
    for (what, line, tag), arrival in zip(reads, read_arrivals):
        moved = check_waited(env, name, what, arrival, credits.left_queue("MemRd", tag), first_answer)
        if moved is None:
            cases.append((what, "MemData", tag, arrival, first_answer, "the first BIRspI",
                          late_bound("MemData", len(cached))))
        else:
            cases.append((what, "MemData", tag, arrival, moved, "its credit", late_bound("MemData")))
    check_late(env, recorder, cases, late_before, await env.read_register(LATE_RESPONSES), name)


# ---------------------------------------------------------------------------------------------------------------
# Requests behind a full conflict queue


async def requests_behind_full_conflict_queue(env, recorder, credits, bank=3, entry=0x2A0):
    """Line Y in S, then a MemInv with meta A for line X of Y's entry and fifteen MemInv with meta I for X: all
    sixteen park and fill the bank's conflict queue. A seventeenth MemInv with meta I for X and a MemRd with meta
    I for a line of a bank in another scheduler wait in the Req queue until our BIRsp for Y, which comes more than
    a calendar turn after their arrival. Every Cmp must leave within late_bound of the BIRsp, with the replays of
    the requests parked ahead of it, the MemData within late_bound of the flit in which the device takes the read
    from the queue, and all of them are counted late."""
    agent = env.agent
    name = "full conflict queue"
    await set_latencies(env)

    cached = line_of(bank, entry)
    parked = cached + ENTRY_STRIDE
    elsewhere = line_of((bank + 2) % 8, entry + 0x40)
    agent.read(cached, S)
    await env.settle()
    late_before = await env.read_register(LATE_RESPONSES)

    recorder.hold_answer(cached)
    requests = [("first MemInv of X", "Cmp-E", agent.invalidate(parked, A))]
    requests += [(f"MemInv {number} of X", "Cmp", invalidate_unchecked(agent, parked, I))
                 for number in range(2, 18)]
    requests.append((f"MemRd of line 0x{elsewhere:x}", "MemData", agent.read(elsewhere, I)))
    arrivals = [await wait_sent(env, recorder, REQUEST_OF[response], tag) for _, response, tag in requests]
    env.log.info("%s: X is line 0x%x, requests in TX flits %d to %d", name, parked, min(arrivals), max(arrivals))

    snoops = await hold_snoops_until_answered(env, recorder, [cached])
    env.log.info("%s: BISnpInv for Y reached us in RX flit %d", name, snoops[cached])
    await env.settle(timeout_flits=LATENCY + 800)

    answer = recorder.sent_flit("BIRspI", line=cached)
    if answer is None:
        raise TestFailure(f"{name}: the BIRspI for Y was never sent")
    # The seventeenth can enter the bank between two replays and park again behind the rest. The MemRd is served
    # when the device takes it from the Req queue, the flit before its credit comes back.
    cases = []
    for number, ((what, response, tag), arrival) in enumerate(zip(requests, arrivals)):
        moved = None
        if number >= 16:
            moved = check_waited(env, name, what, arrival, credits.left_queue(REQUEST_OF[response], tag), answer)
        if response == "MemData" and moved is not None:
            cases.append((what, response, tag, arrival, moved, "its credit", late_bound(response)))
        else:
            cases.append((what, response, tag, arrival, answer, "the BIRspI",
                          late_bound(response, min(number, 16))))
    check_late(env, recorder, cases, late_before, await env.read_register(LATE_RESPONSES), name)


# ---------------------------------------------------------------------------------------------------------------
# A write behind a full tracker


async def write_behind_full_tracker(env, recorder, credits, entries=TRACKER_ENTRIES):
    """We keep back every NDR credit. After the device has spent those it holds, 512 MemInv with meta I fill the
    tracker with Cmp that cannot leave, and a MemWr waits in the RwD queue. We return the credits more than a
    calendar turn after the write's arrival. The held Cmp were all due before the write's, so they may go first:
    the write's Cmp must leave by the flit after the last of them, or late_bound after the credits if that is
    later, and every one of them is counted late."""
    agent = env.agent
    board = env.scoreboard
    name = "full tracker"
    await env.settle()

    # Spend the device's NDR credits at the floor latency, so they come back quickly
    held = HeldCredits(env, "NDR")
    spent = [agent.invalidate(line_of(index % 8, 0x800 + index // 8), I)
             for index in range(env.endpoint.grants[DEVICE_CLASS_INDEX["NDR"]])]
    await env.settle()
    env.log.info("%s: the device spent its %d NDR credits", name, len(spent))
    await env.set_latency("NDR", LATENCY)
    await env.settle()
    late_before = await env.read_register(LATE_RESPONSES)

    # The scoreboard's device model knows no host credits, so it would expect every held Cmp at its slot
    board.busy = True
    max_late, board.max_late = board.max_late, 2 * CALENDAR_SLOTS
    fillers = [agent.invalidate(line_of(index % 8, 0xA00 + index // 8), I) for index in range(entries)]
    taken, quiet = 0, 0
    while quiet < 32:
        await env.flits(4)
        quiet = quiet + 4 if len(credits.returned["Req"]) == taken else 0
        taken = len(credits.returned["Req"])
    taken -= len(spent)
    env.log.info("%s: the device took %d of %d MemInv from its Req queue", name, taken, entries)
    if taken != entries:
        env.checker.error(f"{name}: with its NDR credits spent the device took {taken} of our {entries} MemInv "
                          f"from its Req queue, and its tracker has {TRACKER_ENTRIES} entries")

    line = line_of(6, 0xC00)
    write = agent.write(line, data_for(env, line), I)
    arrival = await wait_sent(env, recorder, "MemWr", write)
    while recorder.tx_flit < arrival + ANSWER_FLITS:
        await env.flits(16)
    returned = recorder.tx_flit + 1
    started_ns = get_sim_time("ns")
    held.release()
    env.log.info("%s: MemWr in TX flit %d, NDR credits returned in TX flit %d", name, arrival, returned)
    await env.settle(timeout_flits=LATENCY + 800)
    board.busy = False
    board.max_late = max_late
    env.log.info("%s: drained in %.1f us", name, (get_sim_time("ns") - started_ns) / 1000)

    check_waited(env, name, "MemWr", arrival, credits.left_queue("MemWr", write), returned)
    drained = [recorder.received_flit("Cmp", tag)[0] for tag in fillers]
    if None in drained:
        raise TestFailure(f"{name}: {drained.count(None)} held Cmp never left")
    bound = max(max(drained) + 1, returned + late_bound("Cmp", 0)) - returned
    env.log.info("%s: the held Cmp left in TX flits %d to %d", name, min(drained), max(drained))
    cases = [("MemWr", "Cmp", write, arrival, returned, "the credits", bound)]
    cases += [(f"MemInv tag {tag}", "Cmp", tag, recorder.sent_flit("MemInv", tag=tag), returned, "the credits",
               bound) for tag in fillers]
    check_late(env, recorder, cases, late_before, await env.read_register(LATE_RESPONSES), name)
