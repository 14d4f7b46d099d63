"""Flit-level link layer: sequence numbers, acknowledgements, replay and credits."""

from collections import deque

from .flit import IDLE, PROTOCOL, CrcError, Flit, pack_flit, unpack_flit
from .messages import MalformedSlot, decode_slots, encode_slots

SEQUENCE_MODULO = 256
REPLAY_WINDOW = 32
DUPLICATE_WINDOW = 32
REPLAY_REQ_MODULO = 16
CREDIT_MODULO = 256
# 8 us of TX flits at 213.3 ns each, rounded up
REPLAY_TIMEOUT_FLITS = 38
RETRAIN_CRC_ERRORS = 8


class LinkSender:
    """One call of send() per TX flit. Replayed flits go first, then queued messages, then idle flits."""

    def __init__(self, window=REPLAY_WINDOW, timeout_flits=REPLAY_TIMEOUT_FLITS):
        if not 1 <= window <= REPLAY_WINDOW:
            raise ValueError(f"replay window 1..{REPLAY_WINDOW}")
        self.window = window
        self.timeout_flits = timeout_flits
        self.next_protocol_seq = 0
        self.acked = SEQUENCE_MODULO - 1
        self.unacked = []
        self.replay_queue = []
        self.backlog = deque()
        self.seen_replay_req = 0
        self.flits_without_progress = 0
        self.replays_started = 0
        self.ack = SEQUENCE_MODULO - 1
        self.replay_req = 0
        self.credits = (0, 0, 0)

    def can_send(self) -> bool:
        return len(self.unacked) < self.window

    def opens(self) -> bool:
        """Whether the next send() can carry new messages: no replay under way or falling due, nothing queued
        ahead, and room in the window."""
        if self.replay_queue or self.backlog:
            return False
        if self.unacked and self.timeout_flits is not None \
                and self.flits_without_progress + 1 >= self.timeout_flits:
            return False
        return self.can_send()

    def _header(self, ack, replay_req, credits):
        return {
            "ack": self.ack if ack is None else ack,
            "replay_req": self.replay_req if replay_req is None else replay_req,
            "credits": tuple(self.credits if credits is None else credits),
        }

    def send(self, msgs=(), ack=None, replay_req=None, credits=None) -> Flit:
        if msgs:
            self.backlog.append(encode_slots(msgs))
        header = self._header(ack, replay_req, credits)

        # Replay timer
        if self.unacked:
            self.flits_without_progress += 1
            if self.timeout_flits is not None and self.flits_without_progress >= self.timeout_flits:
                self.timeout()
        else:
            self.flits_without_progress = 0

        # Replayed flits keep their seq and slots but carry the current header fields.
        if self.replay_queue:
            stored = self.replay_queue.pop(0)
            return Flit(PROTOCOL, seq=stored.seq, slots=stored.slots, **header)

        if self.backlog and self.can_send():
            flit = Flit(PROTOCOL, seq=self.next_protocol_seq, slots=self.backlog.popleft(), **header)
            self.unacked.append(Flit(PROTOCOL, seq=flit.seq, slots=flit.slots))
            self.next_protocol_seq = (self.next_protocol_seq + 1) % SEQUENCE_MODULO
            return flit

        return Flit(IDLE, seq=self.next_protocol_seq, **header)

    def on_header(self, ack, replay_req):
        released = (ack - self.acked) % SEQUENCE_MODULO
        if 0 < released <= len(self.unacked):
            released_seqs = {flit.seq for flit in self.unacked[:released]}
            del self.unacked[:released]
            self.replay_queue = [flit for flit in self.replay_queue if flit.seq not in released_seqs]
            self.acked = ack
            self.flits_without_progress = 0
        if replay_req != self.seen_replay_req:
            self.seen_replay_req = replay_req
            self.start_replay()

    def start_replay(self):
        self.replay_queue = list(self.unacked)
        self.flits_without_progress = 0
        if self.replay_queue:
            self.replays_started += 1

    def timeout(self):
        if self.unacked:
            self.start_replay()


class LinkReceiver:
    """receive() returns the messages of an accepted flit, [] for an idle flit, None for a dropped one."""

    def __init__(self, direction="h2d"):
        self.direction = direction
        self.expected = 0
        self.replay_req = 0
        self.waiting_for_replay = False
        self.header = None
        self.crc_errors = 0
        self.consecutive_crc_errors = 0
        self.replays_requested = 0
        self.duplicates = 0
        self.malformed = 0
        self.retrain = False

    @property
    def ack(self) -> int:
        return (self.expected - 1) % SEQUENCE_MODULO

    def _request_replay(self):
        if not self.waiting_for_replay:
            self.waiting_for_replay = True
            self.replay_req = (self.replay_req + 1) % REPLAY_REQ_MODULO
            self.replays_requested += 1

    def receive(self, raw: bytes):
        try:
            flit = unpack_flit(raw)
        except CrcError:
            self.header = None
            self.crc_errors += 1
            self.consecutive_crc_errors += 1
            if self.consecutive_crc_errors >= RETRAIN_CRC_ERRORS:
                self.retrain = True
            self._request_replay()
            return None
        self.consecutive_crc_errors = 0
        self.header = flit

        if flit.type == IDLE:
            return []
        if flit.type != PROTOCOL:
            return None

        behind = (self.expected - flit.seq) % SEQUENCE_MODULO
        if behind == 0:
            self.expected = (self.expected + 1) % SEQUENCE_MODULO
            self.waiting_for_replay = False
            try:
                return decode_slots(flit.slots, self.direction)
            except MalformedSlot as error:
                self.malformed += 1
                return error.messages
        if 1 <= behind <= DUPLICATE_WINDOW:
            self.duplicates += 1
            return None
        self._request_replay()
        return None


class CreditCounter:
    def __init__(self, granted=0):
        self.granted = granted % CREDIT_MODULO
        self.sent = 0

    def available(self) -> int:
        return (self.granted - self.sent) % CREDIT_MODULO

    def consume(self):
        if not self.available():
            raise ValueError("no credit left")
        self.sent = (self.sent + 1) % CREDIT_MODULO

    def update(self, cumulative: int):
        if not 0 <= cumulative < CREDIT_MODULO:
            raise ValueError("a cumulative credit count is 8 bits")
        self.granted = cumulative


class LinkPort:
    """Sender, receiver and credits of one end. ``direction`` names the messages this end receives."""

    def __init__(self, direction, initial_grants, window=REPLAY_WINDOW):
        self.receiver = LinkReceiver(direction)
        self.sender = LinkSender(window)
        self.grants = [grant % CREDIT_MODULO for grant in initial_grants]
        self.credits = [CreditCounter() for _ in range(3)]

    def grant(self, class_index, count=1):
        self.grants[class_index] = (self.grants[class_index] + count) % CREDIT_MODULO

    def receive(self, raw: bytes):
        msgs = self.receiver.receive(raw)
        header = self.receiver.header
        if header is not None and header.type in (IDLE, PROTOCOL):
            self.sender.on_header(header.ack, header.replay_req)
            for counter, cumulative in zip(self.credits, header.credits):
                counter.update(cumulative)
        return msgs

    def transmit(self, msgs=()) -> bytes:
        flit = self.sender.send(msgs, ack=self.receiver.ack, replay_req=self.receiver.replay_req,
                                credits=tuple(self.grants))
        return pack_flit(flit)
