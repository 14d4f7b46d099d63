# Placement regions for the units next to the link, SDRAM and Ethernet pins (nextpnr-ecp5 --run)
import os
import re
import runpy

# Region, cell-name prefixes, die edge, prefix of the I/O cells that anchor it
REGIONS = [
    ("link_tx_side", ("core.link.tx.", "core.link.tx_core.", "core.packer.", "core.schedulers["), "right", "link_tx_"),
    ("link_rx", ("core.link.rx.", "core.link.rx_core."), "left", "link_rx_"),
    ("host_port", ("core.host_port.",), "left", "eth_"),
    ("sdram", ("core.sdram.",), "top", "sdram_"),
]

# FLOORPLAN_REGIONS=<name>,... keeps only the named regions
if os.environ.get("FLOORPLAN_REGIONS"):
    CHOSEN = os.environ["FLOORPLAN_REGIONS"].split(",")
    UNKNOWN = set(CHOSEN) - {region for region, _, _, _ in REGIONS}
    if UNKNOWN:
        raise RuntimeError(f"floorplan: no region named {', '.join(sorted(UNKNOWN))}")
    REGIONS = [entry for entry in REGIONS if entry[0] in CHOSEN]

CONSTRAINED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
TILE_FILL = 0.9
ATTRIBUTE = "FLOORPLAN_REGION"
FOLLOWER = "tied"
RELEASED = "none tied"

# Logic tiles of the LFE5U-85F, rows of block RAM and DSP tiles included
DIE = (2, 2, 124, 93)


def region_of(name):
    for region, prefixes, _, _ in REGIONS:
        if name.startswith(prefixes):
            return region
    return None


def overlaps(a, b):
    return not (a[2] < b[0] or b[2] < a[0] or a[3] < b[1] or b[3] < a[1])


def rectangle(edge, span, depth):
    low, high = span
    if edge == "left":
        return (DIE[0], low, DIE[0] + depth - 1, high)
    if edge == "right":
        return (DIE[2] - depth + 1, low, DIE[2], high)
    return (low, DIE[1], high, DIE[1] + depth - 1)


def grow(name, edge, span, demand, capacity_of, taken, fill):
    """Deepen the region away from its edge, and widen it along the edge once it is as deep as it is wide,
    until every cell type fits at the target fill. Growth that would leave the die or meet another region
    goes the other way."""
    limit = (DIE[1], DIE[3]) if edge in ("left", "right") else (DIE[0], DIE[2])
    low, high = max(span[0], limit[0]), min(span[1], limit[1])
    anchor = (low + high) // 2
    walls = list(limit)
    depth = 1
    restarts = 0

    def free(box):
        inside = box[0] >= DIE[0] and box[1] >= DIE[1] and box[2] <= DIE[2] and box[3] <= DIE[3]
        return inside and not any(overlaps(box, other) for other in taken)

    while True:
        box = rectangle(edge, (low, high), depth)
        capacity = capacity_of(box)
        if all(demand[kind] <= fill * capacity.get(kind, 0) for kind in demand):
            return box, capacity

        # Step back along the edge from a region that blocks the next row, so that the region stays compact.
        # When the block lies across the middle of the pins, the region starts again beside it, on the side
        # nearer the middle of the die.
        deeper = rectangle(edge, (low, high), depth + 1)
        for other in taken:
            if overlaps(deeper, other):
                near, far = (other[1], other[3]) if edge in ("left", "right") else (other[0], other[2])
                if far < anchor:
                    walls[0] = max(walls[0], far + 1)
                elif near > anchor:
                    walls[1] = min(walls[1], near - 1)
                elif restarts < 4:
                    middle = (limit[0] + limit[1]) // 2
                    sides = [side for side in (near - 1, far + 1) if limit[0] <= side <= limit[1]]
                    if not sides:
                        raise RuntimeError(f"floorplan: region {name} is blocked at its pins by {other}")
                    anchor = min(sides, key=lambda side: abs(side - middle))
                    low = high = anchor
                    walls, depth, restarts = list(limit), 1, restarts + 1
                    break
                else:
                    raise RuntimeError(f"floorplan: region {name} is blocked at its pins by {other}")
        low, high = max(low, walls[0]), min(high, walls[1])
        deeper = rectangle(edge, (low, high), depth + 1)

        if depth < high - low + 1 and free(deeper):
            depth += 1
            continue
        grown = False
        if low > walls[0] and free(rectangle(edge, (low - 1, high), depth)):
            low -= 1
            grown = True
        if high < walls[1] and free(rectangle(edge, (low, high + 1), depth)):
            high += 1
            grown = True
        if grown:
            continue
        if free(deeper):
            depth += 1
            continue
        raise RuntimeError(f"floorplan: region {name} cannot grow past {box} at fill {fill}")


def clusters(ctx):
    """Groups of cells that the packer ties together: carry chains, distributed RAMs and each LUT with the
    flip-flops on its output. The placer moves such a group as one, so its cells must share one region, or
    no legal spot exists for the group."""
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    for _, net in ctx.nets:
        driver = net.driver
        if driver.cell is None:
            continue
        tied = driver.port == "FCO" or driver.port.startswith(("WDO", "WADO"))
        paired = driver.port == "F" and driver.cell.type == "TRELLIS_COMB"
        if not (tied or paired):
            continue
        for user in net.users:
            if paired and user.port != "DI":
                continue
            first, second = root(driver.cell.name), root(user.cell.name)
            if first != second:
                parent[first] = second

    # The two halves of a carry cell and the parts of a distributed RAM share their cell's name, and the
    # packer ties them without a net between them
    parts = {}
    for name, _ in ctx.cells:
        match = re.match(r"^(.*)\$(CCU2_COMB[01]|DPRAM_COMB[0-3]|RAMW_BLOCK[01]|RAMW_SLICE)$", name)
        if match:
            parts.setdefault(match.group(1), []).append(name)
    for names in parts.values():
        for name in names[1:]:
            first, second = root(names[0]), root(name)
            if first != second:
                parent[first] = second

    groups = {}
    for name in parent:
        groups.setdefault(root(name), []).append(name)
    return list(groups.values())


def bel_position(ctx, bel):
    loc = ctx.getBelLocation(bel)
    return loc.x, loc.y, loc.z


def apply(ctx):
    fill = float(os.environ.get("FLOORPLAN_FILL", "0.65"))

    # Bels of each tile by type
    tiles = {}
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        kind = str(ctx.getBelType(bel))
        if kind in CONSTRAINED_TYPES:
            counts = tiles.setdefault((location.x, location.y), {})
            counts[kind] = counts.get(kind, 0) + 1

    def capacity_of(box):
        total = {}
        for x in range(box[0], box[2] + 1):
            for y in range(box[1], box[3] + 1):
                for kind, count in tiles.get((x, y), {}).items():
                    total[kind] = total.get(kind, 0) + count
                if "TRELLIS_COMB" in tiles.get((x, y), {}):
                    total["tiles"] = total.get("tiles", 0) + 1
        return total

    # Region of each cell by its name, then one region, or none, for each tied group by majority
    assigned = {}
    for name, cell in ctx.cells:
        if cell.type in CONSTRAINED_TYPES and region_of(name) is not None:
            assigned[name] = region_of(name)
    followers, released = set(), set()
    for group in clusters(ctx):
        votes = {}
        for name in group:
            votes[assigned.get(name, "")] = votes.get(assigned.get(name, ""), 0) + 1
        winner = max(sorted(votes), key=lambda region: votes[region])
        for name in group:
            if assigned.get(name, "") == winner:
                continue
            if winner:
                assigned[name] = winner
                followers.add(name)
            else:
                del assigned[name]
                released.add(name)

    # Cells of each region, the logic tiles that hold them once placed, and the rows or columns of the pins
    members = {region: [] for region, _, _, _ in REGIONS}
    held = {region: set() for region, _, _, _ in REGIONS}
    pins = {region: [] for region, _, _, _ in REGIONS}
    for name, cell in ctx.cells:
        if cell.type in CONSTRAINED_TYPES:
            if name in assigned:
                members[assigned[name]].append((name, cell))
                if cell.bel and cell.type != "DP16KD":
                    held[assigned[name]].add(bel_position(ctx, cell.bel)[:2])
        elif cell.type == "TRELLIS_IO":
            for region, _, edge, prefix in REGIONS:
                if name.startswith(prefix):
                    # I/O cells carry their LPF site as a BEL attribute until the placer binds them
                    site = cell.bel or (cell.attrs["BEL"] if "BEL" in cell.attrs else "")
                    match = re.match(r"X(\d+)/Y(\d+)/", str(site))
                    if match is None:
                        raise RuntimeError(f"floorplan: I/O cell {name} is not placed")
                    column, row = int(match.group(1)), int(match.group(2))
                    pins[region].append(row if edge in ("left", "right") else column)

    taken = []
    for region, _, edge, prefix in REGIONS:
        if not members[region]:
            raise RuntimeError(f"floorplan: no cells for region {region}")
        if not pins[region]:
            raise RuntimeError(f"floorplan: no I/O cells named {prefix}* to anchor region {region}")
        demand = {}
        for _, cell in members[region]:
            demand[cell.type] = demand.get(cell.type, 0) + 1

        # Whole tiles are moved into a placed region, so it also needs a logic tile for each tile that holds
        # its cells now, with a tenth to spare, counted here at the same fill as the cells
        if held[region]:
            demand["tiles"] = int(len(held[region]) / TILE_FILL * fill) + 1

        # The top-edge pins spread over the whole width, so that region starts from their median column
        anchors = sorted(pins[region])
        if edge == "top":
            middle = anchors[len(anchors) // 2]
            span = (middle, middle)
        else:
            span = (anchors[0], anchors[-1])
        box, capacity = grow(region, edge, span, demand, capacity_of, taken, fill)
        taken.append(box)

        ctx.createRectangularRegion(region, *box)
        label = f"{region} {box[0]} {box[1]} {box[2]} {box[3]}"
        for name, cell in members[region]:
            ctx.constrainCellToRegion(name, region)
            cell.setAttr(ATTRIBUTE, label + (" " + FOLLOWER if name in followers else ""))
        usage = ", ".join(f"{kind} {demand[kind]}/{capacity.get(kind, 0)}" for kind in sorted(demand))
        print(f"Info: floorplan: {region} X{box[0]}..{box[2]} Y{box[1]}..{box[3]}: {usage}")
    for name in released:
        ctx.cells[name].setAttr(ATTRIBUTE, RELEASED)
    print(f"Info: floorplan: {len(followers)} cells follow the region of their tied group, "
          f"{len(released)} are left free with theirs")
    return assigned, dict(zip([region for region, _, _, _ in REGIONS], taken))


def move_into_regions(ctx, assigned, boxes):
    """Bring every region's cells inside it after an unconstrained placement. Logic tiles are swapped whole,
    so the contents of each tile stay legal, and a carry chain that runs over several tiles moves with all of
    them. Block RAMs are swapped one for one."""
    bels, cells_at, tiles = {}, {}, {}
    for bel in ctx.getBels():
        x, y, z = bel_position(ctx, bel)
        bels[(x, y, z)] = bel
    for name, cell in ctx.cells:
        if cell.bel and cell.type in CONSTRAINED_TYPES:
            x, y, z = bel_position(ctx, cell.bel)
            cells_at[(x, y, z)] = name
            if cell.type != "DP16KD":
                tiles.setdefault((x, y), []).append(name)

    def inside(box, x, y):
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    # Blocks of tiles that a tied group spans, merged so that each moves as one
    tile_of = {name: (x, y) for (x, y, _), name in cells_at.items()}
    parent = {}

    def root(tile):
        while parent.get(tile, tile) != tile:
            tile = parent[tile]
        return tile

    for group in clusters(ctx):
        spanned = sorted({tile_of[name] for name in group if name in tile_of})
        for tile in spanned[1:]:
            first, second = root(spanned[0]), root(tile)
            if first != second:
                parent[second] = first
    blocks = {}
    for tile in tiles:
        blocks.setdefault(root(tile), []).append(tile)

    def owner(block):
        votes = {}
        for tile in block:
            for name in tiles[tile]:
                if name in assigned:
                    votes[assigned[name]] = votes.get(assigned[name], 0) + 1
        return max(sorted(votes), key=lambda region: votes[region]) if votes else None

    def swap_tiles(first, second):
        moved = []
        for source, target in ((first, second), (second, first)):
            for name in tiles.get(source, []):
                cell = ctx.cells[name]
                moved.append((name, target, bel_position(ctx, cell.bel)[2], cell.belStrength))
                ctx.unbindBel(cell.bel)
        for name, (x, y), z, strength in moved:
            ctx.bindBel(bels[(x, y, z)], ctx.cells[name], strength)
        tiles[first], tiles[second] = tiles.get(second, []), tiles.get(first, [])

    # Tiles that hold no constrained cell and no part of a longer block can take a stray block's place
    single = {tile for block in blocks.values() if len(block) == 1 for tile in block}
    free_tiles = {}
    for (x, y, z), bel in bels.items():
        if str(ctx.getBelType(bel)) == "TRELLIS_COMB" and z == 0:
            if (x, y) not in tiles or ((x, y) in single and not any(name in assigned for name in tiles[(x, y)])):
                free_tiles[(x, y)] = True

    # A tile that a stray block leaves takes the swapped-in tile's cells, so it may become free for another
    # region, and the blocks that found no room try again
    def refresh(tile):
        free_tiles[tile] = not any(name in assigned for name in tiles.get(tile, []))

    moved_blocks = 0
    pending = sorted(blocks.values(), key=len, reverse=True)
    for _ in range(3):
        stuck = []
        for block in pending:
            region = owner(block)
            if region is None or all(inside(boxes[region], x, y) for x, y in block):
                continue
            box = boxes[region]
            base_x, base_y = min(block)
            shape = [(x - base_x, y - base_y) for x, y in sorted(block)]
            target_x = min(max(base_x, box[0]), box[2])
            target_y = min(max(base_y, box[1]), box[3])
            candidates = sorted((tile for tile, free in free_tiles.items() if free and inside(box, *tile)),
                                key=lambda tile: abs(tile[0] - target_x) + abs(tile[1] - target_y))
            for x, y in candidates:
                places = [(x + dx, y + dy) for dx, dy in shape]
                if all(inside(box, *place) and free_tiles.get(place) for place in places):
                    for tile, place in zip(sorted(block), places):
                        swap_tiles(tile, place)
                        free_tiles[place] = False
                        refresh(tile)
                    moved_blocks += 1
                    break
            else:
                stuck.append(block)
        pending = stuck
    stuck_by_region = {}
    for block in stuck:
        stuck_by_region[owner(block)] = stuck_by_region.get(owner(block), 0) + 1

    # Block RAMs one for one
    moved_rams = 0
    rams = [(key, bel) for key, bel in bels.items() if str(ctx.getBelType(bel)) == "DP16KD"]
    for (x, y, z), name in list(cells_at.items()):
        region = assigned.get(name)
        if ctx.cells[name].type != "DP16KD" or region is None or inside(boxes[region], x, y):
            continue
        for (tx, ty, tz), bel in sorted(rams, key=lambda item: abs(item[0][0] - x) + abs(item[0][1] - y)):
            if not inside(boxes[region], tx, ty):
                continue
            other = ctx.getBoundBelCell(bel)
            if other is not None and other.name in assigned:
                continue
            cell = ctx.cells[name]
            old, strength = cell.bel, cell.belStrength
            ctx.unbindBel(old)
            if other is not None:
                other_strength = other.belStrength
                ctx.unbindBel(bel)
                ctx.bindBel(old, other, other_strength)
            ctx.bindBel(bel, cell, strength)
            moved_rams += 1
            break

    # Cells left outside, from tiles shared with another region's cells: each tied group is swapped with the
    # unconstrained cells inside its region that sit in the same arrangement, whole groups of theirs included,
    # and the swap is kept only if every tile it touches stays legal
    group_of = {}
    for group in clusters(ctx):
        for name in group:
            group_of[name] = group
    tile_bels, bel_types = {}, {}
    for (x, y, z), bel in bels.items():
        tile_bels.setdefault((x, y), []).append(bel)
        bel_types[(x, y, z)] = str(ctx.getBelType(bel))

    def legal(tile):
        for bel in tile_bels.get(tile, []):
            if ctx.getBoundBelCell(bel) is not None and not ctx.isBelLocationValid(bel, False):
                return False
        return True

    def where(name):
        return bel_position(ctx, ctx.cells[name].bel)

    moved_cells, left = 0, []
    for name, region in sorted(assigned.items()):
        cell = ctx.cells[name]
        if cell.type == "DP16KD" or not cell.bel or inside(boxes[region], *where(name)[:2]):
            continue
        group = group_of.get(name, [name])
        box = boxes[region]
        origin = {member: where(member) for member in group}
        base_x, base_y, _ = origin[name]
        target_x = min(max(base_x, box[0]), box[2])
        target_y = min(max(base_y, box[1]), box[3])
        candidates = sorted(((x, y) for x in range(box[0], box[2] + 1) for y in range(box[1], box[3] + 1)
                             if (x, y) in tile_bels),
                            key=lambda tile: abs(tile[0] - target_x) + abs(tile[1] - target_y))[:400]
        done = False
        for x, y in candidates:
            shift_x, shift_y = x - base_x, y - base_y
            plan = []
            spots = {(mx + shift_x, my + shift_y, mz) for mx, my, mz in origin.values()}
            for member, (mx, my, mz) in origin.items():
                spot = (mx + shift_x, my + shift_y, mz)
                occupant = ctx.getBoundBelCell(bels[spot]) if spot in bels else None
                if spot not in bels or bel_types[spot] != bel_types[(mx, my, mz)] or not inside(box, *spot[:2]):
                    break
                if occupant is not None and (occupant.name in assigned or occupant.name in group):
                    break
                if occupant is not None and occupant.name in group_of and occupant.name not in group and not all(
                        ctx.cells[other].bel and where(other) in spots for other in group_of[occupant.name]):
                    break
                plan.append((member, (mx, my, mz), spot, occupant.name if occupant is not None else None))
            else:
                strengths = {member: ctx.cells[member].belStrength for member in group}
                for member, _, spot, occupant in plan:
                    ctx.unbindBel(ctx.cells[member].bel)
                    if occupant is not None:
                        strengths[occupant] = ctx.cells[occupant].belStrength
                        ctx.unbindBel(bels[spot])
                for member, old, spot, occupant in plan:
                    ctx.bindBel(bels[spot], ctx.cells[member], strengths[member])
                    if occupant is not None:
                        ctx.bindBel(bels[old], ctx.cells[occupant], strengths[occupant])
                touched = {spot[:2] for _, _, spot, _ in plan} | {old[:2] for _, old, _, _ in plan}
                if all(legal(tile) for tile in touched):
                    moved_cells += len(group)
                    done = True
                    break
                for member, old, spot, occupant in plan:
                    ctx.unbindBel(bels[spot])
                    if occupant is not None:
                        ctx.unbindBel(bels[old])
                for member, old, spot, occupant in plan:
                    ctx.bindBel(bels[old], ctx.cells[member], strengths[member])
                    if occupant is not None:
                        ctx.bindBel(bels[spot], ctx.cells[occupant], strengths[occupant])
        if not done:
            left.append(name)
    invalid = [bel for bel in bels.values()
               if ctx.getBoundBelCell(bel) is not None and not ctx.isBelLocationValid(bel, False)]
    print(f"Info: floorplan: {moved_blocks} tile blocks and {moved_rams} block RAMs moved into their regions, "
          f"{len(stuck)} blocks found no room {stuck_by_region}")
    print(f"Info: floorplan: {moved_cells} more cells moved one group at a time, {len(left)} left outside "
          f"{left[:3]}, {len(invalid)} bels invalid after the moves")
    if invalid:
        raise RuntimeError(f"floorplan: placement invalid after the moves at {invalid[:3]}")


def run(ctx):
    """Unconstrained placement first, then the regions, the moves into them and a refining placement that
    keeps every constrained cell inside its region. HeAP's own legaliser cannot do this on a design this
    full: it tries only near a cell's solved spot, which for a region cell often lies far outside its region,
    and never rips up a placed carry chain or LUT and flip-flop pair, so it stalls."""
    # A packed netlist read back from JSON has lost the packer's cell clusters and the derived clock
    # constraints, so the refining placement would split carry chains and RAMs and time the wrong targets
    for _, cell in ctx.cells:
        if cell.type == "TRELLIS_COMB":
            raise RuntimeError("floorplan: start from the synthesized netlist, not from a packed or placed one")
    ctx.pack()
    runpy.run_path(os.path.join(os.environ["FLOW_DIR"], "place_detectors.py"),
                   {"ctx": ctx, "STRENGTH_USER": STRENGTH_USER})  # noqa: F821
    ctx.place()
    assigned, boxes = apply(ctx)
    move_into_regions(ctx, assigned, boxes)
    ctx.place()

    # The refining placement honours a region for single cells but lets some tied groups drift across its
    # edge, so they are brought back once more, and the written placement is brought up to date by hand
    # because nextpnr only does that at the end of a placement or route
    move_into_regions(ctx, assigned, boxes)
    for _, cell in ctx.cells:
        if cell.bel:
            cell.setAttr("NEXTPNR_BEL", str(cell.bel))
    if os.environ.get("FLOORPLAN_ROUTE", "1") == "1":
        ctx.route()


if "ctx" in globals():
    run(ctx)  # noqa: F821
