"""Flit link at the pins: the pin-to-pin offset over the sub-UI phases of the latest lane."""

from environment import TestFailure
from host_agent import GRID_TOLERANCE_UI, TX_OFFSET_UI

FS_PER_UI = 1_666_667
LATEST_WHOLE_UI = 12
LATEST_PHASES_UI = (0.06, 0.25, 0.46, 0.75)
MEASURED_FLITS = 200


def lane_skews(env, phase):
    """The frame lane is latest, the given fraction of a UI behind its forwarded-clock edge. The data lanes are
    up to two words, three UI and 7/8 UI earlier."""
    rng = env.random
    latest = LATEST_WHOLE_UI * FS_PER_UI + round(phase * FS_PER_UI)
    return [latest - 4 * rng.randrange(3) * FS_PER_UI - rng.randrange(4) * FS_PER_UI
            - rng.randrange(8) * FS_PER_UI // 8 for _ in range(16)] + [latest]


async def measure_offset(env, label, results):
    # The host link scores every active RX flit against 64 UI after our TX flit of the same number
    env.link.grid_offsets = []
    await env.flits(MEASURED_FLITS)
    offsets = list(env.link.grid_offsets)
    if offsets:
        env.log.info("%s: %d flits, TX flit k starts %.3f to %.3f UI after RX flit k", label, len(offsets),
                     TX_OFFSET_UI + min(offsets), TX_OFFSET_UI + max(offsets))
    else:
        env.log.error("%s: no active flit received", label)
    results.append((label, offsets))


async def pin_offset_over_lane_phases(env):
    """Bring-up is already done with the first phase. Every later phase is trained by a retrain from the tester,
    and the last one is measured again after a retrain with the same skews."""
    results = []
    for index, phase in enumerate(LATEST_PHASES_UI):
        label = f"latest lane {phase:.2f} UI behind its clock edge"
        if index > 0:
            skew = lane_skews(env, phase)
            env.log.info("%s, lane skews in UI: %s", label, [round(value / FS_PER_UI, 3) for value in skew])
            env.phy.configure(**dict(env.phy_settings, skew_fs=skew))
            await env.retrain_from_tester()
        await measure_offset(env, label, results)
    await env.retrain_from_tester()
    await measure_offset(env, label + ", after a second retrain", results)

    wrong = []
    for label, offsets in results:
        if len(offsets) < MEASURED_FLITS // 2:
            wrong.append(f"{label}: only {len(offsets)} active flits received")
        elif max(abs(offset) for offset in offsets) > GRID_TOLERANCE_UI:
            wrong.append(f"{label}: TX flit k starts {TX_OFFSET_UI + min(offsets):.3f} to "
                         f"{TX_OFFSET_UI + max(offsets):.3f} UI after RX flit k, not {TX_OFFSET_UI} UI")
    if wrong:
        raise TestFailure(f"pin-to-pin offset wrong in {len(wrong)} of {len(results)} trainings:\n  "
                          + "\n  ".join(wrong))
