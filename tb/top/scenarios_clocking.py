"""Top-level scenarios of the SDRAM read timing at the pins and of a clock loss with a slow PLL lock detector."""

from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from cxmodel.messages import I
from cxmodel.trace import EVENTS, unpack_entry

from environment import CLOCK_STATUS, CONTROL, CORE_STATUS
from host_agent import read_int
from scenarios import data_for, spread_lines
from scenarios_host import CLOCK_LOSS_COUNT, TRACE_CONTROL, TRACE_FILTER, describe_stream, event_mask, \
    timed_access, wait_stream

SDRAM_CORRECTED = 0x1040
SDRAM_UNCORRECTABLE = 0x1044

# Read timing of the SDRAM at CAS latency 3, in ps: the -6 grade's tAC and tOH, and a part as fast as its hold
# time allows. The board delays are assumed, about 75 mm of trace each way.
SLOW_PART = dict(access_ps=5400, hold_ps=2500)
FAST_PART = dict(access_ps=2500, hold_ps=2500)
BOARD_CLOCK_PS = 500
BOARD_DATA_PS = 500

# A lock detector slower than the 128 ns clock-loss detector
LOCK_HOLD_NS = 1000
CORE_CLOCK_MHZ = 50
EDGE_WINDOW_US = 2


def set_sdram_timing(env, part):
    sdram = env.dut.sdram
    env.settings[sdram.access_ps] = part["access_ps"]
    env.settings[sdram.hold_ps] = part["hold_ps"]
    env.settings[sdram.board_clock_ps] = BOARD_CLOCK_PS
    env.settings[sdram.board_data_ps] = BOARD_DATA_PS
    env.log.info("SDRAM tAC %d ps, tOH %d ps, board clock %d ps and data %d ps", part["access_ps"],
                 part["hold_ps"], BOARD_CLOCK_PS, BOARD_DATA_PS)


def set_lock_hold(env):
    clocks = env.dut.dut.clocks
    for pll in (clocks.link_pll, clocks.tx_pll):
        env.settings[pll.lock_hold_ns] = LOCK_HOLD_NS


def capture_memdata(env):
    """Every MemData the host receives, kept by line as well as passed on to the host model."""
    seen = {}
    receive = env.agent.receive

    def keep(msgs):
        for message in msgs:
            if message.name == "MemData":
                seen.setdefault(message.line, []).append(message)
        receive(msgs)

    env.agent.receive = keep
    return seen


async def sdram_read_timing(env, name):
    """One MemWr of a line, then a MemRd of it: the data come back as written and without poison."""
    seen = capture_memdata(env)
    corrected = await env.read_register(SDRAM_CORRECTED)
    uncorrectable = await env.read_register(SDRAM_UNCORRECTABLE)

    line = spread_lines(1, start=0x3A57)[0]
    data = data_for(env, line)
    env.agent.write(line, data, I)
    await env.settle()
    env.agent.read(line, I)
    await env.settle()

    answers = seen.get(line, [])
    if len(answers) != 1:
        env.checker.error(f"{name}: {len(answers)} MemData for line 0x{line:x}, expected one")
    for message in answers:
        if message.poison:
            env.checker.error(f"{name}: MemData for line 0x{line:x} carries poison")
        if bytes(message.data) != data:
            wrong = [index for index in range(0, 64, 4) if bytes(message.data)[index:index + 4] != data[index:index + 4]]
            env.checker.error(f"{name}: MemData for line 0x{line:x} differs from the written data in words "
                              f"{[index // 4 for index in wrong]}")
    corrected = (await env.read_register(SDRAM_CORRECTED) - corrected) & 0xFFFFFFFF
    uncorrectable = (await env.read_register(SDRAM_UNCORRECTABLE) - uncorrectable) & 0xFFFFFFFF
    if corrected or uncorrectable:
        env.checker.error(f"{name}: SDRAM_CORRECTED rose by {corrected} and SDRAM_UNCORRECTABLE by {uncorrectable} "
                          f"over one line read")
    env.log.info("%s: %d MemData, corrected %d, uncorrectable %d", name, len(answers), corrected, uncorrectable)


async def clock_loss_slow_lock_detector(env):
    """The forwarded clock stops while the link and TX PLLs keep LOCK high for 1 us. core_clk moves to the local
    PLL and keeps running at 50 MHz, CLOCK_STATUS shows the local clock, the trace records the loss, and a core
    reset through CONTROL acts while the clock is lost."""
    port = await env.open_reliable_port()
    lines = spread_lines(8, start=0x6100, step=0x3D1)
    for line in lines:
        env.agent.write(line, data_for(env, line), I)
    await env.settle()

    await env.write_register(TRACE_CONTROL, 0x4)
    await env.write_register(TRACE_FILTER, event_mask("clock_loss", "core_reset"))
    await env.write_register(TRACE_CONTROL, 0x1)
    losses = await env.read_register(CLOCK_LOSS_COUNT)
    status = await env.read_register(CLOCK_STATUS)
    if status & 0x107 != 0x5:
        env.checker.error(f"CLOCK_STATUS 0x{status:x} before the loss, expected locked, the link active and the "
                          f"core on the link clock")
    await wait_stream(env, port)
    streamed = len(port.trace)

    edges = env.dut.core_clock_edges

    async def while_lost():
        # core_clk over the 2 us after the stop
        before = read_int(edges)
        await Timer(EDGE_WINDOW_US, "us")
        count = (read_int(edges) - before) & 0xFFFFFFFF
        expected = EDGE_WINDOW_US * CORE_CLOCK_MHZ
        env.log.info("core_clk: %d rising edges in the %d us after the forwarded clock stopped", count,
                     EDGE_WINDOW_US)
        if not expected - 5 <= count <= expected + 1:
            env.checker.error(f"core_clk had {count} rising edges in the {EDGE_WINDOW_US} us after the forwarded "
                              f"clock stopped, expected about {expected} from the local PLL")

        env.phy.restart_rx()
        status = await env.read_register(CLOCK_STATUS)
        if status & 0x106 != 0x102:
            env.checker.error(f"CLOCK_STATUS 0x{status:x} during the loss, expected the core on the local clock, "
                              f"the loss seen and the link inactive")
        count = await env.read_register(CLOCK_LOSS_COUNT)
        if count != losses + 1:
            env.checker.error(f"CLOCK_LOSS_COUNT went from {losses} to {count} over one loss")
        reply, elapsed = await timed_access(env, [("read", CORE_STATUS, 1)])
        if reply[0]["status"] != 0:
            env.checker.error(f"a core register read during the loss returned status {reply[0]['status']} after "
                              f"{elapsed / 1000:.1f} us")

        # Core reset through CONTROL: the directory sweep restarts and the trace records the reset
        await env.write_register(CONTROL, 0x1)
        sweeping = False
        deadline = get_sim_time("ns") + 300_000
        while get_sim_time("ns") < deadline:
            reply, _ = await timed_access(env, [("read", CORE_STATUS, 1)])
            if reply[0]["status"] != 0:
                env.checker.error(f"a core register read after the core reset returned status {reply[0]['status']}")
                break
            core = reply[0]["words"][0]
            if not core & 0x1:
                sweeping = True
            elif sweeping:
                break
        if not sweeping:
            env.checker.error("CORE_STATUS never showed the directory sweep after a core reset during the loss")
        elif get_sim_time("ns") >= deadline:
            env.checker.error("the directory sweep after a core reset during the loss did not end within 300 us")

        await wait_stream(env, port)
        kinds = [unpack_entry(entry)["event"] for _, entry in port.trace[streamed:]]
        env.log.info("trace during the loss: %s", describe_stream(port.trace[streamed:]))
        for event in ("clock_loss", "core_reset"):
            if EVENTS[event] not in kinds:
                env.checker.error(f"no {event.replace('_', '-')} entry in the trace during the loss (events "
                                  f"{kinds[:10]})")

    await env.clock_loss(stop_us=60, during=while_lost)
    status = await env.read_register(CLOCK_STATUS)
    if status & 0x7 != 0x5:
        env.checker.error(f"CLOCK_STATUS 0x{status:x} after the clock returned, expected locked, on the link clock "
                          f"and the link active")
    for line in lines:
        env.agent.read(line, I)
    await env.settle()
