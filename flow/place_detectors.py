# Fixed places for the divider phase detectors' toggles and samplers (nextpnr-ecp5 --pre-place)
#
# A detector's toggle must reach both of its samplers within its 2.5 ns setup window, and nextpnr does not time
# paths between clocks, so nothing else keeps the three registers together. A logic tile takes one clock edge,
# so the toggle and its inverter get a tile and each sampler the tile on one side of it.

TILES = {"clocks.rx_phase": (10, 47), "clocks.tx_phase": (114, 47)}

# Cell name in the instance, column offset, slice and element
SLOTS = {
    "toggle_TRELLIS_FF_Q_DI_LUT4_Z": (0, "SLICEA.K0"),
    "toggle_TRELLIS_FF_Q": (0, "SLICEA.FF0"),
    "sample_rise_TRELLIS_FF_Q": (1, "SLICEA.FF0"),
    "sample_fall_TRELLIS_FF_Q": (-1, "SLICEA.FF0"),
}


def bind_detectors(ctx):
    for instance, (x, y) in TILES.items():
        for cell_suffix, (offset, slot) in SLOTS.items():
            name = f"{instance}.{cell_suffix}"
            if name not in ctx.cells:
                raise RuntimeError(f"place_detectors: no cell {name}")
            bel = f"X{x + offset}/Y{y}/{slot}"
            if not ctx.checkBelAvail(bel):
                raise RuntimeError(f"place_detectors: {bel} is taken")
            ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)  # noqa: F821
            if not ctx.isBelLocationValid(bel, False):
                raise RuntimeError(f"place_detectors: {name} is not legal at {bel}")
            print(f"place_detectors: {name} at {bel}")


if "ctx" in globals():
    bind_detectors(ctx)  # noqa: F821
