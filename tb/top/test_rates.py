"""Long top-level runs at the stated rates, run outside CI by make -C tb/top rates."""

import os

import cocotb

import scenarios_rates
from scenarios_rates import Probes
from test_top import environment


@cocotb.test()
async def test_link_full_rate(dut):
    """A protocol flit in every flit time both ways for 1 ms, counted at the tester and inside the device, with
    the required load and MemInv filling the responses, scored throughout."""
    env = environment(dut)
    probes = Probes(dut)
    await env.bring_up()
    await scenarios_rates.link_full_rate(env, probes)
    env.finish()


async def required_load(dut, interleaved):
    env = environment(dut)
    probes = Probes(dut)
    await env.bring_up()
    given = os.environ.get("RATE_LATENCIES")
    if given:
        phases = []
        for pair in given.split():
            ndr, drs = (int(value) for value in pair.split(","))
            phase = await scenarios_rates.load_phase(env, probes, ndr, drs, 1000.0, interleaved=interleaved)
            scenarios_rates.check_load(env, phase)
            phases.append(phase)
    else:
        phases, pair, late_below = await scenarios_rates.required_load_sweep(env, probes, interleaved=interleaved)
        env.log.info("lowest pair without late responses: %s; late at or below NDR %s, DRS %s", pair,
                     late_below["NDR"], late_below["DRS"])
    for phase in phases:
        env.log.info("phase NDR %3d DRS %3d | %.3f M/s | SDRAM %.1f %% | %d refreshes | late NDR %d DRS %d "
                     "(worst %d, %d slots) | LATE_RESPONSES %d | %.0f s wall", phase.ndr, phase.drs,
                     phase.accesses_per_second / 1e6, 100 * phase.efficiency, phase.refreshes, phase.late["NDR"],
                     phase.late["DRS"], phase.worst["NDR"], phase.worst["DRS"], phase.late_register, phase.wall_s)
    env.finish()


@cocotb.test()
async def test_required_load(dut):
    """4 M accesses a second, half reads and half of the writes partial, each access drawn independently, for 1 ms
    a phase, from the latency floors up to the lowest pair of latencies with no late response. RATE_LATENCIES
    (such as "6,11 5,10") runs the given pairs instead of the search."""
    await required_load(dut, interleaved=False)


@cocotb.test()
async def test_required_load_interleaved(dut):
    """As test_required_load, with the accesses in shuffled groups of two reads, a write and a partial write."""
    await required_load(dut, interleaved=True)


@cocotb.test()
async def test_same_line_each_bank(dut):
    """MemInv to one line back to back in each bank in turn, the bank's operations counted every core cycle over
    more than 10 us."""
    env = environment(dut)
    probes = Probes(dut)
    await env.bring_up()
    await scenarios_rates.same_line_each_bank(env, probes)
    env.finish()


@cocotb.test()
async def test_drs_latency_at_maximum(dut):
    """DRS latency at 937 slots (199.9 us) with reads at the rate the schedulers' read buffer holds, every MemData
    on its slot at the pins."""
    env = environment(dut)
    await env.bring_up()
    await scenarios_rates.drs_latency_at_maximum(env)
    env.finish()
