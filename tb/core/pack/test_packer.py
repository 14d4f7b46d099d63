"""Unit tests of cx_packer: four scheduler models with the registered offer handshake and their read buffer lines, the
link's TX timing, and every flit decoded by the model."""

import os
import random
import sys
from pathlib import Path

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, ReadOnly, RisingEdge

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from cxmodel.flit import IDLE, PROTOCOL, Flit, core_words_to_flit, pack_flit, unpack_flit  # noqa: E402
from cxmodel.messages import CODES, SLOT_BYTES, SLOT_COUNT, Message, decode_slots, encode_slots  # noqa: E402

FLIT_NUMBERS = 3072
LEAD = 4
ANNOUNCE = {(32 - LEAD) % 32: 0, 11 - LEAD: 1, 21 - LEAD: 2}
RESPONSES = ["Cmp", "Cmp-S", "Cmp-E", "BIConflictAck", "MemData"]
SNOOPS = ["BISnpInv", "BISnpData"]
META = {"Cmp": 0, "Cmp-S": 1, "Cmp-E": 2, "BIConflictAck": 0, "BISnpInv": 0, "BISnpData": 0}
CREDIT_CLASS = {"Cmp": 0, "Cmp-S": 0, "Cmp-E": 0, "BIConflictAck": 0, "MemData": 1, "BISnpInv": 2, "BISnpData": 2}
MESSAGE_BITS = 130
BUFFER_LINES = 32

# A bad input for showing that a check can fail: wrong_flit, double_announce, number_jump or bad_offer
PLANT = os.environ.get("PACK_PLANT", "")


def tx_word_at(grid):
    for j in range(24):
        if (4 * j + 1) // 3 == grid:
            return j
    return None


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


class Item:
    serial = 0

    def __init__(self, message, snoop, key, ready, tracker, buffer_line, zero):
        Item.serial += 1
        self.serial = Item.serial
        self.message = message
        self.snoop = snoop
        self.key = key          # deadline of a response, free slot of a snoop, absolute
        self.ready = ready      # cycle from which a response's data are there
        self.tracker = tracker
        self.buffer_line = buffer_line  # read buffer line of a MemData, any value on other messages
        self.zero = zero                # a MemData with no line, sent as zeros
        self.size = 5 if message.name == "MemData" else 1
        self.junk = None

    def order(self):
        return (self.key, self.serial)


class Scheduler:
    """Offers from registers, as the RTL scheduler does: the offer stage, the entry behind it (the skid) and a snoop.
    A take shows up a cycle after the packer decides it, and the entry taken is in the offer stage in that cycle.
    Due responses are staged by deadline, including those of the slot after the one being built, then free snoops
    by free slot."""

    def __init__(self, index, rng):
        self.index = index
        self.rng = rng
        self.items = []
        self.head = None            # offer stage
        self.head_blocked = False   # shown but not offered, as a held acknowledgement is
        self.hidden = None          # the held entry, hidden for a cycle, then held for one and then rotated
        self.rotating = False
        self.skid = None
        self.snoop = None
        self.freeing = 0            # releases waiting to be marked free
        self.gap = 0
        self.gap_rate = 0.0
        self.block_rate = 0.0
        self.free_rate = 0.5
        self.overflow = False
        self.cooling = []           # (line, cycle) released lines, free again from that cycle

    def lines_held(self):
        held = {line for line, _ in self.cooling}
        for item in self.items + self.staged():
            if item.message.name == "MemData" and not item.zero:
                held.add(item.buffer_line)
        return held

    def staged(self):
        return [item for item in (self.head, self.skid, self.snoop) if item is not None]

    def update(self, slot, cycle, took_response, took_snoop, active):
        """The end of a cycle in which the scheduler saw the given takes."""
        released = None
        if took_response:
            released = self.head
            # The packer reads the line in the cycle of the release and the next, and new read data can reach it
            # from the cycle after that
            if released is not None and released.message.name == "MemData" and not released.zero:
                self.cooling.append((released.buffer_line, cycle + 2))
            if self.head in self.items:
                self.items.remove(self.head)
            self.head = None
            if self.rng.random() < self.gap_rate:
                self.gap = self.rng.randrange(1, 3)
        elif self.head is not None and self.rotating:
            self.head = None
        self.rotating = False
        if took_snoop:
            if self.snoop in self.items:
                self.items.remove(self.snoop)
            self.snoop = None
        # a release needs a free place among the four that wait to be marked free
        self.overflow = released is not None and self.freeing > 3
        if self.rng.random() < self.free_rate and self.freeing:
            self.freeing -= 1
        if released is not None:
            self.freeing += 1

        if self.skid is not None and self.skid.ready <= cycle and self.head is None:
            self.head = self.skid
            self.skid = None
        # An acknowledgement in the offer stage is held again only after it was hidden for a cycle, and a take made
        # before that still leaves
        if self.head is not None and self.head is self.hidden:
            self.rotating = True
        else:
            self.hidden = self.head if self.head is not None and self.rng.random() < self.block_rate else None
        self.head_blocked = self.head is not None and self.head is self.hidden
        if not active:
            return released
        if self.gap:
            self.gap -= 1
        elif self.skid is None:
            due = [item for item in self.items if not item.snoop and item.key <= slot + 1
                   and item not in self.staged()]
            if due:
                self.skid = min(due, key=Item.order)
        if self.snoop is None:
            free = [item for item in self.items if item.snoop and item.key <= slot]
            if free:
                self.snoop = min(free, key=Item.order)
        return released


def pack_message(item, rng):
    # Bits the packer must not send: byte enables, and poison on anything but MemData
    message = item.message
    if item.junk is None:
        item.junk = (rng.getrandbits(1), rng.getrandbits(64))
    poison = message.poison if message.name == "MemData" else item.junk[0]
    return (CODES[message.name] << 124 | message.meta << 122 | poison << 121 | message.tag << 105
            | message.line << 74 | item.junk[1] << 10 | item.key % 1024)


class Bench:
    def __init__(self, dut, rng):
        self.dut = dut
        self.rng = rng
        self.fail = Failures(dut._log)
        self.schedulers = [Scheduler(i, rng) for i in range(4)]
        self.cycle = 0
        self.active = True

        # Link model
        self.grid = rng.randrange(32)
        self.base = rng.randrange(0, FLIT_NUMBERS, 3)
        self.plan = [None, None, None]
        self.closed_run = 0
        self.closed_rate = 0.05
        self.words = {}
        self.last_request = None

        # Packer model
        self.synced = False
        self.slot = None                # absolute slot being built
        self.slot_offset = 0            # absolute slot minus flit number, to survive the wrap at 3,072
        self.announced = None           # (cycle, number, open)
        self.content = []               # (item, late) in slot order
        self.used = 0
        self.busy_until = -1
        self.pending = {}               # flit number -> list of items, handed over
        self.sent = [0, 0, 0]
        self.granted = [0, 0, 0]
        self.take = None                # (index, snoop, late, item) decided in this cycle, seen in the next
        self.took = [(False, False)] * 4  # (response, snoop) taken in the previous cycle, seen in this one
        self.took_before = self.took    # the takes seen in the previous cycle, released at its end
        self.events = []                # (release, message) of the takes seen last cycle, reported in this one
        self.ahead = None               # (slot ahead, start ahead) of the previous cycle
        self.shown_taken = None         # the take seen in this cycle, which its scheduler must show
        self.view = [(None, False, None, False, None, 0)] * 4   # what the schedulers showed in the previous cycle
        self.view_next = list(self.view)
        self.decided = None             # what the take of the last cycle was judged against
        self.decided_view = self.view
        self.late_expected = 0
        self.late_seen = 0
        self.sent_events = 0
        self.takes = 0
        self.start_expected = False
        self.synced_from = 0
        self.backlog = 0
        self.reset_on_word_0 = False
        self.dropped_due = None         # responses a link drop discarded after they were taken
        self.dropped_total = 0

        # Traffic
        self.rate = 0.5
        self.data_share = 0.3
        self.snoop_share = 0.15
        self.deadline_spread = 4
        self.ready_spread = 30
        self.credit_rate = 0.5
        self.capacity = 48

        self.stats = {"flits": 0, "protocol": 0, "messages": 0, "full": 0, "late": 0, "closed": 0,
                      "data": 0, "snoops": 0, "one slot": 0, "most messages": 0, "skid": 0, "line reads": 0,
                      "zero lines": 0}
        self.buffer = {}
        self.read_result = 0

    # Reference choice, from what the schedulers show this cycle
    def data_allowed(self):
        if self.announced is None:
            return True
        since = self.cycle - self.announced[0]
        return not (LEAD - 3 <= since <= LEAD - 2)

    def fits(self, item):
        room = SLOT_COUNT - self.used
        if item.size == 5 and (room < 5 or not self.data_allowed()):
            return False
        if room < 1:
            return False
        return (self.granted[CREDIT_CLASS[item.message.name]] - self.sent[CREDIT_CLASS[item.message.name]]) % 256 != 0

    def shown(self):
        """What the packer judges this cycle: what each scheduler showed in the previous cycle. The response is in the
        offer stage, or in the skid after a take two cycles back or with an empty offer stage, and counts if it is due
        and leaves room for its release. A scheduler taken from in the last cycle shows no response, and otherwise
        its snoop shows when no response does."""
        shown = []
        for index, (head, head_blocked, skid, skid_ready, snoop, freeing) in enumerate(self.view):
            last_response, last_snoop = self.took[index]
            before_response, before_snoop = self.took_before[index]
            if before_response or head is None:
                response = skid if skid_ready else None
            else:
                response = None if head_blocked else head
            room = freeing <= 2 or (freeing <= 3 and not before_response)
            if response is not None and not last_response and response.key <= self.slot and room:
                shown.append((index, response))
            elif snoop is not None and not last_snoop and not before_snoop:
                shown.append((index, snoop))
        return shown

    def reference_choice(self):
        if not (self.active and self.synced) or self.cycle < self.synced_from or self.cycle <= self.busy_until:
            return None
        offers = self.shown()
        responses = [(i, o) for i, o in offers if not o.snoop and self.fits(o)]
        snoops = [(i, o) for i, o in offers if o.snoop and self.fits(o)]
        group = responses or snoops
        if not group:
            return None
        return min(group, key=lambda pair: (pair[1].key, pair[0]))

    def order_rules(self, index, item, shown):
        """The order rules, judged against every other offer shown in the cycle of the take."""
        others = [(i, o) for i, o in shown if i != index]
        credit = [(self.granted[c] - self.sent[c]) % 256 != 0 for c in range(3)]
        self.fail.check("credits", credit[CREDIT_CLASS[item.message.name]],
                        f"{item.message.name} taken with {self.granted} granted and {self.sent} sent")
        self.fail.check("five slots", item.size == 1 or self.used <= SLOT_COUNT - 5,
                        f"MemData taken with {self.used} slots used")
        self.fail.check("due", item.snoop or item.key <= self.slot,
                        f"response for slot {item.key} taken while slot {self.slot} is built")
        for other_index, other in others:
            other_credit = credit[CREDIT_CLASS[other.message.name]]
            if not item.snoop and not other.snoop and other.key <= self.slot:
                earlier = (other.key, other_index) < (item.key, index)
                self.fail.check("deadline order",
                                not (earlier and other.size <= item.size and other_credit),
                                f"scheduler {index} slot {item.key} taken before scheduler {other_index} "
                                f"slot {other.key}")
            if item.snoop and not other.snoop and other.key <= self.slot:
                self.fail.check("responses first", not (other.size == 1 and other_credit),
                                f"snoop of scheduler {index} taken before a due {other.message.name} of "
                                f"scheduler {other_index}")
            if item.snoop and other.snoop:
                self.fail.check("snoop order", not ((other.key, other_index) < (item.key, index)),
                                f"snoop free at {item.key} of scheduler {index} taken before snoop free at "
                                f"{other.key} of scheduler {other_index}")

    # Traffic
    def generate(self):
        rng = self.rng
        if not self.synced or rng.random() >= self.rate:
            return
        scheduler = rng.choice(self.schedulers)
        if len(scheduler.items) >= self.capacity:
            return
        tracker = rng.getrandbits(9)
        line = rng.getrandbits(31)
        tag = rng.getrandbits(16)
        junk_line = rng.randrange(BUFFER_LINES)
        if rng.random() < self.snoop_share:
            name = rng.choice(SNOOPS)
            message = Message(name, tag=tag, line=line)
            item = Item(message, True, self.slot, 0, tracker, junk_line, rng.getrandbits(1))
        else:
            name = "MemData" if rng.random() < self.data_share else rng.choice(RESPONSES[:4])
            deadline = self.slot + rng.randrange(self.deadline_spread + 1)
            ready = self.cycle + rng.randrange(self.ready_spread + 1)
            if name == "MemData":
                # a line of its own, or none when the data were ready at allocation or every line is held
                free = sorted(set(range(BUFFER_LINES)) - scheduler.lines_held())
                zero = rng.random() < 0.15 or not free
                data = bytes(64) if zero else rng.randbytes(64)
                message = Message(name, tag=tag, line=line, meta=rng.randrange(3), poison=rng.getrandbits(1),
                                  data=data)
                item = Item(message, False, deadline, ready, tracker, junk_line if zero else rng.choice(free), zero)
                if not zero:
                    self.fill_line(scheduler.index, item.buffer_line, int.from_bytes(data, "little"))
            else:
                message = Message(name, tag=tag, line=line, meta=META[name])
                item = Item(message, False, deadline, ready, tracker, junk_line, rng.getrandbits(1))
        scheduler.items.append(item)

    # Read buffer: {scheduler, line, half} as the packer addresses it, one read a cycle with the data a cycle later
    def fill_line(self, scheduler, line, value):
        for half in range(2):
            self.buffer[scheduler << 6 | line << 1 | half] = value >> (256 * half) & (1 << 256) - 1

    def buffer_read(self):
        """After the inputs settle: the read the packer asks for, whose data it gets in the next cycle. Without a read
        the output is junk, which the packer must not use."""
        if int(self.dut.buffer_read_enable.value):
            address = int(self.dut.buffer_read_address.value)
            self.read_result = self.buffer.get(address, self.rng.getrandbits(256))
            self.stats["line reads"] += 1
        else:
            self.read_result = self.rng.getrandbits(256)

    def grant(self):
        for c in range(3):
            outstanding = (self.granted[c] - self.sent[c]) % 256
            if self.rng.random() < self.credit_rate and outstanding < 120:
                self.granted[c] = (self.granted[c] + self.rng.randrange(1, 4)) % 256

    # One cycle, from the falling edge: outputs registered at the last edge, then this cycle's inputs
    def observe(self):
        dut = self.dut

        handed_late = 0
        if self.last_request is not None:
            number, c = self.last_request
            words = self.words.setdefault(number, {})
            words[c] = int(dut.tx_word_data.value)
            if c == 0:
                words["messages"] = int(dut.tx_flit_messages.value)
                handed_late = sum(1 for item, late in self.pending.get(number, []) if not item.snoop and late)
            if c == 7:
                self.check_flit(number, self.words.pop(number))
        self.last_request = None

        # The take decided in the previous cycle, now in the packer's registers
        took = int(dut.offer_take.value)
        took_snoop = int(dut.snoop_take.value)
        want = self.take
        self.take = None
        self.fail.check("choice", (took | took_snoop) == (0 if want is None else 1 << want[0]) and
                        (want is None or bool(took_snoop) == want[1]),
                        f"cycle {self.cycle - 1}: offer_take {took:04b} snoop_take {took_snoop:04b}, reference "
                        f"{want[:3] if want else None}, used {self.used}, slot {self.slot}")
        if (took | took_snoop) & ((took | took_snoop) - 1):
            self.fail.check("take", False, f"offer_take {took:04b} snoop_take {took_snoop:04b} take more than one")
        self.took_before = self.took
        self.took = [(bool(took >> i & 1), bool(took_snoop >> i & 1)) for i in range(4)]
        events, self.events = self.events, []
        taken = took | took_snoop
        item = None
        if taken and not taken & (taken - 1):
            index = taken.bit_length() - 1
            snoop = bool(took_snoop)
            item = next((offer for i, offer in self.decided or [] if i == index and offer.snoop == snoop), None)
            self.fail.check("take", item is not None, f"scheduler {index} taken at cycle {self.cycle - 1} without an "
                            f"offer {'snoop' if snoop else 'response'} shown")
        if item is not None:
            self.order_rules(index, item, self.decided)
            late = not item.snoop and item.key < self.slot
            self.shown_taken = (index, snoop, item)
            assert self.slot - item.key <= 1000, "the bench let an offer wait past the 10-bit age horizon"
            self.content.append((item, late))
            self.used += item.size
            credit_class = CREDIT_CLASS[item.message.name]
            self.sent[credit_class] = (self.sent[credit_class] + 1) % 256
            if item.size == 5:
                self.busy_until = self.cycle + 1
            if not item.snoop and late:
                self.stats["late"] += 1
            self.events.append((None if item.snoop else item.tracker, pack_message(item, self.rng)))
            self.stats["snoops" if item.snoop else "data" if item.size == 5 else "one slot"] += 1
            if item.size == 5 and item.zero:
                self.stats["zero lines"] += 1
            if not item.snoop and item is self.decided_view[index][2]:
                self.stats["skid"] += 1
            self.takes += 1

        # Events of the take seen in the previous cycle
        release_expected = None
        message_expected = None
        for release, message in events:
            release_expected = release
            message_expected = message

        # A link drop reports the responses it discarded after their take, a cycle later
        event = int(dut.event_dropped.value)
        if self.dropped_due is not None:
            count = int(dut.dropped_count.value)
            self.fail.check("dropped", event == 1 and count == self.dropped_due,
                            f"cycle {self.cycle}: event_dropped {event} count {count}, {self.dropped_due} taken "
                            f"responses dropped")
            self.dropped_total += self.dropped_due
            self.dropped_due = None
        else:
            self.fail.check("dropped", event == 0, f"cycle {self.cycle}: event_dropped without a link drop")

        # Slot close at announce + LEAD - 2, seen one cycle later
        if self.announced is not None and self.cycle - 1 == self.announced[0] + LEAD - 2:
            _, number, is_open = self.announced
            self.announced = None
            self.start_expected = True
            if is_open:
                self.pending[number] = self.content
                self.content = []
                self.used = 0
            else:
                self.content = [(item, True) for item, _ in self.content]
                self.stats["closed"] += 1
            self.slot += 1

        # The late responses of a flit are counted one a cycle once the link has read its word 0
        late_now = self.backlog != 0
        self.late_expected += int(late_now)
        self.backlog += handed_late - int(late_now)
        self.fail.check("late event", int(dut.event_late.value) == int(late_now),
                        f"cycle {self.cycle}: event_late {int(dut.event_late.value)}, want {int(late_now)}")
        if int(dut.event_late.value):
            self.late_seen += 1
        if int(dut.event_sent.value):
            self.sent_events += 1
        self.fail.check("event sent", int(dut.event_sent.value) == int(message_expected is not None),
                        f"cycle {self.cycle}: event_sent {int(dut.event_sent.value)}")
        release = int(dut.tracker_release_valid.value)
        if release_expected is None:
            self.fail.check("tracker release", not release, "release without a response taken")
        else:
            self.fail.check("tracker release", release and int(dut.tracker_release_index.value) ==
                            release_expected, f"release {release} index "
                            f"{int(dut.tracker_release_index.value)}, want {release_expected}")
        if message_expected is not None:
            value = int(dut.event_message.value)
            self.fail.check("event message", value == message_expected,
                            f"event_message 0x{value:x}, want 0x{message_expected:x}")

        if self.active:
            self.fail.check("slot start", int(dut.tx_slot_start.value) == self.start_expected,
                            f"tx_slot_start {int(dut.tx_slot_start.value)} at cycle {self.cycle}")
            if self.synced and self.cycle >= self.synced_from:
                self.fail.check("slot", int(dut.tx_slot.value) == self.slot % 1024,
                                f"tx_slot {int(dut.tx_slot.value)}, building {self.slot % 1024}")
            # The schedulers get the slot a cycle early, apart from the first one of a new numbering
            if self.ahead is not None and self.synced and self.cycle > self.synced_from + 1:
                self.fail.check("slot ahead", self.ahead == (int(dut.tx_slot.value), int(dut.tx_slot_start.value)),
                                f"slot {int(dut.tx_slot.value)} start {int(dut.tx_slot_start.value)} at cycle "
                                f"{self.cycle}, ahead of it {self.ahead}")
        self.ahead = (int(dut.tx_slot_ahead.value), int(dut.tx_slot_start_ahead.value))
        self.start_expected = False

    def drive(self):
        dut = self.dut
        rng = self.rng

        # Link: announce, word request
        dut.tx_flit_announce.value = 0
        dut.tx_word_request.value = 0
        if self.grid in ANNOUNCE:
            flit = ANNOUNCE[self.grid]
            number = (self.base + (3 if flit == 0 else flit)) % FLIT_NUMBERS
            if self.closed_run:
                self.closed_run -= 1
                is_open = False
            elif rng.random() < self.closed_rate:
                self.closed_run = rng.randrange(0, 8)
                is_open = False
            else:
                is_open = True
            is_open = is_open and self.active
            if PLANT == "number_jump" and self.cycle > 3000:
                number = (number + 3) % FLIT_NUMBERS
            dut.tx_flit_announce.value = 1
            dut.tx_flit_number.value = number
            dut.tx_flit_open.value = int(is_open)
            self.plan[flit] = (number, is_open)
            if self.active:
                if not self.synced:
                    self.synced = True
                    self.synced_from = self.cycle + 1
                    self.slot = number
                    self.start_expected = True
                self.announced = (self.cycle, number, is_open)
        if PLANT == "double_announce" and self.cycle > 3000 and self.grid in [(g + 2) % 32 for g in ANNOUNCE]:
            dut.tx_flit_announce.value = 1
        j = tx_word_at(self.grid)
        if j is not None:
            plan = self.plan[j >> 3]
            if plan is not None and plan[1]:
                dut.tx_word_request.value = 1
                dut.tx_word_index.value = j & 7
                dut.tx_word_flit.value = plan[0]
                if PLANT == "wrong_flit" and self.cycle > 3000:
                    dut.tx_word_flit.value = (plan[0] + 1) % FLIT_NUMBERS
                self.last_request = (plan[0], j & 7)
        if self.grid == 31:
            self.base = (self.base + 3) % FLIT_NUMBERS
        self.grid = (self.grid + 1) % 32

        # Credits and offers
        self.grant()
        value = 0
        for c in range(3):
            value |= self.granted[c] << (8 * c)
        dut.peer_credit.value = value
        self.generate()
        fields = {name: 0 for name in ("valid", "present", "has_data", "message", "data_line", "data_zero", "tracker",
                                       "skid_valid", "skid_deadline", "skid_has_data", "snoop_valid", "snoop_message",
                                       "room")}
        dut.buffer_read_data.value = self.read_result
        for scheduler in self.schedulers:
            i = scheduler.index
            # lines that the packer has read for the last time may take new data, here junk
            for line, free_at in [entry for entry in scheduler.cooling if entry[1] <= self.cycle]:
                scheduler.cooling.remove((line, free_at))
                self.fill_line(i, line, rng.getrandbits(512))
            took_response, took_snoop = self.took_before[i]
            scheduler.update(self.slot if self.synced else 0, self.cycle - 1, took_response, took_snoop,
                             self.synced and self.active)
            self.fail.check("room", not scheduler.overflow,
                            f"scheduler {i} released a take with four releases waiting at cycle {self.cycle - 1}")
            head, skid, snoop = scheduler.head, scheduler.skid, scheduler.snoop
            if head is not None:
                fields["present"] |= 1 << i
                fields["valid"] |= int(not scheduler.head_blocked) << i
                bad = PLANT == "bad_offer" and self.cycle > 3000
                fields["has_data"] |= int(head.size == 5 or bad) << i
                fields["message"] |= pack_message(head, rng) << (MESSAGE_BITS * i)
                fields["data_line"] |= head.buffer_line << (5 * i)
                fields["data_zero"] |= int(head.zero) << i
                fields["tracker"] |= head.tracker << (9 * i)
            if skid is not None:
                fields["skid_valid"] |= int(skid.ready <= self.cycle) << i
                fields["skid_deadline"] |= (skid.key % 1024) << (10 * i)
                fields["skid_has_data"] |= int(skid.size == 5) << i
            if snoop is not None:
                fields["snoop_valid"] |= 1 << i
                fields["snoop_message"] |= pack_message(snoop, rng) << (MESSAGE_BITS * i)
            fields["room"] |= (int(scheduler.freeing <= 2) << 1 | int(scheduler.freeing <= 3)) << (2 * i)
            self.view_next[i] = (head, scheduler.head_blocked, skid, skid is not None and skid.ready <= self.cycle,
                                 snoop, scheduler.freeing)
        if self.shown_taken is not None:
            index, snoop, item = self.shown_taken
            scheduler = self.schedulers[index]
            self.fail.check("take", (scheduler.snoop if snoop else scheduler.head) is item,
                            f"scheduler {index} does not show the offer taken at cycle {self.cycle - 1}")
            self.shown_taken = None
        dut.offer_valid.value = fields["valid"]
        dut.offer_present.value = fields["present"]
        dut.offer_has_data.value = fields["has_data"]
        dut.offer_message.value = fields["message"]
        dut.offer_data_line.value = fields["data_line"]
        dut.offer_data_zero.value = fields["data_zero"]
        dut.offer_tracker.value = fields["tracker"]
        dut.skid_valid.value = fields["skid_valid"]
        dut.skid_deadline.value = fields["skid_deadline"]
        dut.skid_has_data.value = fields["skid_has_data"]
        dut.offer_snoop_valid.value = fields["snoop_valid"]
        dut.offer_snoop_message.value = fields["snoop_message"]
        dut.offer_room.value = fields["room"]

    def after_settle(self):
        self.buffer_read()
        choice = self.reference_choice()
        self.decided = self.shown()
        self.decided_view = self.view
        self.view = list(self.view_next)
        if choice is None:
            return
        index, item = choice
        self.take = (index, item.snoop, not item.snoop and item.key < self.slot, item)

    def check_flit(self, number, words):
        """Compare a flit read by the link with what was handed over, through the model's codec."""
        self.stats["flits"] += 1
        raw = core_words_to_flit([words[c] for c in range(8)])
        items = self.pending.pop(number, [])
        self.fail.check("header bytes", raw[:8] == bytes(8) and raw[248:] == bytes(8),
                        f"flit {number} carries data outside the slots")
        self.fail.check("flit messages", words["messages"] == int(bool(items)),
                        f"flit {number} tx_flit_messages {words['messages']} with {len(items)} messages")
        slots = raw[8:248]
        expected = [item.message for item, _ in items]
        self.fail.check("slot bytes", slots == encode_slots(expected),
                        f"flit {number} slots differ from the model's encoding of {[str(m) for m in expected]}")
        flit_type = PROTOCOL if words["messages"] else IDLE
        try:
            decoded = decode_slots(unpack_flit(pack_flit(Flit(flit_type, slots=slots if flit_type else bytes(240))))
                                   .slots, "d2h")
        except Exception as error:  # a malformed slot or an illegal idle flit
            self.fail.check("model decode", False, f"flit {number}: {error}")
            return
        same = [(m.name, m.tag, m.line, m.meta, m.poison, m.data) for m in decoded] == \
               [(m.name, m.tag, m.line, m.meta, m.poison, m.data) for m in expected]
        self.fail.check("model decode", same, f"flit {number} decodes to {[str(m) for m in decoded]}")
        if items:
            self.stats["protocol"] += 1
            self.stats["messages"] += len(items)
            self.stats["most messages"] = max(self.stats["most messages"], len(items))
            if sum(item.size for item, _ in items) == SLOT_COUNT:
                self.stats["full"] += 1

    def link_down(self, core=False):
        # the responses of the flit being built and of the flits the link has not begun are dropped
        kept = {number for number in self.pending if number in self.words}
        dropped = [item for item, _ in self.content] + \
                  [item for number, items in self.pending.items() if number not in kept for item, _ in items]
        # a core reset here is a power-on reset of the packer, which clears the count with everything else
        self.dropped_due = None if core else sum(1 for item in dropped if not item.snoop)
        self.active = False
        self.synced = False
        self.content = []
        self.used = 0
        self.announced = None
        if core:
            self.backlog = 0
            self.pending = {}
            self.words = {}
            self.plan = [None, None, None]
        else:
            # The link still reads the flits it planned open. One begun before the drop leaves whole, the others
            # go without messages.
            self.pending = {number: items for number, items in self.pending.items() if number in self.words}
        self.sent = [0, 0, 0]
        self.granted = [0, 0, 0]
        # The schedulers flush at the end of this cycle, so an offer taken in the last one is still shown. A core reset
        # clears the packer's take and event registers at once, and the events of that take never come.
        for scheduler in self.schedulers:
            took_response, took_snoop = self.took[scheduler.index]
            scheduler.items = []
            scheduler.head = scheduler.head if took_response and not core else None
            scheduler.hidden = None
            scheduler.rotating = False
            scheduler.head_blocked = False
            scheduler.snoop = scheduler.snoop if took_snoop and not core else None
            scheduler.skid = None
            scheduler.freeing = 0
            scheduler.gap = 0
        if core:
            self.took = [(False, False)] * 4
            self.took_before = self.took
            self.shown_taken = None
            self.takes -= len(self.events)
            self.events = []
        self.base = self.rng.randrange(0, FLIT_NUMBERS, 3)

    async def run(self, cycles, resets=(), core=False):
        """Run, with the link (or, with core, reset_n as well) going down at the given cycles."""
        dut = self.dut
        resets = sorted(resets)
        down_until = None
        for _ in range(cycles):
            await FallingEdge(dut.clock)
            self.observe()
            j = tx_word_at(self.grid)
            word_0 = j is not None and j & 7 == 0 and self.plan[j >> 3] is not None and self.plan[j >> 3][1]
            if resets and self.cycle >= resets[0] and self.active and (word_0 or not self.reset_on_word_0):
                resets.pop(0)
                down_until = self.cycle + self.rng.randrange(2, 60)
                dut.link_active.value = 0
                if core:
                    dut.reset_n.value = 0
                self.link_down(core)
            elif not self.active and self.cycle >= down_until:
                # The reset ends here and the link announces a flit in this very cycle
                dut.link_active.value = 1
                dut.reset_n.value = 1
                self.active = True
                self.grid = (32 - LEAD) % 32
                self.plan = [None, None, None]
                self.pending = {}
                self.words = {}
            self.drive()
            await ReadOnly()
            self.after_settle()
            self.cycle += 1

    async def drain(self, cycles=3000):
        self.rate = 0
        self.closed_rate = 0
        self.credit_rate = 1.0
        await self.run(cycles)


async def start(dut, seed):
    rng = random.Random(seed)
    cocotb.start_soon(Clock(dut.clock, 20, unit="ns").start())
    dut.reset_n.value = 0
    dut.link_active.value = 0
    dut.tx_flit_announce.value = 0
    dut.tx_flit_number.value = 0
    dut.tx_flit_open.value = 0
    dut.tx_word_request.value = 0
    dut.tx_word_index.value = 0
    dut.tx_word_flit.value = 0
    dut.peer_credit.value = 0
    for name in ("offer_valid", "offer_present", "offer_message", "offer_has_data", "offer_data_line",
                 "offer_data_zero", "offer_tracker", "skid_valid", "skid_deadline", "skid_has_data",
                 "offer_snoop_valid", "offer_snoop_message", "buffer_read_data"):
        getattr(dut, name).value = 0
    dut.offer_room.value = 0xFF
    for _ in range(3):
        await RisingEdge(dut.clock)
    dut.reset_n.value = 1
    await RisingEdge(dut.clock)
    dut.link_active.value = 1
    return rng


def seed_of(number):
    return int(os.environ.get("PACK_SEED", "1")) * 1000 + number


def finish(bench):
    fail = bench.fail
    for scheduler in bench.schedulers:
        fail.check("drain", not scheduler.items, f"scheduler {scheduler.index} still holds {len(scheduler.items)}")
    fail.check("late count", bench.late_seen == bench.late_expected,
               f"event_late {bench.late_seen} times, expected {bench.late_expected}")
    fail.check("sent count", bench.sent_events == bench.takes,
               f"event_sent {bench.sent_events} times, {bench.takes} offers taken")
    bench.dut._log.info("stats %s, takes %d, dropped after their take %d, checks %s", bench.stats, bench.takes,
                        bench.dropped_total, fail.checks)
    assert fail.count == 0, f"{fail.count} checks failed"


@cocotb.test()
async def random_offers(dut):
    """Random responses and snoops with random deadlines, data readiness, credits and closed flits."""
    rng = await start(dut, seed_of(1))
    bench = Bench(dut, rng)
    for _ in range(10):
        bench.rate = rng.choice([0.2, 0.5, 0.9])
        bench.data_share = rng.choice([0.0, 0.3, 0.8])
        bench.snoop_share = rng.choice([0.0, 0.2, 0.5])
        bench.credit_rate = rng.choice([0.05, 0.3, 1.0])
        bench.closed_rate = rng.choice([0.0, 0.05, 0.2])
        for scheduler in bench.schedulers:
            scheduler.gap_rate = rng.choice([0.0, 0.3])
            scheduler.block_rate = rng.choice([0.0, 0.1])
            scheduler.free_rate = rng.choice([0.1, 0.5, 1.0])
        await bench.run(2000)
    await bench.drain()
    bench.fail.check("zero lines", bench.stats["zero lines"] > 0, "no MemData without a line was taken")
    finish(bench)


@cocotb.test()
async def full_flits(dut):
    """More responses due in each slot than a flit holds, with all credits: flits leave full."""
    rng = await start(dut, seed_of(2))
    bench = Bench(dut, rng)
    bench.rate = 1.0
    bench.snoop_share = 0.1
    bench.credit_rate = 1.0
    bench.closed_rate = 0.0
    bench.ready_spread = 0
    for share in (0.0, 0.5, 1.0, 0.2):
        bench.data_share = share
        await bench.run(3000)
    await bench.drain()
    bench.fail.check("full flits", bench.stats["full"] > 300, f"only {bench.stats['full']} full flits")
    finish(bench)


@cocotb.test()
async def credit_starved(dut):
    """Credits run out class by class, so offers wait and first fit takes what has credit."""
    rng = await start(dut, seed_of(3))
    bench = Bench(dut, rng)
    bench.rate = 0.6
    for _ in range(8):
        bench.credit_rate = rng.choice([0.0, 0.02, 0.1])
        bench.data_share = rng.choice([0.2, 0.6])
        bench.snoop_share = rng.choice([0.1, 0.4])
        await bench.run(2000)
        # Credits come back before any offer has waited 1,024 slots, the limit of the 10-bit ages
        bench.credit_rate = 1.0
        await bench.run(800)
    await bench.drain()
    finish(bench)


@cocotb.test()
async def core_resets(dut):
    """reset_n in mid-traffic, and a flit announced in the first cycle after the reset ends."""
    rng = await start(dut, seed_of(5))
    bench = Bench(dut, rng)
    bench.rate = 0.7
    bench.data_share = 0.4
    resets = [rng.randrange(100, 9000) for _ in range(8)]
    await bench.run(10000, resets, core=True)
    await bench.drain()
    finish(bench)


@cocotb.test()
async def link_resets(dut):
    """The link leaves the active state in mid-traffic and the packer starts again on the next announce."""
    rng = await start(dut, seed_of(4))
    bench = Bench(dut, rng)
    bench.rate = 0.7
    bench.data_share = 0.4
    resets = [rng.randrange(100, 9000) for _ in range(8)]
    await bench.run(10000, resets)

    # The link drops in the very cycle it reads word 0 of a flit
    bench.reset_on_word_0 = True
    resets = [bench.cycle + rng.randrange(100, 9000) for _ in range(8)]
    await bench.run(10000, resets)
    await bench.drain()
    bench.fail.check("dropped after take", bench.dropped_total > 0, "no link drop found a taken response")
    finish(bench)
