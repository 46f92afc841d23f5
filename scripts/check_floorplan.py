#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level, one line a target."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets of the requirements (section 6) and of the plan (sections 6 and 7a)
BANK_ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
START_UTILISATION = 0.48
# The flow rounds the core up to whole sites and rows, which costs a few tenths of a percent.
UTILISATION_TOLERANCE = 0.01
SRAM_MASTER = "fakeregfile_32x46"
SRAM_COUNT = 6
STRIP_WIDTH = 5.0
BANK_PIN_LAYERS = ("M4", "M6")
TOP_LAYER = {"stq_bank": "M6", "stq_top": "M7"}
SCAN_CHAINS = 3
CHAIN_MAX = 2000
CHAIN_BALANCE = 0.10
# The notch of the stepped T1 floorplan: 264.0 x 239.8 um of a 486.0 x 438.5 um box, 29.7%
NOTCH_SHARE = (0.29, 0.31)
CHANNEL_MAX = 10.0
BANK_MASTER = "stq_bank"
BANK_COUNT = 8

# A pin or macro edge within this distance of a die or core edge is on it
EDGE_TOLERANCE = 1.0

# Top ports by name, with the edge the specification gives them
TOP_PIN_EDGES = [
    (re.compile(r"^(ld[01]|fwd[01])_"), "west"),
    (re.compile(r"^(sta[01]|alloc)_"), "notch_west"),
    (re.compile(r"^std[01]_"), "notch_south"),
    (re.compile(r"^drain_"), "north"),
    (re.compile(r"^scan_(in|out)\[(1[2-9]|2[0-3])\]$"), "north"),
    (re.compile(r"^(br|untaint|commit|rp|scan)_|^(clk|rst_n)$"), "south"),
]

# Kit cell classes by name
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SPARE_PREFIX = "spare_"

# Registers of the two-flop synchroniser wrapper, flattened by synthesis
SYNC_STAGE = re.compile(r"^(?P<sync>.+)\.stage(?P<stage>[12])(\$.*)?$")

KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_SRAM_1x_220121a.lef",
    "fakeregfile_32x46.lef",
]


class Unreadable(Exception):
    pass


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def signal_pins(self, direction=None):
        names = []
        for name, pin in self.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if direction is None or pin["direction"] == direction:
                names.append(name)
        return names


class Library:
    def __init__(self):
        self.layers = []
        self.vias = {}
        self.sites = {}
        self.masters = {}

    def master(self, name):
        if name not in self.masters:
            raise Unreadable(f"master {name} is in no LEF read")
        return self.masters[name]

    def layer_index(self, name):
        return self.layers.index(name) if name in self.layers else -1


def lef_statements(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read LEF {path}: {error.strerror}")
    text = re.sub(r'"[^"]*"', '""', text)
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        parts = line.split(";")
        for part in parts[:-1]:
            tokens = part.split()
            if tokens:
                yield tokens, True
        tokens = parts[-1].split()
        if tokens:
            yield tokens, False


def read_lef(path, library):
    stack = []
    master = None
    pin = None
    layer = None
    for tokens, closed in lef_statements(path):
        word = tokens[0]
        context = stack[-1][0] if stack else "top"
        if word == "END" and not closed:
            if context == "port" and len(tokens) == 1:
                stack.pop()
            elif context == "obs" and len(tokens) == 1:
                stack.pop()
            elif context in ("pin", "macro", "layer", "via", "site", "skip") and len(tokens) > 1:
                if context != "skip" or tokens[1] == stack[-1][1]:
                    stack.pop()
            elif context == "top" and tokens[1:] == ["LIBRARY"]:
                break
            continue
        if context == "skip":
            continue
        if context == "top":
            if closed:
                continue
            if word == "MACRO":
                master = Master(tokens[1])
                library.masters[master.name] = master
                stack.append(("macro", tokens[1]))
            elif word == "LAYER":
                layer = tokens[1]
                stack.append(("layer", layer))
            elif word == "VIA":
                library.vias[tokens[1]] = set()
                stack.append(("via", tokens[1]))
            elif word == "SITE":
                library.sites[tokens[1]] = [0.0, 0.0]
                stack.append(("site", tokens[1]))
            else:
                stack.append(("skip", tokens[1] if len(tokens) > 1 else word))
        elif context == "layer":
            if word == "TYPE" and tokens[1:2] == ["ROUTING"] and layer not in library.layers:
                library.layers.append(layer)
        elif context == "via":
            if word == "LAYER":
                library.vias[stack[-1][1]].add(tokens[1])
        elif context == "site":
            if word == "SIZE":
                library.sites[stack[-1][1]] = [float(tokens[1]), float(tokens[3])]
        elif context == "macro":
            if word == "CLASS":
                master.kind = " ".join(tokens[1:])
            elif word == "SIZE":
                master.width = float(tokens[1])
                master.height = float(tokens[3])
            elif word == "PIN" and not closed:
                pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                master.pins[tokens[1]] = pin
                stack.append(("pin", tokens[1]))
            elif word == "OBS" and not closed:
                stack.append(("obs", ""))
        elif context == "pin":
            if word == "DIRECTION":
                pin["direction"] = tokens[1]
            elif word == "USE":
                pin["use"] = tokens[1]
            elif word == "PORT" and not closed:
                layer = None
                stack.append(("port", ""))
        elif context == "port":
            if word == "LAYER":
                layer = tokens[1]
            elif word in ("RECT", "POLYGON"):
                numbers = [float(token) for token in tokens[1:] if re.match(r"^-?[\d.]+$", token)]
                if word == "RECT" and len(numbers) > 4:
                    numbers = numbers[-4:]
                xs = numbers[0::2]
                ys = numbers[1::2]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))


# DEF

def orient_point(orient, width, height, x, y):
    # placed position of a master point, the placed outline's lower left at 0, 0
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return height - y, width - x
    if orient == "FE":
        return y, x
    raise Unreadable(f"unknown orientation {orient}")


def orient_rect(orient, width, height, rect):
    x0, y0 = orient_point(orient, width, height, rect[0], rect[1])
    x1, y1 = orient_point(orient, width, height, rect[2], rect[3])
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def shift_rect(orient, rect):
    # pin shape around its placement point
    x0, y0, x1, y1 = rect
    corners = [orient_point(orient, 0, 0, x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [point[0] for point in corners]
    ys = [point[1] for point in corners]
    return min(xs), min(ys), max(xs), max(ys)


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.box = None


class Design:
    def __init__(self):
        self.units = 1000
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_tokens = set()
        self.net_tokens = set()
        self.vias = {}
        self.scanchains = None

    def um(self, value):
        return value / self.units


def section(text, name, required=True):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.MULTILINE | re.DOTALL)
    if match is None:
        if required:
            raise Unreadable(f"the DEF has no {name} section")
        return None
    return match.group(1)


def statements(body):
    for statement in body.split(";"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            yield statement, tokens


def numbers_after(tokens, index, count):
    values = []
    while len(values) < count and index < len(tokens):
        token = tokens[index]
        if token not in ("(", ")"):
            values.append(int(float(token)) if token != "*" else None)
        index += 1
    return values, index


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error.strerror}")
    design = Design()

    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.MULTILINE)
    if match is None:
        raise Unreadable("the DEF gives no units")
    design.units = int(match.group(1))
    match = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.MULTILINE | re.DOTALL)
    if match is None:
        raise Unreadable("the DEF has no DIEAREA")
    values = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
    design.die = list(zip(values[0::2], values[1::2]))
    if len(design.die) == 2:
        (x0, y0), (x1, y1) = design.die
        design.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.MULTILINE):
        site, x, y, orient, across, up, step_x, step_y = match.groups()
        design.rows.append((site, int(x), int(y), int(across), int(up), int(step_x or 0), int(step_y or 0)))

    vias = section(text, "VIAS", required=False) or ""
    for statement, tokens in statements(vias):
        layers = set()
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                layers.update(tokens[index + 1:index + 4])
            elif token in ("RECT", "POLYGON") and index > 0 and tokens[index - 1] == "+":
                layers.add(tokens[index + 1])
        design.vias[tokens[1]] = layers

    for statement, tokens in statements(section(text, "COMPONENTS")):
        status = "UNPLACED"
        x = y = 0
        orient = "N"
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                status = token
                (x, y), after = numbers_after(tokens, index + 1, 2)
                orient = tokens[after + 1] if tokens[after] == ")" else tokens[after]
                break
        name = tokens[1].replace("\\", "")
        design.components[name] = Component(name, tokens[2], status, x, y, orient)

    for statement, tokens in statements(section(text, "PINS")):
        pin = {"net": tokens[1], "direction": "INPUT", "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token != "+":
                index += 1
                continue
            keyword = tokens[index + 1]
            if keyword == "NET":
                pin["net"] = tokens[index + 2]
            elif keyword == "DIRECTION":
                pin["direction"] = tokens[index + 2]
            elif keyword == "USE":
                pin["use"] = tokens[index + 2]
            elif keyword == "PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            elif keyword in ("LAYER", "POLYGON"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                layer = tokens[index + 2]
                start = index + 3
                while tokens[start] != "(":
                    start += 1
                end = start
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                values, _ = numbers_after(tokens[start:end], 0, end - start)
                values = [value for value in values if value is not None]
                xs = values[0::2]
                ys = values[1::2]
                port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                index = end
                continue
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                (x, y), after = numbers_after(tokens, index + 2, 2)
                orient = tokens[after + 1] if tokens[after] == ")" else tokens[after]
                port["place"] = (x, y, orient)
            index += 2
        design.pins[tokens[1].replace("\\", "")] = pin

    blockages = section(text, "BLOCKAGES", required=False) or ""
    for statement, tokens in statements(blockages):
        if tokens[1] != "PLACEMENT":
            continue
        kind = "hard"
        if "SOFT" in tokens:
            kind = "soft"
        elif "PARTIAL" in tokens:
            kind = "partial"
        for index, token in enumerate(tokens):
            if token == "RECT":
                (x0, y0, x1, y1), _ = numbers_after(tokens, index + 1, 4)
                design.blockages.append((kind, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))

    nets = section(text, "NETS")
    for statement, tokens in statements(nets):
        head = re.split(r"\s\+\s", statement, maxsplit=1)
        name = tokens[1].replace("\\", "")
        connections = []
        for component, pin_name in re.findall(r"\(\s*(\S+)\s+(\S+?)(?:\s+\+\s*SYNTHESIZED)?\s*\)", head[0]):
            connections.append((component.replace("\\", ""), pin_name.replace("\\", "")))
        design.nets[name] = connections
        if len(head) > 1 and "ROUTED" in head[1]:
            design.net_tokens.update(head[1].split())

    special = section(text, "SPECIALNETS", required=False) or ""
    design.special_tokens = set(special.split())

    scanchains = section(text, "SCANCHAINS", required=False)
    if scanchains is not None:
        design.scanchains = [tokens[1] for _, tokens in statements(scanchains)]
    return design


# Verilog netlist: instance names alone

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def netlist_instances(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read the synthesised netlist {path}: {error.strerror}")
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.MULTILINE):
        if master in VERILOG_WORDS:
            continue
        instances[name.lstrip("\\")] = master
    if not instances:
        raise Unreadable(f"no instance in {path}")
    return instances


# Flow settings: the block's setup file, `set name value` lines

def read_settings(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read the settings {path}: {error.strerror}")
    settings = {}
    command = ""
    for line in text.splitlines():
        if not command and line.lstrip().startswith("#"):
            continue
        command += line + "\n"
        if command.count("{") > command.count("}"):
            continue
        match = re.match(r"^\s*set\s+(\w+)\s+(.*?)\s*$", command, re.DOTALL)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value.strip()
        command = ""
    return settings


def setting(settings, name):
    if name not in settings:
        raise Unreadable(f"the flow settings have no {name}")
    return settings[name]


def layer_range(text):
    match = re.match(r"^(\w+)-(\w+)$", text)
    if match is None:
        raise Unreadable(f"layer range {text!r} is not of the form LOW-HIGH")
    return match.group(1), match.group(2)


# Geometry

class Outline:
    """Die outline as named edges: (name, axis of the edge's position, position, low end, high end)."""

    def __init__(self, design):
        points = design.die
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        self.box = (xs[0], ys[0], xs[-1], ys[-1])
        self.notch = None
        self.edges = []
        self.shape = "other"
        x0, y0, x1, y1 = self.box
        corners = {(x0, y0), (x1, y0), (x1, y1), (x0, y1)}
        if len(points) == 4 and set(points) == corners:
            self.shape = "rectangle"
            self.edges = [("west", "x", x0, y0, y1), ("east", "x", x1, y0, y1),
                          ("south", "y", y0, x0, x1), ("north", "y", y1, x0, x1)]
        elif len(points) == 6 and len(xs) == 3 and len(ys) == 3:
            inner = [(x, y) for x, y in points if x not in (x0, x1) and y not in (y0, y1)]
            missing = corners - set(points)
            if len(inner) == 1 and len(missing) == 1:
                self.shape = "L"
                notch_x, notch_y = inner[0]
                corner = missing.pop()
                self.notch = (notch_x, notch_y, corner)
                if corner == (x1, y1):
                    self.edges = [("west", "x", x0, y0, y1), ("east", "x", x1, y0, notch_y),
                                  ("south", "y", y0, x0, x1), ("north", "y", y1, x0, notch_x),
                                  ("notch_west", "x", notch_x, notch_y, y1),
                                  ("notch_south", "y", notch_y, notch_x, x1)]

    def notch_rect(self):
        """The notch as a box (x0, y0, x1, y1), or None for another shape."""
        if self.notch is None:
            return None
        notch_x, notch_y, corner = self.notch
        return (min(notch_x, corner[0]), min(notch_y, corner[1]), max(notch_x, corner[0]), max(notch_y, corner[1]))

    def outside(self, rect):
        """How far a box reaches out of the die (0 when inside), for a rectangle or an L."""
        x0, y0, x1, y1 = self.box
        beyond = max(x0 - rect[0], y0 - rect[1], rect[2] - x1, rect[3] - y1, 0)
        notch = self.notch_rect()
        if notch is not None and overlap(rect, notch):
            # the least move that clears the notch
            beyond = max(beyond, min(rect[2] - notch[0], notch[2] - rect[0], rect[3] - notch[1], notch[3] - rect[1]))
        return beyond

    def edge_of(self, rect, tolerance):
        # the nearest edge within the tolerance whose stretch holds the shape
        found = []
        for name, axis, position, low, high in self.edges:
            if axis == "x":
                near = min(abs(rect[0] - position), abs(rect[2] - position))
                inside = rect[1] >= low - tolerance and rect[3] <= high + tolerance
            else:
                near = min(abs(rect[1] - position), abs(rect[3] - position))
                inside = rect[0] >= low - tolerance and rect[2] <= high + tolerance
            if near <= tolerance and inside:
                found.append((near, name))
        if not found:
            return []
        nearest = min(near for near, _ in found)
        return [name for near, name in found if near == nearest]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered_width(rects, edge, low, high, toward):
    # how far the union of rects reaches from x = edge in direction toward (-1 west, +1 east) over y in low..high
    cuts = sorted({low, high, *[value for rect in rects for value in (rect[1], rect[3]) if low < value < high]})
    reach = None
    for bottom, top in zip(cuts, cuts[1:]):
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] <= bottom and rect[3] >= top)
        front = edge
        moved = True
        while moved:
            moved = False
            for x0, x1 in spans:
                if toward < 0 and x0 < front <= x1:
                    front = x0
                    moved = True
                elif toward > 0 and x0 <= front < x1:
                    front = x1
                    moved = True
        width = abs(front - edge)
        reach = width if reach is None else min(reach, width)
    return reach or 0


def pin_side(master, orient):
    """Side of the placed outline that holds every signal pin of a master, or None."""
    width, height = master.width, master.height
    if orient in ("W", "E", "FW", "FE"):
        placed_width, placed_height = height, width
    else:
        placed_width, placed_height = width, height
    boxes = []
    for name in master.signal_pins():
        for shape in master.pins[name]["shapes"]:
            boxes.append(orient_rect(orient, width, height, shape[1:]))
    if not boxes:
        return None
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    if x1 <= placed_width / 4:
        return "west"
    if x0 >= 3 * placed_width / 4:
        return "east"
    if y1 <= placed_height / 4:
        return "south"
    if y0 >= 3 * placed_height / 4:
        return "north"
    return None


OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}


def loads_text(loads):
    return " ".join("/".join(load) for load in sorted(loads)[:2]) or "nothing"


# The checker

class Checker:
    def __init__(self, level, design, library, settings, netlist, padded):
        self.level = level
        self.design = design
        self.library = library
        self.settings = settings
        self.netlist = netlist
        self.padded = padded
        self.results = []
        self.outline = Outline(design)
        self.tolerance = EDGE_TOLERANCE * design.units
        for component in design.components.values():
            master = library.master(component.master)
            width = round(master.width * design.units)
            height = round(master.height * design.units)
            if component.orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            component.box = (component.x, component.y, component.x + width, component.y + height)
        self.connect()

    def um(self, value):
        return self.design.um(value)

    def record(self, name, passed, text):
        self.results.append((name, "PASS" if passed else "MISS", text))

    def error(self, name, text):
        self.results.append((name, "ERROR", text))

    def run(self, name, function):
        try:
            function(name)
        except Unreadable as problem:
            self.error(name, str(problem))

    # nets, drivers and loads

    def connect(self):
        design = self.design
        self.pin_net = {}
        self.loads = {}
        self.driver = {}
        for net, connections in design.nets.items():
            loads = []
            for component, pin in connections:
                self.pin_net[(component, pin)] = net
                if component == "PIN":
                    port = design.pins.get(pin)
                    direction = port["direction"] if port else "INPUT"
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        loads.append(("PIN", pin))
                    continue
                instance = design.components.get(component)
                if instance is None:
                    raise Unreadable(f"net {net} names component {component}, which the DEF does not place")
                master = self.library.master(instance.master)
                direction = master.pins.get(pin, {}).get("direction", "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    loads.append((component, pin))
            self.loads[net] = loads

    def master_of(self, component):
        return self.library.master(self.design.components[component].master)

    def repeater(self, component):
        """Input and output pins and polarity of a buffer or inverter, else None."""
        name = self.design.components[component].master
        if BUFFER.match(name):
            polarity = 1
        elif INVERTER.match(name):
            polarity = -1
        else:
            return None
        master = self.library.master(name)
        inputs = master.signal_pins("INPUT")
        outputs = master.signal_pins("OUTPUT")
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0], polarity

    def scan_flop(self, component):
        master = self.master_of(component)
        return "SI" in master.pins and "SE" in master.pins and not CLOCK_GATE.match(master.name)

    def clock_pin(self, master):
        for name, pin in master.pins.items():
            if pin["use"] == "CLOCK" and pin["direction"] == "INPUT":
                return name
        return "CLK" if "CLK" in master.pins else None

    def reach(self, net):
        """Loads behind a net through buffers and inverters, with their polarity."""
        found = []
        stack = [(net, 1)]
        seen = set()
        while stack:
            current, polarity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.loads.get(current, []):
                if component != "PIN":
                    repeater = self.repeater(component)
                    if repeater is not None and pin == repeater[0]:
                        output = self.pin_net.get((component, repeater[1]))
                        if output is not None:
                            stack.append((output, polarity * repeater[2]))
                        continue
                found.append((component, pin, polarity))
        return found

    def clock_domain(self, net, cache):
        path = []
        domain = None
        for _ in range(64):
            if net in cache:
                domain = cache[net]
                break
            path.append(net)
            driver = self.driver.get(net)
            if driver is None:
                domain = "undriven"
                break
            component, pin = driver
            if component == "PIN":
                domain = pin
                break
            repeater = self.repeater(component)
            master = self.master_of(component)
            if repeater is not None:
                net = self.pin_net.get((component, repeater[0]))
            elif CLOCK_GATE.match(master.name):
                net = self.pin_net.get((component, self.clock_pin(master)))
            else:
                domain = f"{component} ({master.name})"
                break
            if net is None:
                domain = "undriven"
                break
        for step in path:
            cache[step] = domain
        return domain

    # bank targets

    def core_box(self):
        rows = self.design.rows
        if not rows:
            raise Unreadable("the DEF has no rows, so no core")
        boxes = []
        for site, x, y, across, up, step_x, step_y in rows:
            if site not in self.library.sites:
                raise Unreadable(f"row site {site} is in no LEF read")
            width, height = (round(value * self.design.units) for value in self.library.sites[site])
            boxes.append((x, y, x + max(across - 1, 0) * step_x + width, y + max(up - 1, 0) * step_y + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def check_aspect(self, name):
        x0, y0, x1, y1 = self.core_box()
        width = self.um(x1 - x0)
        height = self.um(y1 - y0)
        ratio = height / width
        aspect = float(setting(self.settings, "core_aspect"))
        passed = abs(ratio / BANK_ASPECT - 1) <= ASPECT_TOLERANCE and aspect == BANK_ASPECT
        self.record(name, passed, f"core {width:.2f} x {height:.2f} um, height/width {ratio:.3f} "
                    f"(settings {aspect:g}); target {BANK_ASPECT:g} within {ASPECT_TOLERANCE:.0%}")

    def check_utilisation(self, name):
        # Cells as the floorplan sized the core for: the synthesised netlist's masters, flops
        # as their scan twins, so that the placement's resizing and buffering are left out.
        design = self.design
        x0, y0, x1, y1 = self.core_box()
        core = self.um(x1 - x0) * self.um(y1 - y0)
        site_width = self.library.sites[design.rows[0][0]][0]
        cells = padding = macros = 0.0
        others = 0
        for component in design.components.values():
            if component.name not in self.netlist:
                others += 1
                continue
            master = self.library.master(component.master)
            if master.name != self.netlist[component.name] and not self.scan_flop(component.name):
                master = self.library.master(self.netlist[component.name])
            area = master.width * master.height
            if master.kind.startswith("BLOCK"):
                macros += area
                continue
            cells += area
            if master.name in self.padded:
                padding += 2 * site_width * master.height
        missing = len(set(self.netlist) - set(design.components))
        # the scan step drops a few ties; far more means the DEF and the netlist are of different runs
        if missing > 0.01 * len(self.netlist):
            raise Unreadable(f"{missing} of the {len(self.netlist)} instances of the synthesised netlist are not in "
                             "the DEF, which must come from another synthesis run")
        utilisation = (cells + padding + macros) / core
        target = float(setting(self.settings, "start_utilisation"))
        passed = abs(utilisation - START_UTILISATION) <= UTILISATION_TOLERANCE and target == START_UTILISATION
        self.record(name, passed,
                    f"{utilisation:.1%} = ({cells:.0f} um2 of cells + {padding:.0f} of padding + {macros:.0f} of SRAMs)"
                    f" / {core:.0f} um2 of core, from the synthesised netlist's instances as placed "
                    f"({others} taps, spares and placement buffers left out, {missing} netlist cells gone; settings {target:g}); "
                    f"target {START_UTILISATION:.0%} within {UTILISATION_TOLERANCE:.0%}")

    def bank_pin_edge(self):
        counts = {}
        for pin in self.signal_pins():
            for edge in pin["edges"]:
                counts[edge] = counts.get(edge, 0) + 1
        if not counts:
            raise Unreadable("the DEF places no signal pin")
        return max(counts, key=counts.get)

    def signal_pins(self):
        if hasattr(self, "_signal_pins"):
            return self._signal_pins
        pins = []
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            shapes = []
            for port in pin["ports"]:
                if port["place"] is None:
                    continue
                x, y, orient = port["place"]
                for layer, rect in port["shapes"]:
                    box = shift_rect(orient, rect)
                    shapes.append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
            edges = set()
            for _, rect in shapes:
                edges.update(self.outline.edge_of(rect, self.tolerance))
            pins.append({"name": name, "shapes": shapes, "edges": sorted(edges),
                         "layers": sorted({layer for layer, _ in shapes})})
        self._signal_pins = pins
        return pins

    def srams(self):
        return sorted((component for component in self.design.components.values()
                       if component.master == SRAM_MASTER), key=lambda component: component.box[1])

    def check_sram_column(self, name):
        srams = self.srams()
        core = self.core_box()
        pin_edge = self.bank_pin_edge()
        far = OPPOSITE[pin_edge]
        width = self.um(core[2] - core[0])
        height = self.um(core[3] - core[1])
        long_edges = ("west", "east") if height >= width else ("south", "north")
        problems = []
        if len(srams) != SRAM_COUNT:
            problems.append(f"{len(srams)} {SRAM_MASTER} instead of {SRAM_COUNT}")
        if far not in long_edges:
            problems.append(f"the pins are on the {pin_edge} edge, not a long edge")
        if not srams:
            self.record(name, False, "; ".join(problems))
            return
        if far in ("west", "east"):
            lefts = {sram.box[0] for sram in srams}
            rights = {sram.box[2] for sram in srams}
            if len(lefts) > 1 or len(rights) > 1:
                problems.append("not in one column")
            outer = max(sram.box[2] for sram in srams) if far == "east" else min(sram.box[0] for sram in srams)
            gap = abs((core[2] if far == "east" else core[0]) - outer)
            ordered = sorted(srams, key=lambda sram: sram.box[1])
            overlaps = sum(1 for first, second in zip(ordered, ordered[1:]) if second.box[1] < first.box[3])
            span = (ordered[0].box[1], ordered[-1].box[3])
        else:
            lows = {sram.box[1] for sram in srams}
            if len(lows) > 1:
                problems.append("not in one row")
            outer = max(sram.box[3] for sram in srams) if far == "north" else min(sram.box[1] for sram in srams)
            gap = abs((core[3] if far == "north" else core[1]) - outer)
            ordered = sorted(srams, key=lambda sram: sram.box[0])
            overlaps = sum(1 for first, second in zip(ordered, ordered[1:]) if second.box[0] < first.box[2])
            span = (ordered[0].box[0], ordered[-1].box[2])
        if overlaps:
            problems.append(f"{overlaps} overlapping")
        if gap > self.tolerance:
            problems.append(f"{self.um(gap):.2f} um from the core's {far} edge")
        unplaced = [sram.name for sram in srams if sram.status not in ("PLACED", "FIXED")]
        if unplaced:
            problems.append(f"{len(unplaced)} not placed")
        text = (f"{len(srams)} {SRAM_MASTER} in a column of {self.um(span[1] - span[0]):.2f} um on the {far} edge, "
                f"{self.um(gap):.3f} um from the core edge, pins on the {pin_edge} edge")
        if problems:
            text += ": " + ", ".join(problems)
        self.record(name, not problems, text + f"; target {SRAM_COUNT} in one column on the long edge "
                    f"opposite the pins, within {EDGE_TOLERANCE:g} um")

    def check_sram_orientation(self, name):
        srams = self.srams()
        if not srams:
            self.record(name, False, f"no {SRAM_MASTER}")
            return
        toward = self.bank_pin_edge()
        wrong = []
        orients = {}
        for sram in srams:
            side = pin_side(self.library.master(sram.master), sram.orient)
            orients[sram.orient] = orients.get(sram.orient, 0) + 1
            if side != toward:
                wrong.append(f"{sram.name} {sram.orient} faces {side}")
        text = ", ".join(f"{count} {orient}" for orient, count in sorted(orients.items()))
        text += f", pin edge toward the {toward} (logic) in {len(srams) - len(wrong)} of {len(srams)}"
        if wrong:
            text += ": " + "; ".join(wrong[:3])
        self.record(name, not wrong, text + "; target: every pin edge faces the logic")

    def check_strip(self, name):
        # The flow keeps the strip with a soft placement blockage: global placement stays out, and
        # the buffers of repair and the SRAMs' hold buffers may go in. So the blockage is the target,
        # and the cells in it are only counted.
        srams = self.srams()
        if not srams:
            self.record(name, False, f"no {SRAM_MASTER}, so no strip")
            return
        toward = self.bank_pin_edge()
        if toward not in ("west", "east"):
            self.record(name, False, f"pins on the {toward} edge; the strip check needs a column")
            return
        low = min(sram.box[1] for sram in srams)
        high = max(sram.box[3] for sram in srams)
        if toward == "west":
            edge = min(sram.box[0] for sram in srams)
            direction = -1
        else:
            edge = max(sram.box[2] for sram in srams)
            direction = 1
        kinds = {}
        rects = []
        for kind, rect in self.design.blockages:
            if rect[1] < high and rect[3] > low:
                rects.append(rect)
                kinds[kind] = kinds.get(kind, 0) + 1
        width = covered_width(rects, edge, low, high, direction)
        strip = (edge - round(STRIP_WIDTH * self.design.units), low, edge, high) if direction < 0 else \
            (edge, low, edge + round(STRIP_WIDTH * self.design.units), high)
        inside = added = 0
        for component in self.design.components.values():
            master = self.library.master(component.master)
            if master.kind.startswith("BLOCK") or not overlap(component.box, strip):
                continue
            if component.name in self.netlist:
                inside += 1
            else:
                added += 1
        setting_width = float(setting(self.settings, "macro_strip"))
        passed = self.um(width) >= STRIP_WIDTH - 1e-9 and setting_width >= STRIP_WIDTH
        kind_text = "/".join(sorted(kinds)) or "no"
        self.record(name, passed,
                    f"{kind_text} placement blockage {self.um(width):.2f} um deep in front of the SRAMs' pin edge over "
                    f"{self.um(high - low):.2f} um (settings macro_strip {setting_width:g}); in the first "
                    f"{STRIP_WIDTH:g} um at placement: {inside} netlist cells, {added} end caps and placement buffers; "
                    f"target a blockage of at least {STRIP_WIDTH:g} um")

    def check_bank_pins(self, name):
        pins = self.signal_pins()
        edge = self.bank_pin_edge()
        core = self.core_box()
        long_edges = ("west", "east") if core[3] - core[1] >= core[2] - core[0] else ("south", "north")
        off = [pin["name"] for pin in pins if pin["edges"] != [edge]]
        layers = {}
        wrong_layer = []
        for pin in pins:
            for layer in pin["layers"]:
                layers[layer] = layers.get(layer, 0) + 1
            if not pin["layers"] or any(layer not in BANK_PIN_LAYERS for layer in pin["layers"]):
                wrong_layer.append(pin["name"])
        setting_layers = setting(self.settings, "pin_layers").split()
        setting_side = setting(self.settings, "pin_side")
        passed = (not off and not wrong_layer and edge in long_edges
                  and set(setting_layers) <= set(BANK_PIN_LAYERS) and setting_side == edge)
        layer_text = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
        text = (f"{len(pins)} signal pins, {len(pins) - len(off)} on the {edge} edge "
                f"({'a long' if edge in long_edges else 'a short'} edge); layers {layer_text} "
                f"(settings {setting_side}, {' '.join(setting_layers)})")
        if off:
            text += f"; off the edge: {', '.join(off[:4])}"
        if wrong_layer:
            text += f"; on other layers: {', '.join(wrong_layer[:4])}"
        self.record(name, passed, text + f"; target every signal pin on one long edge on {' or '.join(BANK_PIN_LAYERS)}")

    # both levels

    def check_layers(self, name):
        # Signal layers from the flow's settings; the DEF gives the layers of the pins and supplies
        top = TOP_LAYER[self.level]
        library = self.library
        low, high = layer_range(setting(self.settings, "signal_layers"))
        for layer in (low, high):
            if library.layer_index(layer) < 0:
                raise Unreadable(f"settings name layer {layer}, which the technology LEF lacks")
        ceiling = library.layer_index(top)
        pin_layers = set()
        for pin in self.signal_pins():
            pin_layers.update(pin["layers"])
        high_pins = sorted(layer for layer in pin_layers if library.layer_index(layer) > ceiling)
        wired = {token for token in self.design.net_tokens if token in library.layers}
        for token in self.design.net_tokens:
            wired.update(self.via_layers(token))
        high_wires = sorted(layer for layer in wired if library.layer_index(layer) > ceiling)
        power = {token for token in self.design.special_tokens if token in library.layers}
        for token in self.design.special_tokens:
            power.update(self.via_layers(token))
        power = sorted((layer for layer in power if layer in library.layers), key=library.layer_index)
        high_power = [layer for layer in power if library.layer_index(layer) > ceiling]
        problems = []
        if library.layer_index(high) != ceiling:
            problems.append(f"settings route to {high}")
        if high_pins:
            problems.append(f"signal pins on {', '.join(high_pins)}")
        if high_wires:
            problems.append(f"signal wires on {', '.join(high_wires)}")
        if self.level == "stq_bank" and high_power:
            problems.append(f"supply shapes on {', '.join(high_power)}")
        pin_text = ", ".join(sorted(pin_layers, key=library.layer_index))
        text = (f"settings signal_layers {low}-{high}; DEF signal pins on {pin_text}, "
                f"supply on {', '.join(power) or 'none'}")
        if problems:
            text += ": " + ", ".join(problems)
        target = f"M1 to {top}" + ("" if self.level == "stq_bank" else ", supply above")
        self.record(name, not problems, text + f"; target signals {target}")

    def via_layers(self, token):
        if token in self.design.vias:
            return self.design.vias[token]
        return self.library.vias.get(token, set())

    # top targets

    def check_outline(self, name):
        outline = self.outline
        x0, y0, x1, y1 = outline.box
        width = self.um(x1 - x0)
        height = self.um(y1 - y0)
        if outline.shape != "L":
            self.record(name, False, f"die is a {outline.shape} of {len(self.design.die)} corners, "
                        f"{width:.1f} x {height:.1f} um; "
                        "target an L with its notch at the north-east")
            return
        notch_x, notch_y, corner = outline.notch
        where = {(x1, y1): "north-east", (x0, y1): "north-west", (x1, y0): "south-east", (x0, y0): "south-west"}[corner]
        notch_width = self.um(abs(corner[0] - notch_x))
        notch_height = self.um(abs(corner[1] - notch_y))
        share = notch_width * notch_height / (width * height)
        passed = where == "north-east" and NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1]
        self.record(name, passed, f"L of {width:.1f} x {height:.1f} um, "
                    f"notch {notch_width:.1f} x {notch_height:.1f} um at the "
                    f"{where}, {share:.1%} of the bounding box; target notch at the north-east, "
                    f"{NOTCH_SHARE[0]:.0%} to {NOTCH_SHARE[1]:.0%}")

    def banks(self):
        return sorted((component for component in self.design.components.values() if component.master == BANK_MASTER),
                      key=lambda component: component.name)

    def check_bank_instances(self, name):
        banks = self.banks()
        names = [bank.name for bank in banks]
        expected = [f"u_bank{index}" for index in range(BANK_COUNT)]
        unplaced = [bank.name for bank in banks if bank.status not in ("PLACED", "FIXED")]
        overlapping = [f"{first.name}/{second.name}" for index, first in enumerate(banks)
                       for second in banks[index + 1:] if overlap(first.box, second.box)]
        # inside the die's polygon: a bank of row r0 may reach east of the notch's x (under the notch,
        # as when T1 is narrower north of the spine), a bank of the rows above it may not
        outside = [f"{bank.name} {self.um(self.outline.outside(bank.box)):.2f} um"
                   for bank in banks if self.outline.outside(bank.box) > 0]
        passed = names == expected and not unplaced and not overlapping and not outside
        text = f"{len(banks)} {BANK_MASTER} instances: {' '.join(names)}"
        if unplaced:
            text += f"; not placed: {' '.join(unplaced)}"
        if overlapping:
            text += f"; overlapping: {' '.join(overlapping)}"
        if outside:
            text += f"; out of the die ({self.outline.shape}): {', '.join(outside)}"
        self.record(name, passed, text + f"; target {BANK_COUNT}, u_bank0 to u_bank{BANK_COUNT - 1}, "
                    "inside the die, none overlapping")

    def neighbour(self, bank, side, banks):
        """Nearest bank beyond one side of a bank, sharing some of its span, and the gap."""
        best = None
        for other in banks:
            if other is bank:
                continue
            a, b = bank.box, other.box
            if side in ("east", "west"):
                if not (a[1] < b[3] and b[1] < a[3]):
                    continue
                gap = b[0] - a[2] if side == "east" else a[0] - b[2]
            else:
                if not (a[0] < b[2] and b[0] < a[2]):
                    continue
                gap = b[1] - a[3] if side == "north" else a[1] - b[3]
            if gap < 0:
                continue
            if best is None or gap < best[1]:
                best = (other, gap)
        return best

    def bank_sides(self):
        sides = {}
        for bank in self.banks():
            sides[bank.name] = pin_side(self.library.master(bank.master), bank.orient)
        return sides

    def check_bank_facing(self, name):
        banks = self.banks()
        if not banks:
            self.record(name, False, f"no {BANK_MASTER} instance")
            return
        sides = self.bank_sides()
        facing = []
        wrong = []
        for bank in banks:
            side = sides[bank.name]
            found = self.neighbour(bank, side, banks) if side else None
            if found and sides[found[0].name] == OPPOSITE[side]:
                facing.append(f"{bank.name} {bank.orient} {side}")
            else:
                across = f"{found[0].name}'s back" if found else "the die edge"
                wrong.append(f"{bank.name} {bank.orient} faces {side} toward {across}")
        text = (f"{len(facing)} of {len(banks)} banks face a trunk that a bank faces from the other side "
                f"({', '.join(facing)})")
        if wrong:
            text += "; " + "; ".join(wrong)
        self.record(name, not wrong, text + "; target every bank's pin edge toward its trunk")

    def bank_rows(self, banks):
        """Banks in rows by their south edge, south to north, each row west to east."""
        rows = []
        for bank in sorted(banks, key=lambda bank: (bank.box[1], bank.box[0])):
            if rows and abs(bank.box[1] - rows[-1][0].box[1]) <= self.tolerance:
                rows[-1].append(bank)
            else:
                rows.append([bank])
        return [sorted(row, key=lambda bank: bank.box[0]) for row in rows]

    def check_channels(self, name):
        # Row by row, so that a column need not stand at one x in every row: T1 may be wider in row r0
        # than north of the spine, and then the notch's west edge follows the north rows' banks while
        # u_bank1 reaches east of it under the notch.
        banks = self.banks()
        if not banks or self.outline.shape != "L":
            self.record(name, False, "needs the banks and an L-shaped die")
            return
        sides = self.bank_sides()
        notch_x, notch_y, _ = self.outline.notch
        plain = []
        trunks = []
        spines = []
        crossing = []
        for index, row in enumerate(self.bank_rows(banks)):
            row_trunks = []
            # east-west gaps between neighbours of the row
            for first, second in zip(row, row[1:]):
                gap = second.box[0] - first.box[2]
                pair = f"{first.name}-{second.name} {self.um(gap):.2f}"
                if sides[first.name] == "east" and sides[second.name] == "west":
                    row_trunks.append(pair)
                else:
                    plain.append((gap, pair))
            trunks.append(f"r{index} {', '.join(row_trunks) or 'none'}")
            # the channel along the notch's west-facing edge, for a row that reaches above the notch's south edge
            if max(bank.box[3] for bank in row) > notch_y + self.tolerance:
                west = [bank for bank in row if bank.box[0] < notch_x]
                if west:
                    last = max(west, key=lambda bank: bank.box[2])
                    gap = notch_x - last.box[2]
                    if gap < 0:
                        crossing.append(f"{last.name} {self.um(-gap):.2f} um over the notch's west edge")
                    else:
                        plain.append((gap, f"{last.name}-notch {self.um(gap):.2f}"))
        # north-south gaps: the spine under the notch's south edge, else the plain gap between stacked banks
        for bank in banks:
            found = self.neighbour(bank, "north", banks)
            if found is None:
                continue
            other, gap = found
            pair = f"{bank.name}-{other.name} {self.um(gap):.2f}"
            if abs(other.box[1] - notch_y) <= self.tolerance:
                spines.append(pair)
            else:
                plain.append((gap, pair))
        widest = max((gap for gap, _ in plain), default=0)
        passed = (self.um(widest) <= CHANNEL_MAX and not crossing
                  and float(setting(self.settings, "notch_channel")) <= CHANNEL_MAX)
        wide = [pair for gap, pair in plain if self.um(gap) > CHANNEL_MAX]
        text = (f"{len(plain)} plain channels, widest {self.um(widest):.2f} um"
                f"{' (' + ', '.join(wide) + ')' if wide else ''}")
        if crossing:
            text += f"; no channel beside the notch: {', '.join(crossing)}"
        text += (f"; trunks by row: {'; '.join(trunks)}; spine {', '.join(spines) or 'none'} "
                 f"(settings notch_channel {setting(self.settings, 'notch_channel')})")
        self.record(name, passed, text + f"; target plain channels at most {CHANNEL_MAX:g} um, the notch's "
                    "west edge beside the banks of the rows it meets")

    def check_top_pins(self, name):
        pins = self.signal_pins()
        counts = {}
        wrong = []
        unknown = []
        for pin in pins:
            edge = None
            for pattern, want in TOP_PIN_EDGES:
                if pattern.search(pin["name"]):
                    edge = want
                    break
            if edge is None:
                unknown.append(pin["name"])
                continue
            if pin["edges"] == [edge]:
                counts[edge] = counts.get(edge, 0) + 1
            else:
                wrong.append(f"{pin['name']} on {'/'.join(pin['edges']) or 'no edge'}, not {edge}")
        text = f"{len(pins)} signal pins: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
        if wrong:
            text += f"; {len(wrong)} misplaced: " + "; ".join(wrong[:4])
        if unknown:
            text += f"; {len(unknown)} with no edge given: " + ", ".join(unknown[:4])
        self.record(name, not wrong and not unknown,
                    text + "; target ld/fwd west, sta/alloc notch west-facing, std notch south-facing, drain north "
                    "of the west arm, the scan chains of banks 4 to 7 north, br/untaint/commit/rp/clk/rst_n and the other "
                    "scan ports south")

    # scan

    def scan_ports(self, prefix):
        ports = {}
        for name in self.design.pins:
            match = re.match(rf"^{prefix}\[(\d+)\]$", name)
            if match:
                ports[int(match.group(1))] = name
        return ports

    def trace(self, start_net, seen):
        """Flops of a chain from a scan input net, and where it ends."""
        flops = []
        net = start_net
        while True:
            terminals = []
            for component, pin, _ in self.reach(net):
                if component == "PIN":
                    if pin.startswith("scan_out["):
                        terminals.append(("port", pin))
                elif pin == "SI" and self.scan_flop(component):
                    terminals.append(("flop", component))
                elif self.master_of(component).kind.startswith("BLOCK") and pin.startswith("scan_in["):
                    terminals.append(("block", f"{component}/{pin}"))
            if not terminals:
                return flops, ("open", net)
            if len(terminals) > 1:
                return flops, ("fork", ", ".join(terminal[1] for terminal in terminals[:3]))
            kind, where = terminals[0]
            if kind != "flop":
                return flops, (kind, where)
            if where in seen:
                return flops, ("again", where)
            seen.add(where)
            flops.append(where)
            master = self.master_of(where)
            outputs = [pin for pin in master.signal_pins("OUTPUT") if (where, pin) in self.pin_net]
            if len(outputs) != 1:
                return flops, ("open", where)
            net = self.pin_net[(where, outputs[0])]

    def scan_setup(self):
        if hasattr(self, "_chains"):
            return
        scan_in = self.scan_ports("scan_in")
        scan_out = self.scan_ports("scan_out")
        if not scan_in:
            raise Unreadable("the DEF has no scan_in port")
        own = sorted(scan_in)
        self.bank_chains = 0
        if self.level == "stq_top":
            bank_master = self.library.master(BANK_MASTER)
            self.bank_chains = len([pin for pin in bank_master.pins if pin.startswith("scan_in[")])
            own = [index for index in own if index >= BANK_COUNT * self.bank_chains]
        seen = set()
        chains = []
        for index in own:
            net = self.design.pins[scan_in[index]]["net"]
            flops, end = self.trace(net, seen) if net in self.design.nets else ([], ("open", scan_in[index]))
            complete = end == ("port", scan_out.get(index))
            chains.append({"index": index, "flops": flops, "end": end, "complete": complete})
        self._chains = chains
        self._seen = seen
        self._scan_in = scan_in
        self._scan_out = scan_out

    def check_chain_count(self, name):
        self.scan_setup()
        chains = self._chains
        complete = [chain for chain in chains if chain["complete"]]
        count = int(setting(self.settings, "scan_chains"))
        text = f"{len(chains)} chains from scan_in[{', '.join(str(chain['index']) for chain in chains)}], " \
               f"{len(complete)} reach their own scan_out (settings scan_chains {count})"
        broken = [f"[{chain['index']}] ends {chain['end'][0]} at {chain['end'][1]} after {len(chain['flops'])}"
                  for chain in chains if not chain["complete"]]
        if broken:
            text += "; " + "; ".join(broken[:4])
        passed = len(chains) == SCAN_CHAINS and len(complete) == SCAN_CHAINS and count == SCAN_CHAINS
        self.record(name, passed, text + f"; target {SCAN_CHAINS} chains, scan_in[k] to scan_out[k]")

    def chain_domains(self):
        if hasattr(self, "_domains"):
            return self._domains
        cache = {}
        domains = []
        for chain in self._chains:
            found = set()
            for flop in chain["flops"]:
                master = self.master_of(flop)
                net = self.pin_net.get((flop, self.clock_pin(master)))
                found.add(self.clock_domain(net, cache) if net else "unclocked")
            domains.append(found)
        self._domains = domains
        return domains

    def check_chain_lengths(self, name):
        self.scan_setup()
        lengths = [len(chain["flops"]) for chain in self._chains]
        domains = self.chain_domains()
        groups = {}
        for chain, found in zip(self._chains, domains):
            key = "/".join(sorted(found)) or "empty"
            groups.setdefault(key, []).append(len(chain["flops"]))
        spreads = []
        balanced = True
        for key, values in sorted(groups.items()):
            spread = (max(values) - min(values)) / max(values) if max(values) else 1.0
            if len(values) > 1:
                spreads.append(f"{key} {spread:.1%}")
                balanced = balanced and spread <= CHAIN_BALANCE
        passed = bool(lengths) and max(lengths) <= CHAIN_MAX and min(lengths) > 0 and balanced
        text = (f"{', '.join(str(length) for length in lengths)} flops; spread within a clock: "
                f"{', '.join(spreads) or 'one chain a clock'}")
        self.record(name, passed, text + f"; target at most {CHAIN_MAX} a chain, balanced within "
                    f"{CHAIN_BALANCE:.0%} among the chains of one clock")

    def check_chain_domains(self, name):
        self.scan_setup()
        domains = self.chain_domains()
        expected = None
        if "scan_chain_clocks" in self.settings:
            expected = self.settings["scan_chain_clocks"].split()
        problems = []
        shown = []
        for position, (chain, found) in enumerate(zip(self._chains, domains)):
            shown.append(f"[{chain['index']}] {'/'.join(sorted(found)) or 'empty'}")
            if len(found) != 1:
                problems.append(f"[{chain['index']}] holds {len(found)} clocks")
            elif expected and position < len(expected) and found != {expected[position]}:
                problems.append(f"[{chain['index']}] on {next(iter(found))}, settings say {expected[position]}")
        text = ", ".join(shown)
        if expected:
            text += f" (settings scan_chain_clocks {' '.join(expected)})"
        if problems:
            text += "; " + "; ".join(problems)
        self.record(name, not problems, text + "; target one clock a chain")

    def check_chain_cover(self, name):
        self.scan_setup()
        # spare flops (spare_*) are tied and stay out of every chain
        scan = [component for component in self.design.components if self.scan_flop(component)]
        spares = [flop for flop in scan if flop.startswith(SPARE_PREFIX)]
        flops = [flop for flop in scan if not flop.startswith(SPARE_PREFIX)]
        on_chain = self._seen
        off = [flop for flop in flops if flop not in on_chain]
        text = (f"{len(flops)} scan flops, {len(flops) - len(off)} on exactly one chain, {len(off)} on none; "
                f"{len(spares)} spare flops left out, {len([flop for flop in spares if flop in on_chain])} of them "
                "on a chain")
        off += [flop for flop in spares if flop in on_chain]
        if off:
            text += f" (e.g. {', '.join(off[:3])})"
        again = [f"[{chain['index']}] {chain['end'][1]}" for chain in self._chains if chain["end"][0] == "again"]
        if again:
            text += f"; met twice: {', '.join(again)}"
        self.record(name, not off and not again and bool(flops), text + "; target every scan flop on exactly one chain")

    def check_synchronisers(self, name):
        self.scan_setup()
        stages = {}
        for component in self.design.components:
            match = SYNC_STAGE.match(component)
            if match and self.scan_flop(component):
                stages.setdefault(match.group("sync"), {})[match.group("stage")] = component
        position = {}
        for chain in self._chains:
            for index, flop in enumerate(chain["flops"]):
                position[flop] = (chain["index"], index, len(chain["flops"]))
        problems = []
        for sync, pair in sorted(stages.items()):
            if set(pair) != {"1", "2"}:
                problems.append(f"{sync} has stage {'/'.join(sorted(pair))} alone")
                continue
            first = position.get(pair["1"])
            second = position.get(pair["2"])
            if first is None or second is None:
                problems.append(f"{sync} not on a chain")
            elif first[0] != second[0] or abs(first[1] - second[1]) != 1:
                problems.append(f"{sync} stages apart")
        endings = []
        for chain in self._chains:
            if chain["flops"]:
                match = SYNC_STAGE.match(chain["flops"][-1])
                if match and match.group("stage") == "1":
                    endings.append(f"[{chain['index']}] ends on {chain['flops'][-1]}")
        problems.extend(endings)
        if stages:
            text = f"{len(stages)} synchronisers ({', '.join(sorted(stages))})"
        else:
            text = "no synchroniser"
        if problems:
            text += "; " + "; ".join(problems)
        self.record(name, not problems, text + "; target stages adjacent in one chain, no chain ending on a first stage")

    def check_scan_enable(self, name):
        if "scan_en" not in self.design.pins:
            raise Unreadable("the DEF has no scan_en port")
        net = self.design.pins["scan_en"]["net"]
        tied = {(component, pin) for component, pin, polarity in self.reach(net) if polarity > 0}
        gates = flops = 0
        loose_gates = []
        loose_flops = []
        spares = 0
        for component, instance in self.design.components.items():
            master = self.library.master(instance.master)
            if "SE" not in master.pins:
                continue
            # spare flops and clock gates (spare_*) have SE tied low in their group
            if component.startswith(SPARE_PREFIX):
                spares += 1
                continue
            if CLOCK_GATE.match(master.name):
                gates += 1
                if (component, "SE") not in tied:
                    loose_gates.append(component)
            elif self.scan_flop(component):
                flops += 1
                if (component, "SE") not in tied:
                    loose_flops.append(component)
        text = (f"SE on scan_en: {gates - len(loose_gates)} of {gates} clock gates, "
                f"{flops - len(loose_flops)} of {flops} scan flops ({spares} spare cells with SE left out)")
        if loose_gates:
            text += f"; gates elsewhere: {', '.join(loose_gates[:3])}"
        if loose_flops:
            text += f"; flops elsewhere: {', '.join(loose_flops[:3])}"
        self.record(name, not loose_gates and not loose_flops and gates + flops > 0,
                    text + "; target every clock gate's SE (and scan flop's) on scan_en")

    def check_bank_passes(self, name):
        self.scan_setup()
        scan_in = self._scan_in
        total = BANK_COUNT * self.bank_chains
        wrong = []
        for index in range(total):
            bank = f"u_bank{index // self.bank_chains}"
            pin = f"scan_in[{index % self.bank_chains}]"
            out_pin = f"scan_out[{index % self.bank_chains}]"
            port = scan_in.get(index)
            found = set()
            if port is not None:
                found = {(component, load) for component, load, _ in self.reach(self.design.pins[port]["net"])}
            if found != {(bank, pin)}:
                wrong.append(f"scan_in[{index}] reaches {loads_text(found)}")
                continue
            net = self.pin_net.get((bank, out_pin))
            found = {(component, load) for component, load, _ in self.reach(net)} if net else set()
            if found != {("PIN", f"scan_out[{index}]")}:
                wrong.append(f"{bank}/{out_pin} reaches {loads_text(found)}")
        text = f"{total - len(wrong)} of {total} bank chains pass from scan_in to their bank and on to scan_out"
        if wrong:
            text += ": " + "; ".join(wrong[:3])
        self.record(name, not wrong and total > 0, text + "; target chain 3b+k through u_bank<b> chain k")

    def report(self):
        width = max(len(name) for name, _, _ in self.results)
        for name, verdict, text in self.results:
            print(f"{verdict:5} {name:{width}}  {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--def", dest="definition", type=Path, help="placed DEF (default BUILD/3_place.def)")
    parser.add_argument("--netlist", type=Path, help="synthesised netlist (default BUILD/synth/synth.v)")
    parser.add_argument("--rules", type=Path, help="manufacturability rules (default BUILD/mfg/rules.json)")
    parser.add_argument("--settings", type=Path, help="flow settings (default flow/blocks/LEVEL/setup.tcl)")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="more LEF, such as the bank's abstract")
    parser.add_argument("--platform", type=Path, help="kit folder (default $PLATFORM_DIR or $FLOW_HOME/platforms/asap7)")
    arguments = parser.parse_args()

    build = arguments.build
    definition = arguments.definition or build / "3_place.def"
    settings_path = arguments.settings or ROOT / "flow" / "blocks" / arguments.level / "setup.tcl"
    platform = arguments.platform
    if platform is None:
        if os.environ.get("PLATFORM_DIR"):
            platform = Path(os.environ["PLATFORM_DIR"])
        elif os.environ.get("FLOW_HOME"):
            platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    print(f"{arguments.level}: floorplan and scan targets of {definition}")
    try:
        if platform is None:
            raise Unreadable("no kit folder: set PLATFORM_DIR or FLOW_HOME, or give --platform")
        library = Library()
        lefs = [platform / "lef" / name for name in KIT_LEFS] + arguments.lef
        if arguments.level == "stq_top" and not arguments.lef:
            lefs.append(build.parent / "stq_bank" / "abstract" / "stq_bank.lef")
        for path in lefs:
            read_lef(path, library)
        design = read_def(definition)
        settings = read_settings(settings_path)
        netlist = set()
        padded = set()
        if arguments.level == "stq_bank":
            netlist = netlist_instances(arguments.netlist or build / "synth" / "synth.v")
            rules_path = arguments.rules or build / "mfg" / "rules.json"
            try:
                rules = json.loads(Path(rules_path).read_text())
                padded = set(rules["padding"]["masters"])
            except (OSError, ValueError, KeyError, TypeError) as error:
                raise Unreadable(f"no padded masters from {rules_path}: {error}")
        checker = Checker(arguments.level, design, library, settings, netlist, padded)
    except Unreadable as problem:
        print(f"ERROR {problem}")
        return 2

    if design.scanchains is not None:
        print(f"note: the DEF's SCANCHAINS section names {len(design.scanchains)} chains; "
              "the chains below are traced through the nets")
    if arguments.level == "stq_bank":
        steps = [
            ("core aspect", checker.check_aspect),
            ("starting utilisation", checker.check_utilisation),
            ("SRAM column", checker.check_sram_column),
            ("SRAM orientation", checker.check_sram_orientation),
            ("SRAM keep-out strip", checker.check_strip),
            ("pin edge and layers", checker.check_bank_pins),
            ("routing layers", checker.check_layers),
        ]
    else:
        steps = [
            ("L outline", checker.check_outline),
            ("bank instances", checker.check_bank_instances),
            ("banks face trunks", checker.check_bank_facing),
            ("plain channels", checker.check_channels),
            ("pin edges", checker.check_top_pins),
            ("routing layers", checker.check_layers),
            ("bank chains through the top", checker.check_bank_passes),
        ]
    steps += [
        ("scan chains", checker.check_chain_count),
        ("chain lengths", checker.check_chain_lengths),
        ("chain clocks", checker.check_chain_domains),
        ("flops on chains", checker.check_chain_cover),
        ("synchronisers", checker.check_synchronisers),
        ("scan enable", checker.check_scan_enable),
    ]
    for name, function in steps:
        checker.run(name, function)
    checker.report()

    verdicts = [verdict for _, verdict, _ in checker.results]
    missed = verdicts.count("MISS")
    errors = verdicts.count("ERROR")
    print(f"{arguments.level}: {len(verdicts)} targets, {missed} missed, {errors} not measured")
    if errors:
        return 2
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
