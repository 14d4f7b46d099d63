#!/usr/bin/env python3
"""Draw a placed ECP5 design as a small PNG, one pixel block per tile.

Usage: placement_png.py DESIGN.json OUT.png      (nextpnr --write output: cells coloured by unit, floorplan
                                                 regions outlined in black)
       placement_png.py DESIGN.config OUT.png    (nextpnr --textcfg output: logic tiles shaded by use)
"""
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

SCALE = 4

# Units by the leading part of the cell name, first match wins
UNITS = [
    ("link", r"core\.link\.|link_io\.", (220, 40, 40)),
    ("unpacker", r"core\.unpacker\.", (240, 140, 20)),
    ("tracker", r"core\.tracker\.", (200, 170, 0)),
    ("directory banks", r"core\.(bank|banks)", (40, 90, 200)),
    ("memory arbiter", r"core\.(memory_arbiter|arbiter)\.", (120, 60, 180)),
    ("SDRAM", r"core\.sdram|sdram", (0, 150, 150)),
    ("schedulers", r"core\.(scheduler|schedulers)", (40, 160, 40)),
    ("packer", r"core\.packer\.", (230, 80, 160)),
    ("trace", r"core\.trace\.", (120, 120, 120)),
    ("host port", r"core\.host|host", (140, 90, 40)),
]
OTHER = (60, 60, 60)
EMPTY = (250, 250, 250)
OUTLINE = (0, 0, 0)
REGION = re.compile(r"^(\S+) (\d+) (\d+) (\d+) (\d+)( tied)?$")


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(name, data):
        body = name + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def unit_of(name):
    for unit, pattern, _ in UNITS:
        if re.match(pattern, name):
            return unit
    return "other"


def from_json(path):
    """Tile colour by the unit with the most cells in the tile, and the floorplan regions as (x0, y0, x1, y1)."""
    with open(path) as source:
        design = json.load(source)
    tiles = defaultdict(Counter)
    placed = Counter()
    regions = set()
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            region = cell.get("attributes", {}).get("FLOORPLAN_REGION")
            if region is not None and region != "none tied":
                match = REGION.match(region)
                if not match:
                    raise ValueError(f"{path}: cannot read the region {region!r} of {name}")
                regions.add(tuple(int(match.group(index)) for index in range(2, 6)))
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if not match:
                raise ValueError(f"{path}: cannot read the location {bel!r} of {name}")
            unit = unit_of(name)
            tiles[(int(match.group(2)), int(match.group(1)))][unit] += 1
            placed[unit] += 1
    if not tiles:
        raise ValueError(f"{path}: no placed cells, is it a placed nextpnr --write file?")
    colours = {unit: rgb for unit, _, rgb in UNITS}
    shades = {tile: colours.get(counts.most_common(1)[0][0], OTHER) for tile, counts in tiles.items()}
    return shades, placed, sorted(regions)


def from_textcfg(path):
    words = defaultdict(int)
    kinds = {}
    tile = None
    with open(path) as config:
        for line in config:
            match = re.match(r"\.tile R(\d+)C(\d+):(\S+)", line)
            if match:
                tile = (int(match.group(1)), int(match.group(2)))
                kinds[tile] = match.group(3)
                continue
            # routing arcs pass through tiles whose slices are empty, so only cell settings count
            if tile is not None and line.strip() and not line.startswith((".", "arc:")):
                words[tile] += 1
    if not kinds:
        raise ValueError(f"{path}: no tiles found, is it a nextpnr --textcfg file?")
    logic = [count for tile, count in words.items() if "PLC" in kinds[tile]]
    most = max(sorted(logic)[int(0.95 * (len(logic) - 1))], 1) if logic else 1
    shades = {}
    for tile, kind in kinds.items():
        count = words[tile]
        if "EBR" in kind or "DSP" in kind:
            shades[tile] = (40, 90, 200) if count else (200, 210, 235)
        elif "PIO" in kind or "PIC" in kind:
            shades[tile] = (30, 150, 60) if count else (215, 235, 215)
        elif "PLC" in kind and count:
            shade = 230 - int(200 * min(count, most) / most)
            shades[tile] = (shade, shade, shade)
    return shades, Counter(tiles=sum(1 for count in logic if count)), []


def main(arguments):
    if len(arguments) != 2:
        print(__doc__.strip().splitlines()[2])
        return 2
    source, target = arguments
    shades, counts, regions = from_json(source) if source.endswith(".json") else from_textcfg(source)
    rows = max(row for row, _ in shades) + 2
    columns = max(column for _, column in shades) + 2
    pixels = [[EMPTY] * (columns * SCALE) for _ in range(rows * SCALE)]
    for (row, column), shade in shades.items():
        for y in range(row * SCALE, row * SCALE + SCALE):
            for x in range(column * SCALE, column * SCALE + SCALE):
                pixels[y][x] = shade
    for x0, y0, x1, y1 in regions:
        left, top, right, bottom = x0 * SCALE, y0 * SCALE, (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
        for x in range(left, right + 1):
            pixels[top][x] = pixels[bottom][x] = OUTLINE
        for y in range(top, bottom + 1):
            pixels[y][left] = pixels[y][right] = OUTLINE
    write_png(target, pixels, columns * SCALE, rows * SCALE)
    print(f"placement_png: written to {target}; " + ", ".join(f"{unit} {count}" for unit, count in counts.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
