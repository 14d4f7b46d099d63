"""Top-level scenario: the core clock stopped and started again, with no reset."""

from cocotb.triggers import First, Timer
from cocotb.utils import get_sim_time

from cxmodel.flit import SLOT_COUNT
from cxmodel.messages import I
from environment import BRING_UP_US, CORE_STATUS, CUT_FLITS, TestFailure
from host_agent import read_int
from scenarios import Traffic, data_for, finish_round, spread_lines

# Stop lengths in us, one drawn from each band. The tester restarts training after eight device flits in a row
# fail their CRC (1.7 us), so after a stop in the first four bands only the device can start the retrain.
STOP_BANDS_US = [(0.3, 0.5), (0.5, 0.8), (0.8, 1.2), (1.2, 1.7), (1.7, 2.5), (2.5, 3.5), (3.5, 4.8), (4.8, 6.0)]
# Three flits take 32 core cycles, so a start drawn over that span lands on any core edge against the flit grid
GRID_NS = 640
# The PLL model places its edges on a 1 ps grid
PHASE_TOLERANCE_FS = 50_000
# Our flits that may still be on their way to the core when its clock stops
IN_FLIGHT_FLITS = 3
# Flits after the return in which the device may still send what the stop left broken
RECOVERY_FLITS = 40
STABLE_FLITS = 150


class CoreEdges:
    """Rising edges of the core's own core_clk, as counted by the harness."""

    def __init__(self, env):
        self.handle = env.dut.core_clock_edges

    async def next(self, label, timeout_ns=1000):
        count = read_int(self.handle)
        await First(self.handle.value_change, Timer(timeout_ns, "ns"))
        if read_int(self.handle) == count:
            raise TestFailure(f"{label}: no core_clk edge within {timeout_ns} ns")
        return get_sim_time("fs"), read_int(self.handle)

    def count(self):
        return read_int(self.handle)


class StopWindow:
    """The scoreboard's view of a stop. A request in our flits from the stop on may never reach the core, and
    one whose response was due by the stop may have been answered in a device flit that the stop broke. When a
    link reset follows, such requests count only towards the upper bound of DROPPED_ON_RESET. A response to any
    request on its way may leave late."""

    def __init__(self, env):
        self.env = env
        self.board = env.scoreboard
        self.stop_flit = None
        self.original_link_down = self.board.link_down
        self.board.link_down = self._link_down

    def open(self):
        board = self.board
        self.stop_flit = board.last_built
        board.busy = True
        for tag in self.env.agent.host.pending:
            board.flags.setdefault(tag, {})["late"] = True
        for expected in board.expected:
            expected.flags = dict(expected.flags, late=True)
        # The flits that the core had built before the stop may be cut off with late responses counted in them
        self.env.late_cut += CUT_FLITS * SLOT_COUNT

    def close(self):
        self.stop_flit = None
        self.board.busy = False

    def _link_down(self, kind):
        board = self.board
        uncertain = set()
        if self.stop_flit is not None:
            uncertain = {tag for tag, flags in board.flags.items() if "arrival" in flags and
                         (flags["arrival"] >= self.stop_flit - IN_FLIGHT_FLITS or
                          flags["deadline"] <= self.stop_flit + CUT_FLITS + 1)}
        self.original_link_down(kind)
        # Flit numbers start again with the next training
        self.stop_flit = None
        for tag in uncertain:
            if board.dropped_tags.get(tag):
                board.dropped_tags[tag] = False
                board.dropped_least -= 1


def hung_flit_errors(errors):
    """Errors that the Core hung row of the interface document allows while the core cannot build TX flits."""
    return [text for text in errors if text.endswith("the device sent a flit with a bad CRC")
            or "frame nibble" in text or "UI away from 64 UI after TX flit" in text]


def issue_requests(env, lines):
    """A read and a write sent while the core is stopped"""
    agent = env.agent
    read_line, write_line = env.random.sample(lines, 2)
    agent.read(read_line, I)
    if agent.host.can_change(write_line):
        agent.write(write_line, data_for(env, write_line), I)


async def wait_link_steady(env, label):
    """The tester's link active and left alone for STABLE_FLITS flits."""
    deadline = get_sim_time("ns") + BRING_UP_US * 1000
    while True:
        activations = env.link.activations
        if env.link.state == "active":
            await env.flits(STABLE_FLITS)
            if env.link.state == "active" and env.link.activations == activations:
                return
        else:
            await Timer(1000, "ns")
        if get_sim_time("ns") > deadline:
            raise TestFailure(f"{label}: the link was not active and steady within {BRING_UP_US} us of the "
                              f"return ({env.link_status()})")


async def stop_and_return(env, edges, window, reference, stop_ns, lines, label):
    """One stop of core_clk, begun at a random core edge against the flit grid"""
    await Timer(env.random.randrange(GRID_NS), "ns")
    stopped_fs, stopped_count = await edges.next(label)
    period_fs = (stopped_fs - reference[0]) / (stopped_count - reference[1])

    # Stop after this edge
    errors_before = len(env.checker.errors)
    activations = env.link.activations
    window.open()
    env.stop_core_clock(True)
    await Timer(30, "ns")
    if edges.count() != stopped_count:
        raise TestFailure(f"{label}: core_clk still runs after the stop")
    issue_requests(env, lines)
    await Timer(round(stop_ns), "ns")

    # Return at the old phase
    env.stop_core_clock(False)
    returned_fs, returned_count = await edges.next(f"{label}, after the return")
    gap_fs = returned_fs - stopped_fs
    cycles = round(gap_fs / period_fs)
    slip_fs = gap_fs - cycles * period_fs
    env.log.info("%s: core_clk stopped for %.3f us (%d cycles of %.4f ns) at %.3f us", label, gap_fs / 1e9,
                 cycles, period_fs / 1e6, stopped_fs / 1e9)
    if abs(slip_fs) > PHASE_TOLERANCE_FS:
        env.checker.error(f"{label}: core_clk returned {slip_fs / 1000:+.0f} ps off its old phase")
    if returned_count != stopped_count + 1 or gap_fs < stop_ns * 1e6:
        env.checker.error(f"{label}: core_clk stopped for {gap_fs / 1e9:.3f} us with "
                          f"{returned_count - stopped_count - 1} edges, asked for {stop_ns / 1000:.3f} us "
                          f"with none")

    # Device flits broken by the stop, in the ways the Core hung row allows
    await env.flits(RECOVERY_FLITS)
    broken = hung_flit_errors(env.checker.errors[errors_before:])
    env.checker.errors[errors_before:] = [text for text in env.checker.errors[errors_before:]
                                          if text not in broken]
    await wait_link_steady(env, label)
    window.close()
    if env.link.activations == activations:
        env.checker.error(f"{label}: the link stayed active across the stop and did not train again")
    if broken:
        env.checker.note("device flits broken by a core clock stop", len(broken))
    env.log.info("%s: link active again after %d trainings, %d device flits broken", label,
                 env.link.activations - activations, len(broken))


async def core_clock_stop_and_return(env):
    """Light traffic while core_clk stops for 0.3 to 6 us at a time and comes back at its old phase, with no
    reset. After each return the link trains again, every request is answered or dropped as a link reset
    allows, and every line reads back."""
    lines = spread_lines(24, start=0x5100, step=0x2F3)
    for line in lines:
        env.agent.write(line, data_for(env, line), I)
    await env.settle()

    edges = CoreEdges(env)
    window = StopWindow(env)
    stops = [env.random.uniform(low, high) * 1000 for low, high in STOP_BANDS_US]
    env.random.shuffle(stops)
    for index, stop_ns in enumerate(stops):
        label = f"stop {index + 1} of {len(stops)}"
        reference = await edges.next(label)
        traffic = Traffic(env, lines, rate=0.3)
        traffic.start()
        await env.flits(env.random.randrange(20, 60))
        await stop_and_return(env, edges, window, reference, stop_ns, lines, label)

        await finish_round(env, traffic, lines)
        core = await env.read_register(CORE_STATUS)
        if core & 0x3 != 0x3:
            env.checker.error(f"{label}: CORE_STATUS 0x{core:x}, expected the sweep done and the link active")

    env.log.info("%d stops of %s us", len(stops), ", ".join(f"{stop / 1000:.2f}" for stop in stops))
