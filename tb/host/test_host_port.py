"""Unit tests of the host port: ARP, frame filtering, the transmitter from power-up, the transport against the
reference model, register access through the host library, core timeouts, retransmission, the window, and the
trace stream."""

import os
import random
import sys
from pathlib import Path

import cocotb
from cocotb.task import bridge
from cocotb.triggers import FallingEdge, RisingEdge, Timer

from bench import HOST_IP, HOST_MAC, HOST_PORT, Bench, RtlTransport, read_int, with_fcs

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from cxhost import Connection, RegisterError  # noqa: E402
from cxmodel.registers import STATUS_BAD_ADDRESS, STATUS_DONE, STATUS_TIMEOUT  # noqa: E402
from cxmodel.trace import unpack_entry  # noqa: E402
from cxmodel.udp import (ACK, CHANNEL_REGISTER, CHANNEL_TRACE, DATA, DEVICE_IP, DEVICE_MAC,  # noqa: E402
                         DEVICE_PORT, MAX_PAYLOAD, RST, SYN, TRACE_ENTRIES_PER_PAYLOAD, DeviceTransport,
                         RegisterEndpoint, build_arp, build_frame, decode_register_reply, encode_register_request,
                         ipv4_checksum, pack_transport, unpack_trace_payload)

SEED = int(os.environ.get("HOST_SEED", "1"))
RETRANSMIT_NS = 1_000_000
CORE_TIMEOUT_NS = 10_000
RESUME_LAG = 7424
TRACE_DEPTH = 8192
SEQUENCE_MODULO = 1 << 16
REQUEST_SECONDS = 0.02

# Core register space of the testbench's responder
CORE_MEMORY = range(0x1000, 0x2000, 4)
LATE_RANGE = range(0x2000, 0x3000, 4)


class DeviceSpace:
    """The register space as the register channel must show it, for cxmodel's RegisterEndpoint: the host
    port's own registers, the responder's memory, and its late range that times out."""

    def __init__(self):
        self.core = {address: 0x5A000000 | (address - 0x1000) >> 2 for address in CORE_MEMORY}
        self.timeouts = 0
        self.loss_count = 0
        self.pulses = [0, 0, 0]
        self.core_writes = 0

    def __contains__(self, address):
        return address in (0x0, 0x4, 0x8, 0xC, 0x10, 0x14) or address in self.core or address in LATE_RANGE

    def __getitem__(self, address):
        if address in LATE_RANGE:
            self.timeouts += 1
            raise TimeoutError(address)
        if address in self.core:
            return self.core[address]
        values = {0x0: 0x43584C33, 0x4: 0x00010000, 0x8: 0, 0xC: 0, 0x10: self.loss_count, 0x14: self.timeouts}
        return values[address]

    def __setitem__(self, address, value):
        if address in LATE_RANGE:
            self.timeouts += 1
            raise TimeoutError(address)
        if address in self.core:
            self.core[address] = value
            self.core_writes += 1
        elif address == 0x8:
            for bit in range(3):
                self.pulses[bit] += value >> bit & 1
        elif address == 0x10:
            self.loss_count = 0
        elif address == 0x14:
            self.timeouts = 0


def random_transactions(rng, late=True):
    """One to four transactions whose request and reply both fit in a payload."""
    while True:
        transactions = []
        for _ in range(rng.randint(1, 4)):
            kind = rng.random()
            if kind < 0.45:
                address = 0x1000 + 4 * rng.randrange(1024)
            elif kind < 0.65:
                address = rng.choice([0x0, 0x4, 0x8, 0xC, 0x14, 0x18, 0x2, 0xFFC, 0x1FFC, 0x1FF8])
            elif kind < 0.75:
                address = rng.choice([0x3000, 0x1002, 0x10000, 0xFFFFFFF8, 0x0FFFF000])
            elif kind < 0.78 and late:
                address = 0x2000 + 4 * rng.randrange(16)
            else:
                address = 0x1000 + 4 * rng.randrange(1000)
            count = rng.choice([1, 1, 1, 2, 3, 4, 8, 16, rng.randint(1, 64)])
            if address == 0x8:
                count = 1
            if rng.random() < 0.5:
                transactions.append(("read", address, count))
            else:
                words = [rng.getrandbits(32) for _ in range(count)]
                if address == 0x8:
                    words = [rng.getrandbits(3)]
                transactions.append(("write", address, words))
        try:
            encode_register_request(transactions)
            return transactions
        except ValueError:
            continue


def compare_replies(bench, label, got, expected):
    if got != expected:
        bench.problem(f"{label}: reply {got} expected {expected}")


def read_words(connection, address, count=1):
    """A register read with a time limit of its own, where the host library's would be a second."""
    reply = connection.transact([("read", address, count)], REQUEST_SECONDS)[0]
    if reply["status"]:
        raise RegisterError(reply)
    return reply["words"]


def write_words(connection, address, words):
    reply = connection.transact([("write", address, [words] if isinstance(words, int) else list(words))],
                                REQUEST_SECONDS)[0]
    if reply["status"]:
        raise RegisterError(reply)


def read_memory(connection):
    """The responder's whole memory, 1,024 words in eight requests."""
    words = []
    for first in range(0x1000, 0x2000, 0x200):
        words += read_words(connection, first, 128)
    return words


def raw_transact(connection, payload, timeout=0.02):
    """A register request sent as it is, past the host library's encoder."""
    while len(connection.unacked) >= connection.window:
        connection.poll(connection.retransmit / 4)
    handle = connection.next_handle
    connection.next_handle += 1
    connection.awaiting.append(handle)
    connection._send_data(CHANNEL_REGISTER, payload)
    return connection.wait(handle, timeout)


async def open_connection(bench, transport, first_seq):
    connection = Connection(transport, clock=transport.clock, first_seq=first_seq)
    await bridge(connection.open)(0.01)
    return connection


def syn_frame(seq=0x1234, payload=None, patch=None, pad=True, checksum=True):
    """A frame carrying a transport packet, with header bytes patched and the IPv4 checksum made good again."""
    payload = pack_transport(SYN, CHANNEL_REGISTER, seq, 0) if payload is None else payload
    frame = bytearray(build_frame(HOST_MAC, DEVICE_MAC, HOST_IP, DEVICE_IP, HOST_PORT, DEVICE_PORT, payload,
                                  pad=pad))
    for offset, value in (patch or {}).items():
        frame[offset] = value
    if checksum:
        frame[24:26] = bytes(2)
        frame[24:26] = ipv4_checksum(bytes(frame[14:34])).to_bytes(2, "big")
    return bytes(frame)


async def expect_syn_ack(bench, seq, label):
    packet = await bench.wait_for(bench.packets, 20_000)
    if packet is None:
        bench.problem(f"{label}: no SYN-ACK")
        return None
    if packet["flags"] != SYN | ACK or packet["ack"] != seq or packet["length"] != 0:
        bench.problem(f"{label}: answer {packet} is not a SYN-ACK for {seq}")
    return packet


# ------------------------------------------------------------------------------------------------------------------


@cocotb.test(timeout_time=150, timeout_unit="ms")
async def test_arp(dut):
    """ARP requests for the device's address are answered; other ARP frames, and an ARP request under another
    EtherType, are dropped and counted."""
    bench = Bench(dut)
    await bench.start()

    for broadcast in (True, False):
        await bench.arp_request(broadcast=broadcast)
        entry = await bench.wait_for(bench.arp, 5000)
        if entry is None:
            bench.problem(f"no ARP reply to a {'broadcast' if broadcast else 'unicast'} request")
            continue
        _, frame, arp = entry
        if (frame[0:6], arp["opcode"], arp["sender_mac"], arp["sender_ip"], arp["target_mac"], arp["target_ip"]) \
                != (HOST_MAC, 2, DEVICE_MAC, DEVICE_IP, HOST_MAC, HOST_IP) or len(frame) != 60 \
                or any(frame[42:]):
            bench.problem(f"ARP reply {arp} in {frame.hex()}")

    request = build_arp(1, HOST_MAC, HOST_IP, bytes(6), DEVICE_IP)
    others = [
        ("another address", build_arp(1, HOST_MAC, HOST_IP, bytes(6), "192.168.10.3")),
        ("a reply", build_arp(2, HOST_MAC, HOST_IP, DEVICE_MAC, DEVICE_IP)),
        ("another hardware type", request[:15] + b"\x06" + request[16:]),
        ("another MAC", build_arp(1, HOST_MAC, HOST_IP, bytes(6), DEVICE_IP, dst_mac=bytes.fromhex("020000435899"))),
    ]
    # A whole request for the device's address, under EtherTypes that are not ARP
    others += [(f"EtherType {ether_type:#06x}", request[:12] + ether_type.to_bytes(2, "big") + request[14:])
               for ether_type in (0x0800, 0x88B5)]
    for label, frame in others:
        before = bench.counters()
        await bench.send(frame + bytes(60 - len(frame)))
        await bench.idle()
        if not await bench.quiet(bench.arp, 5000):
            bench.problem(f"ARP frame with {label} was answered")
        after = bench.counters()
        if after["dropped"] != before["dropped"] + 1:
            bench.problem(f"ARP frame with {label}: dropped count {before['dropped']} -> {after['dropped']}")
    bench.finish()


class TransmitMonitor:
    """Every frame start of the transmitter, with the frame_bytes value it found, the cycles transmit_busy then
    stayed high, and the bytes sent with TX_CTL high until the next start."""

    def __init__(self, bench):
        self.bench = bench
        self.dut = bench.dut
        self.mac = bench.dut.dut.transmit
        self.starts = []
        cocotb.start_soon(self._watch())

    async def _watch(self):
        dut, mac = self.dut, self.mac
        latest = None
        counting = False
        while True:
            await FallingEdge(dut.eth_clk)
            busy = read_int(mac.transmit_busy)
            sending = read_int(dut.rgmii_tx_control) & 1
            if latest is None:
                if busy or sending:
                    self.bench.problem("transmitter active with no frame started")
            else:
                if counting and busy:
                    latest["busy_cycles"] += 1
                    if latest["frame_bytes"] is None:
                        latest["frame_bytes"] = read_int(mac.frame_bytes)
                else:
                    counting = False
                if sending:
                    latest["wire"].append(read_int(dut.rgmii_tx_data))
            if read_int(mac.transmit_start):
                latest = {"stale": read_int(mac.frame_bytes), "stale_last": read_int(mac.frame_last_position),
                          "frame_bytes": None, "busy_cycles": 0, "wire": bytearray()}
                counting = True
                self.starts.append(latest)


@cocotb.test(timeout_time=150, timeout_unit="ms")
async def test_first_frame_after_power_up(dut):
    """Whatever frame_bytes holds before a start, as after power-on, the frame leaves with its whole preamble, SFD,
    contents and FCS, and transmit_busy stays high through the inter-frame gap."""
    bench = Bench(dut)
    monitor = TransmitMonitor(bench)
    await bench.start()
    rng = random.Random(SEED * 1000 + 13)
    mac = dut.dut.transmit
    if monitor.starts:
        bench.problem("the device sent a frame before it was asked to")

    # These three values end the preamble, the frame or the whole transmission at the first byte
    values = [4089, 4085, 4073] + [rng.randrange(4096) for _ in range(3)]

    async def power_up_value(label, value):
        if read_int(mac.transmit_busy) or read_int(mac.transmit_start):
            bench.problem(f"{label}: transmitter busy before the deposit")
        mac.frame_bytes.value = value
        await FallingEdge(dut.eth_clk)
        await FallingEdge(dut.eth_clk)
        if (read_int(mac.frame_bytes), read_int(mac.frame_last_position)) != (value, (value + 7) % 4096):
            bench.problem(f"{label}: deposit of {value} into frame_bytes did not take")

    async def exchange(label, value, send, queue):
        await power_up_value(label, value)
        first = len(monitor.starts)
        await send()
        entry = await bench.wait_for(queue, 50_000)
        await Timer(1, "us")
        if entry is None:
            bench.problem(f"{label}: no answer")
        return entry, monitor.starts[first:]

    def check_starts(label, value, records, frame_length, frame=None):
        if len(records) != 1:
            bench.problem(f"{label}: {len(records)} frame starts, expected one")
            return
        record = records[0]
        if (record["stale"], record["stale_last"]) != (value, (value + 7) % 4096):
            bench.problem(f"{label}: the start found frame_bytes {record['stale']}")
        wire_length = 8 + frame_length + 4
        if record["frame_bytes"] != frame_length:
            bench.problem(f"{label}: frame_bytes {record['frame_bytes']}, expected {frame_length}")
        if len(record["wire"]) != wire_length:
            bench.problem(f"{label}: {len(record['wire'])} bytes with TX_CTL high, expected {wire_length}")
        if record["busy_cycles"] != wire_length + 12:
            bench.problem(f"{label}: transmit_busy high for {record['busy_cycles']} cycles, expected "
                          f"{wire_length + 12}")
        if frame is not None:
            expected = bytes([0x55] * 7 + [0xD5]) + with_fcs(frame)
            got = bytes(record["wire"])
            if got != expected:
                bench.problem(f"{label}: wire bytes {got[:16].hex()}... expected {expected[:16].hex()}...")

    def device_frame(payload):
        return build_frame(DEVICE_MAC, HOST_MAC, DEVICE_IP, HOST_IP, DEVICE_PORT, HOST_PORT, payload, pad=True)

    arp_reply = build_arp(2, DEVICE_MAC, DEVICE_IP, HOST_MAC, HOST_IP)
    arp_reply += bytes(60 - len(arp_reply))

    for index, value in enumerate(values):
        label = f"frame_bytes {value} before the start"

        # ARP reply
        entry, records = await exchange(f"{label}, ARP reply", value, bench.arp_request, bench.arp)
        if entry is not None and entry[1] != arp_reply:
            bench.problem(f"{label}: ARP reply {entry[1].hex()}")
        check_starts(f"{label}, ARP reply", value, records, 60, arp_reply)

        # SYN-ACK, whose sequence number comes from the device
        host_seq = rng.randrange(SEQUENCE_MODULO)
        syn = pack_transport(SYN, CHANNEL_REGISTER, host_seq, 0)
        packet, records = await exchange(f"{label}, SYN-ACK", value, lambda: bench.send_transport(syn),
                                         bench.packets)
        if packet is None:
            check_starts(f"{label}, SYN-ACK", value, records, 60)
            continue
        device_seq = packet["seq"]
        model = DeviceTransport(RegisterEndpoint(DeviceSpace()), lambda: 0.0, first_seq=device_seq)
        answer = model.receive(syn)[0]
        if packet["raw"] != answer:
            bench.problem(f"{label}: SYN-ACK {packet['raw'].hex()} expected {answer.hex()}")
        check_starts(f"{label}, SYN-ACK", value, records, 60, device_frame(answer))

        # Register reply, long enough to come from a retransmission slot
        count = rng.randint(1, 64)
        request = pack_transport(DATA | ACK, CHANNEL_REGISTER, (host_seq + 1) % SEQUENCE_MODULO, device_seq,
                                 encode_register_request([("read", 0x1000 + 4 * index, count)]))
        answer = model.receive(request)[0]
        packet, records = await exchange(f"{label}, register reply", value, lambda: bench.send_transport(request),
                                         bench.packets)
        if packet is not None and packet["raw"] != answer:
            bench.problem(f"{label}: register reply {packet['raw'].hex()} expected {answer.hex()}")
        check_starts(f"{label}, register reply", value, records, max(60, 42 + len(answer)),
                     device_frame(answer))
        await bench.send_transport(pack_transport(ACK, CHANNEL_REGISTER, 0, (device_seq + 1) % SEQUENCE_MODULO))
        await bench.idle()
        await Timer(2, "us")
    bench.finish()


@cocotb.test(timeout_time=150, timeout_unit="ms")
async def test_receive_filters(dut):
    """Every malformed or foreign frame is dropped and counted in its place; good frames still get through."""
    bench = Bench(dut)
    await bench.start()

    good = syn_frame()
    bad_payload = bytearray(pack_transport(SYN, CHANNEL_REGISTER, 0x1234, 0))
    options = bytearray(good[:34]) + bytes(4) + bytearray(good[34:])
    options[14] = 0x46
    options[16:18] = (int.from_bytes(good[16:18], "big") + 4).to_bytes(2, "big")
    options[24:26] = bytes(2)
    options[24:26] = ipv4_checksum(bytes(options[14:38])).to_bytes(2, "big")

    dropped = [
        ("another MAC", syn_frame(patch={5: 0x4D})),
        ("broadcast MAC", syn_frame(patch={i: 0xFF for i in range(6)})),
        ("another ethertype", syn_frame(patch={12: 0x86, 13: 0xDD})),
        ("bad IPv4 checksum", syn_frame(patch={24: good[24] ^ 0x01}, checksum=False)),
        ("IPv4 options", bytes(options)),
        ("more fragments", syn_frame(patch={20: 0x60})),
        ("fragment offset", syn_frame(patch={21: 0x08})),
        ("TCP", syn_frame(patch={23: 6})),
        ("another IPv4 address", syn_frame(patch={33: 3})),
        ("another UDP port", syn_frame(patch={37: 0x09})),
        ("UDP length", syn_frame(patch={39: good[39] + 2})),
        ("IPv4 length beyond the frame", syn_frame(patch={16: 0x01, 17: 0x00})),
        ("transport version", syn_frame(payload=bytes([2]) + bytes(bad_payload[1:]))),
        ("undefined flag", syn_frame(payload=bytes([1, 0x11]) + bytes(bad_payload[2:]))),
        ("channel 2", syn_frame(payload=bytes([1, 1, 2]) + bytes(bad_payload[3:]))),
        ("transport length", syn_frame(payload=bytes(bad_payload[:9]) + bytes([4]) + bytes(bad_payload[10:]))),
    ]
    for label, frame in dropped:
        before = bench.counters()
        await bench.send(frame)
        await bench.idle()
        if not await bench.quiet(bench.packets, 5000):
            bench.problem(f"frame with {label} was answered")
        after = bench.counters()
        if (after["dropped"], after["rejected"]) != (before["dropped"] + 1, before["rejected"]):
            bench.problem(f"frame with {label}: counts {before} -> {after}")

    long_frame = syn_frame(payload=pack_transport(SYN, CHANNEL_REGISTER, 0x1234, 0, bytes(1024)))
    long_frame = long_frame + bytes(1530 - len(long_frame))
    rejected = [
        ("a bad FCS", {"wire": good + bytes(4)}),
        ("RX_ER", {"wire": None, "error_index": 20}),
        ("a runt", {"wire": None, "frame": good[:54]}),
        ("1,534 bytes", {"wire": None, "frame": long_frame}),
    ]
    for label, settings in rejected:
        before = bench.counters()
        if settings["wire"] is not None:
            await bench.send_raw(settings["wire"])
        else:
            await bench.send(settings.get("frame", good), error_index=settings.get("error_index"))
        await bench.idle()
        if not await bench.quiet(bench.packets, 5000):
            bench.problem(f"frame with {label} was answered")
        after = bench.counters()
        if (after["dropped"], after["rejected"]) != (before["dropped"], before["rejected"] + 1):
            bench.problem(f"frame with {label}: counts {before} -> {after}")

    # Good frames with an odd size, a one-byte preamble and extra padding are taken
    for label, frame, preamble in (("odd size", syn_frame(seq=0x2000) + bytes(1), 7),
                                   ("short preamble", syn_frame(seq=0x2001), 1),
                                   ("long padding", syn_frame(seq=0x2002) + bytes(300), 7)):
        await bench.send(frame, preamble=preamble)
        await expect_syn_ack(bench, int.from_bytes(frame[46:48], "big"), label)
    bench.finish()


@cocotb.test(timeout_time=150, timeout_unit="ms")
async def test_transport_against_model(dut):
    """Packet by packet, the device answers exactly as the reference model's device transport does."""
    bench = Bench(dut)
    await bench.start()
    space = DeviceSpace()
    endpoint = RegisterEndpoint(space)
    host_seq = 0xFFFE
    model = DeviceTransport(endpoint, lambda: 0.0)

    async def exchange(label, packet, wait_ns=100_000):
        expected = model.receive(packet)
        await bench.send_transport(packet)
        answers = []
        for _ in expected:
            answer = await bench.wait_for(bench.packets, wait_ns)
            if answer is None:
                break
            answers.append(answer)
        if not await bench.quiet(bench.packets, 5000):
            bench.problem(f"{label}: more answers than the model gives")
        got = [answer["raw"] for answer in answers]
        if got != expected:
            bench.problem(f"{label}: answers {[g.hex() for g in got]} expected {[e.hex() for e in expected]}")
        for answer in answers:
            if (answer["dst_mac"], answer["dst_ip"], answer["dst_port"]) != (HOST_MAC, HOST_IP, HOST_PORT):
                bench.problem(f"{label}: answer addressed to {answer['dst_mac'].hex()} {answer['dst_ip']}")
        return answers

    def request(transactions):
        return encode_register_request(transactions)

    await exchange("DATA before SYN", pack_transport(DATA | ACK, CHANNEL_REGISTER, 5, 0, request([("read", 0, 1)])))

    # The model must use the device's first sequence number, which is known once the SYN is answered
    syn = pack_transport(SYN, CHANNEL_REGISTER, host_seq, 0)
    await bench.send_transport(syn)
    answer = await expect_syn_ack(bench, host_seq, "first SYN")
    device_seq = answer["seq"] if answer else 0
    model = DeviceTransport(endpoint, lambda: 0.0, first_seq=device_seq)
    if model.receive(syn) != [answer["raw"] if answer else b""]:
        bench.problem("SYN-ACK differs from the model's")

    def host_ack():
        return (device_seq + acked) % SEQUENCE_MODULO

    acked = 0
    seq = (host_seq + 1) % SEQUENCE_MODULO
    await exchange("read ID", pack_transport(DATA | ACK, CHANNEL_REGISTER, seq, host_ack(),
                                             request([("read", 0, 2), ("read", 0x1000, 3)])))
    before = read_int(dut.core_writes)
    write = request([("write", 0x1010, [0x11111111, 0x22222222]), ("read", 0x1010, 2)])
    seq = (seq + 1) % SEQUENCE_MODULO
    await exchange("write and read back", pack_transport(DATA | ACK, CHANNEL_REGISTER, seq, host_ack(), write))
    await exchange("duplicate of the write", pack_transport(DATA | ACK, CHANNEL_REGISTER, seq, host_ack(), write))
    if read_int(dut.core_writes) != before + 2:
        bench.problem(f"core writes {read_int(dut.core_writes) - before}, the duplicate must not be carried out")
    acked = 2
    await exchange("acknowledgement only", pack_transport(ACK, CHANNEL_REGISTER, 0, host_ack()))
    await exchange("out of order", pack_transport(DATA | ACK, CHANNEL_REGISTER, (seq + 2) % SEQUENCE_MODULO,
                                                  host_ack(), request([("read", 4, 1)])))
    beyond = pack_transport(DATA | ACK, CHANNEL_REGISTER, (seq + 1) % SEQUENCE_MODULO,
                            (device_seq + 7) % SEQUENCE_MODULO, request([("read", 4, 1)]))
    await exchange("acknowledgement beyond the window", beyond)
    acked = 3
    seq = (seq + 2) % SEQUENCE_MODULO
    await exchange("data on the trace channel", pack_transport(DATA | ACK, CHANNEL_TRACE, seq, host_ack(), b"xyz"))
    seq = (seq + 1) % SEQUENCE_MODULO
    await exchange("empty request", pack_transport(DATA | ACK, CHANNEL_REGISTER, seq, host_ack(), b""))
    seq = (seq + 1) % SEQUENCE_MODULO
    malformed = request([("read", 0x1000, 1)]) + bytes([3, 0, 0, 0, 0, 0, 0x10, 0]) + request([("read", 0, 1)])
    await exchange("unknown op", pack_transport(DATA | ACK, CHANNEL_REGISTER, seq, host_ack(), malformed))
    seq = (seq + 1) % SEQUENCE_MODULO
    truncated = request([("read", 4, 1)]) + request([("write", 0x1020, [1, 2, 3])])[:-4]
    await exchange("truncated write", pack_transport(DATA | ACK, CHANNEL_REGISTER, seq, host_ack(), truncated))
    seq = (seq + 1) % SEQUENCE_MODULO
    status = request([("read", 4, 1)]) + bytes([1, 0, 1, 0, 0, 0, 0, 0]) + request([("read", 0, 1)])
    await exchange("status in a request", pack_transport(DATA | ACK, CHANNEL_REGISTER, seq, host_ack(), status))
    seq = (seq + 1) % SEQUENCE_MODULO
    exact = request([("read", 0x1000, 127)]) + request([("read", 0x1200, 125)])
    await exchange("reply of exactly 1,024 bytes", pack_transport(DATA | ACK, CHANNEL_REGISTER, seq, host_ack(),
                                                                  exact), wait_ns=200_000)
    acked = 5
    seq = (seq + 1) % SEQUENCE_MODULO
    oversize = request([("read", 0x1000, 127)]) + request([("read", 0x1200, 126)]) + request([("read", 0, 1)])
    await exchange("reply of 1,028 bytes", pack_transport(DATA | ACK, CHANNEL_REGISTER, seq, host_ack(),
                                                          oversize), wait_ns=200_000)
    seq = (seq + 1) % SEQUENCE_MODULO
    failing = request([("read", 0x0FFC, 3), ("write", 0x3000, [5, 6]), ("read", 0x1FF8, 4), ("read", 0, 1)])
    await exchange("failures stop their own transaction", pack_transport(DATA | ACK, CHANNEL_REGISTER, seq,
                                                                         host_ack(), failing), wait_ns=200_000)
    acked = 9
    await exchange("RST", pack_transport(RST, CHANNEL_REGISTER, 0, 0))
    await exchange("DATA after RST", pack_transport(DATA | ACK, CHANNEL_REGISTER, (seq + 1) % SEQUENCE_MODULO, 0,
                                                    request([("read", 0, 1)])))
    bench.finish()


@cocotb.test(timeout_time=150, timeout_unit="ms")
async def test_registers_with_host_library(dut):
    """Random register requests through cxhost agree with the reference endpoint, and the host port's own
    registers, CONTROL pulses and clock status behave as the interface document says."""
    bench = Bench(dut)
    await bench.start()
    rng = random.Random(SEED * 1000 + 4)
    transport = RtlTransport(bench)
    connection = await open_connection(bench, transport, rng.randrange(SEQUENCE_MODULO))
    space = DeviceSpace()
    endpoint = RegisterEndpoint(space)

    def random_run(count):
        for index in range(count):
            batch = [random_transactions(rng) for _ in range(rng.randint(1, 4))]
            handles = []
            for transactions in batch:
                expected = decode_register_reply(endpoint.handle(encode_register_request(transactions)))
                handles.append((connection.submit(transactions, timeout=0.02), expected, transactions))
            for handle, expected, transactions in handles:
                compare_replies(bench, f"request {index} {transactions}", connection.wait(handle, 0.05), expected)

    await bridge(random_run)(40)
    pulses = [read_int(dut.core_reset_pulses), read_int(dut.link_retrain_pulses), read_int(dut.sdram_reset_pulses)]
    if pulses != space.pulses:
        bench.problem(f"CONTROL pulses {pulses}, expected {space.pulses}")

    # Clock status follows its inputs, and the clock-loss bit and counters clear as documented
    for bits in (0b0001, 0b0010, 0b0100, 0b1000, 0b1111, 0b0000):
        dut.link_pll_locked.value = bits & 1
        dut.core_on_local_clock.value = bits >> 1 & 1
        dut.link_active.value = bits >> 2 & 1
        dut.core_in_reset.value = bits >> 3 & 1
        await Timer(200, "ns")
        value = (await bridge(read_words)(connection, 0xC))[0]
        if value != bits:
            bench.problem(f"CLOCK_STATUS {value:#x} with inputs {bits:#06b}")
    dut.clock_loss_requests.value = 3
    await Timer(1, "us")
    status, count = await bridge(read_words)(connection, 0xC, 2)
    if (status, count) != (0x100, 3):
        bench.problem(f"after three clock losses CLOCK_STATUS {status:#x} and CLOCK_LOSS_COUNT {count}")
    await bridge(write_words)(connection, 0xC, 0xFFFFFEFF)
    if (await bridge(read_words)(connection, 0xC))[0] != 0x100:
        bench.problem("CLOCK_STATUS bit 8 cleared by a write without bit 8")
    await bridge(write_words)(connection, 0xC, 0x100)
    await bridge(write_words)(connection, 0x10, 0x12345678)
    status, count = await bridge(read_words)(connection, 0xC, 2)
    if (status, count) != (0, 0):
        bench.problem(f"after clearing CLOCK_STATUS {status:#x} and CLOCK_LOSS_COUNT {count}")
    for address in (0x0, 0x4):
        await bridge(write_words)(connection, address, 0)
    if await bridge(read_words)(connection, 0x0, 2) != [0x43584C33, 0x00010000]:
        bench.problem("ID or VERSION changed by a write")
    for value, expected in ((0x1, [1, 0, 0]), (0x6, [0, 1, 1]), (0x8, [0, 0, 0])):
        before = [read_int(dut.core_reset_pulses), read_int(dut.link_retrain_pulses),
                  read_int(dut.sdram_reset_pulses)]
        await bridge(write_words)(connection, 0x8, value)
        await Timer(100, "ns")
        after = [read_int(dut.core_reset_pulses), read_int(dut.link_retrain_pulses),
                 read_int(dut.sdram_reset_pulses)]
        if [a - b for a, b in zip(after, before)] != expected:
            bench.problem(f"CONTROL write {value:#x} gave pulses {before} -> {after}")
    try:
        await bridge(read_words)(connection, 0x18)
        bench.problem("0x0018 answered without the bad-address status")
    except RegisterError as error:
        if error.status != STATUS_BAD_ADDRESS:
            bench.problem(f"0x0018 returned status {error.status}")
    transport.detach()
    bench.finish()


@cocotb.test(timeout_time=150, timeout_unit="ms")
async def test_core_timeout(dut):
    """A core access with no answer in 10 us returns the timeout status and is counted, a late answer is never
    taken for a later access, and a stalled core makes every access time out until it answers again."""
    bench = Bench(dut)
    await bench.start()
    transport = RtlTransport(bench)
    connection = await open_connection(bench, transport, 100)

    # The reply is timed on the wire, from the end of the request frame to the start of the reply
    replies = []
    bench.listeners.append(lambda packet: replies.append(packet["time_ns"]) if packet["data"] else None)
    sent_before = len(transport.sent)
    reply = await bridge(connection.transact)([("read", 0x2004, 2), ("read", 0x1004, 1)], 0.01)
    expected = [{"op": "read", "status": STATUS_TIMEOUT, "address": 0x2004, "count": 2, "words": [0, 0]},
                {"op": "read", "status": STATUS_DONE, "address": 0x1004, "count": 1, "words": [0x5A000001]}]
    compare_replies(bench, "late read", reply, expected)
    requests = [(time, packet) for time, packet in transport.sent[sent_before:] if packet["data"]]
    if len(requests) != 1:
        bench.problem(f"the host sent the request {len(requests)} times")
    elif replies:
        elapsed = replies[0] - requests[0][0]
        if not CORE_TIMEOUT_NS <= elapsed <= CORE_TIMEOUT_NS + 10_000:
            bench.problem(f"timeout reply {elapsed:.0f} ns after the request")
    if (await bridge(read_words)(connection, 0x14))[0] != 1:
        bench.problem("REGISTER_TIMEOUTS is not 1 after one timeout")

    # A late answer arrives while later accesses run; none of them may see it
    reply = await bridge(connection.transact)([("write", 0x2008, [7]), ("read", 0x1008, 4)], 0.01)
    compare_replies(bench, "late write", reply, [
        {"op": "write", "status": STATUS_TIMEOUT, "address": 0x2008, "count": 1, "words": []},
        {"op": "read", "status": STATUS_DONE, "address": 0x1008, "count": 4,
         "words": [0x5A000002, 0x5A000003, 0x5A000004, 0x5A000005]}])

    # A stalled core: every access times out until it answers, then the first answer goes nowhere
    dut.core_mute.value = 1
    requests_before = read_int(dut.core_requests)
    reply = await bridge(connection.transact)([("read", 0x1000, 1), ("write", 0x100C, [9]), ("read", 0x0, 1)], 0.01)
    compare_replies(bench, "stalled core", reply, [
        {"op": "read", "status": STATUS_TIMEOUT, "address": 0x1000, "count": 1, "words": [0]},
        {"op": "write", "status": STATUS_TIMEOUT, "address": 0x100C, "count": 1, "words": []},
        {"op": "read", "status": STATUS_DONE, "address": 0x0, "count": 1, "words": [0x43584C33]}])
    if read_int(dut.core_requests) != requests_before + 1:
        bench.problem("a second request reached the stalled core")
    dut.core_mute.value = 0
    await Timer(2, "us")
    words = await bridge(read_words)(connection, 0x100C, 1)
    if words != [0x5A000003]:
        bench.problem(f"read after the stall returned {words}, the write that timed out must not be carried out")
    if (await bridge(read_words)(connection, 0x14))[0] != 4:
        bench.problem("REGISTER_TIMEOUTS is not 4")
    await bridge(write_words)(connection, 0x14, 0)
    if (await bridge(read_words)(connection, 0x14))[0] != 0:
        bench.problem("REGISTER_TIMEOUTS not cleared by a write")
    transport.detach()
    bench.finish()


@cocotb.test(timeout_time=150, timeout_unit="ms")
async def test_retransmission_and_window(dut):
    """Unacknowledged packets are sent again, oldest first, 1 ms after the oldest was sent or last acknowledged
    progress; the device never has more than eight DATA packets unacknowledged."""
    bench = Bench(dut)
    await bench.start()
    host_seq = 0x7FF0
    await bench.send_transport(pack_transport(SYN, CHANNEL_REGISTER, host_seq, 0))
    answer = await expect_syn_ack(bench, host_seq, "SYN")
    device_seq = answer["seq"] if answer else 0
    seq = host_seq

    async def send_requests(numbers, base_address):
        nonlocal seq
        for number in numbers:
            seq = (seq + 1) % SEQUENCE_MODULO
            address = base_address + 4 * number
            payload = encode_register_request([("write", address, [number]), ("read", address, 1)])
            await bench.send_transport(pack_transport(DATA | ACK, CHANNEL_REGISTER, seq, device_seq, payload))

    # Three requests, none of the replies acknowledged
    await send_requests(range(3), 0x1100)
    first = []
    for _ in range(3):
        packet = await bench.wait_for(bench.packets, 30_000)
        if packet is None:
            bench.problem("missing reply")
            break
        first.append(packet)
    if [p["seq"] for p in first] != [(device_seq + k) % SEQUENCE_MODULO for k in (1, 2, 3)]:
        bench.problem(f"reply sequence numbers {[p['seq'] for p in first]}")
    resent = []
    for _ in range(3):
        packet = await bench.wait_for(bench.packets, RETRANSMIT_NS + 20_000)
        if packet is None:
            bench.problem("replies not sent again")
            break
        resent.append(packet)
    if first and resent:
        delay = resent[0]["time_ns"] - first[0]["time_ns"]
        if not RETRANSMIT_NS <= delay <= RETRANSMIT_NS + 2_000:
            bench.problem(f"first resend {delay:.0f} ns after the first send")
        # A resend carries the acknowledgement of the moment it is sent
        if [(p["flags"], p["channel"], p["seq"], p["payload"]) for p in resent] != \
                [(p["flags"], p["channel"], p["seq"], p["payload"]) for p in first] or \
                any(p["ack"] != seq for p in resent):
            bench.problem("resent packets differ from the first sends, or are out of order")

    # Acknowledging the second releases two; the third alone follows 1 ms after that acknowledgement
    await bench.send_transport(pack_transport(ACK, CHANNEL_REGISTER, 0, (device_seq + 2) % SEQUENCE_MODULO))
    acked_at = bench.now_ns()
    packet = await bench.wait_for(bench.packets, RETRANSMIT_NS + 20_000)
    if packet is None or packet["seq"] != (device_seq + 3) % SEQUENCE_MODULO:
        bench.problem(f"after a cumulative ACK the resend was {packet}")
    elif not RETRANSMIT_NS <= packet["time_ns"] - acked_at <= RETRANSMIT_NS + 2_000:
        bench.problem(f"resend {packet['time_ns'] - acked_at:.0f} ns after the ACK")
    if not await bench.quiet(bench.packets, 5_000):
        bench.problem("more than the one unacknowledged packet was resent")
    await bench.send_transport(pack_transport(ACK, CHANNEL_REGISTER, 0, (device_seq + 3) % SEQUENCE_MODULO))
    if not await bench.quiet(bench.packets, RETRANSMIT_NS + 50_000):
        bench.problem("a packet was resent after everything was acknowledged")
    counted = bench.counters()["retransmissions"]
    if counted != 2:
        bench.problem(f"retransmission count {counted}, expected 2")

    # Ten requests with no acknowledgement: eight replies, and the other two requests are not taken
    writes_before = read_int(dut.core_writes)
    await send_requests(range(10), 0x1200)
    replies = []
    while True:
        packet = await bench.wait_for(bench.packets, 50_000)
        if packet is None:
            break
        replies.append(packet)
    seqs = [p["seq"] for p in replies if p["flags"] & DATA]
    if seqs != [(device_seq + k) % SEQUENCE_MODULO for k in range(4, 12)]:
        bench.problem(f"with the window full the device sent {seqs}")
    if read_int(dut.core_writes) != writes_before + 8:
        bench.problem(f"{read_int(dut.core_writes) - writes_before} writes carried out with eight slots")

    # The host acknowledges and sends the last two again
    await bench.send_transport(pack_transport(ACK, CHANNEL_REGISTER, 0, (device_seq + 11) % SEQUENCE_MODULO))
    seq = (seq - 2) % SEQUENCE_MODULO
    await send_requests(range(8, 10), 0x1200)
    replies = []
    for _ in range(2):
        packet = await bench.wait_for(bench.packets, 30_000)
        if packet is not None:
            replies.append(packet)
    if [p["seq"] for p in replies] != [(device_seq + k) % SEQUENCE_MODULO for k in (12, 13)] or \
            [decode_register_reply(p["payload"])[1]["words"] for p in replies] != [[8], [9]]:
        bench.problem(f"requests sent again gave {replies}")
    await bench.send_transport(pack_transport(ACK, CHANNEL_REGISTER, 0, (device_seq + 13) % SEQUENCE_MODULO))
    await bench.idle()
    bench.finish()


@cocotb.test(timeout_time=150, timeout_unit="ms")
async def test_lossy_link(dut):
    """With a fifth of the packets lost each way, every register request through cxhost completes once, with the
    reply the reference endpoint gives."""
    bench = Bench(dut)
    await bench.start()
    rng = random.Random(SEED * 1000 + 7)
    transport = RtlTransport(bench, loss=0.2, seed=SEED)
    connection = await open_connection(bench, transport, rng.randrange(SEQUENCE_MODULO))
    space = DeviceSpace()
    endpoint = RegisterEndpoint(space)
    writes_before = read_int(dut.core_writes)

    def run():
        for index in range(20):
            batch = [random_transactions(rng, late=False) for _ in range(rng.randint(1, 6))]
            handles = []
            for transactions in batch:
                expected = decode_register_reply(endpoint.handle(encode_register_request(transactions)))
                handles.append((connection.submit(transactions, timeout=0.05), expected, transactions))
            for handle, expected, transactions in handles:
                compare_replies(bench, f"request {index}", connection.wait(handle, 0.05), expected)
        connection.poll(0.003)
        return connection.retransmissions

    host_retransmissions = await bridge(run)()
    memory = await bridge(read_memory)(connection)
    if memory != [space.core[address] for address in CORE_MEMORY]:
        bench.problem("core memory differs from the model after the lossy run")
    counted = bench.counters()["retransmissions"]
    bench.log.info("lost %d outgoing and %d incoming packets; host resent %d times, device %d times",
                   transport.lost_outgoing, transport.lost_incoming, host_retransmissions, counted)
    if not (host_retransmissions and counted and transport.lost_outgoing and transport.lost_incoming):
        bench.problem("the lossy run did not exercise retransmission on both sides")
    if read_int(dut.core_writes) - writes_before != space.core_writes:
        bench.problem(f"{read_int(dut.core_writes) - writes_before} core writes, the model made {space.core_writes}")
    transport.detach()
    bench.finish()


def check_trace(bench, entries, label, first_generated):
    """Each entry's content must be the event that the generator made for its index."""
    last_time = None
    for index, entry in entries:
        fields = unpack_entry(entry)
        number = first_generated(index)
        if (fields["event"], fields["code"], fields["tag"], fields["line"]) != \
                (1, number & 0x3F, number & 0xFFF, number & 0xFFFF):
            bench.problem(f"{label}: entry {index} is {fields}, expected event number {number}")
            return
        if last_time is not None and fields["time"] <= last_time:
            bench.problem(f"{label}: entry {index} goes back in time")
            return
        last_time = fields["time"]


@cocotb.test(timeout_time=150, timeout_unit="ms")
async def test_trace_stream(dut):
    """Trace entries reach the host library in order with their indices, over a lossy link, alongside register
    traffic; a clear moves the index to the next multiple of 8,192; a capture that outruns the stream, or that
    runs far ahead while the stream is blocked, is skipped over and never sent stale; a new connection starts at
    the oldest entry held."""
    bench = Bench(dut)
    await bench.start()
    transport = RtlTransport(bench, loss=0.1, seed=SEED + 11)
    connection = await open_connection(bench, transport, 0x4000)
    payload_sizes = []
    bench.listeners.append(lambda packet: payload_sizes.append(packet["length"])
                           if packet["channel"] == CHANNEL_TRACE else None)

    def collect(count, limit=0.02):
        deadline = connection.clock() + limit
        while len(connection.trace) < count and connection.clock() < deadline:
            connection.poll(50e-6)
        return connection.take_trace()

    # A burst of 1,000 events with register traffic alongside
    dut.trace_requested.value = 1000

    def burst_with_registers():
        for k in range(5):
            write_words(connection, 0x1100 + 4 * k, [k * 3])
            if read_words(connection, 0x1100 + 4 * k) != [k * 3]:
                bench.problem("register read back wrong during the trace stream")
        return collect(1000)

    entries = await bridge(burst_with_registers)()
    if [index for index, _ in entries] != list(range(1000)):
        bench.problem(f"first burst indices {[index for index, _ in entries][:5]}... ({len(entries)} entries)")
    check_trace(bench, entries, "first burst", lambda index: index)
    if any(size > 4 + 9 * TRACE_ENTRIES_PER_PAYLOAD or (size - 4) % 9 for size in payload_sizes):
        bench.problem(f"trace payload sizes {sorted(set(payload_sizes))}")
    if max(payload_sizes, default=0) != 4 + 9 * TRACE_ENTRIES_PER_PAYLOAD:
        bench.problem("no full trace payload in a burst of 1,000")

    # A clear, then more events: the index moves to 8,192
    dut.trace_clears.value = 1
    await Timer(2, "us")
    dut.trace_requested.value = 1500
    entries = await bridge(collect)(500)
    if [index for index, _ in entries] != list(range(TRACE_DEPTH, TRACE_DEPTH + 500)):
        bench.problem(f"after a clear indices start at {entries[0][0] if entries else None}")
    check_trace(bench, entries, "after the clear", lambda index: 1000 + index - TRACE_DEPTH)
    gaps_before = connection.trace_gaps

    # 20,000 events at the core's full rate outrun the stream; what arrives must be the right entries
    dut.trace_requested.value = 21500

    def drain(last_index):
        received = []
        deadline = connection.clock() + 0.01
        while connection.clock() < deadline:
            connection.poll(50e-6)
            received += connection.take_trace()
            if received and received[-1][0] == last_index:
                break
        return received

    written = TRACE_DEPTH + 20500
    entries = await bridge(drain)(written - 1)
    check_trace(bench, entries, "overrun", lambda index: 1000 + index - TRACE_DEPTH)
    if not entries or entries[-1][0] != written - 1:
        bench.problem(f"overrun: last entry {entries[-1][0] if entries else None}")
    if connection.trace_gaps == gaps_before:
        bench.problem("overrun: the host saw no gap")

    # The host stops reading, so the seven slots the stream may use fill with 791 entries and 7,950 more wait,
    # further behind than a copy may start. A burst then runs as the host reads again, and nothing may arrive
    # that the burst overwrote before it was copied.
    transport.loss = 0.0
    await bridge(connection.poll)(0.003)
    connection.take_trace()
    dut.trace_requested.value = 21500 + 7 * TRACE_ENTRIES_PER_PAYLOAD + 7950
    await Timer(200, "us")
    dut.trace_requested.value = 21500 + 7 * TRACE_ENTRIES_PER_PAYLOAD + 7950 + 20000
    written += 7 * TRACE_ENTRIES_PER_PAYLOAD + 7950 + 20000
    entries = await bridge(drain)(written - 1)
    check_trace(bench, entries, "blocked stream", lambda index: 1000 + index - TRACE_DEPTH)
    if not entries or entries[-1][0] != written - 1:
        bench.problem(f"blocked stream: last entry {entries[-1][0] if entries else None}")

    # A new connection starts at the oldest entry still held
    await bridge(connection.close)()
    transport.detach()
    transport = RtlTransport(bench, seed=SEED + 12)
    connection = await open_connection(bench, transport, 0x5000)
    entries = await bridge(collect)(RESUME_LAG, 0.03)
    if [index for index, _ in entries] != list(range(written - RESUME_LAG, written)):
        bench.problem(f"new connection: indices from {entries[0][0] if entries else None}, {len(entries)} entries")
    check_trace(bench, entries, "new connection", lambda index: 1000 + index - TRACE_DEPTH)
    transport.detach()
    bench.finish()


@cocotb.test(timeout_time=150, timeout_unit="ms")
async def test_buffer_overflow_recovery(dut):
    """A window of eight full write requests, with three long foreign frames behind the first, overflows the
    receive buffer; the frames that do not fit are counted and come back through the host's retransmission, and
    every write is carried out once."""
    bench = Bench(dut)
    await bench.start()
    rng = random.Random(SEED * 1000 + 9)
    foreign = build_frame(HOST_MAC, bytes.fromhex("020000000002"), HOST_IP, "192.168.10.9", HOST_PORT, 9,
                          bytes(1400))
    data_sent = []

    async def after_send(packet):
        if packet["data"]:
            data_sent.append(packet["seq"])
            if len(data_sent) == 1:
                for _ in range(3):
                    await bench.send(foreign)

    transport = RtlTransport(bench, after_send=after_send)
    connection = await open_connection(bench, transport, 0x0100)
    space = DeviceSpace()
    endpoint = RegisterEndpoint(space)
    writes_before = read_int(dut.core_writes)
    rejected_before = bench.counters()["rejected"]

    def run():
        handles = []
        for index in range(8):
            words = [rng.getrandbits(32) for _ in range(MAX_PAYLOAD // 4 - 2)]
            transactions = [("write", 0x1000 + 4 * (index % 4), words)]
            expected = decode_register_reply(endpoint.handle(encode_register_request(transactions)))
            handles.append((connection.submit(transactions, timeout=0.05), expected))
        for handle, expected in handles:
            compare_replies(bench, "full write", connection.wait(handle, 0.05), expected)
        return read_memory(connection)

    memory = await bridge(run)()
    if memory != [space.core[address] for address in CORE_MEMORY]:
        bench.problem("core memory differs from the model")
    if read_int(dut.core_writes) - writes_before != space.core_writes:
        bench.problem(f"{read_int(dut.core_writes) - writes_before} core writes, each must be carried out once")
    if bench.counters()["rejected"] == rejected_before:
        bench.problem("no frame overflowed the receive buffer")
    transport.detach()
    bench.finish()
