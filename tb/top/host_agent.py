"""Tester side of the top-level testbench: link PHY driver, link layer, CXL 3 host, scoreboard and register port."""

import math
import random
import zlib
from collections import Counter, deque
from dataclasses import dataclass, field

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from cxmodel.device import FLOOR_DRS, FLOOR_NDR, INITIAL_CREDITS, Device
from cxmodel.flit import (CRC_FIRST_BYTE, FLIT_BYTES, IDLE, PROTOCOL, SLOTS_END_BYTE, SLOTS_FIRST_BYTE, TRAINING,
                          TRAINING_HOLD, TRAINING_LOCKED, CrcError, Flit, pack_flit, unpack_flit)
from cxmodel.host import Host
from cxmodel.link import SEQUENCE_MODULO, LinkPort, LinkReceiver
from cxmodel.messages import (CLASS_OF, DATA_SLOTS, HAS_DATA, NAME_OF, SLOT_BYTES, SLOT_COUNT, A, I, S,
                              MalformedSlot, decode_slots)
from cxmodel.sdram import LINES
from cxmodel.udp import (ACK, CHANNEL_REGISTER, DATA, DEVICE_IP, DEVICE_MAC, DEVICE_PORT, SYN, build_arp,
                         build_frame, decode_register_reply, encode_register_request, pack_transport, parse_arp,
                         parse_frame, unpack_trace_payload, unpack_transport)

UI_NS = 1.0 / 0.6
FLIT_UI = 128
TX_OFFSET_UI = 64
GRID_TOLERANCE_UI = 0.25
EYE_SEARCH_CYCLES = 131072
ALIGNMENT_CYCLES = 4096
LOCK_FLITS = 8
RETRAIN_BAD_FLITS = 8
SNOOP_BOUND_FLITS = 4
# A response whose data reach its scheduler before the packer begins the flit ahead of its slot must leave in its
# slot. One whose data come later may leave late, and then by the second flit after they came.
READY_LEAD_FLITS = 2
LATE_LEAD_FLITS = 2
CALENDAR_SLOTS = 1024
HOST_CLASS_INDEX = {"Req": 0, "RwD": 1, "BIRsp": 2}
DEVICE_CLASS_INDEX = {"NDR": 0, "DRS": 1, "BISnp": 2}
NDR_META = {"Cmp": 0, "Cmp-S": S, "Cmp-E": A, "BIConflictAck": 0}


def read_int(handle):
    value = handle.value
    if hasattr(value, "to_unsigned"):
        return value.to_unsigned()
    return int(value)


def signed32(value):
    return value & 0xFFFFFFFF


class Checker:
    """Collects failures, so every coroutine keeps running and the test ends with the whole list."""

    def __init__(self, log, limit=40):
        self.log = log
        self.errors = []
        self.limit = limit
        self.notes = Counter()

    def error(self, text):
        if len(self.errors) < self.limit:
            self.log.error(text)
        self.errors.append(text)

    def note(self, key, count=1):
        self.notes[key] += count

    def expect(self, condition, text):
        if not condition:
            self.error(text)
        return condition

    def clear(self):
        errors, self.errors = self.errors, []
        return errors


# --------------------------------------------------------------------------------------------------------------
# PHY handle


class LinkPhy:
    """Python view of one tester_link instance."""

    def __init__(self, handle):
        self.handle = handle

    def configure(self, skew_fs=None, drift_ppb=0, eye_search_cycles=EYE_SEARCH_CYCLES,
                  alignment_cycles=ALIGNMENT_CYCLES):
        skew_fs = list(skew_fs or [0] * 17)
        packed = 0
        for lane, value in enumerate(skew_fs):
            packed |= (int(value) & 0xFFFFFFFF) << (32 * lane)
        self.handle.lane_skew_fs.value = packed
        self.skew_fs = skew_fs
        self.set_drift(drift_ppb)
        self.handle.eye_search_cycles.value = eye_search_cycles
        self.handle.alignment_cycles.value = alignment_cycles

    def set_drift(self, ppb):
        self.handle.drift_ppb.value = signed32(int(ppb))

    def restart_tx(self):
        self.handle.tx_restart_count.value = (read_int(self.handle.tx_restart_count) + 1) & 0xFFFFFFFF

    def restart_rx(self):
        self.handle.rx_restart_count.value = (read_int(self.handle.rx_restart_count) + 1) & 0xFFFFFFFF

    def clock(self, running):
        self.handle.clock_enable.value = 1 if running else 0

    def set_grid(self, ui, number):
        self.handle.tx_grid_ui.value = int(ui) & (2**64 - 1)
        self.handle.tx_grid_number.value = int(number) & 0xFFFFFFFF
        self.handle.tx_grid_valid.value = 1

    def clear_grid(self):
        self.handle.tx_grid_valid.value = 0

    def put_flit(self, number, raw):
        self.handle.tx_flit_next.value = int.from_bytes(raw, "little")
        self.handle.tx_flit_next_number.value = number & 0xFFFFFFFF

    def take_flit(self):
        raw = read_int(self.handle.rx_flit_data).to_bytes(FLIT_BYTES, "little")
        start_fs = read_int(self.handle.rx_flit_start_fs)
        mui = read_int(self.handle.rx_flit_start_mui)
        if mui >= 1 << 63:
            mui -= 1 << 64
        return raw, start_fs, mui / 1000.0, read_int(self.handle.rx_flit_frame_nibble)

    @property
    def tx_stage(self):
        return read_int(self.handle.tx_stage)

    @property
    def rx_state(self):
        return read_int(self.handle.rx_state)

    @property
    def underruns(self):
        return read_int(self.handle.tx_underruns)

    @property
    def rx_start_ui(self):
        """Where a flit starts at the device's RX pins, after the start of our TX flit: the first forwarded-clock
        edge at or after the first bit of the latest lane, which the testbench makes the frame lane."""
        return math.ceil(self.skew_fs[16] / (UI_NS * 1e6) - 1e-9)


# --------------------------------------------------------------------------------------------------------------
# Link layer


class TesterLink:
    """Training, flit stage and active state of one end, on top of a tester_link instance.

    The endpoint supplies and consumes the flits of the active state. On the host side the flit numbers are
    counted from the first flit of our flit stage, which the device numbers the same way up to a constant; RX flit
    k is the device flit that starts 64 UI after our TX flit k. On the device side the numbers come from the first
    superframe flit received, and the transmit grid is placed 64 UI after it."""

    def __init__(self, phy, role, checker, log, endpoint=None):
        self.phy = phy
        self.role = role
        self.checker = checker
        self.log = log
        self.endpoint = endpoint
        self.state = "down"
        self.trainings = 0
        self.activations = 0
        self.hold = False
        self.check_grid = role == "host"
        self.grid_shift = 0
        self.grid_number_shift = 0
        self.grid_offsets = []
        self._new_training()
        self.rx_flits = 0
        self.retrains_started = 0
        self.retrains_seen = 0
        self.orphan_zero_ui = None

    def _new_training(self):
        self.flit_zero_ui = None
        self.rx_zero_pos = None
        self.tx_started = {}
        self.tx_kind = {}
        self.good_training_run = 0
        self.bad_run = 0
        self.locked_sent = 0
        self.partner_ready = False
        self.flit_stage_entered = False
        self._locked_latch = False

    def start(self):
        cocotb.start_soon(self._transmit_loop())
        cocotb.start_soon(self._receive_loop())
        cocotb.start_soon(self._status_loop())
        cocotb.start_soon(self._eye_search_loop())

    def restart(self, reason):
        """Restart our transmitter at the eye search, which the partner sees as a retrain."""
        self.log.info("%s link restarts training: %s", self.role, reason)
        self._link_down("link", reason)
        self.retrains_started += 1
        if self.role == "device":
            self.phy.clear_grid()
        self.phy.restart_tx()

    def _link_down(self, kind, reason):
        was = self.state
        # The partner's flits already on their way keep the numbering of the active state we leave
        self.orphan_zero_ui = self.flit_zero_ui if was == "active" else None
        self.state = "down" if kind == "link" else "flit_stage"
        if kind == "link":
            self._new_training()
        else:
            self.locked_sent = 0
            self.partner_ready = False
        if was == "active" and self.endpoint is not None:
            self.endpoint.link_down(kind, reason)

    # Transmit side

    async def _transmit_loop(self):
        handle = self.phy.handle
        while True:
            await handle.tx_flit_wanted.value_change
            wanted = read_int(handle.tx_flit_wanted)
            if wanted == 0xFFFFFFFF:
                continue
            started = read_int(handle.tx_flit_sent)
            if self.phy.tx_stage == 3 and started == (wanted - 1) & 0xFFFFFFFF and started in self.tx_kind:
                self._flit_started(started, read_int(handle.tx_flit_sent_ui), read_int(handle.tx_flit_sent_fs))
            elif not self.flit_stage_entered:
                self._enter_flit_stage(wanted)
            self.phy.put_flit(wanted, self._build(wanted))

    def _enter_flit_stage(self, first):
        self.flit_stage_entered = True
        self.state = "flit_stage"
        self.trainings += 1
        self.log.info("%s link enters the flit stage at flit %d", self.role, first)

    def _flit_started(self, number, ui, fs):
        self.tx_started[number] = (ui, fs)
        if self.flit_zero_ui is None and self.role == "host":
            self.flit_zero_ui = ui - FLIT_UI * number
        kind = self.tx_kind.pop(number)
        if kind == "locked":
            self.locked_sent += 1
            self._maybe_activate()
        if len(self.tx_started) > 4096:
            for old in sorted(self.tx_started)[:1024]:
                del self.tx_started[old]

    def _build(self, number):
        if self.state == "active":
            self.tx_kind[number] = "active"
            return self.endpoint.transmit(number)
        locked = self._locked_latch
        status = (TRAINING_LOCKED if locked else 0) | (TRAINING_HOLD if self.hold else 0)
        self.tx_kind[number] = "locked" if locked and not self.hold else "training"
        return pack_flit(Flit(TRAINING, training_status=status))

    def _maybe_activate(self):
        if self.state == "flit_stage" and not self.hold and self.locked_sent >= LOCK_FLITS and self.partner_ready:
            self.state = "active"
            self.activations += 1
            self.log.info("%s link active (activation %d)", self.role, self.activations)
            if self.endpoint is not None:
                self.endpoint.activate(self)
                # The flit already waiting in the PHY becomes the first flit of the active state
                waiting = [number for number, kind in self.tx_kind.items() if kind != "active"]
                for number in sorted(waiting):
                    self.tx_kind[number] = "active"
                    self.phy.put_flit(number, self.endpoint.transmit(number))

    # Receive side

    def rx_number(self, position):
        if self.role == "host":
            if self.flit_zero_ui is None:
                return None, None
            reference = self.flit_zero_ui + self.phy.rx_start_ui + TX_OFFSET_UI
        else:
            if self.rx_zero_pos is None:
                return None, None
            reference = self.rx_zero_pos
        number = round((position - reference) / FLIT_UI)
        return number, position - reference - FLIT_UI * number

    async def _receive_loop(self):
        handle = self.phy.handle
        while True:
            await handle.rx_flit_count.value_change
            raw, start_fs, position, nibble = self.phy.take_flit()
            self.rx_flits += 1
            self._on_flit(raw, start_fs, position, nibble)

    def _on_flit(self, raw, start_fs, position, nibble):
        try:
            flit = unpack_flit(raw)
            good = True
        except CrcError:
            flit = None
            good = False

        if self.role == "device" and good and flit.type == TRAINING and nibble == 0x3 and self.rx_zero_pos is None:
            self.rx_zero_pos = position
            self.phy.set_grid(math.ceil(position - 1e-9) + TX_OFFSET_UI + self.grid_shift, self.grid_number_shift)

        number, offset = self.rx_number(position)

        if good and flit.type == TRAINING:
            self.orphan_zero_ui = None
            self.bad_run = 0
            self.good_training_run += 1
            if self.good_training_run >= LOCK_FLITS:
                self._locked_latch = True
            self._check_training(raw, flit)
            status = flit.training_status
            if self.state == "active":
                if status & TRAINING_HOLD or not status & TRAINING_LOCKED:
                    self._link_down("flit", "partner sent a training flit with hold set or locked clear")
            elif self.state == "flit_stage" and status & TRAINING_LOCKED and not status & TRAINING_HOLD:
                self.partner_ready = True
                self._maybe_activate()
            return

        self.good_training_run = 0
        if not good:
            self.bad_run += 1
            if self.state == "active" and self.bad_run >= RETRAIN_BAD_FLITS:
                self.restart(f"{RETRAIN_BAD_FLITS} flits in a row failed their CRC")
                return
        else:
            self.bad_run = 0

        if self.state != "active":
            if good and flit.type == PROTOCOL and self.orphan_zero_ui is not None and self.endpoint is not None:
                reference = self.orphan_zero_ui + self.phy.rx_start_ui + TX_OFFSET_UI
                self.endpoint.orphan(round((position - reference) / FLIT_UI), raw)
            return

        if self.check_grid and number is not None:
            self.grid_offsets.append(offset)
            self.checker.expect(abs(offset) <= GRID_TOLERANCE_UI,
                                f"RX flit {number} starts {offset:+.3f} UI away from 64 UI after TX flit {number}")
            superframe = number % 3 == 0
            self.checker.expect(nibble == (0x3 if superframe else 0x1),
                                f"RX flit {number}: frame nibble 0x{nibble:x}, superframe start is {superframe}")
        self.endpoint.receive(number, raw, position, good)

    def _check_training(self, raw, flit):
        header = int.from_bytes(raw[:8], "little")
        expect = self.checker.expect
        expect(flit.seq == 0 and flit.ack == 0 and flit.credits == (0, 0, 0) and flit.replay_req == 0,
               "training flit with nonzero seq, ack, credits or replay request")
        expect(header & 0xFF00_0000_FF00_000C == 0, "training flit with reserved header bits set")
        expect(raw[SLOTS_FIRST_BYTE] & 0xFC == 0, "training flit with reserved status bits set")
        expect(not any(raw[SLOTS_FIRST_BYTE + 1:CRC_FIRST_BYTE]), "training flit with nonzero bytes 9 to 251")

    async def _status_loop(self):
        handle = self.phy.handle
        seen = read_int(handle.rx_retrain_seen)
        while True:
            await handle.rx_retrain_seen.value_change
            now = read_int(handle.rx_retrain_seen)
            if now == seen:
                continue
            seen = now
            self.retrains_seen += 1
            self._locked_latch = False
            self.good_training_run = 0
            if self.state in ("flit_stage", "active"):
                self.restart("the partner restarted training")
            elif self.role == "device":
                self.rx_zero_pos = None

    async def _eye_search_loop(self):
        """A partner that starts its eye search after ours has ended needs ours again, or it could never
        centre its eyes: we restart when its PRBS begins while we are past our own eye search and not active."""
        handle = self.phy.handle
        while True:
            await handle.rx_prbs_starts.value_change
            if self.phy.tx_stage in (2, 3) and self.state != "active":
                self.restart("the partner began its eye search after ours")


# --------------------------------------------------------------------------------------------------------------
# Host


class HostAgent:
    """A CXL 3 host (cxmodel.host.Host) with credit-aware message selection and a few test controls."""

    def __init__(self, checker, log, on_new_line=None):
        self.checker = checker
        self.log = log
        self.host = Host(strict=False, allow_poison=False)
        self.on_new_line = on_new_line
        self.lines_seen = set()
        self.hold_birsp = False
        self.slots_per_flit = SLOT_COUNT
        self.poison_allowed = set()
        self.received = Counter()
        self.errors_reported = 0

    def touch(self, line):
        if line not in self.lines_seen:
            self.lines_seen.add(line)
            if self.on_new_line is not None and line < LINES:
                self.on_new_line(line)

    def read(self, line, meta=S):
        self.touch(line)
        return self.host.read(line, meta)

    def invalidate(self, line, meta=I):
        self.touch(line)
        return self.host.invalidate(line, meta)

    def write(self, line, data, meta=I, be=None):
        self.touch(line)
        return self.host.write(line, data, meta, be)

    def write_unchecked(self, line, data, meta=I, be=None):
        """A write issued while another request for the line is outstanding, which the host model otherwise
        refuses; the model still tracks every value the line can hold."""
        self.touch(line)
        return self.host.write(line, data, meta, be, snoop_answer=True)

    def modify(self, line, data):
        return self.host.modify(line, data)

    def evict(self, line):
        return self.host.evict(line)

    def take(self, take_credit):
        if self.hold_birsp:
            held, self.host.outbox["BIRsp"] = self.host.outbox["BIRsp"], deque()
            msgs = self.host.take(self.slots_per_flit, take_credit)
            self.host.outbox["BIRsp"] = held
            return msgs
        return self.host.take(self.slots_per_flit, take_credit)

    def receive(self, msgs):
        for message in msgs:
            self.received[message.name] += 1
            if message.name == "MemData" and message.poison and message.tag in self.poison_allowed:
                self.host.allow_poison = True
                self.host.receive([message])
                self.host.allow_poison = False
            else:
                self.host.receive([message])
        while self.errors_reported < len(self.host.errors):
            self.checker.error(f"host: {self.host.errors[self.errors_reported]}")
            self.errors_reported += 1

    def idle(self):
        return self.host.idle()

    def link_reset(self, kind):
        if kind == "core":
            self.host.core_reset()
        else:
            self.host.link_reset()


class HostEndpoint:
    """Active state of the tester: LinkPort of cxmodel.link, the host agent and the scoreboard."""

    def __init__(self, agent, scoreboard, log, grants=(128, 128, 128)):
        self.agent = agent
        self.scoreboard = scoreboard
        self.log = log
        self.grants = grants
        self.port = None
        self.corrupt_tx = set()
        self.corrupt_rx = set()
        self.frozen_ack = None
        self.pending_reset_kind = "link"

    def activate(self, link):
        self.link = link
        self.port = LinkPort("d2h", self.grants)
        self.scoreboard.activate(link)

    def _take_credit(self, message_class):
        counter = self.port.credits[HOST_CLASS_INDEX[message_class]]
        if not counter.available():
            return False
        counter.consume()
        return True

    def transmit(self, number):
        sender = self.port.sender
        msgs = []
        if not sender.replay_queue and not sender.backlog and sender.can_send():
            msgs = self.agent.take(self._take_credit)
        ack = self.port.receiver.ack if self.frozen_ack is None else self.frozen_ack
        flit = sender.send(msgs, ack=ack, replay_req=self.port.receiver.replay_req, credits=tuple(self.port.grants))
        raw = pack_flit(flit)
        if number in self.corrupt_tx:
            self.corrupt_tx.discard(number)
            corrupted = bytearray(raw)
            corrupted[random.randrange(8, CRC_FIRST_BYTE)] ^= 1 << random.randrange(8)
            raw = bytes(corrupted)
        self.scoreboard.host_sent(number, raw)
        return raw

    def receive(self, number, raw, position, good):
        self.scoreboard.device_flit(number, raw, position, good)
        seen = raw
        if number in self.corrupt_rx:
            self.corrupt_rx.discard(number)
            corrupted = bytearray(raw)
            corrupted[100] ^= 0x10
            seen = bytes(corrupted)
        msgs = self.port.receive(seen)
        if msgs:
            for message in msgs:
                self.port.grant(DEVICE_CLASS_INDEX[CLASS_OF[message.name]])
            self.agent.receive(msgs)

    def orphan(self, number, raw):
        self.scoreboard.orphan_flit(number, raw)

    def link_down(self, kind, reason):
        kind = self.pending_reset_kind if kind == "flit" else kind
        self.scoreboard.settle_bad_crc(retrain=kind == "link" and "partner" in reason)
        self.scoreboard.link_down(kind)
        self.agent.link_reset(kind)
        self.pending_reset_kind = "link"


# --------------------------------------------------------------------------------------------------------------
# Scoreboard


class ScoredDevice(Device):
    """The reference device with its departures recorded for the scoreboard."""

    def __init__(self, **settings):
        super().__init__(**settings)
        self.departures = []

    def _depart(self, response, tx_flit):
        self.departures.append((response, tx_flit))
        super()._depart(response, tx_flit)


# Flit times between a request's arrival and our link going down within which a device reset may have cut the
# request off before the device took it: the device's reset reaches our receiver a few flits after it starts
DROPPED_RECENT_FLITS = 8


@dataclass(eq=False)
class Expected:
    message: object
    flit: int
    arrival: int = None
    deadline: int = None
    late_in_model: bool = False
    flags: dict = field(default_factory=dict)
    snoop: object = None


@dataclass
class LatencySample:
    name: str
    arrival: int
    departure: int
    latency_slots: int
    latency_ui: float


@dataclass(eq=False)
class DeviceResponse:
    """A scheduler entry as the device allocated it. Slots are the device's TX flit numbers modulo 1024."""
    name: str
    tag: int
    line: int
    arrival: int
    latency: int
    allocated: int
    ready: int = None
    scheduler: int = 0
    flush: int = 0

    def flit(self, slot, arrival):
        """The scoreboard's flit number of a device slot, through the request's arrival in both numberings"""
        return arrival + (slot - self.arrival) % CALENDAR_SLOTS


def bits(word, low, width):
    return word >> low & ((1 << width) - 1)


class Scoreboard:
    """Scores every device flit against cxmodel.device at the message level.

    Our own flits go through a shadow of the device's receiver, so the scoreboard knows in which RX flit the
    device accepts each message. Responses must leave in the exact TX flit that the model gives when the model
    has them on time; snoops within the documented bound; replays byte for byte; headers within the rules of the
    link layer. Where the interface document leaves an outcome free, every permitted outcome is accepted."""

    def __init__(self, checker, log, agent, latency_ndr=FLOOR_NDR, latency_drs=FLOOR_DRS):
        self.checker = checker
        self.log = log
        self.agent = agent
        self.model = ScoredDevice(latency_ndr=latency_ndr, latency_drs=latency_drs, snoop_delay=0)
        self.bad_crc_flit = None
        self.busy = False
        # Requests the device held when a reset dropped them, as bounds for DROPPED_ON_RESET. A request that
        # arrived within DROPPED_RECENT_FLITS of our link going down may have been cut off before the device
        # took it, so it counts towards the upper bound only.
        self.dropped_most = 0
        self.dropped_least = 0
        self.dropped_tags = {}
        self.max_late = 64
        self.snoop_bound = SNOOP_BOUND_FLITS
        self.latency_window = None
        self.sdram_window = False
        self.uncertain_lines = set()
        self.samples = []
        self.late = 0
        self.orphans = {}
        self.orphan_seq = None
        self.orphan_offset = None
        # The model has no SDRAM timing. On the top level the harness reports when each response became ready in
        # its scheduler, and a response may leave late only if that was too late for its slot. The device must
        # then count it in LATE_RESPONSES, which the environment checks.
        self.device_timing = False
        self.device_entries = {}
        self.device_responses = {}
        self.device_flushes = [0] * 4
        self.pending_latency = {}
        self.latency_held = {"NDR": latency_ndr, "DRS": latency_drs}
        self.ready_lateness = Counter()
        self.poisoned_on_reset = 0
        self.order_free_reads = 0
        self.matched = Counter()
        self.active = False
        self.link = None
        self._restart_epoch()

    # Epochs

    def _restart_epoch(self):
        self.shadow = LinkReceiver("h2d")
        self.arrivals = deque()
        self.next_model_flit = 0
        self.expected = []
        self.flags = {}
        self.accepted_by_class = Counter()
        self.device_next_seq = 0
        self.device_slots = {}
        self.device_ack = None
        self.device_replay_req = None
        self.device_credits = None
        self.first_header = True
        self.acks_sent = deque()
        self.first_scored = None
        self.matched_early = set()
        self.last_built = -1
        self.missed = set()
        self.congestion = {}
        self.used_slots = {}
        self.full = {}
        self.late_in_flit = False
        self.device_offset = None
        self.fed_through = None
        self.time_full = set()
        self.latency_changes = []

    def activate(self, link):
        self.link = link
        self.active = True

    def settle_bad_crc(self, retrain=False):
        """A bad-CRC flit from the device is an error unless the device's retrain cut it short."""
        if self.bad_crc_flit is None:
            return
        if retrain:
            self.log.info("RX flit %d failed its CRC because the device's retrain cut it short", self.bad_crc_flit)
        else:
            self.checker.error(f"RX flit {self.bad_crc_flit}: the device sent a flit with a bad CRC")
        self.bad_crc_flit = None

    def link_down(self, kind):
        self.settle_bad_crc()
        self.active = False
        self._feed(float("inf"))
        self.orphans = {tag: (flags["arrival"], flags["deadline"]) for tag, flags in self.flags.items()
                        if "deadline" in flags}
        self.dropped_tags = {tag: flags["arrival"] < self.last_built - DROPPED_RECENT_FLITS
                             for tag, flags in self.flags.items() if "arrival" in flags}
        self.dropped_most += len(self.dropped_tags)
        self.dropped_least += sum(self.dropped_tags.values())
        self.orphan_seq = self.device_next_seq
        self.orphan_offset = self.device_offset
        for line in self.agent_pending_write_lines():
            self.uncertain_lines.add(line)
        self.model.reset(kind)
        self.model.departures.clear()
        self._restart_epoch()

    def orphan_flit(self, number, raw):
        """A device flit that reached us after our own link went down. The device sent it, so its late
        responses are in LATE_RESPONSES, although the reset drops them here."""
        flit = unpack_flit(raw)
        if self.orphan_seq is None or flit.seq != self.orphan_seq:
            return
        self.orphan_seq = (self.orphan_seq + 1) % SEQUENCE_MODULO
        for message in decode_slots(flit.slots, "d2h"):
            # The device sent this response, so the reset did not drop its request
            if CLASS_OF[message.name] != "BISnp" and message.tag in self.dropped_tags:
                self.dropped_most -= 1
                self.dropped_least -= self.dropped_tags.pop(message.tag)
            if CLASS_OF[message.name] == "BISnp" or message.tag not in self.orphans:
                continue
            arrival, deadline = self.orphans[message.tag]
            if number > deadline:
                self.late += 1
            if self.device_timing:
                self._check_orphan(number, message, arrival, deadline)
        self.checker.note("device flits after our link went down")

    def _check_orphan(self, number, message, arrival, deadline):
        """The model restarted with our link, so a response after it is held to its own deadline and to its
        scheduler's events alone"""
        if number < deadline:
            self.checker.error(f"RX flit {number} after our link went down: {message} left before its slot "
                               f"{deadline}")
        response = self._device_response(message, arrival, take=True, offset=self.orphan_offset)
        if response is None:
            self.checker.error(f"RX flit {number} after our link went down: {message} left without an allocation "
                               f"in its scheduler")
        elif response.ready is None or number < response.flit(response.ready, arrival):
            self.checker.error(f"RX flit {number} after our link went down: {message} left before its scheduler "
                               f"had it ready")
        elif arrival + response.latency != deadline:
            self.checker.error(f"RX flit {number} after our link went down: {message} took latency "
                               f"{response.latency}, its slot was {deadline}")

    def agent_pending_write_lines(self):
        return {pending.message.line for pending in self.agent.host.pending.values()
                if pending.message.name in ("MemWr", "MemWrPtl")}

    # Our flits

    def host_sent(self, number, raw):
        header = int.from_bytes(raw[:8], "little")
        self.acks_sent.append((number, header >> 16 & 0xFF))
        msgs = self.shadow.receive(raw)
        if msgs:
            flags = self._arrival_flags()
            for message in msgs:
                self.accepted_by_class[CLASS_OF[message.name]] += 1
                if CLASS_OF[message.name] in ("Req", "RwD"):
                    latency = self.model.latency_drs if message.name == "MemRd" else self.model.latency_ndr
                    self.flags[message.tag] = dict(flags, arrival=number, deadline=number + latency)
            self.arrivals.append((number, msgs))
        self.last_built = number

    def _arrival_flags(self):
        flags = {}
        if self.busy:
            flags["late"] = True
        if self.sdram_window:
            flags["late"] = True
            flags["poison"] = True
        if self.latency_window is not None:
            flags["latencies"] = self.latency_window
        return flags

    def _feed(self, up_to):
        while self.arrivals and self.arrivals[0][0] <= up_to:
            number, item = self.arrivals.popleft()
            if callable(item):
                item()
                continue
            if number < self.next_model_flit - 1:
                number = self.next_model_flit - 1
            self.fed_through = number
            self.model.receive(number, item)

    # Model stepping

    def _advance(self, number):
        self._feed(number)
        while self.next_model_flit <= number:
            flit = self.next_model_flit
            sent = self.model.step(flit)
            for response, departure in self.model.departures:
                if response in self.matched_early:
                    self.matched_early.discard(response)
                    continue
                tag = response.request.message.tag
                flags = self.flags.get(tag, {})
                self.expected.append(Expected(response.message, departure, response.request.arrival,
                                              response.deadline, departure > response.deadline, flags))
            self.model.departures.clear()
            for message in sent:
                if CLASS_OF[message.name] == "BISnp":
                    snoop = next((item for item in self.model.snoops
                                  if item.tag == message.tag and item.line == message.line), None)
                    self.expected.append(Expected(message, flit, snoop=snoop,
                                                  flags={"resent": snoop is not None and snoop.fence is None,
                                                         "late": self.busy}))
            self.next_model_flit += 1

    def _relaxed(self, expected):
        flags = expected.flags
        return expected.late_in_model or flags.get("late") or flags.get("resent") or bool(self.missed)

    # Device timing

    def device_events(self, schedulers, latency, packer=0):
        """One core cycle of the harness probes: allocations, read data filled and writes accepted in each
        scheduler, a write of a latency register, and a slot that the packer closed with a response waiting."""
        for number in range(4):
            word = bits(schedulers, 160 * number, 160)
            if bits(word, 4, 1):
                self._device_flush(number)
            slot = bits(word, 46, 10)
            if bits(word, 0, 1):
                self._device_allocated(number, word, slot)
            if bits(word, 1, 1):
                self._device_filled(number, bits(word, 19, 9), slot)
            for port in range(2):
                if bits(word, 2 + port, 1):
                    self._device_filled(number, bits(word, 28 + 9 * port, 9), slot)
        if bits(latency, 0, 1):
            self._device_latency_write(latency)
        if bits(packer, 0, 1) and self.device_offset is not None:
            # The packer's time ran out before its slots did, so the flit could not take what it left
            self.time_full.add(self._our_flit(bits(packer, 1, 10), self.next_model_flit))
            self.checker.note("flits the packer closed with a response waiting")

    def _our_flit(self, slot, near):
        """Our flit number of a device slot, the one nearest to a flit of ours"""
        number = near + (slot + self.device_offset - near) % CALENDAR_SLOTS
        return number - CALENDAR_SLOTS if number - near > CALENDAR_SLOTS // 2 else number

    def _device_flush(self, number):
        # Responses taken just before a flush can still reach us, so the entries of the flush before are kept
        self.device_flushes[number] += 1
        for key, queue in list(self.device_responses.items()):
            kept = deque(response for response in queue
                         if response.scheduler != number or response.flush >= self.device_flushes[number] - 1)
            if kept:
                self.device_responses[key] = kept
            else:
                del self.device_responses[key]
        for key in [key for key in self.device_entries if key[0] == number]:
            del self.device_entries[key]

    def _device_allocated(self, number, word, slot):
        name = NAME_OF.get(bits(word, 76, 6), "?")
        tag, line = bits(word, 84, 16), bits(word, 100, 31)
        arrival, latency = bits(word, 56, 10), bits(word, 66, 10)
        waits = bits(word, 7, 1) or bits(word, 8, 1)
        response = DeviceResponse(name, tag, line, arrival, latency, slot, None if waits else slot, number,
                                  self.device_flushes[number])
        self.device_entries[(number, bits(word, 9, 9))] = response
        self.device_responses.setdefault((name, tag, line), deque()).append(response)

        # A request in an RX flit whose CRC passed after a latency write must have the new latency
        self.latency_changes = [change for change in self.latency_changes
                                if (slot - change[2]) % CALENDAR_SLOTS < CALENDAR_SLOTS // 4]
        for change, after, first, old in self.latency_changes:
            if change == ("DRS" if name == "MemData" else "NDR") and latency == old \
                    and (arrival - after) % CALENDAR_SLOTS < (first - after) % CALENDAR_SLOTS:
                self.checker.error(f"{name} tag={tag} line=0x{line:x} in device RX flit {arrival}, whose CRC passed "
                                   f"after the write of LATENCY_{change}, has the old latency {old}")

        # The device numbers flits from its own training, so the two numberings differ by a constant
        flags = self.flags.get(tag)
        if self.active and flags is not None and "arrival" in flags:
            offset = (flags["arrival"] - arrival) % CALENDAR_SLOTS
            if self.device_offset is None:
                self.device_offset = offset
            elif offset != self.device_offset:
                self.checker.note("allocations whose arrival differs from our flit by another offset")

    def _device_filled(self, number, entry, slot):
        response = self.device_entries.get((number, entry))
        if response is None:
            self.checker.error(f"scheduler {number} filled entry {entry}, which holds no response")
        elif response.ready is None:
            response.ready = slot

    def _device_response(self, message, arrival, take=False, offset=None):
        offset = self.device_offset if offset is None else offset
        queue = self.device_responses.get((message.name, message.tag, message.line))
        if not queue or offset is None:
            return None
        for response in queue:
            if (arrival - response.arrival) % CALENDAR_SLOTS == offset:
                if take:
                    queue.remove(response)
                return response
        return None

    def _device_view(self, expected):
        if not self.device_timing or CLASS_OF[expected.message.name] == "BISnp":
            return ""
        arrival = self._arrival(expected)
        response = self._device_response(expected.message, arrival)
        if response is None:
            return " (not allocated in its scheduler)"
        ready = "not ready" if response.ready is None else f"ready in flit {response.flit(response.ready, arrival)}"
        return (f" (scheduler {response.scheduler} allocated it in flit {response.flit(response.allocated, arrival)} "
                f"for flit {arrival + response.latency}, {ready})")

    def _arrival(self, expected):
        return expected.flags.get("arrival", expected.arrival)

    def _ready(self, message, arrival):
        """Our flit number of the TX slot in which the device had the response ready to leave, or None while it
        has not"""
        response = self._device_response(message, arrival)
        if response is None or response.ready is None:
            return None
        return response.flit(response.ready, arrival)

    def _late_by_device(self, message, arrival, deadline):
        """The response could not be ready for the flit of this deadline, by its scheduler's own events"""
        if not self.device_timing or CLASS_OF[message.name] == "BISnp":
            return False
        ready = self._ready(message, arrival)
        return ready is None or ready > deadline - READY_LEAD_FLITS

    def _data_late(self, expected):
        return expected.deadline is not None and self._late_by_device(expected.message, self._arrival(expected),
                                                                      expected.deadline)

    def expect_latency_write(self, name, value):
        self.pending_latency[name] = value

    def _device_latency_write(self, word):
        name = "DRS" if bits(word, 1, 1) else "NDR"
        value, slot = bits(word, 2, 10), bits(word, 12, 10)
        pending = self.pending_latency.pop(name, None)
        if pending is None:
            # A register write sent again by the transport repeats the value
            if value != self.latency_held[name]:
                self.checker.error(f"LATENCY_{name} became {value} without a write from the tester")
            return
        if value != pending:
            self.checker.error(f"LATENCY_{name} became {value}, the tester wrote {pending}")
        held, self.latency_held[name] = self.latency_held[name], value

        # The scheduler applies a new latency to arrivals from the RX flit before the slot it builds, and every
        # RX flit whose CRC passes after the write must have it
        first = (slot - 1) % CALENDAR_SLOTS
        if bits(word, 32, 1) and value != held:
            after = (bits(word, 22, 10) + 1 + bits(word, 33, 1)) % CALENDAR_SLOTS
            if 0 < (first - after) % CALENDAR_SLOTS < CALENDAR_SLOTS // 2:
                self.log.info("LATENCY_%s applies from device RX flit %d, and RX flit %d passed its CRC after the "
                              "write", name, first, after)
                self.latency_changes.append((name, after, first, held))

        address = 0x1004 if name == "NDR" else 0x1008
        if not self.active or self.device_offset is None:
            # With no request on its way the write applies to every later request, wherever it lands
            waiting = self.flags or any(not callable(messages) and messages for _, messages in self.arrivals)
            if waiting:
                self.checker.error(f"LATENCY_{name} was written with no allocation in this training to place the "
                                   f"write in our flit numbers, while requests were on their way")
            self.model.write_register(address, value)
            return
        target = self._our_flit(first, self.last_built)
        if self.fed_through is not None and self.fed_through >= target:
            self.checker.error(f"LATENCY_{name} applies from RX flit {target}, which the model has already taken")
        self.log.info("LATENCY_%s = %d applies from RX flit %d (device RX flit %d)", name, value, target, first)

        # In order with our flits, ahead of the first one that takes it
        items = list(self.arrivals)
        index = next((index for index, (number, _) in enumerate(items) if number >= target), len(items))
        items.insert(index, (target - 1, lambda: self.model.write_register(address, value)))
        self.arrivals = deque(items)

    def _check_missing(self, number, congested):
        """A due message may wait only behind a flit that could not take it: a replay, a full flit, or one
        still carrying older late messages. A snoop has its documented bound on top of that."""
        self.congestion[number] = congested
        for old in [flit for flit in self.congestion if flit < number - 256]:
            del self.congestion[old]
            self.used_slots.pop(old, None)
            self.full.pop(old, None)
            self.time_full.discard(old)
        for expected in list(self.expected):
            if expected.flit > number:
                continue
            delayed = sum(1 for flit in range(expected.flit, number + 1) if self.congestion.get(flit))
            if self._relaxed(expected):
                limit = expected.flit + self.max_late + delayed
            elif self._data_late(expected):
                # Late data: by the second flit after they came, and later only behind flits that were full in
                # slots or in the packer's time, or while the device has not served them
                ready = self._ready(expected.message, self._arrival(expected))
                full = sum(1 for flit in range(expected.flit, number + 1) if self.full.get(flit))
                limit = (expected.flit + self.max_late + delayed if ready is None
                         else max(expected.flit, ready + LATE_LEAD_FLITS) + full)
            elif CLASS_OF[expected.message.name] == "BISnp":
                limit = expected.flit + self.snoop_bound + delayed
            elif self._latencies(expected.flags, expected.message):
                window = self._latencies(expected.flags, expected.message)
                limit = expected.flit + max(window) - min(window)
            else:
                limit = expected.flit - 1 if not congested else number
                if congested and not self.full.get(number):
                    self.checker.note("due responses passed over by a flit that carried late ones")
            if number > limit:
                self.checker.error(f"TX flit {number}: {expected.message} was due in TX flit {expected.flit} "
                                   f"and could have left by now{self._device_view(expected)}, flit used "
                                   f"{self.used_slots.get(number)} slots")
                self.expected.remove(expected)

    # Device flits

    def device_flit(self, number, raw, position, good):
        if not self.active or number is None:
            return
        self.settle_bad_crc()
        if self.first_scored is None:
            self.first_scored = number
            self.next_model_flit = min([number] + [arrival for arrival, _ in self.arrivals if arrival >= 0])
        if not good:
            # A flit cut short by the device's retrain fails its CRC too; the next flit or the retrain decides
            self.bad_crc_flit = number
            return
        flit = unpack_flit(raw)
        if self.first_header and flit.type in (IDLE, PROTOCOL):
            self._first_flit(flit)
        self._advance(number)
        self._check_header(number, raw, flit)
        self.late_in_flit = False
        congested = False
        if flit.type == PROTOCOL:
            congested = self._protocol_flit(number, raw, flit, position)
        if number in self.time_full:
            congested = True
        self.full[number] = congested
        self._check_missing(number, congested or self.late_in_flit)

    def _protocol_flit(self, number, raw, flit, position):
        if flit.seq in self.missed:
            # Sent before our own activation and ignored then; its replay is the first copy we see
            self.missed.discard(flit.seq)
            self.device_slots[flit.seq] = flit.slots
            self._score_slots(number, raw, flit, position)
            return True
        if flit.seq != self.device_next_seq:
            original = self.device_slots.get(flit.seq)
            if original is None:
                self.checker.error(f"RX flit {number}: protocol flit seq {flit.seq}, expected "
                                   f"{self.device_next_seq} or a replay")
            elif original != flit.slots:
                self.checker.error(f"RX flit {number}: replay of seq {flit.seq} differs from the original")
            else:
                self.checker.note("replayed flits")
            return True
        self.device_slots[flit.seq] = flit.slots
        self.device_next_seq = (self.device_next_seq + 1) % SEQUENCE_MODULO
        return self._score_slots(number, raw, flit, position)

    def _score_slots(self, number, raw, flit, position):
        used = self._check_slots(number, raw)
        try:
            msgs = decode_slots(flit.slots, "d2h")
        except MalformedSlot as error:
            self.checker.error(f"RX flit {number}: malformed slot {error.slot}: {error}")
            msgs = error.messages
        self.used_slots[number] = used
        for message in msgs:
            self._score(number, position, message)
        return used > SLOT_COUNT - 1 - DATA_SLOTS

    def _first_flit(self, flit):
        """The device can become active a few flits before we do, and the protocol flits it sends meanwhile
        reach us in the flit stage, where we drop them. They come back as replays, late."""
        self.missed = set(range(flit.seq))
        self.device_next_seq = flit.seq
        if self.missed:
            self.checker.note("device flits sent before our activation")

    def _check_header(self, number, raw, flit):
        expect = self.checker.expect
        header = int.from_bytes(raw[:8], "little")
        expect(flit.type in (IDLE, PROTOCOL), f"RX flit {number}: flit type {flit.type} in the active state")
        expect(header & 0xFF00_0000_FF00_000C == 0, f"RX flit {number}: reserved header bits set")
        expect(not any(raw[SLOTS_END_BYTE:CRC_FIRST_BYTE]), f"RX flit {number}: reserved bytes 248 to 251 set")
        if flit.type == IDLE:
            expect(not any(flit.slots), f"RX flit {number}: idle flit with nonzero slots")
            expect(flit.seq == self.device_next_seq,
                   f"RX flit {number}: idle flit seq {flit.seq}, the next protocol seq is {self.device_next_seq}")

        # Acknowledgement: never ahead of what the device can have received, never backwards
        shadow_ack = self.shadow.ack
        ahead = (flit.ack - shadow_ack) % SEQUENCE_MODULO
        expect(ahead == 0 or ahead > SEQUENCE_MODULO // 2,
               f"RX flit {number}: ack {flit.ack} is ahead of the last flit sent in order ({shadow_ack})")
        if self.device_ack is not None:
            back = (self.device_ack - flit.ack) % SEQUENCE_MODULO
            expect(back == 0 or back > SEQUENCE_MODULO // 2,
                   f"RX flit {number}: ack went back from {self.device_ack} to {flit.ack}")
        self.device_ack = flit.ack

        # Replay requests: one step at a time, never ahead of the errors we caused
        lag = (self.shadow.replay_req - flit.replay_req) % 16
        expect(lag in (0, 1), f"RX flit {number}: replay_req {flit.replay_req}, our flits justify "
                              f"{self.shadow.replay_req}")
        if self.device_replay_req is not None:
            step = (flit.replay_req - self.device_replay_req) % 16
            expect(step in (0, 1), f"RX flit {number}: replay_req jumped from {self.device_replay_req} "
                                   f"to {flit.replay_req}")
        self.device_replay_req = flit.replay_req

        # Credits: full queue depths first, then never more than the messages we sent could return
        for index, name in enumerate(("Req", "RwD", "BIRsp")):
            granted = flit.credits[index]
            if not self.accepted_by_class[name]:
                expect(granted == INITIAL_CREDITS[index],
                       f"RX flit {number}: {name} credit count {granted} before any {name} message, expected the "
                       f"queue depth {INITIAL_CREDITS[index]}")
            if not self.first_header:
                step = (granted - self.device_credits[index]) % 256
                expect(step < 128, f"RX flit {number}: {name} credits went back from "
                                   f"{self.device_credits[index]} to {granted}")
            beyond = (granted - INITIAL_CREDITS[index] - self.accepted_by_class[name]) % 256
            expect(beyond == 0 or beyond > 128,
                   f"RX flit {number}: {name} credits {granted} exceed the queue depth plus the "
                   f"{self.accepted_by_class[name]} messages received")
        self.device_credits = flit.credits
        self.first_header = False

        # Replay window: at most 32 protocol flits unacknowledged by the newest ack we sent
        while len(self.acks_sent) > 1 and self.acks_sent[1][0] <= number:
            self.acks_sent.popleft()
        if self.acks_sent:
            unacked = (self.device_next_seq - 1 - self.acks_sent[0][1]) % SEQUENCE_MODULO
            expect(unacked <= 32 or unacked > SEQUENCE_MODULO - 2,
                   f"RX flit {number}: {unacked} protocol flits outstanding, the window is 32")

    def _check_slots(self, number, raw):
        slot = 0
        used = 0
        while slot < SLOT_COUNT:
            start = SLOTS_FIRST_BYTE + SLOT_BYTES * slot
            value = int.from_bytes(raw[start:start + SLOT_BYTES], "little")
            code = value & 0x3F
            if code == 0:
                self.checker.expect(value == 0, f"RX flit {number}: empty slot {slot} is not all zero")
                slot += 1
                continue
            name = NAME_OF.get(code, "?")
            self.checker.expect(value >> 9 & 0x7F == 0 and value >> 63 & 1 == 0,
                                f"RX flit {number}: {name} in slot {slot} has reserved bits set")
            self.checker.expect(value >> 64 == 0, f"RX flit {number}: {name} in slot {slot} carries byte enables")
            if name != "MemData":
                self.checker.expect(value >> 8 & 1 == 0, f"RX flit {number}: {name} carries poison")
            slot += 1 + (DATA_SLOTS if name in HAS_DATA else 0)
            used = slot
        return used

    def _score(self, number, position, message):
        message_class = CLASS_OF[message.name]
        self.matched[message.name] += 1
        if message_class == "BISnp":
            self._score_snoop(number, message)
            return

        candidates = [item for item in self.expected
                      if CLASS_OF[item.message.name] != "BISnp" and item.message.name == message.name
                      and item.message.tag == message.tag and item.message.line == message.line]
        if not candidates:
            waiting = self._held_with_other_latency(number, message)
            if waiting is None:
                self.checker.error(f"RX flit {number}: {message} is not due; the model has no such response "
                                   f"up to this flit{self._held_view(message)}")
                return
            candidates = [waiting]
        expected = min(candidates, key=lambda item: item.flit)
        self.expected.remove(expected)
        flags = expected.flags
        self.flags.pop(message.tag, None)

        # Departure flit
        allowed = {expected.flit}
        window = self._latencies(flags, message)
        if window and expected.arrival is not None:
            allowed |= {expected.arrival + latency for latency in window}
        if number not in allowed:
            if number < min(allowed) or number < (expected.deadline or 0):
                self.checker.error(f"RX flit {number}: {message} left before TX flit {min(allowed)} "
                                   f"(arrival {expected.arrival}, deadline {expected.deadline})")
            elif not any(self.congestion.get(flit) for flit in range(expected.flit, number)) \
                    and not (expected.late_in_model or flags.get("late") or window
                             or self._data_late(expected)):
                self.checker.error(f"RX flit {number}: {message} left late, the model sends it in TX flit "
                                   f"{expected.flit} (arrival {expected.arrival}, deadline {expected.deadline})")
        # With a latency write on its way the device's deadline is one of the window's, so a response is late
        # only past the earlier one and on neither
        if window and expected.arrival is not None:
            deadlines = {expected.arrival + latency for latency in window}
            if number > min(deadlines) and number not in deadlines:
                self.late += 1
        elif number > (expected.deadline or number):
            self.late += 1
        if number > expected.flit:
            self.late_in_flit = True
        if self.device_timing:
            self._check_device_ready(number, message, expected)

        # Latency at the pins
        if expected.arrival is not None and self.link is not None:
            start = self.link.tx_started.get(expected.arrival)
            if start is not None:
                latency_ui = position - (start[0] + self.link.phy.rx_start_ui)
                self.samples.append(LatencySample(message.name, expected.arrival, number,
                                                  number - expected.arrival, latency_ui))

        # Fields
        reference = expected.message
        if message.name != "MemData":
            self.checker.expect(message.meta == NDR_META[message.name],
                                f"RX flit {number}: {message} has meta {message.meta}")
            return
        self.checker.expect(message.meta == reference.meta,
                            f"RX flit {number}: {message} grants meta {message.meta}, model {reference.meta}")
        if message.poison and not reference.poison:
            if flags.get("poison"):
                self.poisoned_on_reset += 1
                self.agent.poison_allowed.add(message.tag)
            else:
                self.checker.error(f"RX flit {number}: {message} is poisoned, the model returns good data")
            return
        if reference.poison and not message.poison:
            self.checker.error(f"RX flit {number}: {message} is not poisoned, the model poisons it")
            return
        if bytes(message.data) == bytes(reference.data):
            return
        line = message.line
        pending = self.agent.host.pending.get(message.tag)
        first = pending.first_state if pending is not None else None
        possible = self.agent.host.possible_values(line, first) if line < LINES else set()
        if line in self.uncertain_lines and bytes(message.data) in possible:
            self.model.memory.write_line(line, bytes(message.data))
            self.uncertain_lines.discard(line)
            return
        if bytes(message.data) in possible:
            self.order_free_reads += 1
            return
        self.checker.error(f"RX flit {number}: {message} data differ from the model's and from every value the "
                           f"host's writes allow")

    def _check_device_ready(self, number, message, expected):
        """The response left no sooner than its scheduler had it ready"""
        arrival = self._arrival(expected)
        response = self._device_response(message, arrival, take=True)
        if response is None:
            self.checker.error(f"RX flit {number}: {message} left without an allocation in its scheduler")
            return
        if response.ready is None:
            self.checker.error(f"RX flit {number}: {message} left before its scheduler had its data")
            return
        ready = response.flit(response.ready, arrival)
        if number < ready:
            self.checker.error(f"RX flit {number}: {message} left before TX flit {ready}, in which its scheduler "
                               f"had it ready")
        if expected.deadline is not None and ready > expected.deadline - READY_LEAD_FLITS:
            self.ready_lateness[number - max(ready, expected.deadline)] += 1

    def _held_with_other_latency(self, number, message):
        """A response that the model still holds because it took the new latency, while the device took the
        old one for a request that arrived with the latency write on its way, or a late response that the device
        sent before the model's estimate of when its data are ready."""
        for response in self.model.responses:
            held = response.message
            if (held.name, held.tag, held.line) != (message.name, message.tag, message.line):
                continue
            flags = self.flags.get(message.tag, {})
            arrival = response.request.arrival
            window = self._latencies(flags, message)
            if window and number in {arrival + latency for latency in window}:
                self.matched_early.add(response)
                expected = Expected(held, number, arrival, response.deadline, False, flags)
                self.expected.append(expected)
                return expected
            # The device took the other latency of the window and its data came after that deadline, so the
            # response is late by the device's deadline, although the model still holds it for its own
            if window and self._late_by_device(held, flags.get("arrival", arrival),
                                               min(arrival + latency for latency in window)):
                other = min(arrival + latency for latency in window)
                if other < number < response.deadline:
                    self.matched_early.add(response)
                    expected = Expected(held, number, arrival, other, True, flags)
                    self.expected.append(expected)
                    return expected
            # Past its deadline the model sends a response a floor after the bank served it, which is only an
            # upper bound on the device's pipeline; the device may send it sooner, late all the same
            if response.deadline < number <= response.ready \
                    and self._late_by_device(held, flags.get("arrival", arrival), response.deadline):
                self.matched_early.add(response)
                expected = Expected(held, number, arrival, response.deadline, True, flags)
                self.expected.append(expected)
                return expected
            # The model fills a full flit in its own order with every due response's data ready. When the data
            # of a response ahead of this one were not ready for this flit on the device, the device fills the
            # room with this one sooner than the model
            if self.device_timing and response.deadline <= number and self._owed_ahead(number, response):
                self.matched_early.add(response)
                expected = Expected(held, number, arrival, response.deadline, number > response.deadline, flags)
                self.expected.append(expected)
                return expected
        return None

    def _held_view(self, message):
        held = next((response for response in self.model.responses if (response.message.name, response.message.tag,
                     response.message.line) == (message.name, message.tag, message.line)), None)
        if held is None:
            return ""
        flags = self.flags.get(message.tag, {})
        expected = Expected(held.message, None, held.request.arrival, held.deadline, False, flags)
        owed = [f"{item.message.name} tag={item.message.tag} for flit {item.flit}" for item in self.expected
                if CLASS_OF[item.message.name] != "BISnp" and item.deadline is not None]
        return (f", it holds one for flit {held.deadline} ready in {held.ready}{self._device_view(expected)}; owed: "
                f"{', '.join(owed[:6])}")

    def _owed_ahead(self, number, response):
        return any(CLASS_OF[item.message.name] != "BISnp" and item.flit <= number
                   and item.deadline is not None and item.deadline <= response.deadline
                   and (number in self.time_full or self._late_by_device(item.message, self._arrival(item), number))
                   for item in self.expected)

    def _score_snoop(self, number, message):
        candidates = [item for item in self.expected
                      if CLASS_OF[item.message.name] == "BISnp" and item.message.line == message.line]
        if not candidates:
            self.checker.error(f"RX flit {number}: {message} is not due; the model sends no snoop for this line "
                               f"up to this flit")
            return
        expected = min(candidates, key=lambda item: item.flit)
        self.expected.remove(expected)
        if number > expected.flit:
            self.late_in_flit = True
        self.checker.expect(message.name == expected.message.name,
                            f"RX flit {number}: {message.name}, the model sends {expected.message.name}")
        if expected.snoop is not None:
            clash = [item for item in self.model.snoops if item.tag == message.tag and item is not expected.snoop]
            self.checker.expect(not clash, f"RX flit {number}: snoop tag {message.tag} is already outstanding")
            expected.snoop.tag = message.tag

    # Test controls

    def set_latency_window(self, name, old, new):
        self.latency_window = (name, (old, new)) if old != new else None

    @staticmethod
    def _latencies(flags, message):
        """The two latencies a response may have taken, when a write of its own class's latency register was on
        its way as its request arrived"""
        window = flags.get("latencies")
        if window is None:
            return None
        name, values = window
        return values if name == ("DRS" if message.name == "MemData" else "NDR") else None

    def write_latency(self, name, value):
        """The model takes the write in order with our flits, after the last one built."""
        address = 0x1004 if name == "NDR" else 0x1008
        self.arrivals.append((self.last_built, lambda: self.model.write_register(address, value)))

    def outstanding(self):
        return len(self.expected) + len(self.model.responses) + sum(
            1 for snoop in self.model.snoops if snoop.tag is None)

    def latency(self, name=None):
        return [sample for sample in self.samples if name is None or sample.name == name]


# --------------------------------------------------------------------------------------------------------------
# Register port over RGMII and UDP


class RegisterFailure(Exception):
    pass


class UdpRegisterPort:
    """Register access through the device's RGMII port, with the reliable transport of the interface document."""

    HOST_MAC = bytes.fromhex("020000000001")
    HOST_IP = "192.168.10.1"
    HOST_PORT = 40000

    def __init__(self, phy_handle, log, timeout_ns=400_000, retransmit_ns=100_000):
        self.phy = phy_handle
        self.log = log
        self.timeout_ns = timeout_ns
        self.retransmit_ns = retransmit_ns
        self.connected = False
        self.next_seq = random.randrange(1 << 16)
        self.expected = 0
        self.replies = deque()
        self.bad_frames = 0
        self.frames_seen = 0
        self.packets = deque()
        cocotb.start_soon(self._receive_loop())

    def _send_frame(self, frame):
        frame = bytes(frame)
        frame += zlib.crc32(frame).to_bytes(4, "little")
        self.phy.send_frame.value = int.from_bytes(frame, "little")
        self.phy.send_length.value = len(frame)
        self.phy.send_count.value = (read_int(self.phy.send_count) + 1) & 0xFFFFFFFF

    def _send(self, payload):
        self._send_frame(build_frame(self.HOST_MAC, DEVICE_MAC, self.HOST_IP, DEVICE_IP, self.HOST_PORT,
                                     DEVICE_PORT, payload, pad=True))

    async def _receive_loop(self):
        while True:
            await self.phy.received_count.value_change
            length = read_int(self.phy.received_length)
            frame = read_int(self.phy.received_frame).to_bytes(1600, "little")[:length]
            self.frames_seen += 1
            if length < 64 or zlib.crc32(frame[:-4]).to_bytes(4, "little") != frame[-4:]:
                self.bad_frames += 1
                continue
            frame = frame[:-4]
            try:
                arp = parse_arp(frame)
                if arp["opcode"] == 1 and arp["target_ip"] == self.HOST_IP:
                    self._send_frame(build_arp(2, self.HOST_MAC, self.HOST_IP, arp["sender_mac"],
                                               arp["sender_ip"]))
                continue
            except ValueError:
                pass
            try:
                fields = parse_frame(frame)
                if fields["dst_port"] != self.HOST_PORT:
                    continue
                self.packets.append(unpack_transport(fields["payload"]))
            except ValueError:
                self.bad_frames += 1

    async def _wait_packet(self, deadline_ns):
        while not self.packets:
            if get_sim_time("ns") >= deadline_ns:
                return None
            await Timer(1000, "ns")
        return self.packets.popleft()

    async def open(self):
        first = self.next_seq
        deadline = get_sim_time("ns") + self.timeout_ns
        while get_sim_time("ns") < deadline:
            self._send(pack_transport(SYN, CHANNEL_REGISTER, first, 0))
            resend = min(deadline, get_sim_time("ns") + self.retransmit_ns)
            while True:
                packet = await self._wait_packet(resend)
                if packet is None:
                    break
                if packet["syn"] and packet["ack_flag"] and packet["ack"] == first:
                    self.connected = True
                    self.expected = (packet["seq"] + 1) % (1 << 16)
                    self.next_seq = (first + 1) % (1 << 16)
                    return
        raise RegisterFailure(f"no answer to SYN on the UDP register port within {self.timeout_ns / 1000:.0f} us "
                              f"({self.frames_seen} frames seen, {self.bad_frames} bad)")

    async def transact(self, transactions):
        if not self.connected:
            await self.open()
        payload = encode_register_request(transactions)
        seq = self.next_seq
        self.next_seq = (seq + 1) % (1 << 16)
        deadline = get_sim_time("ns") + self.timeout_ns
        while get_sim_time("ns") < deadline:
            self._send(pack_transport(DATA | ACK, CHANNEL_REGISTER, seq, (self.expected - 1) % (1 << 16), payload))
            resend = min(deadline, get_sim_time("ns") + self.retransmit_ns)
            while True:
                packet = await self._wait_packet(resend)
                if packet is None:
                    break
                if packet["rst"]:
                    self.connected = False
                    raise RegisterFailure("the device reset the UDP connection")
                if packet["data"] and packet["seq"] == self.expected:
                    self.expected = (self.expected + 1) % (1 << 16)
                    self._send(pack_transport(ACK, CHANNEL_REGISTER, self.next_seq,
                                              (self.expected - 1) % (1 << 16)))
                    if packet["channel"] == CHANNEL_REGISTER:
                        return decode_register_reply(packet["payload"])
        raise RegisterFailure(f"no register reply within {self.timeout_ns / 1000:.0f} us")

    async def read(self, address):
        reply = (await self.transact([("read", address, 1)]))[0]
        if reply["status"]:
            raise RegisterFailure(f"register read 0x{address:04x} returned status {reply['status']}")
        return reply["words"][0]

    async def write(self, address, value):
        reply = (await self.transact([("write", address, [value])]))[0]
        if reply["status"]:
            raise RegisterFailure(f"register write 0x{address:04x} returned status {reply['status']}")


# --------------------------------------------------------------------------------------------------------------
# Reliable UDP host with an impaired network


class RgmiiNetwork:
    """Frames between Python and the RGMII PHY model, one at a time, each of which can be dropped, duplicated
    or held back behind the next frame in its direction.

    A direction's plan, a list of "pass", "drop", "duplicate" and "reorder", decides its next frames in turn; with
    the plan empty, the direction's rates decide. Frames that reach the wire towards the device are shown to
    on_delivered, so the host knows the newest acknowledgement the device can have seen."""

    DIRECTIONS = ("to_device", "from_device")

    def __init__(self, phy_handle, log, seed=1):
        self.phy = phy_handle
        self.log = log
        self.random = random.Random(seed)
        self.plans = {direction: deque() for direction in self.DIRECTIONS}
        self.rates = {direction: {"drop": 0.0, "duplicate": 0.0, "reorder": 0.0} for direction in self.DIRECTIONS}
        self.held = {direction: None for direction in self.DIRECTIONS}
        self.counts = Counter()
        self.outgoing = deque()
        self.receivers = []
        self.on_delivered = None
        self.bad_frames = 0
        cocotb.start_soon(self._feed())
        cocotb.start_soon(self._collect())

    def _fate(self, direction):
        plan = self.plans[direction]
        if plan:
            return plan.popleft()
        draw = self.random.random()
        for action, rate in self.rates[direction].items():
            if draw < rate:
                return action
            draw -= rate
        return "pass"

    def _impair(self, direction, frame):
        action = self._fate(direction)
        self.counts[f"{direction} {action}"] += 1
        if action == "drop":
            return []
        if action == "reorder" and self.held[direction] is None:
            self.held[direction] = frame
            return []
        frames = [frame, frame] if action == "duplicate" else [frame]
        if self.held[direction] is not None:
            frames.append(self.held[direction])
            self.held[direction] = None
        return frames

    def send(self, frame):
        self.outgoing.extend(self._impair("to_device", bytes(frame)))

    def send_unimpaired(self, frame):
        self.outgoing.append(bytes(frame))

    async def _feed(self):
        while True:
            if not self.outgoing or read_int(self.phy.sent_count) != read_int(self.phy.send_count):
                await Timer(40, "ns")
                continue
            frame = self.outgoing.popleft()
            if self.on_delivered is not None:
                self.on_delivered(frame)
            frame += zlib.crc32(frame).to_bytes(4, "little")
            self.phy.send_frame.value = int.from_bytes(frame, "little")
            self.phy.send_length.value = len(frame)
            self.phy.send_count.value = (read_int(self.phy.send_count) + 1) & 0xFFFFFFFF
            await Timer(40, "ns")

    async def _collect(self):
        while True:
            await self.phy.received_count.value_change
            length = read_int(self.phy.received_length)
            frame = read_int(self.phy.received_frame).to_bytes(1600, "little")[:length]
            if length < 64 or zlib.crc32(frame[:-4]).to_bytes(4, "little") != frame[-4:]:
                self.bad_frames += 1
                continue
            for copy in self._impair("from_device", frame[:-4]):
                for receiver in self.receivers:
                    receiver(copy)


class ReliableHostPort:
    """Host end of the reliable transport: a window of eight DATA packets, cumulative acknowledgements, timed
    retransmission, register transactions in order, and the trace stream gathered by entry index.

    It also watches the device's side of the protocol: the device must never have more than eight DATA packets
    beyond the newest acknowledgement that reached it, and must deliver register replies in request order."""

    HOST_MAC = bytes.fromhex("020000000002")
    HOST_IP = "192.168.10.1"

    def __init__(self, network, log, checker, seed=1, host_port=40001, retransmit_ns=100_000, window=8):
        self.network = network
        self.log = log
        self.checker = checker
        self.random = random.Random(seed)
        self.host_port = host_port
        self.retransmit_ns = retransmit_ns
        self.window = window
        self.connected = False
        self.next_seq = self.random.randrange(1 << 16)
        self.expected = 0
        self.unacked = deque()
        self.backlog = deque()
        self.awaiting = deque()
        self.replies = {}
        self.sent_at = {}
        self.answered_at = {}
        self.next_handle = 0
        self.synack = None
        self.hold_acks = False
        self.device_ack = None
        self.device_highest = None
        self.device_resends = 0
        self.retransmissions = 0
        self.most_unacked = 0
        self.trace = []
        self.trace_next = None
        self.trace_gaps = []
        self.rst_seen = 0
        network.receivers.append(self._receive)
        network.on_delivered = self._delivered
        cocotb.start_soon(self._retransmit_loop())

    # Frames

    def _frame(self, payload):
        return build_frame(self.HOST_MAC, DEVICE_MAC, self.HOST_IP, DEVICE_IP, self.host_port, DEVICE_PORT,
                           payload, pad=True)

    def _send(self, flags, channel=CHANNEL_REGISTER, seq=None, payload=b""):
        seq = self.next_seq if seq is None else seq
        ack = (self.expected - 1) % (1 << 16)
        if self.hold_acks:
            flags &= ~ACK
            ack = 0
        self.network.send(self._frame(pack_transport(flags, channel, seq, ack, payload)))

    def _delivered(self, frame):
        try:
            fields = parse_frame(frame)
            packet = unpack_transport(fields["payload"])
        except ValueError:
            return
        if packet["ack_flag"] and not packet["syn"]:
            if self.device_ack is None or 0 < (packet["ack"] - self.device_ack) % (1 << 16) < 1 << 15:
                self.device_ack = packet["ack"]

    # Connection

    async def open(self, timeout_ns=2_000_000, impaired=True):
        first = self.next_seq
        self.synack = None
        deadline = get_sim_time("ns") + timeout_ns
        while get_sim_time("ns") < deadline:
            frame = self._frame(pack_transport(SYN, CHANNEL_REGISTER, first, 0))
            if impaired:
                self.network.send(frame)
            else:
                self.network.send_unimpaired(frame)
            resend = min(deadline, get_sim_time("ns") + self.retransmit_ns)
            while self.synack is None and get_sim_time("ns") < resend:
                await Timer(500, "ns")
            if self.synack is not None:
                self.connected = True
                self.expected = (self.synack + 1) % (1 << 16)
                self.next_seq = (first + 1) % (1 << 16)
                self.unacked.clear()
                self.device_ack = self.synack
                self.device_highest = None
                self.trace_next = None
                self.log.info("UDP connection open, host sequence %d, device sequence %d", first, self.synack)
                return
        raise RegisterFailure(f"no SYN-ACK from the device within {timeout_ns / 1000:.0f} us")

    def forget(self):
        """The device lost the connection (a host-port reset), so nothing outstanding will be answered."""
        self.connected = False
        self.unacked.clear()
        self.backlog.clear()
        for handle in self.awaiting:
            self.replies[handle] = None
        self.awaiting.clear()
        self.next_seq = self.random.randrange(1 << 16)

    def _receive(self, frame):
        try:
            fields = parse_frame(frame)
        except ValueError:
            return
        if fields["dst_port"] != self.host_port:
            return
        try:
            packet = unpack_transport(fields["payload"])
        except ValueError as error:
            self.checker.error(f"UDP: the device sent a malformed transport packet ({error})")
            return
        if packet["rst"]:
            self.rst_seen += 1
            self.log.info("UDP: the device sent RST")
            return
        if packet["syn"]:
            if packet["ack_flag"]:
                self.synack = packet["seq"]
            return
        if not self.connected:
            return

        if packet["ack_flag"] and self.unacked:
            released = (packet["ack"] - self.unacked[0][0]) % (1 << 16) + 1
            if released <= len(self.unacked):
                for _ in range(released):
                    self.unacked.popleft()
                if self.unacked:
                    self.unacked[0][3] = get_sim_time("ns")
                self._send_backlog()

        if not packet["data"]:
            return
        seq = packet["seq"]
        if self.device_highest is None or 0 < (seq - self.device_highest) % (1 << 16) < 1 << 15:
            self.device_highest = seq
            known = (self.expected - 1) % (1 << 16) if self.device_ack is None else self.device_ack
            beyond = (seq - known) % (1 << 16)
            if beyond > self.window:
                self.checker.error(f"UDP: the device sent DATA {seq}, {beyond} packets beyond the newest "
                                   f"acknowledgement it can have seen ({known}), more than its window of "
                                   f"{self.window}")
        if seq == self.expected:
            self.expected = (self.expected + 1) % (1 << 16)
            if packet["channel"] == CHANNEL_REGISTER:
                self._register_reply(packet["payload"])
            else:
                self._trace_payload(packet["payload"])
        else:
            self.device_resends += 1
        if not self.hold_acks:
            self._send(ACK)

    def _register_reply(self, payload):
        if not self.awaiting:
            self.checker.error("UDP: a register reply came with no request outstanding")
            return
        handle = self.awaiting.popleft()
        try:
            self.replies[handle] = decode_register_reply(payload)
        except ValueError as error:
            self.checker.error(f"UDP: register reply {handle} does not decode ({error})")
            self.replies[handle] = None
        self.answered_at[handle] = get_sim_time("ns")

    def _trace_payload(self, payload):
        try:
            first, entries = unpack_trace_payload(payload)
        except ValueError as error:
            self.checker.error(f"UDP: trace payload does not decode ({error})")
            return
        if self.trace_next is not None and first != self.trace_next:
            self.trace_gaps.append((self.trace_next, first))
        self.trace.extend(((first + offset) & 0xFFFFFFFF, entry) for offset, entry in enumerate(entries))
        self.trace_next = (first + len(entries)) & 0xFFFFFFFF

    # Sending

    def _send_backlog(self):
        while self.backlog and len(self.unacked) < self.window:
            handle, payload = self.backlog.popleft()
            seq = self.next_seq
            self.next_seq = (seq + 1) % (1 << 16)
            now = get_sim_time("ns")
            self.sent_at[handle] = now
            self.unacked.append([seq, CHANNEL_REGISTER, payload, now])
            self.most_unacked = max(self.most_unacked, len(self.unacked))
            self._send(DATA | ACK, CHANNEL_REGISTER, seq, payload)

    async def _retransmit_loop(self):
        while True:
            await Timer(5, "us")
            if self.unacked and get_sim_time("ns") - self.unacked[0][3] >= self.retransmit_ns:
                self.retransmissions += 1
                now = get_sim_time("ns")
                for entry in self.unacked:
                    entry[3] = now
                    self._send(DATA | ACK, entry[1], entry[0], entry[2])

    def submit(self, transactions):
        if not self.connected:
            raise RegisterFailure("the UDP connection is not open")
        handle = self.next_handle
        self.next_handle += 1
        self.awaiting.append(handle)
        self.backlog.append((handle, encode_register_request(transactions)))
        self._send_backlog()
        return handle

    async def wait(self, handle, timeout_ns=4_000_000):
        deadline = get_sim_time("ns") + timeout_ns
        while handle not in self.replies:
            if get_sim_time("ns") > deadline:
                raise RegisterFailure(f"no reply to register request {handle} within {timeout_ns / 1000:.0f} us")
            await Timer(200, "ns")
        reply = self.replies.pop(handle)
        if reply is None:
            raise RegisterFailure(f"register request {handle} was lost with the connection")
        return reply

    async def transact(self, transactions, timeout_ns=4_000_000):
        return await self.wait(self.submit(transactions), timeout_ns)

    async def read(self, address):
        reply = (await self.transact([("read", address, 1)]))[0]
        if reply["status"]:
            raise RegisterFailure(f"register read 0x{address:04x} returned status {reply['status']}")
        return reply["words"][0]

    async def write(self, address, value):
        reply = (await self.transact([("write", address, [value])]))[0]
        if reply["status"]:
            raise RegisterFailure(f"register write 0x{address:04x} returned status {reply['status']}")

    async def drain(self, timeout_ns=4_000_000):
        """Wait until every DATA packet of ours is acknowledged."""
        deadline = get_sim_time("ns") + timeout_ns
        while self.unacked or self.backlog:
            if get_sim_time("ns") > deadline:
                raise RegisterFailure(f"{len(self.unacked)} packets still unacknowledged after "
                                      f"{timeout_ns / 1000:.0f} us")
            await Timer(1, "us")
