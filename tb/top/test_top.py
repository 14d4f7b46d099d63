"""Top-level tests: the FPGA top level with its pins, PLL models and I/O cells against the tester and the model."""

import logging

import cocotb
from cocotb.utils import get_sim_time

import scenarios
import scenarios_clock_stop
import scenarios_clocking
import scenarios_faults
import scenarios_host
import scenarios_link
import scenarios_overdue
from cxmodel.messages import I
from environment import TopEnvironment
from host_agent import EYE_SEARCH_CYCLES, UI_NS, read_int

FS_PER_UI = 1_666_667


def environment(dut, skewed=True, **settings):
    """A fresh top level with lane skews drawn from the test's seed.

    The frame lane is the latest lane, up to three words and 7/8 UI behind the earliest, so the point where a
    flit starts at the RX pins is the same whether the device counts from the frame lane or from the lane it
    deskews to."""
    log = logging.getLogger("test")
    env = TopEnvironment(dut, log, **settings)
    if skewed:
        rng = env.random
        latest = 12 * FS_PER_UI + 7 * FS_PER_UI // 8
        skew = [latest - rng.randrange(4) * 4 * FS_PER_UI - rng.randrange(8) * FS_PER_UI // 8
                for _ in range(16)] + [latest]
        env.phy_settings["skew_fs"] = skew
        log.info("lane skews in UI: %s", [round(value / FS_PER_UI, 3) for value in skew])
    return env


@cocotb.test()
async def test_link_training(dut):
    """The tester trains against the device's link to the active state, twice."""
    env = environment(dut)
    await env.bring_up()
    await scenarios.link_training(env)
    env.finish()


@cocotb.test()
async def test_pin_offset_over_lane_phases(dut):
    """TX flit k leaves 64 UI after RX flit k for several sub-UI phases of the latest lane, each after its own
    training and after a retrain."""
    env = environment(dut, skewed=False)
    skew = scenarios_link.lane_skews(env, scenarios_link.LATEST_PHASES_UI[0])
    env.phy_settings["skew_fs"] = skew
    env.log.info("lane skews in UI: %s", [round(value / FS_PER_UI, 3) for value in skew])
    await env.bring_up()
    await scenarios_link.pin_offset_over_lane_phases(env)
    env.finish()


@cocotb.test()
async def test_reads_and_writes(dut):
    """Reads and writes of every class and size, with the data checked."""
    env = environment(dut)
    await env.bring_up()
    await scenarios.reads_and_writes(env)
    env.finish()


@cocotb.test()
async def test_same_line_back_to_back(dut):
    env = environment(dut)
    await env.bring_up()
    await scenarios.same_line_back_to_back(env)
    env.finish()


@cocotb.test()
async def test_directory_evictions(dut):
    """Directory evictions with BISnpInv and BIRsp, clean and dirty, and snoops fenced behind a response."""
    env = environment(dut)
    await env.bring_up()
    await scenarios.directory_evictions(env)
    env.finish()


@cocotb.test()
async def test_crc_errors_and_replays(dut):
    """CRC errors both ways with replays, including a replay of the full 32 flits."""
    env = environment(dut)
    await env.bring_up()
    await scenarios.crc_errors_and_replays(env)
    env.finish()


@cocotb.test()
async def test_writeback_crossing_snoop(dut):
    env = environment(dut)
    await env.bring_up()
    await scenarios.writeback_crossing_snoop(env)
    env.finish()


@cocotb.test()
async def test_biconflict(dut):
    env = environment(dut)
    await env.bring_up()
    await scenarios.biconflict(env)
    env.finish()


@cocotb.test()
async def test_parked_requests_beyond_queue(dut):
    """Seventeen and more requests parked on one directory entry."""
    env = environment(dut)
    await env.bring_up()
    await scenarios.parked_requests_beyond_queue(env)
    env.finish()


@cocotb.test()
async def test_sdram_reset_mid_traffic(dut):
    env = environment(dut)
    await env.bring_up()
    await scenarios.sdram_reset_mid_traffic(env)
    env.finish()


@cocotb.test()
async def test_latency_change_mid_traffic(dut):
    env = environment(dut)
    await env.bring_up()
    await scenarios.latency_change_mid_traffic(env)
    env.finish()


@cocotb.test()
async def test_idle_latency_at_floor_with_drift(dut):
    """Idle latency at the floors, 128 L + 64 UI at the pins, while the tester's clock and the local oscillator
    drift apart. The lanes carry no skew here, so the frame lane and the latest lane agree on where a flit
    starts."""
    env = environment(dut, skewed=False)
    env.settings[dut.oscillator_ppb] = (-50_000) & 0xFFFFFFFF
    await env.bring_up()
    await scenarios.idle_latency_at_floor_with_drift(env)
    env.finish()


@cocotb.test()
async def test_idle_latency_over_retrains_and_resets(dut):
    """The idle latency in UI at the pins is the same after every retrain and core reset, with the PLL and
    divider phases drawn anew at every relock."""
    env = environment(dut)
    kinds = ["tester retrain", "register retrain", "core reset", "clock loss"] * 3
    env.random.shuffle(kinds)
    await env.bring_up()
    await scenarios.idle_latency_over_retrains_and_resets(env, kinds)
    env.finish()


@cocotb.test()
async def test_each_reset_mid_traffic(dut):
    """Each reset alone in mid-traffic, with an access in the first flit after it ends."""
    env = environment(dut)
    await env.bring_up()
    await scenarios.each_reset_mid_traffic(env, ["tester retrain", "register retrain", "core reset",
                                                 "sdram reset", "clock loss"])
    await scenarios.snoop_pending_across_link_reset(env)
    env.finish()


@cocotb.test()
async def test_core_reset_keeps_training(dut):
    """A core reset in mid-traffic holds the link in the flit stage and never starts an eye search, before and
    after a register retrain."""
    env = environment(dut)
    await env.bring_up()
    lines = scenarios.spread_lines(24, start=0x4000, step=0x531)
    for line in lines:
        env.agent.write(line, scenarios.data_for(env, line), I)
    await env.settle()

    # The second core reset follows a register retrain, so the retrain request is no longer at its reset value
    for round_name in ("core reset", "core reset after a register retrain"):
        if round_name != "core reset":
            await env.retrain_from_register()
        traffic = scenarios.Traffic(env, lines, rate=0.8)
        traffic.start()
        await env.flits(50)

        device_trainings = read_int(dut.device_trainings)
        partner_retrains = env.link.retrains_seen
        tester_restarts = env.link.retrains_started
        activations = env.link.activations
        started_ns = get_sim_time("ns")
        await env.core_reset()
        elapsed_us = (get_sim_time("ns") - started_ns) / 1000

        if env.link.activations == activations:
            env.checker.error(f"{round_name}: the link never left the active state")
        if read_int(dut.device_trainings) != device_trainings:
            env.checker.error(f"{round_name}: the device restarted training "
                              f"{read_int(dut.device_trainings) - device_trainings} times")
        if env.link.retrains_seen != partner_retrains:
            env.checker.error(f"{round_name}: the tester saw the device begin an eye search")
        if env.link.retrains_started != tester_restarts:
            env.checker.error(f"{round_name}: the tester restarted its own training")
        # Without an eye search the link is back after the directory sweep and a short flit stage
        if elapsed_us >= EYE_SEARCH_CYCLES * 4 * UI_NS / 1000:
            env.checker.error(f"{round_name}: the link took {elapsed_us:.1f} us to come back, as long as an "
                              f"eye search")
        env.log.info("%s: link active again after %.1f us", round_name, elapsed_us)
        await scenarios.finish_round(env, traffic, lines)
    env.finish()


@cocotb.test()
async def test_core_reset_after_write_completions(dut):
    """Core resets about 0.5 to 4 us after eight MemWrPtl reach the device, while the bridge still works through
    them: every write whose Cmp reached the host reads back after the reset."""
    env = environment(dut)
    await env.bring_up()
    recorder = scenarios_faults.MessageRecorder(env)
    jitter = env.random.randrange(125)
    offsets = [-1500 + 125 * step + jitter for step in range(28)]
    await scenarios_faults.core_reset_after_write_completions(env, recorder, offsets)
    env.finish()


@cocotb.test()
async def test_parked_request_served_a_calendar_lap_late(dut):
    """A parked MemInv served 1,008 to 1,023 flit times after its arrival at NDR 4 and about 1,030 at NDR 600:
    its Cmp-E leaves a few flits after the BIRsp and is counted late."""
    env = environment(dut)
    await env.bring_up()
    recorder = scenarios_faults.MessageRecorder(env)
    await scenarios_faults.parked_requests_served_late(env, recorder, 4, list(range(1008, 1024)), base=0x6000)
    await scenarios_faults.parked_requests_served_late(env, recorder, 600, [1026, 1030, 1040], base=0x6400)
    env.finish()


@cocotb.test()
async def test_parked_request_served_late_within_a_calendar_lap(dut):
    """The same at NDR 600 with the BIRsp held about 700 flit times, less than one turn of the calendar."""
    env = environment(dut)
    await env.bring_up()
    recorder = scenarios_faults.MessageRecorder(env)
    await scenarios_faults.parked_requests_served_late(env, recorder, 600, [650, 700, 750], base=0x6800)
    env.finish()


async def overdue_case(dut, scenario):
    env = environment(dut)
    await env.bring_up()
    recorder = scenarios_faults.MessageRecorder(env)
    credits = scenarios_overdue.CreditReturns(env, recorder)
    await scenario(env, recorder, credits)
    env.finish()


@cocotb.test()
async def test_reads_behind_full_inflight_table_served_late(dut):
    """Two MemRd wait in the Req queue behind a bank whose in-flight table is full of snoops for more than a
    calendar turn: their MemData leave a few flits after the first BIRsp and are counted late."""
    await overdue_case(dut, scenarios_overdue.reads_behind_full_inflight_table)


@cocotb.test()
async def test_requests_behind_full_conflict_queue_served_late(dut):
    """A MemInv and a MemRd of another bank wait in the Req queue behind a full conflict queue for more than a
    calendar turn: their responses leave a few flits after the BIRsp and are counted late."""
    await overdue_case(dut, scenarios_overdue.requests_behind_full_conflict_queue)


@cocotb.test()
async def test_write_behind_full_tracker_served_late(dut):
    """A MemWr waits in the RwD queue for more than a calendar turn while the tracker is full of Cmp that have no
    NDR credit: its Cmp leaves with the held ones once the credits return and is counted late."""
    await overdue_case(dut, scenarios_overdue.write_behind_full_tracker)


@cocotb.test()
async def test_trace_capture_over_udp(dut):
    """Trace capture with a filter, a trigger on MemWr to a masked line and a post-trigger count, wrapping the 8K
    entries, every entry read over the UDP trace stream while frames are lost, duplicated and reordered."""
    env = environment(dut)
    await env.bring_up()
    await scenarios_host.trace_capture_over_udp(env)
    env.finish()


@cocotb.test()
async def test_host_port_under_loss_and_reset(dut):
    """Register access with frames lost, duplicated and reordered and both windows full, then a host-port reset
    alone in mid-traffic with a frame in the port's first cycle out of reset."""
    env = environment(dut)
    await env.bring_up()
    await scenarios_host.host_port_under_loss_and_reset(env)
    env.finish()


@cocotb.test()
async def test_host_reset_keeps_control_requests(dut):
    """A host-port reset after a register retrain and an SDRAM reset starts neither of them again."""
    env = environment(dut)
    await env.bring_up()
    await scenarios_host.host_reset_keeps_control_requests(env)
    env.finish()


@cocotb.test()
async def test_core_reset_during_sweep(dut):
    env = environment(dut)
    await env.bring_up()
    await scenarios_host.core_reset_during_sweep(env)
    env.finish()


@cocotb.test()
async def test_hung_core_held_in_reset(dut):
    env = environment(dut)
    await env.bring_up()
    await scenarios_host.hung_core(env, "held in reset")
    env.finish()


@cocotb.test()
async def test_hung_core_clock_stopped(dut):
    env = environment(dut)
    await env.bring_up()
    await scenarios_host.hung_core(env, "clock stopped")
    env.finish()


@cocotb.test()
async def test_core_clock_stop_and_return(dut):
    """core_clk stops for 0.3 to 6 us at a time in light traffic and returns at its old phase, with no reset of
    any kind: the core's own checks hold, the link trains again and every request is answered."""
    env = environment(dut)
    await env.bring_up()
    await scenarios_clock_stop.core_clock_stop_and_return(env)
    env.finish()


@cocotb.test()
async def test_clock_loss_mid_traffic(dut):
    env = environment(dut)
    await env.bring_up()
    await scenarios_host.clock_loss_mid_traffic(env)
    env.finish()


@cocotb.test()
async def test_power_on_first_accesses(dut):
    """The first access through each port after power-on, and requests waiting at the end of an SDRAM reset, a
    core reset, a link retrain and a clock loss."""
    import scenarios_power

    env = environment(dut)
    await scenarios_power.power_on_and_first_accesses(env)
    env.finish()


async def sdram_read_timing(dut, part, name):
    env = environment(dut)
    scenarios_clocking.set_sdram_timing(env, part)
    await env.bring_up()
    await scenarios_clocking.sdram_read_timing(env, name)
    env.finish()


@cocotb.test()
async def test_sdram_read_timing_slow_part(dut):
    """A line written and read back through an SDRAM at the -6 grade's tAC of 5.4 ns and tOH of 2.5 ns."""
    await sdram_read_timing(dut, scenarios_clocking.SLOW_PART, "slow part")


@cocotb.test()
async def test_sdram_read_timing_fast_part(dut):
    """A line written and read back through an SDRAM whose tAC is as short as its minimum tOH of 2.5 ns."""
    await sdram_read_timing(dut, scenarios_clocking.FAST_PART, "fast part")


@cocotb.test()
async def test_clock_loss_slow_lock_detector(dut):
    env = environment(dut)
    scenarios_clocking.set_lock_hold(env)
    await env.bring_up()
    await scenarios_clocking.clock_loss_slow_lock_detector(env)
    env.finish()
