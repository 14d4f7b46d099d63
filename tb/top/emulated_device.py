"""Stand-in for the device in loopback tests: a second tester_link instance driven by cxmodel.device.Device."""

import cocotb
from cocotb.triggers import Timer

from cxmodel.crc import crc32c
from cxmodel.device import Device
from cxmodel.flit import CRC_FIRST_BYTE, PROTOCOL, pack_flit

from host_agent import TesterLink

CORE_SWEEP_FLITS = 384

# Faults that a correct scoreboard must catch
FAULTS = ("latency", "data", "grid", "superframe", "fence", "credits", "replay", "poison", "snoop-late", "ack",
          "reserved", "snoop-resend")


class DeviceEndpoint:
    """Active state of the emulated device: the reference model's own link port, flit by flit."""

    def __init__(self, model, log):
        self.model = model
        self.log = log
        self.faults = set()
        self.first_header = True
        self.sent_slots = {}
        self.core_resetting = False

    def activate(self, link):
        self.first_header = True

    def transmit(self, number):
        flit = self._flit(number)
        if "credits" in self.faults:
            flit.credits = (flit.credits[0], (flit.credits[1] + 1) % 256, flit.credits[2])
        self.first_header = False
        if "ack" in self.faults:
            flit.ack = (flit.ack + 2) % 256
        if flit.type == PROTOCOL:
            if flit.seq in self.sent_slots and "replay" in self.faults:
                flit.slots = bytes(16) + flit.slots[16:]
            self.sent_slots.setdefault(flit.seq, flit.slots)
        raw = pack_flit(flit)
        if "reserved" in self.faults:
            raw = bytes([raw[0], raw[1], raw[2], raw[3] | 0x40]) + raw[4:CRC_FIRST_BYTE]
            raw += crc32c(raw).to_bytes(4, "little")
        return raw

    def _flit(self, number):
        model = self.model
        msgs = model.step(number)
        if "data" in self.faults:
            for message in msgs:
                if message.name == "MemData" and message.data is not None:
                    message.data = bytes([message.data[0] ^ 0x01]) + bytes(message.data[1:])
        if "poison" in self.faults:
            for message in msgs:
                if message.name == "MemData":
                    message.poison = 1
        port = model.port
        flit = port.sender.send(msgs, ack=port.receiver.ack, replay_req=port.receiver.replay_req,
                                credits=tuple(port.grants))
        model._count_replays_sent()
        return flit

    def receive(self, number, raw, position, good):
        self.model.receive_flit(number, raw)

    def link_down(self, kind, reason):
        self.sent_slots.clear()
        if not self.core_resetting:
            self.model.reset("link")


class EmulatedDevice:
    """The reference device behind a device-side tester_link: training, resets and registers."""

    def __init__(self, phy, checker, log, latency_ndr=4, latency_drs=8):
        self.phy = phy
        self.log = log
        self.model = Device(latency_ndr=latency_ndr, latency_drs=latency_drs)
        self.endpoint = DeviceEndpoint(self.model, log)
        self.link = TesterLink(phy, "device", checker, log, self.endpoint)
        self.sweep_flits = CORE_SWEEP_FLITS

    def start(self):
        self.link.start()

    def plant(self, fault):
        if fault not in FAULTS:
            raise ValueError(f"unknown fault {fault!r}")
        self.endpoint.faults.add(fault)
        if fault == "fence":
            self.model._fence_holds = lambda fence, own_entry=None: False
            self.model._snoop_fenced = lambda snoop: False
        if fault == "snoop-late":
            self.model.snoop_delay = 12
        if fault == "grid":
            self.link.grid_shift = 4
        if fault == "superframe":
            self.link.grid_number_shift = 1
        if fault == "snoop-resend":
            self.model._link_reset = lambda: (self.model._count("DROPPED_ON_RESET", self.model._dropped_messages()),
                                              self.model._restart_link())
        if fault == "latency":
            self.saved_latency = self.model.latency_drs
            self.model.latency_drs += 1

    def clear_faults(self):
        if "latency" in self.endpoint.faults:
            self.model.latency_drs = self.saved_latency
        self.endpoint.faults.clear()
        self.model.__dict__.pop("_fence_holds", None)
        self.model.__dict__.pop("_snoop_fenced", None)
        self.model.snoop_delay = 2
        self.model.__dict__.pop("_link_reset", None)
        self.link.grid_shift = 0
        self.link.grid_number_shift = 0

    async def core_reset(self):
        """Training flits with hold while the directory is swept, then the flit stage completes."""
        link = self.link
        link.hold = True
        self.endpoint.core_resetting = True
        if link.state == "active":
            link._link_down("flit", "core reset")
        self.model.reset("core")
        self.endpoint.core_resetting = False
        await Timer(round(self.sweep_flits * 128e6 / 0.6), "fs")
        link.hold = False

    def retrain(self):
        self.link.restart("retrain requested through the registers")

    def sdram_reset(self):
        self.model.reset("sdram")


class ModelRegisterPort:
    """Registers of the emulated device, with the effect of CONTROL on its link."""

    def __init__(self, device, delay_ns=2000):
        self.device = device
        self.delay_ns = delay_ns

    async def read(self, address):
        await Timer(self.delay_ns, "ns")
        return self.device.model.read_register(address)

    async def write(self, address, value):
        await Timer(self.delay_ns // 2, "ns")
        if address == 0x0008:
            if value & 0x1:
                cocotb.start_soon(self.device.core_reset())
            if value & 0x2:
                self.device.retrain()
            if value & 0x4:
                self.device.sdram_reset()
        else:
            self.device.model.write_register(address, value)
        await Timer(self.delay_ns // 2, "ns")
