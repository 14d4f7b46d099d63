#!/usr/bin/env python3
"""Randomized co-simulation of the device and host models, and the host library over a lossy loopback."""

import argparse
import random
import sys

from cxhost import Connection, LoopbackTransport, RegisterError
from cxmodel import device as device_module
from cxmodel.device import Device
from cxmodel.host import Host, HostError
from cxmodel.link import LinkPort
from cxmodel.messages import A, CLASS_OF, I, S
from cxmodel.sdram import LINES
from cxmodel.udp import RegisterEndpoint

# Lines 0x0, 0x8000, 0x10000 and 0x7FFF8000 share one directory entry, as do 0x8 and 0x8008
TEST_LINES = [0x0, 0x8000, 0x10000, 0x7FFF8000, 0x8, 0x8008, 0x1, LINES - 1, LINES + 7]
HOST_CLASS_INDEX = {"Req": 0, "RwD": 1, "BIRsp": 2}
DEVICE_CLASS_INDEX = {"NDR": 0, "DRS": 1, "BISnp": 2}


def corrupt(raw, rng, rate):
    if rng.random() >= rate:
        return raw, False
    flipped = bytearray(raw)
    bit = rng.randrange(len(flipped) * 8)
    flipped[bit // 8] ^= 1 << (bit % 8)
    return bytes(flipped), True


class CoSimulation:
    def __init__(self, seed, error_rate, reset_rate):
        self.rng = random.Random(seed)
        self.error_rate = error_rate
        self.reset_rate = reset_rate
        self.device = Device(latency_ndr=self.rng.choice([4, 6, 20]), latency_drs=self.rng.choice([8, 9, 40]))
        self.host = Host(strict=False)
        self.port = LinkPort("d2h", (64, 64, 64))
        self.flit = 0
        self.corrupted = 0
        self.resets = 0

    def take_credit(self, message_class):
        counter = self.port.credits[HOST_CLASS_INDEX[message_class]]
        if not counter.available():
            return False
        counter.consume()
        return True

    def random_action(self):
        rng = self.rng
        host = self.host
        line = rng.choice(TEST_LINES)
        cached = host.line_state(line)
        free = host.can_change(line)
        snooped = any(task.line == line for task in host.snoop_tasks)
        choice = rng.random()
        data = bytes(rng.randrange(256) for _ in range(64))

        if choice < 0.25 and cached.state == A and free and not snooped:
            host.modify(line, data)
        elif choice < 0.40 and not cached.dirty:
            host.read(line, I)
        elif choice < 0.55 and not cached.dirty and free:
            host.read(line, rng.choice([S, A]))
        elif choice < 0.70 and free:
            if cached.dirty:
                host.evict(line)
            else:
                be = rng.choice([None, rng.getrandbits(64), 0xFF << (8 * rng.randrange(8))])
                meta = rng.choice([I, min(cached.state, S), cached.state])
                host.write(line, data, meta, be)
        elif choice < 0.80 and not cached.dirty and free:
            host.invalidate(line, rng.choice([I, S, A]))
        elif choice < 0.90 and free:
            host.evict(line, silent=rng.random() < 0.3)

    def link_reset(self, kind):
        self.resets += 1
        self.device.reset(kind)
        if kind == "core":
            self.host.core_reset()
        else:
            self.host.link_reset()
        self.port = LinkPort("d2h", (64, 64, 64))

    def run_flit(self, active):
        if active:
            if self.rng.random() < 0.5:
                self.random_action()
            if self.rng.random() < self.reset_rate:
                self.link_reset(self.rng.choice(["link", "link", "core"]))

        msgs = self.host.take(15, self.take_credit)
        raw, bad = corrupt(self.port.transmit(msgs), self.rng, self.error_rate)
        self.corrupted += bad
        self.device.receive_flit(self.flit, raw)

        raw, bad = corrupt(self.device.transmit_flit(self.flit), self.rng, self.error_rate)
        self.corrupted += bad
        received = self.port.receive(raw)
        if received:
            for message in received:
                self.port.grant(DEVICE_CLASS_INDEX[CLASS_OF[message.name]])
            self.host.receive(received)
        self.flit += 1

    def settled(self):
        return self.host.idle() and self.device.idle() and not self.port.sender.unacked \
            and not self.device.port.sender.unacked and not self.device.snoops

    def check(self):
        problems = list(self.host.errors)
        for line, state in sorted(self.host.held_lines().items()):
            entry = self.device.directory_entry(line)
            if not entry["holds"] or entry["state"] != state or entry["pending"]:
                problems.append(f"host holds line 0x{line:x} in {'ISA'[state]} but the directory entry is {entry}")
        for bank_number, bank in enumerate(self.device.banks):
            if bank.parked:
                problems.append(f"bank {bank_number} still has {len(bank.parked)} parked requests")
        if self.device.counters["UNEXPECTED_BIRSP"]:
            problems.append(f"{self.device.counters['UNEXPECTED_BIRSP']} unexpected BIRsp at the device")
        if self.device.counters["MALFORMED_SLOTS"]:
            problems.append("malformed slots at the device")
        return problems


def cosimulate(seed, flits, error_rate, reset_rate):
    simulation = CoSimulation(seed, error_rate, reset_rate)
    for _ in range(flits):
        simulation.run_flit(active=True)
        if simulation.host.errors:
            break
    for _ in range(20000):
        if simulation.settled():
            break
        simulation.run_flit(active=False)
    problems = simulation.check()
    if not simulation.settled():
        problems.append("the device and host did not settle")
    counters = simulation.device.counters
    print(f"co-simulation seed {seed}: {simulation.flit} flits, {simulation.host.received} messages to the "
          f"host, {simulation.corrupted} corrupted flits, {simulation.resets} resets, "
          f"{counters['LATE_RESPONSES']} late, {counters['REPLAYS_SENT']} replays sent, "
          f"{counters['CRC_ERRORS']} CRC errors at the device: {'FAIL' if problems else 'pass'}")
    for problem in problems[:10]:
        print("   ", problem)
    return not problems


def loopback(seed, loss):
    device = Device()
    transport = LoopbackTransport(space=device.registers, loss=loss, seed=seed)
    connection = Connection(transport, first_seq=(seed * 7919) % 65536)
    connection.open()
    rng = random.Random(seed)
    problems = []

    if connection.read_word(0x0000) != 0x43584C33:
        problems.append("ID register")
    for _ in range(200):
        value = rng.randrange(1 << 32)
        connection.write(0x1008, value)
        expected = min(max(value, 8), 937)
        if connection.read_word(0x1008) != expected:
            problems.append(f"LATENCY_DRS after writing {value}")
    handles = [connection.submit([("read", 0x1000, 4)]) for _ in range(20)]
    for handle in handles:
        if connection.wait(handle)[0]["words"][3] != 0x00080004:
            problems.append("burst read of LATENCY_FLOOR")
    try:
        connection.read(0x0FFC)
        problems.append("no error on a bad address")
    except RegisterError:
        pass

    entries = [rng.getrandbits(72) for _ in range(1000)]
    transport.device.send_trace(5, entries)
    connection.poll(0.05)
    trace = connection.take_trace()
    if [entry for _, entry in trace] != entries or trace[0][0] != 5 or connection.trace_gaps:
        problems.append("trace stream reassembly")
    connection.close()

    print(f"loopback seed {seed}, loss {loss:.0%}: {transport.dropped} packets lost of "
          f"{transport.dropped + transport.carried}, {connection.retransmissions} host and "
          f"{transport.device.retransmissions} device retransmissions: {'FAIL' if problems else 'pass'}")
    for problem in problems[:10]:
        print("   ", problem)
    return not problems


PLANTS = {
    "fence": lambda: (setattr(Device, "_fence_holds", lambda self, fence, own_entry=None: False),
                      setattr(Device, "_snoop_fenced", lambda self, snoop: False)),
    "snoop-resend": lambda: setattr(Device, "_link_reset", lambda self: (
        self._count("DROPPED_ON_RESET", self._dropped_messages()), self._restart_link())),
    "stale-read": lambda: setattr(device_module.SdramImage, "write_line", lambda self, line, data: None),
    "dropped-register-write": lambda: setattr(RegisterEndpoint, "_access", (
        lambda access: lambda self, address, value=None: (0, 0) if value is not None else access(self, address))(
        RegisterEndpoint._access)),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=6)
    parser.add_argument("--flits", type=int, default=6000)
    parser.add_argument("--plant", choices=sorted(PLANTS), help="plant a known bug; the check must then fail")
    arguments = parser.parse_args()
    if arguments.plant:
        PLANTS[arguments.plant]()

    results = []
    for seed in range(arguments.seeds):
        results.append(cosimulate(seed, arguments.flits, error_rate=0.02 if seed % 2 else 0.0,
                                  reset_rate=0.001 if seed % 3 == 2 else 0.0))
    for seed, loss in ((1, 0.0), (2, 0.1), (3, 0.3)):
        results.append(loopback(seed, loss))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except HostError as error:
        print("host error:", error)
        sys.exit(1)
