#!/usr/bin/env python3
"""Count the cells of each floorplan region inside and outside it in a placed or routed nextpnr design."""

import argparse
import importlib.util
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

specification = importlib.util.spec_from_file_location("floorplan", ROOT / "flow" / "floorplan.py")
floorplan = importlib.util.module_from_spec(specification)
specification.loader.exec_module(floorplan)

LABEL = re.compile(r"^(\S+) (\d+) (\d+) (\d+) (\d+)( tied)?$")
LOCATION = re.compile(r"^X(\d+)/Y(\d+)/")


def cells_of(design):
    modules = [module for module in design.get("modules", {}).values() if module.get("cells")]
    if len(modules) != 1:
        raise ValueError(f"expected one flattened module with cells, found {len(modules)}")
    return modules[0]["cells"]


def check(design):
    """Problems, and per region its box and counts of cells inside and outside."""
    problems = []
    boxes = {}
    inside = defaultdict(Counter)
    outside = defaultdict(Counter)
    examples = defaultdict(list)
    followers, released = Counter(), Counter()
    for name, cell in cells_of(design).items():
        if cell.get("type") not in floorplan.CONSTRAINED_TYPES:
            continue
        region = floorplan.region_of(name)
        attributes = cell.get("attributes", {})
        label = attributes.get(floorplan.ATTRIBUTE)
        if label is None:
            if region is not None:
                problems.append(f"{name}: belongs to region {region} but is not constrained")
            continue
        # A cell tied to a group that mostly lies outside the regions stays free with its group
        if label == floorplan.RELEASED:
            if region is not None:
                released[region] += 1
            continue
        match = LABEL.match(label)
        if match is None:
            problems.append(f"{name}: cannot read the region label '{label}'")
            continue
        # A tied group goes whole to the region of most of its cells
        follower = match.group(6) is not None
        if region is None and not follower:
            problems.append(f"{name}: carries region '{label}' but belongs to no region")
            continue
        if match.group(1) != region and not follower:
            problems.append(f"{name}: constrained to {match.group(1)}, but its name puts it in {region}")
            continue
        region = match.group(1)
        if follower:
            followers[region] += 1
        box = tuple(int(match.group(index)) for index in range(2, 6))
        if boxes.setdefault(region, box) != box:
            problems.append(f"{name}: region {region} is {box} here and {boxes[region]} on other cells")
            continue
        bel = attributes.get("NEXTPNR_BEL")
        location = LOCATION.match(bel or "")
        if location is None:
            problems.append(f"{name}: not placed (NEXTPNR_BEL {bel!r})")
            continue
        x, y = int(location.group(1)), int(location.group(2))
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            inside[region][cell["type"]] += 1
        else:
            outside[region][cell["type"]] += 1
            examples[region].append(f"{name} at X{x}/Y{y}")

    # The floorplan moves cells itself, so the parts of a carry cell must still share a slice and those of a
    # distributed RAM a tile
    parts = defaultdict(dict)
    for name, cell in cells_of(design).items():
        match = re.match(r"^(.*)\$(CCU2_COMB[01]|DPRAM_COMB[0-3]|RAMW_BLOCK[01]|RAMW_SLICE)$", name)
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        site = re.match(r"^X(\d+)/Y(\d+)/SLICE([A-D])", bel)
        if match and site:
            parts[match.group(1)][match.group(2)] = site.groups()
    for base, placed in parts.items():
        carry = "CCU2_COMB0" in placed or "CCU2_COMB1" in placed
        places = {site if carry else site[:2] for site in placed.values()}
        if len(places) > 1:
            problems.append(f"{base}: parts split over {sorted(places)}")

    for region, _, _, _ in floorplan.REGIONS:
        if region not in boxes:
            problems.append(f"region {region}: no constrained cells in the design")
        if outside[region]:
            count = sum(outside[region].values())
            problems.append(f"region {region}: {count} cell(s) outside {boxes.get(region)}, first "
                            + "; ".join(examples[region][:3]))
    return problems, boxes, inside, outside, followers, released


def report(boxes, inside, outside, followers, released):
    print("| Region | X | Y | Inside | Outside | Tied in from other units | Left free with their group |")
    print("|---|---|---|---|---|---|---|")
    for region, _, _, _ in floorplan.REGIONS:
        if region not in boxes:
            continue
        box = boxes[region]
        print(f"| {region} | {box[0]} to {box[2]} | {box[1]} to {box[3]} | {sum(inside[region].values())} "
              f"| {sum(outside[region].values())} | {followers[region]} | {released[region]} |")


# Self-test: a small design with one cell in each region, and bad copies of it
def self_test():
    regions = {region: (10 * index + 2, 2, 10 * index + 9, 9)
               for index, (region, _, _, _) in enumerate(floorplan.REGIONS)}

    def design():
        cells = {}
        for region, prefixes, _, _ in floorplan.REGIONS:
            box = regions[region]
            cells[f"{prefixes[0]}state_reg"] = {
                "type": "TRELLIS_FF",
                "attributes": {"NEXTPNR_BEL": f"X{box[0]}/Y{box[1]}/SLICEA.FF0",
                               floorplan.ATTRIBUTE: f"{region} {box[0]} {box[1]} {box[2]} {box[3]}"}}
        cells["core.tracker.free_cell"] = {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X60/Y60/SLICEA.K0"}}
        cells[f"{prefixes[0]}released_cell"] = {
            "type": "TRELLIS_FF",
            "attributes": {"NEXTPNR_BEL": "X60/Y61/SLICEA.FF0", floorplan.ATTRIBUTE: floorplan.RELEASED}}
        return {"modules": {"top": {"cells": cells}}}

    first, prefixes = floorplan.REGIONS[0][0], floorplan.REGIONS[0][1]
    member = f"{prefixes[0]}state_reg"

    def moved(data):
        data["modules"]["top"]["cells"][member]["attributes"]["NEXTPNR_BEL"] = "X120/Y90/SLICEA.FF0"

    def unconstrained(data):
        del data["modules"]["top"]["cells"][member]["attributes"][floorplan.ATTRIBUTE]

    def unplaced(data):
        del data["modules"]["top"]["cells"][member]["attributes"]["NEXTPNR_BEL"]

    def wrong_region(data):
        other = floorplan.REGIONS[1][0]
        attributes = data["modules"]["top"]["cells"][member]["attributes"]
        attributes[floorplan.ATTRIBUTE] = attributes[floorplan.ATTRIBUTE].replace(first, other)

    def missing_region(data):
        del data["modules"]["top"]["cells"][member]

    def split_carry(data):
        cells = data["modules"]["top"]["cells"]
        for half, bel in (("CCU2_COMB0", "X40/Y40/SLICEA.K0"), ("CCU2_COMB1", "X41/Y40/SLICEA.K1")):
            cells[f"core.tracker.count_add${half}"] = {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": bel}}

    def tied_outside(data):
        cells = data["modules"]["top"]["cells"]
        box = regions[first]
        cells["core.tracker.carry_cell"] = {
            "type": "TRELLIS_COMB",
            "attributes": {"NEXTPNR_BEL": "X120/Y90/SLICEA.K0",
                           floorplan.ATTRIBUTE: f"{first} {box[0]} {box[1]} {box[2]} {box[3]} {floorplan.FOLLOWER}"}}

    cases = [
        ("cell placed outside", moved, rf"region {first}: 1 cell\(s\) outside"),
        ("constraint missing", unconstrained, r"is not constrained"),
        ("cell unplaced", unplaced, r"not placed"),
        ("cell in another region", wrong_region, r"its name puts it in"),
        ("region without cells", missing_region, rf"region {first}: no constrained cells"),
        ("tied cell placed outside", tied_outside, rf"region {first}: 1 cell\(s\) outside"),
        ("carry cell split", split_carry, r"core.tracker.count_add: parts split"),
    ]
    failures = []
    problems = check(design())[0]
    if problems:
        failures.append(f"the good design gives {problems[0]}")
    for title, change, pattern in cases:
        data = design()
        change(data)
        found = check(data)[0]
        for problem in found:
            print(f"floorplan_check: self-test: {title}: {problem}")
        if not any(re.search(pattern, problem) for problem in found):
            failures.append(f"{title}: expected a finding matching /{pattern}/")
    for failure in failures:
        print(f"floorplan_check: self-test FAIL: {failure}")
    if failures:
        return 1
    print(f"floorplan_check: self-test PASS, good design clean, all {len(cases)} bad cases caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", help="nextpnr --write output")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.design:
        parser.error("a design is needed unless --self-test is given")

    try:
        with open(arguments.design) as source:
            design = json.load(source)
        problems, boxes, inside, outside, followers, released = check(design)
    except (OSError, ValueError) as error:
        print(f"floorplan_check: FAIL, {arguments.design}: {error}")
        return 1
    report(boxes, inside, outside, followers, released)
    for problem in problems[:20]:
        print(f"floorplan_check: {problem}")
    if len(problems) > 20:
        print(f"floorplan_check: and {len(problems) - 20} more")
    if problems:
        print(f"floorplan_check: FAIL, {len(problems)} problem(s)")
        return 1
    total = sum(sum(counts.values()) for counts in inside.values())
    print(f"floorplan_check: PASS, {total} cells in {len(boxes)} regions, none outside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
