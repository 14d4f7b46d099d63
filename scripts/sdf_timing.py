"""Timing graph of a routed nextpnr-ecp5 design, read from the SDF that nextpnr writes with --sdf."""

import json
import re
from collections import defaultdict, deque

# Cells that pass a clock on unchanged, and those whose outputs start a clock of their own
CLOCK_BUFFERS = {"DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF"}
CLOCK_SOURCES = {"EHXPLLL", "CLKDIVF", "OSCG"}
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "ECLK", "SCLK"}

TRIPLE = r"\(\s*(-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\s*\)"
NAME = r"((?:\\.|[^\s()\\])+)"
HEADER = re.compile(r'^\((?:SDFVERSION|DESIGN|VENDOR|PROGRAM|DATE|VERSION) .*\)$|^\(DIVIDER /\)$')
TIMESCALE = re.compile(r"^\(TIMESCALE 1\s*ps\)$")
OPEN = re.compile(r"^\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")
CELLTYPE = re.compile(r'^\(CELLTYPE "([^"]*)"\)$')
INSTANCE = re.compile(r"^\(INSTANCE\s*" + NAME + r"?\s*\)$")
INTERCONNECT = re.compile(r"^\(INTERCONNECT " + NAME + " " + NAME + " " + TRIPLE + r"(?:\s*" + TRIPLE + r")?\)$")
IOPATH = re.compile(r"^\(IOPATH " + NAME + " " + NAME + " " + TRIPLE + r"(?:\s*" + TRIPLE + r")?\)$")
EDGE_PIN = r"(?:\((posedge|negedge) " + NAME + r"\)|" + NAME + ")"
SETUPHOLD = re.compile(r"^\(SETUPHOLD " + EDGE_PIN + " " + EDGE_PIN + " " + TRIPLE + " " + TRIPLE + r"\)$")
OTHER_CHECK = re.compile(r"^\((?:WIDTH|PERIOD|SETUP|HOLD|RECOVERY|REMOVAL) .*\)$")


class SdfError(Exception):
    pass


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    """Instance and pin of an SDF hierarchical pin name, split at the last unescaped divider."""
    for index in range(len(text) - 1, -1, -1):
        if text[index] == "/" and (index == 0 or text[index - 1] != "\\"):
            return unescape(text[:index]), text[index + 1:]
    raise SdfError(f"pin name without an instance: {text}")


def delay_range(groups):
    """Smallest minimum and largest maximum over the rise and fall triples, in ps."""
    values = [float(value) for value in groups if value not in (None, "")]
    if not values or len(values) % 3:
        raise SdfError(f"delay triple without values: {groups}")
    return min(values[0::3]), max(values[2::3])


class Design:
    def __init__(self):
        self.cell_type = {}
        self.edges = defaultdict(list)       # pin -> [(pin, minimum, maximum, kind)]
        self.incoming = defaultdict(list)
        self.launch = defaultdict(list)      # clock pin -> [(output pin, minimum, maximum)]
        self.checks = []                     # (instance, data pin, clock pin, clock edge, hold maximum)
        self.setup = {}                      # (instance, data pin, clock pin, clock edge) -> setup maximum
        self.lines = 0

    def add_edge(self, source, target, minimum, maximum, kind):
        self.edges[source].append((target, minimum, maximum, kind))
        self.incoming[target].append((source, minimum, maximum, kind))


def read_sdf(path):
    """Every line of the file must be one of the forms nextpnr writes, or the read fails."""
    design = Design()
    instance = None
    celltype = None
    clock_pins = defaultdict(set)
    seen = {}
    paths = []
    depth = 0
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.strip()
            design.lines = number
            if not line:
                continue
            if line == ")":
                depth -= 1
                if depth < 0:
                    raise SdfError(f"{path}:{number}: unbalanced parenthesis")
                continue
            if OPEN.match(line):
                depth += 1
                continue
            if HEADER.match(line) or TIMESCALE.match(line):
                continue
            if line.startswith("(TIMESCALE"):
                raise SdfError(f"{path}:{number}: only a 1 ps time scale is read: {line}")
            match = CELLTYPE.match(line)
            if match:
                celltype = match.group(1)
                continue
            match = INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1) or "")
                design.cell_type[instance] = celltype
                continue
            match = INTERCONNECT.match(line)
            if match:
                source_pin = "/".join(split_pin(match.group(1)))
                target_pin = "/".join(split_pin(match.group(2)))
                minimum, maximum = delay_range(match.groups()[2:])
                design.add_edge(source_pin, target_pin, minimum, maximum, "net")
                continue
            match = IOPATH.match(line)
            if match:
                if instance is None:
                    raise SdfError(f"{path}:{number}: IOPATH outside a cell")
                minimum, maximum = delay_range(match.groups()[2:])
                paths.append((instance, unescape(match.group(1)), unescape(match.group(2)), minimum, maximum))
                continue
            match = SETUPHOLD.match(line)
            if match:
                groups = match.groups()
                data_pin = unescape(groups[1] or groups[2])
                clock_edge = groups[3] or "posedge"
                clock_pin = unescape(groups[4] or groups[5])
                hold_maximum = delay_range(groups[9:12])[1]
                key = (instance, data_pin, clock_pin, clock_edge)
                design.setup[key] = max(design.setup.get(key, 0.0), delay_range(groups[6:9])[1])
                if key in seen:
                    seen[key] = max(seen[key], hold_maximum)
                else:
                    seen[key] = hold_maximum
                clock_pins[instance].add(clock_pin)
                continue
            if OTHER_CHECK.match(line):
                continue
            raise SdfError(f"{path}:{number}: cannot read: {line[:160]}")
    if depth != 0:
        raise SdfError(f"{path}: file ends inside {depth} open section(s)")
    if not design.cell_type:
        raise SdfError(f"{path}: no cells, is it an SDF from nextpnr --sdf?")

    # One check for each data pin and clock edge, with the larger hold of its rising and falling data
    design.checks = [key + (hold,) for key, hold in seen.items()]

    # Arcs from a clock pin start data; every other arc is combinational
    for instance, from_pin, to_pin, minimum, maximum in paths:
        if from_pin in clock_pins[instance] or from_pin in CLOCK_PINS:
            design.launch[f"{instance}/{from_pin}"].append((f"{instance}/{to_pin}", minimum, maximum))
        else:
            design.add_edge(f"{instance}/{from_pin}", f"{instance}/{to_pin}", minimum, maximum, "cell")
    return design


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def clock_roots(design, pin, memo):
    """Clock sources that reach a pin, each with the smallest and largest insertion delay in ps and the nearest
    dedicated clock buffer on the way. Fabric cells on a clock path are passed through, so a clock gated or
    routed in fabric shows its own skew. A pin without drivers (PLL output, input pad, flip-flop output) or the
    output of a PLL or divider starts a clock of its own."""
    if pin in memo:
        return memo[pin]
    memo[pin] = {}
    instance = instance_of(pin)
    cell = design.cell_type.get(instance)
    sources = design.incoming.get(pin, [])
    if not sources or (cell in CLOCK_SOURCES and all(kind == "cell" for _, _, _, kind in sources)):
        roots = {pin: (0.0, 0.0, instance if cell in CLOCK_BUFFERS else None)}
    else:
        roots = {}
        for source, minimum, maximum, kind in sources:
            here = instance if kind == "cell" and cell in CLOCK_BUFFERS else None
            for root, (low, high, buffer) in clock_roots(design, source, memo).items():
                low, high, buffer = low + minimum, high + maximum, here or buffer
                if root in roots:
                    old = roots[root]
                    roots[root] = (min(old[0], low), max(old[1], high), old[2] or buffer)
                else:
                    roots[root] = (low, high, buffer)
    memo[pin] = roots
    return roots


def topological_order(design):
    """Pins in an order where each comes after every pin that drives it through a net or a cell arc."""
    pending = defaultdict(int)
    pins = set(design.edges)
    for source, targets in design.edges.items():
        for target, _, _, _ in targets:
            pending[target] += 1
            pins.add(target)
    queue = deque(pin for pin in pins if pending[pin] == 0)
    order = []
    while queue:
        pin = queue.popleft()
        order.append(pin)
        for target, _, _, _ in design.edges.get(pin, []):
            pending[target] -= 1
            if pending[target] == 0:
                queue.append(target)
    if len(order) != len(pins):
        looped = sorted(pin for pin in pins if pending[pin] > 0)
        raise SdfError(f"combinational loop through {len(looped)} pins, first {looped[:3]}")
    return order


def read_design(path):
    """Clock net of every clock pin and the RTL source of every cell, from the routed nextpnr JSON."""
    with open(path) as source:
        design = json.load(source)
    modules = [module for module in design.get("modules", {}).values() if module.get("cells")]
    if len(modules) != 1:
        raise ValueError(f"{path}: expected one flattened module with cells, found {len(modules)}")
    names = {}
    for name, net in modules[0].get("netnames", {}).items():
        for bit in net.get("bits", []):
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    clocks, sources = {}, {}
    for name, cell in modules[0]["cells"].items():
        location = cell.get("attributes", {}).get("src", "")
        sources[name] = location.split("|")[0] if location else name
        for pin in CLOCK_PINS:
            bits = cell.get("connections", {}).get(pin)
            if bits and isinstance(bits[0], int) and bits[0] in names:
                net = names[bits[0]]
                clocks[f"{name}/{pin}"] = net[len("$glbnet$"):] if net.startswith("$glbnet$") else net
    if not clocks:
        raise ValueError(f"{path}: no clock nets, is it a routed nextpnr --write file?")
    return clocks, sources
