"""Test environments: the FPGA top level, and the tester against the emulated device in loopback."""

import logging
import os
import random

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from cxmodel.device import FLOOR_DRS, FLOOR_NDR, clamp_latency
from cxmodel.flit import SLOT_COUNT

from emulated_device import EmulatedDevice, ModelRegisterPort
from host_agent import (ALIGNMENT_CYCLES, EYE_SEARCH_CYCLES, UI_NS, Checker, HostAgent, HostEndpoint, LinkPhy,
                        ReliableHostPort, RgmiiNetwork, Scoreboard, TesterLink, UdpRegisterPort, read_int)

FLIT_NS = 128 * UI_NS
# The device counts a late response when the link reads word 0 of its flit, about a flit before the pins, and a
# clock loss is seen 128 ns after the clock stops, so up to two flits already counted can be cut off
CUT_FLITS = 2
CONTROL = 0x0008
CLOCK_STATUS = 0x000C
CORE_STATUS = 0x1000
LATENCY_NDR = 0x1004
LATENCY_DRS = 0x1008
LATENCY_FLOOR = 0x100C
LATE_RESPONSES = 0x1030
DROPPED_ON_RESET = 0x1054
POISONED_ON_RESET = 0x1058
CRC_ERRORS = 0x1020
REPLAYS_SENT = 0x1024
REPLAYS_REQUESTED = 0x1028

# Bring-up budget: the link PLL must lock for 1 ms before the core moves to it, then both ends train
BRING_UP_US = 4000
TRAINING_US = 1500


class TestFailure(AssertionError):
    pass


class Environment:
    """What every scenario needs: the tester link, the host agent, the scoreboard and a register port."""

    def __init__(self, tester_handle, log, seed=None, skew_fs=None, drift_ppb=0,
                 eye_search_cycles=EYE_SEARCH_CYCLES, alignment_cycles=ALIGNMENT_CYCLES):
        self.log = log
        self.seed = seed if seed is not None else int(os.environ.get("COCOTB_RANDOM_SEED", "1"))
        self.random = random.Random(self.seed)
        self.checker = Checker(log)
        self.phy = LinkPhy(tester_handle)
        self.phy_settings = dict(skew_fs=skew_fs, drift_ppb=drift_ppb, eye_search_cycles=eye_search_cycles,
                                 alignment_cycles=alignment_cycles)
        self.settings = {}
        self.agent = HostAgent(self.checker, log, on_new_line=self.new_line)
        self.scoreboard = Scoreboard(self.checker, log, self.agent)
        self.endpoint = HostEndpoint(self.agent, self.scoreboard, log)
        self.link = TesterLink(self.phy, "host", self.checker, log, self.endpoint)
        self.registers = None
        self.latency = {"NDR": FLOOR_NDR, "DRS": FLOOR_DRS}

    def new_line(self, line):
        pass

    async def start(self):
        # The models set their defaults in initial blocks, which run after the test has started
        await Timer(10, "ns")
        self.phy.configure(**self.phy_settings)
        for handle, value in self.settings.items():
            handle.value = value
        self.link.start()
        self.phy.restart_tx()

    # Waiting

    async def flits(self, count):
        await Timer(round(count * FLIT_NS * 1e6), "fs")

    async def wait_active(self, timeout_us=TRAINING_US, activations=None):
        target = self.link.activations + 1 if activations is None else activations
        deadline = get_sim_time("ns") + timeout_us * 1000
        while self.link.activations < target or self.link.state != "active":
            if get_sim_time("ns") > deadline:
                raise TestFailure(f"the link did not reach the active state within {timeout_us} us "
                                  f"(state {self.link.state}, TX stage {self.phy.tx_stage}, RX state "
                                  f"{self.phy.rx_state}, {self.link.rx_flits} flits received, RX aligned "
                                  f"{read_int(self.phy.handle.rx_align_count)} times)")
            await Timer(1000, "ns")
        await self.flits(4)

    async def settle(self, timeout_flits=2000):
        """Wait until the host has no request or snoop outstanding and the model owes nothing."""
        for _ in range(timeout_flits // 4):
            if self.agent.idle() and self.scoreboard.outstanding() == 0 and self.link.state == "active":
                await self.flits(8)
                return
            await self.flits(4)
        pending = [str(item.message) for item in list(self.agent.host.pending.values())[:5]]
        raise TestFailure(f"traffic did not settle within {timeout_flits} flits: {len(self.agent.host.pending)} "
                          f"requests outstanding ({', '.join(pending)}), {self.scoreboard.outstanding()} owed "
                          f"by the model")

    # Registers

    async def read_register(self, address):
        return await self.registers.read(address)

    async def write_register(self, address, value):
        await self.registers.write(address, value)

    async def set_latency(self, name, value):
        """Write a latency register in mid-traffic; requests that arrive while the write is on its way may see
        either value, because the interface document ties the change to the RX flit of the write's arrival."""
        old = self.latency[name]
        new = clamp_latency(value, FLOOR_NDR if name == "NDR" else FLOOR_DRS)
        self.scoreboard.write_latency(name, value)
        self.scoreboard.set_latency_window(name, old, new)
        await self.write_register(LATENCY_NDR if name == "NDR" else LATENCY_DRS, value)
        self.scoreboard.set_latency_window(name, old, new)
        await self.flits(2)
        self.scoreboard.set_latency_window(name, new, new)
        self.latency[name] = new
        return new

    # Resets

    async def retrain_from_tester(self):
        self.link.restart("test")
        await self.wait_active()

    async def core_reset(self):
        self.endpoint.pending_reset_kind = "core"
        await self.write_register(CONTROL, 0x1)
        await self.wait_active(timeout_us=TRAINING_US)

    async def retrain_from_register(self):
        await self.write_register(CONTROL, 0x2)
        await self.wait_active(timeout_us=BRING_UP_US)

    async def sdram_reset(self, ready_timeout_us=1000):
        """Every read outstanding or sent until the SDRAM is ready again may come back poisoned or late."""
        scoreboard = self.scoreboard
        scoreboard.sdram_window = True
        for tag in self.agent.host.pending:
            scoreboard.flags.setdefault(tag, {}).update(late=True, poison=True)
        for expected in scoreboard.expected:
            expected.flags = dict(expected.flags, late=True, poison=True)
        await self.write_register(CONTROL, 0x4)
        deadline = get_sim_time("ns") + ready_timeout_us * 1000
        while not (await self.read_register(CORE_STATUS)) & 0x4:
            if get_sim_time("ns") > deadline:
                raise TestFailure(f"CORE_STATUS did not show the SDRAM ready within {ready_timeout_us} us")
        self.scoreboard.sdram_window = False

    # End of test

    def extra_checks(self):
        return []

    def finish(self):
        board = self.scoreboard
        board.settle_bad_crc()
        self.log.info("scored %s; %d late, %d poisoned by an SDRAM reset, %d reads ordered freely, notes %s, "
                      "%d activations", dict(board.matched), board.late, board.poisoned_on_reset,
                      board.order_free_reads, dict(self.checker.notes), self.link.activations)
        if board.ready_lateness:
            self.log.info("responses ready too late for their slot, by flits from their data to their departure: "
                          "%s", dict(sorted(board.ready_lateness.items())))
        problems = list(self.checker.errors) + self.extra_checks()
        if self.phy.underruns:
            problems.append(f"the tester could not supply {self.phy.underruns} TX flits in time")
        if problems:
            summary = "\n  ".join(problems[:20])
            raise TestFailure(f"{len(problems)} problems:\n  {summary}")


class TopEnvironment(Environment):
    """The FPGA top level (cx_top_harness) with the tester, the SDRAM model and the RGMII PHY."""

    def __init__(self, dut, log, **settings):
        super().__init__(dut.tester, log, **settings)
        self.dut = dut
        self.scoreboard.device_timing = True
        self.late_counted = None
        self.dropped_counted = None
        self.late_scored = 0
        self.late_cut = 0
        self.registers = UdpRegisterPort(dut.phy, log)

    def extra_checks(self):
        problems = []
        if not read_int(self.dut.sdram_present):
            problems.append("the SDRAM model is not in the build, so the SDRAM pins are unchecked")
        errors = read_int(self.dut.sdram_errors)
        if errors:
            problems.append(f"the SDRAM model reported {errors} timing or protocol errors")
        violations = read_int(self.dut.crossing_violations)
        if violations:
            problems.append(f"{violations} crossing check violations (phase-locked hold windows or level synchronizers)")
        return problems

    async def start(self):
        await super().start()
        cocotb.start_soon(self._watch_sdram())
        cocotb.start_soon(self._watch_schedulers())

    async def _watch_schedulers(self):
        try:
            dut = self.dut
            count, schedulers, latency, packer = (dut.probe_count, dut.probe_schedulers, dut.probe_latency,
                                                  dut.probe_packer)
        except AttributeError as error:
            raise TestFailure("the harness has no scheduler probes, so late responses cannot be judged") from error
        while True:
            await count.value_change
            self.scoreboard.device_events(read_int(schedulers), read_int(latency), read_int(packer))

    async def set_latency(self, name, value):
        """Write a latency register in mid-traffic. The model takes the new value from the RX flit at which the
        device applied it, which the harness reports."""
        new = clamp_latency(value, FLOOR_NDR if name == "NDR" else FLOOR_DRS)
        self.scoreboard.expect_latency_write(name, new)
        await self.write_register(LATENCY_NDR if name == "NDR" else LATENCY_DRS, value)
        await self.flits(2)
        if name in self.scoreboard.pending_latency and new != self.latency[name]:
            self.checker.error(f"the device did not apply the write of {value} to LATENCY_{name}")
        self.scoreboard.pending_latency.pop(name, None)
        self.latency[name] = new
        return new

    def link_status(self):
        return (f"tester link {self.link.state}, TX stage {self.phy.tx_stage}, RX state {self.phy.rx_state}, "
                f"{self.link.rx_flits} flits received, RX aligned {read_int(self.phy.handle.rx_align_count)} times")

    async def _watch_sdram(self):
        """The SDRAM model only counts its errors here, so the first one ends the test at once."""
        while True:
            await Timer(5, "us")
            errors = read_int(self.dut.sdram_errors)
            if errors:
                raise TestFailure(f"the SDRAM model reported {errors} timing or protocol errors by "
                                  f"{get_sim_time('us'):.1f} us (see its messages in the log); {self.link_status()}")

    async def bring_up(self):
        await self.start()
        await self.wait_active(timeout_us=BRING_UP_US)
        await self.check_late_count()

    async def settle(self, timeout_flits=2000):
        await super().settle(timeout_flits)
        await self.check_late_count()

    async def check_late_count(self):
        """Every response that the scoreboard saw leave after its slot is counted in LATE_RESPONSES."""
        counted = await self.read_register(LATE_RESPONSES)
        scored = self.scoreboard.late
        if self.late_counted is not None:
            rise = (counted - self.late_counted) & 0xFFFFFFFF
            # A clock loss may cut off flits whose late responses the device has counted but we never received
            if not scored - self.late_scored <= rise <= scored - self.late_scored + self.late_cut:
                self.checker.error(f"LATE_RESPONSES rose by {rise}, while {scored - self.late_scored} responses "
                                   f"left after their slot" +
                                   (f" and {self.late_cut} more may be in flits a clock loss cut off"
                                    if self.late_cut else ""))
            elif rise != scored - self.late_scored:
                self.checker.note("late responses in flits a clock loss cut off", rise - (scored - self.late_scored))
        self.late_counted, self.late_scored, self.late_cut = counted, scored, 0
        await self.check_dropped_count()

    async def check_dropped_count(self):
        """DROPPED_ON_RESET rises by the requests that a link or core reset dropped before their responses left:
        every request the device took and never answered, less those that arrived just before the reset and may
        have been cut off."""
        counted = await self.read_register(DROPPED_ON_RESET)
        board = self.scoreboard
        if self.dropped_counted is not None:
            rise = (counted - self.dropped_counted) & 0xFFFFFFFF
            least = max(board.dropped_least, 0)
            if not least <= rise <= board.dropped_most:
                self.checker.error(f"DROPPED_ON_RESET rose by {rise}, while the resets dropped between {least} "
                                   f"and {board.dropped_most} requests")
            elif board.dropped_most:
                self.log.info("DROPPED_ON_RESET rose by %d, within %d to %d", rise, least, board.dropped_most)
                self.checker.note("requests dropped on reset", rise)
        self.dropped_counted = counted
        board.dropped_least = board.dropped_most = 0
        board.dropped_tags = {}

    async def clock_loss(self, stop_us=5, during=None):
        """during, if given, runs while the tester's clock is stopped; the clock returns stop_us after it
        stopped or when during ends, whichever is later."""
        self.late_cut += CUT_FLITS * SLOT_COUNT
        stopped_ns = get_sim_time("ns")
        self.phy.clock(False)
        self.link._link_down("link", "tester clock stopped")
        if during is not None:
            await during()
        remaining_ns = stopped_ns + stop_us * 1000 - get_sim_time("ns")
        if remaining_ns > 0:
            await Timer(round(remaining_ns), "ns")
        self.phy.clock(True)
        self.link.restart("tester clock restored")
        await self.wait_active(timeout_us=BRING_UP_US)

    # Host port and domain faults

    @property
    def faults(self):
        """The domain_faults instance that the testbench binds into the harness."""
        try:
            return self.dut.faults
        except AttributeError as error:
            raise TestFailure("the harness has no domain_faults instance (tb/top/domain_faults.sv is not in the "
                              "build)") from error

    async def open_reliable_port(self, seed=None):
        """Replace the simple register port by the windowed host of the reliable transport, on an RGMII
        network whose impairments the test sets."""
        seed = self.random.randrange(1 << 30) if seed is None else seed
        self.network = RgmiiNetwork(self.dut.phy, self.log, seed=seed)
        self.host_port = ReliableHostPort(self.network, self.log, self.checker, seed=seed + 1)
        await self.host_port.open()
        self.registers = self.host_port
        return self.host_port

    async def host_port_reset(self, cycles=16, until_frame=None):
        """Reset the host port alone. With until_frame (a frame), the reset ends as the PHY begins to send the
        frame, so the port receives it from its first cycle out of reset."""
        faults = self.faults
        done = read_int(faults.host_reset_done)
        faults.host_reset_cycles.value = cycles
        faults.host_reset_until_frame.value = 1 if until_frame is not None else 0
        faults.host_reset_count.value = (read_int(faults.host_reset_count) + 1) & 0xFFFFFFFF
        while not read_int(faults.host_reset_active):
            await Timer(8, "ns")
        if until_frame is not None:
            while not read_int(faults.host_reset_waiting):
                await Timer(8, "ns")
            self.network.send_unimpaired(until_frame)
        while read_int(faults.host_reset_done) == done:
            await Timer(8, "ns")
        return read_int(faults.host_reset_end_fs)

    def hold_core_reset(self, held):
        self.faults.core_reset_hold.value = 1 if held else 0

    def stop_core_clock(self, stopped):
        self.faults.core_clock_stop.value = 1 if stopped else 0


class LoopbackEnvironment(Environment):
    """The tester against a second tester_link instance that runs the reference device model."""

    def __init__(self, dut, log, device_skew_fs=None, **settings):
        super().__init__(dut.host, log, **settings)
        self.dut = dut
        device_phy = LinkPhy(dut.device)
        self.device_phy_settings = dict(skew_fs=device_skew_fs, eye_search_cycles=settings.get(
            "eye_search_cycles", EYE_SEARCH_CYCLES), alignment_cycles=settings.get(
            "alignment_cycles", ALIGNMENT_CYCLES))
        self.device = EmulatedDevice(device_phy, Checker(logging.getLogger("device")), logging.getLogger("device"))
        self.registers = ModelRegisterPort(self.device)

    async def start(self):
        await Timer(10, "ns")
        self.device.phy.configure(**self.device_phy_settings)
        self.device.start()
        self.device.phy.restart_tx()
        await super().start()

    async def bring_up(self):
        await self.start()
        await self.wait_active(timeout_us=TRAINING_US)
