"""Functional flit-level model of the device, as seen at the link and the registers under idle conditions."""

import heapq
from collections import Counter, deque
from dataclasses import dataclass

from .link import LinkPort
from .messages import (A, CLASS_OF, CODES, FULL_BYTE_ENABLES, I, S, MalformedSlot, Message, decode_slots,
                       message_slots)
from .registers import BY_ADDRESS, COUNTERS, RW_MASKS
from .sdram import LINES, SdramImage
from .secded import decode36, encode36, pack_directory_entry, unpack_directory_entry
from .trace import EVENTS, pack_entry

BANKS = 8
ENTRIES_PER_BANK = 4096
SCHEDULERS = 4
FLOOR_NDR = 4
FLOOR_DRS = 8
LATENCY_MAX = 937
SLOTS_PER_FLIT = 15
# Core cycles in which the packer builds TX flit k, by k mod 3 (the flit's place in its superframe)
PACKER_CYCLES = (11, 11, 10)
# The first flit after the link becomes active has only the cycles between its announcement and its close
FIRST_FLIT_CYCLES = 2
DATA_TAKE_CYCLES = 3
SNOOP_TAKE_GAP = 3
SNOOP_TAGS = 1 << 16
TRACKER_ENTRIES = 512
SNOOP_DELAY = 2
INITIAL_CREDITS = (64, 32, 32)
CREDIT_CLASS = {"Req": 0, "RwD": 1, "BIRsp": 2, "NDR": 0, "DRS": 1, "BISnp": 2}
TRACE_ENTRIES = 8192
INVALIDATE_RESPONSE = {I: "Cmp", S: "Cmp-S", A: "Cmp-E"}

CORE_STATUS_LIVE = 0x7
CLOCK_STATUS_LIVE = 0x5
CLOCK_LOSS_SEEN = 0x100


def bank_of(line):
    return line & 0x7


def entry_index_of(line):
    return line >> 3 & 0xFFF


def tag_of(line):
    return line >> 15 & 0xFFFF


def scheduler_of(line):
    return bank_of(line) >> 1


def line_of(tag, bank, index):
    return tag << 15 | index << 3 | bank


def clamp_latency(value, floor):
    return min(max(value, floor), LATENCY_MAX)


def host_meta(meta):
    # Reserved meta 3 never gets here, decoding refuses it, but a Message built by hand can carry it
    return A if meta == 3 else meta


@dataclass(eq=False)
class Request:
    message: Message
    arrival: int
    latency: int
    serial: int


@dataclass(eq=False)
class Response:
    message: Message
    request: Request
    deadline: int
    ready: int
    scheduler: int
    entry: int
    serial: int
    fence: tuple = None


@dataclass(eq=False)
class Snoop:
    line: int
    ready: int
    fence: tuple
    serial: int
    free_at: int = None
    tag: int = None


class Scheduler:
    def __init__(self, size):
        self.lines = [None] * size
        self.generations = [0] * size
        self.free = list(range(size))
        self.reserved = 0
        self.size = size

    def has_room(self, keep=0):
        return self.size - len(self.free) + self.reserved + keep < self.size

    def allocate(self, line):
        index = heapq.heappop(self.free)
        self.lines[index] = line
        return index, self.generations[index]

    def release(self, index):
        self.lines[index] = None
        self.generations[index] ^= 1
        heapq.heappush(self.free, index)

    def holds(self, index, line):
        return self.lines[index] == line


class Bank:
    def __init__(self):
        self.codewords = {}
        self.parked = []
        self.replays = deque()
        self.inflight = {}


class _RegisterSpace:
    """Dict-like view of the registers for cxmodel.udp.RegisterEndpoint."""

    def __init__(self, device):
        self.device = device

    def __getitem__(self, address):
        if address not in BY_ADDRESS:
            raise KeyError(address)
        return self.device.read_register(address)

    def __setitem__(self, address, value):
        if address not in BY_ADDRESS:
            raise KeyError(address)
        self.device.write_register(address, value)

    def __contains__(self, address):
        return address in BY_ADDRESS


class Device:
    def __init__(self, latency_ndr=FLOOR_NDR, latency_drs=FLOOR_DRS, conflict_depth=16, inflight_depth=16,
                 scheduler_entries=512, tracker_entries=TRACKER_ENTRIES, snoop_delay=SNOOP_DELAY):
        if conflict_depth < 1 or inflight_depth < 2 or scheduler_entries < 1 or tracker_entries < 1:
            raise ValueError("queue depths must leave room for one request and, in flight, one write")
        self.conflict_depth = conflict_depth
        self.inflight_depth = inflight_depth
        self.scheduler_entries = scheduler_entries
        self.tracker_entries = tracker_entries
        self.snoop_delay = snoop_delay

        self.memory = SdramImage()
        self.counters = {name: 0 for name in COUNTERS}
        self.latency_ndr = clamp_latency(latency_ndr, FLOOR_NDR)
        self.latency_drs = clamp_latency(latency_drs, FLOOR_DRS)
        self.order_status = 0
        self.clock_status_sticky = 0
        self.trace_control = 0
        self.trace_filter = 0xFFFFFFFF
        self.trace_trigger_code = 0
        self.trace_trigger_line = 0
        self.trace_trigger_mask = 0
        self.trace_post_count = 4096
        self.registers = _RegisterSpace(self)
        self.banks = [Bank() for _ in range(BANKS)]
        self._clear_trace()
        self._restart_core()

    # Reset state

    def _restart_core(self):
        self.next_snoop_tag = 0
        self.serial = 0
        for bank in self.banks:
            bank.codewords.clear()
        self._restart_link()

    def _restart_link(self):
        self.schedulers = [Scheduler(self.scheduler_entries) for _ in range(SCHEDULERS)]
        self.req_queue = deque()
        self.rwd_queue = deque()
        self.responses = []
        self.snoops = []
        self.tracker_used = 0
        self.outstanding_tags = Counter()
        for bank in self.banks:
            bank.parked = []
            bank.replays = deque()
            bank.inflight = {}
        self.port = LinkPort("h2d", INITIAL_CREDITS)
        self.replays_counted = 0
        self.building = []
        self.building_slots = 0
        self.first_flit = True
        self.link_mode = False
        self.last_step = None
        self.now = 0

    def _next_serial(self):
        self.serial += 1
        return self.serial

    def reset(self, kind: str):
        if kind == "link":
            self._link_reset()
        elif kind == "core":
            self._core_reset()
        elif kind == "sdram":
            self._sdram_reset()
        else:
            raise ValueError(f"reset kind is 'link', 'core' or 'sdram', not {kind!r}")

    def _dropped_messages(self):
        taken = sum(1 for _, response in self.building if response is not None)
        unsent = taken + len(self.responses) + len(self.req_queue) + len(self.rwd_queue)
        return unsent + sum(len(bank.parked) + len(bank.replays) for bank in self.banks)

    def _link_reset(self):
        self._count("DROPPED_ON_RESET", self._dropped_messages())
        self._trace("link_reset")
        outstanding = sorted((snoop.line for snoop in self.snoops),
                             key=lambda line: (bank_of(line), entry_index_of(line)))
        self._restart_link()

        # Every outstanding snoop is sent again from the in-flight tables, and no directory entry is read
        for victim in outstanding:
            self.snoops.append(Snoop(victim, None, None, self._next_serial()))

    def _core_reset(self):
        self._count("DROPPED_ON_RESET", self._dropped_messages())
        self._trace("core_reset")
        self._restart_core()

    def _sdram_reset(self):
        # Reads whose SDRAM access had not finished come back poisoned.
        for response in self.responses:
            if response.message.name == "MemData" and response.ready > self.now \
                    and response.message.line < LINES:
                response.message.poison = 1
                response.message.data = bytes(64)
                self._count("POISONED_ON_RESET")

    def clock_loss(self):
        self.clock_status_sticky |= CLOCK_LOSS_SEEN
        self._count("CLOCK_LOSS_COUNT")
        self._trace("clock_loss")
        self._link_reset()

    # Counters and trace

    def _count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, 0xFFFFFFFF)

    def _clear_trace(self):
        self.trace_buffer = {}
        self.trace_pointer = 0
        self.trace_index = 0
        self.trace_triggered = False
        self.trace_done = False
        self.trace_remaining = None

    def _trace_armed(self):
        return self.trace_control & 0x1 and not self.trace_control & 0x2 and not self.trace_done

    def _trace_store(self, entry, event):
        if not self.trace_filter >> event & 1:
            return
        self.trace_buffer[self.trace_pointer] = entry
        self.trace_pointer = (self.trace_pointer + 1) % TRACE_ENTRIES
        self.trace_index = (self.trace_index + 1) & 0xFFFFFFFF
        if self.trace_remaining is not None:
            self.trace_remaining -= 1
            if self.trace_remaining <= 0:
                self.trace_done = True

    def _trace(self, event_name, message=None, line=None):
        if not self._trace_armed():
            return
        event = EVENTS[event_name]
        code = CODES[message.name] if message is not None else 0
        tag = message.tag if message is not None else 0
        if line is None:
            line = message.line if message is not None else 0
        time = self.now * 32 // 3
        entry = pack_entry(time & 0xFFFFFFFF, event, code, tag, line)

        trigger = self.trace_trigger_code
        if trigger >> 31 & 1 and not self.trace_triggered \
                and event == trigger >> 8 & 0x3F and code == trigger & 0x3F \
                and (line ^ self.trace_trigger_line) & self.trace_trigger_mask == 0:
            self.trace_triggered = True
            self._trace_store(pack_entry(time & 0xFFFFFFFF, EVENTS["trigger"], code, tag, line),
                              EVENTS["trigger"])
            self.trace_remaining = self.trace_post_count
            if self.trace_remaining == 0:
                self.trace_done = True
                return
        self._trace_store(entry, event)

    def trace_entries(self):
        """Stored entries, oldest first."""
        if len(self.trace_buffer) < TRACE_ENTRIES:
            return [self.trace_buffer[index] for index in sorted(self.trace_buffer)]
        order = list(range(self.trace_pointer, TRACE_ENTRIES)) + list(range(self.trace_pointer))
        return [self.trace_buffer[index] for index in order]

    # Registers

    def _check_register_arguments(self, address, value=0):
        if not isinstance(address, int) or not 0 <= address < 1 << 32:
            raise ValueError(f"register address {address!r} is not a 32-bit byte address")
        if not isinstance(value, int) or not 0 <= value < 1 << 32:
            raise ValueError(f"register value {value!r} is not 32 bits")

    def read_register(self, address: int) -> int:
        self._check_register_arguments(address)
        if address not in BY_ADDRESS:
            return 0
        name, access, reset, _ = BY_ADDRESS[address]
        if access == "CNT":
            return self.counters[name]
        return {
            "ID": reset,
            "VERSION": reset,
            "CONTROL": 0,
            "CLOCK_STATUS": CLOCK_STATUS_LIVE | self.clock_status_sticky,
            "CORE_STATUS": CORE_STATUS_LIVE,
            "LATENCY_NDR": self.latency_ndr,
            "LATENCY_DRS": self.latency_drs,
            "LATENCY_FLOOR": FLOOR_DRS << 16 | FLOOR_NDR,
            "ORDER_STATUS": self.order_status,
            "TRACE_CONTROL": self.trace_control,
            "TRACE_STATUS": (int(bool(self._trace_armed())) | int(self.trace_triggered) << 1
                             | int(bool(self.trace_done or self.trace_control & 0x2)) << 2),
            "TRACE_FILTER": self.trace_filter,
            "TRACE_TRIGGER_CODE": self.trace_trigger_code,
            "TRACE_TRIGGER_LINE": self.trace_trigger_line,
            "TRACE_TRIGGER_MASK": self.trace_trigger_mask,
            "TRACE_POST_COUNT": self.trace_post_count,
            "TRACE_WRITE_POINTER": self.trace_pointer,
        }[name]

    def write_register(self, address: int, value: int):
        self._check_register_arguments(address, value)
        if address not in BY_ADDRESS:
            return
        name, access, _, _ = BY_ADDRESS[address]
        if access == "CNT":
            self.counters[name] = 0
        elif name == "CONTROL":
            if value & 0x1:
                self.reset("core")
            if value & 0x2:
                self.reset("link")
            if value & 0x4:
                self.reset("sdram")
        elif name == "CLOCK_STATUS":
            self.clock_status_sticky &= ~(value & CLOCK_LOSS_SEEN)
        elif name == "ORDER_STATUS":
            self.order_status &= ~value
        elif name == "LATENCY_NDR":
            self.latency_ndr = clamp_latency(value, FLOOR_NDR)
        elif name == "LATENCY_DRS":
            self.latency_drs = clamp_latency(value, FLOOR_DRS)
        elif name == "TRACE_CONTROL":
            value &= RW_MASKS[name]
            if value & 0x4:
                self._clear_trace()
            if value & 0x1 and not value & 0x2:
                self.trace_triggered = False
                self.trace_done = False
                self.trace_remaining = None
            self.trace_control = value
        elif access == "RW":
            setattr(self, name.lower(), value & RW_MASKS[name])

    # Directory entries

    def _read_entry(self, bank_number, index):
        payload, status = decode36(self.banks[bank_number].codewords.get(index, 0))
        if status == "corrected":
            self._count("DIRECTORY_CORRECTED")
        elif status == "uncorrectable":
            self._count("DIRECTORY_UNCORRECTABLE")
            self._trace("directory_uncorrectable", line=line_of(0, bank_number, index))
            payload = 0
        entry = unpack_directory_entry(payload)
        entry["state"] = host_meta(entry["state"])
        return entry

    def _write_entry(self, bank_number, index, entry):
        payload = pack_directory_entry(entry["tag"], entry["state"], entry["pending"],
                                       entry["sched_entry"], entry["generation"])
        if payload:
            self.banks[bank_number].codewords[index] = encode36(payload)
        else:
            self.banks[bank_number].codewords.pop(index, None)

    def directory_entry(self, line: int) -> dict:
        """The decoded entry for the line's bank and index, without counting or correcting it."""
        codeword = self.banks[bank_of(line)].codewords.get(entry_index_of(line), 0)
        payload, status = decode36(codeword)
        entry = unpack_directory_entry(payload)
        entry["status"] = status
        entry["holds"] = entry["tag"] == tag_of(line) and (entry["state"] != I or entry["pending"])
        return entry

    def flip_directory_bit(self, line: int, bit: int):
        if not 0 <= bit < 36:
            raise ValueError("a directory codeword is 36 bits")
        bank = self.banks[bank_of(line)]
        index = entry_index_of(line)
        codeword = bank.codewords.get(index, 0) ^ (1 << bit)
        if codeword:
            bank.codewords[index] = codeword
        else:
            bank.codewords.pop(index, None)

    # Arrival

    def receive(self, rx_flit: int, msgs):
        self.now = max(self.now, rx_flit)
        birsps = []
        for message in msgs:
            message_class = CLASS_OF.get(message.name)
            if message_class not in ("Req", "RwD", "BIRsp"):
                self._count("MALFORMED_SLOTS")
                break
            if message.name in ("MemWr", "MemWrPtl") and (message.data is None or len(message.data) != 64):
                raise ValueError(f"{message.name} needs 64 data bytes")
            if not 0 <= message.line < 1 << 31:
                raise ValueError(f"line 0x{message.line:x} is not a 31-bit line address")
            self._trace("received", message)

            if message_class == "BIRsp":
                birsps.append(message)
                continue
            if self.outstanding_tags[message.tag]:
                self._count("TAG_REUSE")
                self.order_status |= 0x1
                self._trace("tag_reused", message)
            self.outstanding_tags[message.tag] += 1
            latency = self.latency_drs if message.name == "MemRd" else self.latency_ndr
            request = Request(message, rx_flit, latency, self._next_serial())
            (self.req_queue if message_class == "Req" else self.rwd_queue).append(request)

        # BIRsp first, then writes, then requests
        for message in birsps:
            self.port.grant(CREDIT_CLASS["BIRsp"])
            self._snoop_response(message, rx_flit)
        self._drain_queues(rx_flit)

    def receive_slots(self, rx_flit: int, slots: bytes):
        try:
            msgs = decode_slots(slots, "h2d")
        except MalformedSlot as error:
            self._count("MALFORMED_SLOTS")
            msgs = error.messages
        self.receive(rx_flit, msgs)

    def receive_flit(self, rx_flit: int, raw: bytes):
        receiver = self.port.receiver
        before = (receiver.crc_errors, receiver.replays_requested, receiver.malformed)
        msgs = self.port.receive(raw)
        after = (receiver.crc_errors, receiver.replays_requested, receiver.malformed)
        for name, old, new in zip(("CRC_ERRORS", "REPLAYS_REQUESTED", "MALFORMED_SLOTS"), before, after):
            if new > old:
                self._count(name, new - old)
        if after[0] > before[0]:
            self._trace("crc_error")
        if after[1] > before[1]:
            self._trace("replay")
        if receiver.header is not None:
            self.link_mode = True
        self._count_replays_sent()
        self.receive(rx_flit, msgs or [])

    # Admission

    def _drain_queues(self, now):
        for bank_number in range(BANKS):
            self._run_replays(bank_number, now)
        while self.rwd_queue and self._admit(self.rwd_queue[0], now):
            self.rwd_queue.popleft()
            self.port.grant(CREDIT_CLASS["RwD"])
        while self.req_queue and self._admit(self.req_queue[0], now):
            self.req_queue.popleft()
            self.port.grant(CREDIT_CLASS["Req"])

    def _admit(self, request, now):
        message = request.message
        bank = self.banks[bank_of(message.line)]
        scheduler = self.schedulers[scheduler_of(message.line)]
        # One scheduler entry is kept for RwD, which the host may need before it answers a snoop
        keep = 1 if message.name in ("MemRd", "MemInv") else 0
        if self.tracker_used >= self.tracker_entries or not scheduler.has_room(keep):
            return False

        # One in-flight entry of each bank is kept for writes
        used = self._inflight_used(bank_of(message.line))
        if message.name in ("MemRd", "MemInv"):
            if len(bank.parked) + len(bank.replays) >= self.conflict_depth or used >= self.inflight_depth - 1:
                return False
        elif message.name != "BIConflict" and message.line < LINES:
            if used >= self.inflight_depth:
                return False

        self.tracker_used += 1
        scheduler.reserved += 1
        if message.name == "BIConflict":
            self._conflict(request, now)
        elif message.name in ("MemWr", "MemWrPtl"):
            if message.line < LINES:
                bank.inflight[request.serial] = None
            self._write(request, now)
        else:
            self._bank_request(request, now)
        return True

    def _inflight_used(self, bank_number):
        # Memory accesses and outstanding snoops hold in-flight entries, parked requests do not
        snoops = sum(1 for snoop in self.snoops if bank_of(snoop.line) == bank_number)
        return len(self.banks[bank_number].inflight) + snoops

    def _run_replays(self, bank_number, now):
        bank = self.banks[bank_number]
        while bank.replays and self._inflight_used(bank_number) < self.inflight_depth - 1:
            self._bank_request(bank.replays.popleft(), now)

    # Bank operations

    def _bank_request(self, request, now):
        line = request.message.line
        bank_number, index = bank_of(line), entry_index_of(line)
        entry = self._read_entry(bank_number, index)

        # A meta-I request for a line the entry does not hold needs no entry, so it passes another line's snoop,
        # but never an earlier parked request for its own line
        passes = host_meta(request.message.meta) == I and entry["tag"] != tag_of(line) \
            and not self._line_parked(bank_number, line)
        if entry["pending"] and not passes:
            self._park(request)
        elif entry["state"] == I or entry["tag"] == tag_of(line) or host_meta(request.message.meta) == I:
            self._serve(request, entry, now)
        else:
            victim = line_of(entry["tag"], bank_number, index)
            fence = (scheduler_of(victim), entry["sched_entry"], victim)
            self.snoops.append(Snoop(victim, now + self.snoop_delay, fence, self._next_serial()))
            entry["pending"] = 1
            self._park(request)
        self._write_entry(bank_number, index, entry)

    def _line_parked(self, bank_number, line):
        bank = self.banks[bank_number]
        return any(request.message.line == line for request in list(bank.parked) + list(bank.replays))

    def _park(self, request):
        self.banks[bank_of(request.message.line)].parked.append(request)
        self._trace("parked", request.message)

    def _serve(self, request, entry, now):
        message = request.message
        line = message.line
        meta = host_meta(message.meta)

        if message.name == "MemRd":
            if meta != I:
                entry["tag"], entry["state"] = tag_of(line), meta
            if line < LINES:
                data, poison, corrected, bad = self.memory.read_line_status(line)
                self._count_sdram(corrected, bad, line)
            else:
                data, poison = bytes(64), True
                self._count("OUT_OF_RANGE")
            response = Message("MemData", tag=message.tag, line=line, meta=meta, poison=int(poison), data=data)
            self._allocate(request, response, now, FLOOR_DRS, entry, access=line < LINES)
        else:
            # MemInv with meta I never touches an entry that holds another line, even one in state I whose snoop
            # is still outstanding
            if meta != I:
                entry["tag"], entry["state"] = tag_of(line), meta
            elif entry["tag"] == tag_of(line):
                entry["state"] = I
            response = Message(INVALIDATE_RESPONSE[meta], tag=message.tag, line=line, meta=meta)
            self._allocate(request, response, now, FLOOR_NDR, entry, access=False)

    def _write(self, request, now):
        message = request.message
        line = message.line
        bank_number, index = bank_of(line), entry_index_of(line)
        entry = self._read_entry(bank_number, index)

        if line < LINES:
            if message.name == "MemWr" or message.be == FULL_BYTE_ENABLES:
                self.memory.write_line(line, message.data)
            else:
                corrected, bad = self.memory.write_partial(line, message.data, message.be)
                self._count_sdram(corrected, bad, line)
        else:
            self._count("OUT_OF_RANGE")

        holds = entry["tag"] == tag_of(line) and (entry["state"] != I or entry["pending"])
        if holds:
            entry["state"] = host_meta(message.meta)
        response = Message("Cmp", tag=message.tag, line=line)
        self._allocate(request, response, now, FLOOR_NDR, entry if holds else None, access=line < LINES)
        self._write_entry(bank_number, index, entry)

    def _conflict(self, request, now):
        line = request.message.line
        bank_number, index = bank_of(line), entry_index_of(line)
        entry = self._read_entry(bank_number, index)
        fence = None
        if entry["tag"] == tag_of(line) and (entry["state"] != I or entry["pending"]):
            fence = (scheduler_of(line), entry["sched_entry"], line)
        response = Message("BIConflictAck", tag=request.message.tag, line=line)
        self._allocate(request, response, now, FLOOR_NDR, None, access=False, fence=fence)
        self._write_entry(bank_number, index, entry)

    def _count_sdram(self, corrected, bad, line):
        if corrected:
            self._count("SDRAM_CORRECTED", corrected)
        if bad:
            self._count("SDRAM_UNCORRECTABLE", bad)
            self._trace("sdram_uncorrectable", line=line)

    def _allocate(self, request, message, now, floor, entry, access, fence=None):
        line = message.line
        number = scheduler_of(line)
        scheduler = self.schedulers[number]
        scheduler.reserved -= 1
        index, generation = scheduler.allocate(line)
        self.responses.append(Response(message, request, request.arrival + request.latency, now + floor,
                                       number, index, self._next_serial(), fence))

        # The directory names the line's newest response, for the fence of later snoops
        if entry is not None and entry["tag"] == tag_of(line):
            entry["sched_entry"], entry["generation"] = index, generation

        inflight = self.banks[bank_of(line)].inflight
        if access:
            inflight[request.serial] = now + floor
        else:
            inflight.pop(request.serial, None)

    def _snoop_response(self, message, now):
        # Every BIRsp reads and writes back its line's entry, matched or not
        line = message.line
        bank_number, index = bank_of(line), entry_index_of(line)
        entry = self._read_entry(bank_number, index)
        snoop = next((snoop for snoop in self.snoops
                      if snoop.tag == message.tag and snoop.line == message.line), None)
        if snoop is None:
            self._count("UNEXPECTED_BIRSP")
            self._write_entry(bank_number, index, entry)
            return
        self.snoops.remove(snoop)
        self._trace("birsp_matched", message)

        # The directory only sends BISnpInv, so BIRspS is a wrong answer, counted and taken as BIRspI
        if message.name == "BIRspS":
            self._count("UNEXPECTED_BIRSP")

        # An entry that lost its pending flag to an uncorrectable read may hold another line by now
        if entry["tag"] == tag_of(line):
            entry["state"] = I
            entry["pending"] = 0
        self._write_entry(bank_number, index, entry)

        # Parked requests for the entry are replayed in parking order
        bank = self.banks[bank_number]
        bank.replays.extend(request for request in bank.parked if entry_index_of(request.message.line) == index)
        bank.parked = [request for request in bank.parked if entry_index_of(request.message.line) != index]
        self._run_replays(bank_number, now)

    # Departure

    def _fence_holds(self, fence, own_entry=None):
        if fence is None:
            return False
        number, index, line = fence
        # A BIConflictAck can be given the very entry its fence names, once that response has left.
        if index == own_entry:
            return False
        return self.schedulers[number].holds(index, line)

    def _snoop_fenced(self, snoop):
        # Beyond its named response, a snoop waits for every older response of its line, which a latency decrease,
        # a shorter NDR latency or late data can hold behind the named one
        return self._fence_holds(snoop.fence) or any(
            response.message.line == snoop.line and response.serial < snoop.serial for response in self.responses)

    def _has_credit(self, message_class):
        return not self.link_mode or self.port.credits[CREDIT_CLASS[message_class]].available() > 0

    def _take_credit(self, message_class):
        if self.link_mode:
            self.port.credits[CREDIT_CLASS[message_class]].consume()

    def step(self, tx_flit: int) -> list:
        """The messages of TX flit tx_flit, a protocol flit open to the packer."""
        self._build(tx_flit)
        sent = []
        for message, response in self.building:
            if response is not None and tx_flit > response.deadline:
                self._count("LATE_RESPONSES")
                self._trace("late", message)
            sent.append(message)
        self.building = []
        self.building_slots = 0
        return sent

    def hold(self, tx_flit: int):
        """TX flit tx_flit carries a replay or waits for acknowledgements. What the packer takes for it stays in the
        packer and leads the next open flit, so its responses leave late."""
        self._build(tx_flit)

    def _build(self, tx_flit):
        if self.last_step is not None and tx_flit <= self.last_step:
            raise ValueError(f"TX flit {tx_flit} does not follow {self.last_step}")
        self.last_step = tx_flit
        self.now = max(self.now, tx_flit)

        # Finished memory accesses free their in-flight entries
        for bank in self.banks:
            for serial in [serial for serial, release in bank.inflight.items()
                           if release is not None and release <= tx_flit]:
                del bank.inflight[serial]
        self._drain_queues(tx_flit)

        # One take a core cycle. A scheduler shows its due responses by deadline, one at most every other cycle,
        # and its snoop only while it shows no response.
        due = sorted((response for response in self.responses
                      if response.deadline <= tx_flit and response.ready <= tx_flit),
                     key=lambda response: (response.deadline, response.serial))
        cycles = PACKER_CYCLES[tx_flit % 3]
        if self.first_flit and self.link_mode:
            cycles = FIRST_FLIT_CYCLES
        self.first_flit = False
        gone = set()
        response_taken = {}
        snoop_taken = {}
        busy_until = -1
        for cycle in range(cycles):
            if cycle <= busy_until:
                continue
            left = cycles - cycle
            shown = {}
            for response in due:
                if response.scheduler not in shown and response not in gone \
                        and not self._fence_holds(response.fence, response.entry):
                    shown[response.scheduler] = response
            shown = {number: response for number, response in shown.items()
                     if response_taken.get(number) != cycle - 1}
            fitting = [(response.deadline, number, response) for number, response in shown.items()
                       if self._fits(response.message.name, left)]
            if fitting:
                _, number, response = min(fitting, key=lambda choice: choice[:2])
                self._take_credit(CLASS_OF[response.message.name])
                self._depart(response, tx_flit)
                self._place(response.message, response)
                gone.add(response)
                response_taken[number] = cycle
                if message_slots([response.message]) > 1:
                    busy_until = cycle + DATA_TAKE_CYCLES - 1
                continue

            self._free_snoops(tx_flit)
            offers = {}
            for snoop in sorted(self._free_snoop_list(), key=lambda snoop: (snoop.free_at, snoop.serial)):
                number = scheduler_of(snoop.line)
                if number not in offers and number not in shown \
                        and cycle - snoop_taken.get(number, -SNOOP_TAKE_GAP) >= SNOOP_TAKE_GAP:
                    offers[number] = snoop
            fitting = [(snoop.free_at, number, snoop) for number, snoop in offers.items()
                       if self._fits("BISnpInv", left)]
            if fitting:
                _, number, snoop = min(fitting, key=lambda choice: choice[:2])
                self._take_credit("BISnp")
                snoop.tag = self.next_snoop_tag
                self.next_snoop_tag = (self.next_snoop_tag + 1) % SNOOP_TAGS
                message = Message("BISnpInv", tag=snoop.tag, line=snoop.line)
                self._trace("sent", message)
                self._place(message, None)
                snoop_taken[number] = cycle
        self._free_snoops(tx_flit)

    def _fits(self, name, cycles_left):
        # A message with data also needs its three cycles before the flit closes
        size = 5 if name == "MemData" else 1
        if self.building_slots + size > SLOTS_PER_FLIT:
            return False
        if size > 1 and cycles_left < DATA_TAKE_CYCLES:
            return False
        return self._has_credit(CLASS_OF[name])

    def _place(self, message, response):
        self.building.append((message, response))
        self.building_slots += message_slots([message])

    def _free_snoops(self, tx_flit):
        # Snoops in the order they became free
        for snoop in self.snoops:
            if snoop.tag is None and snoop.free_at is None \
                    and (snoop.ready is None or snoop.ready <= tx_flit) and not self._snoop_fenced(snoop):
                snoop.free_at = tx_flit

    def _free_snoop_list(self):
        return [snoop for snoop in self.snoops if snoop.tag is None and snoop.free_at is not None]

    def _depart(self, response, tx_flit):
        self.responses.remove(response)
        self.schedulers[response.scheduler].release(response.entry)
        self.tracker_used -= 1
        tag = response.request.message.tag
        self.outstanding_tags[tag] -= 1
        if not self.outstanding_tags[tag]:
            del self.outstanding_tags[tag]
        self._trace("sent", response.message)

    def transmit_flit(self, tx_flit: int) -> bytes:
        """The raw TX flit: a replay or an idle flit while the replay window is full, or this flit's messages."""
        if self.port.sender.opens():
            raw = self.port.transmit(self.step(tx_flit))
        else:
            self.hold(tx_flit)
            raw = self.port.transmit()
        self._count_replays_sent()
        return raw

    def _count_replays_sent(self):
        started = self.port.sender.replays_started
        if started > self.replays_counted:
            self._count("REPLAYS_SENT", started - self.replays_counted)
            self._trace("replay")
        self.replays_counted = started

    # Inspection

    def idle(self) -> bool:
        return not (self.responses or self.req_queue or self.rwd_queue or self.building
                    or any(snoop.tag is None for snoop in self.snoops))

    def outstanding_snoops(self) -> list:
        return [(snoop.tag, snoop.line) for snoop in self.snoops if snoop.tag is not None]
