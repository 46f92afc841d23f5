#!/usr/bin/env python3
"""Check a routed DEF against the manufacturability rules written by mfg_rules.py."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mfg_kit  # noqa: E402

RULES = ("padding", "reserved-track", "clock-layer")
SHOWN = 20
WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD")


class ReadError(Exception):
    pass


# Orientation transforms, as DEF places a master's bounding box at its location

def place_point(orient, x, y, width, height, px, py):
    if orient == "N":
        return x + px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "FS":
        return x + px, y + height - py
    if orient == "W":
        return x + height - py, y + px
    if orient == "E":
        return x + py, y + width - px
    if orient == "FW":
        return x + py, y + px
    if orient == "FE":
        return x + height - py, y + width - px
    raise ReadError(f"unknown orientation {orient}")


def place_rect(orient, x, y, width, height, rect):
    x1, y1 = place_point(orient, x, y, width, height, rect[0], rect[1])
    x2, y2 = place_point(orient, x, y, width, height, rect[2], rect[3])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def turn_point(orient, px, py):
    return {
        "N": (px, py), "S": (-px, -py), "FN": (-px, py), "FS": (px, -py),
        "W": (-py, px), "E": (py, -px), "FW": (py, px), "FE": (-py, -px),
    }[orient]


def turn_rect(orient, rect):
    x1, y1 = turn_point(orient, rect[0], rect[1])
    x2, y2 = turn_point(orient, rect[2], rect[3])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def placed_size(orient, width, height):
    if orient in ("W", "E", "FW", "FE"):
        return height, width
    return width, height


# DEF

def def_statements(path):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"missing DEF file {path}")
    tokens = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if "#" in line:
                line = line.split("#", 1)[0]
            for token in line.split():
                # Section ends carry no semicolon
                if tokens == ["END"]:
                    yield ["END", token]
                    tokens = []
                elif token == ";":
                    yield tokens
                    tokens = []
                elif token.endswith(";") and not token.startswith('"'):
                    tokens.append(token[:-1])
                    yield tokens
                    tokens = []
                else:
                    tokens.append(token)
    if tokens:
        raise ReadError(f"{path} ends inside a statement (truncated file?)")


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_shapes = []
        self.ended = False


class DefReader:
    def __init__(self, lef, keep_layers, keep_net):
        self.lef = lef
        self.routing = lef.routing_layers()
        self.keep_layers = keep_layers
        self.keep_net = keep_net
        self.design = Design()

    def dbu(self, microns):
        return int(round(microns * self.design.units))

    def read(self, path):
        design = self.design
        section = None
        for statement in def_statements(path):
            if not statement:
                continue
            head = statement[0]
            if section is None:
                if head == "DESIGN":
                    design.name = statement[1]
                elif head == "UNITS":
                    design.units = int(statement[3])
                elif head == "DIEAREA":
                    points = numbers_in(statement[1:])
                    xs = points[0::2]
                    ys = points[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    self.read_row(statement)
                elif head == "TRACKS":
                    self.read_tracks(statement)
                elif head in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "NETS", "SPECIALNETS",
                              "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS",
                              "SCANCHAINS", "PINPROPERTIES", "STYLES", "GCELLGRID"):
                    if head == "GCELLGRID":
                        continue
                    section = head
                elif head == "END" and len(statement) > 1 and statement[1] == "DESIGN":
                    design.ended = True
                continue
            if head == "END":
                section = None
                continue
            if head != "-":
                raise ReadError(f"unexpected statement in {section}: {' '.join(statement[:6])}")
            if design.units is None:
                raise ReadError("DEF has no UNITS before its sections")
            if section == "VIAS":
                self.read_via(statement)
            elif section == "NONDEFAULTRULES":
                self.read_rule(statement)
            elif section == "COMPONENTS":
                self.read_component(statement)
            elif section == "PINS":
                self.read_pin(statement)
            elif section == "NETS":
                self.read_net(statement)
            elif section == "SPECIALNETS":
                self.read_special_net(statement)
        if not design.ended:
            raise ReadError("DEF has no END DESIGN (truncated file?)")
        if design.units is None or design.die is None:
            raise ReadError("DEF has no UNITS or DIEAREA")
        return design

    def read_row(self, statement):
        site = statement[2]
        x = int(statement[3])
        y = int(statement[4])
        count_x = int(statement[7]) if "DO" in statement else 1
        step_x = int(statement[statement.index("STEP") + 1]) if "STEP" in statement else 0
        self.design.rows.append({"site": site, "x": x, "y": y, "count": count_x, "step": step_x})

    def read_tracks(self, statement):
        axis = statement[1]
        start = int(statement[2])
        count = int(statement[statement.index("DO") + 1])
        step = int(statement[statement.index("STEP") + 1])
        layers = statement[statement.index("LAYER") + 1:]
        for layer in layers:
            self.design.tracks.append({"axis": axis.lower(), "start": start, "count": count, "step": step,
                                       "layer": layer})

    def read_via(self, statement):
        name = statement[1]
        rects = {}
        options = plus_groups(statement[2:])
        values = {option[0]: option[1:] for option in options}
        if "VIARULE" in values:
            cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
            bottom, cut, top = values["LAYERS"]
            space_x, space_y = (int(value) for value in values["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
            rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            rects[bottom] = [(origin_x + offsets[0] - width // 2 - bottom_x, origin_y + offsets[1] - height // 2 - bottom_y,
                              origin_x + offsets[0] + width // 2 + bottom_x, origin_y + offsets[1] + height // 2 + bottom_y)]
            rects[top] = [(origin_x + offsets[2] - width // 2 - top_x, origin_y + offsets[3] - height // 2 - top_y,
                           origin_x + offsets[2] + width // 2 + top_x, origin_y + offsets[3] + height // 2 + top_y)]
            rects[cut] = [(origin_x - width // 2, origin_y - height // 2, origin_x + width // 2, origin_y + height // 2)]
        else:
            for option in options:
                if option[0] == "RECT":
                    layer = option[1]
                    values_in = numbers_in(option[2:])
                    rects.setdefault(layer, []).append(box_of(values_in))
                elif option[0] == "POLYGON":
                    layer = option[1]
                    values_in = numbers_in(option[2:])
                    rects.setdefault(layer, []).append(box_of_points(values_in))
        self.design.vias[name] = rects

    def read_rule(self, statement):
        name = statement[1]
        widths = {}
        for option in plus_groups(statement[2:]):
            if option[0] == "LAYER" and "WIDTH" in option:
                widths[option[1]] = int(option[option.index("WIDTH") + 1])
        self.design.rules[name] = widths

    def via_rects(self, name):
        if name in self.design.vias:
            return self.design.vias[name]
        via = self.lef.vias.get(name)
        if via is None:
            raise ReadError(f"via {name} is defined in neither the DEF nor the LEFs")
        rects = {layer: [tuple(self.dbu(value) for value in rect) for rect in shapes]
                 for layer, shapes in via.rects.items()}
        self.design.vias[name] = rects
        return rects

    def read_component(self, statement):
        name = statement[1]
        master = statement[2]
        status = None
        x = y = 0
        orient = "N"
        for option in plus_groups(statement[3:]):
            if option[0] in ("PLACED", "FIXED", "COVER"):
                status = option[0]
                x, y = int(option[2]), int(option[3])
                orient = option[5]
            elif option[0] == "UNPLACED":
                status = "UNPLACED"
        self.design.components[name] = (master, status, x, y, orient)

    def read_pin(self, statement):
        name = statement[1]
        pin = {"net": None, "use": "SIGNAL", "direction": None, "shapes": [], "placed": None}
        ports = []
        current = {"shapes": [], "placed": None}
        ports.append(current)
        for option in plus_groups(statement[2:]):
            keyword = option[0]
            if keyword == "NET":
                pin["net"] = option[1]
            elif keyword == "USE":
                pin["use"] = option[1]
            elif keyword == "DIRECTION":
                pin["direction"] = option[1]
            elif keyword == "PORT":
                current = {"shapes": [], "placed": None}
                ports.append(current)
            elif keyword == "LAYER":
                values = [value for value in option[2:] if value not in ("MASK", "SPACING", "DESIGNRULEWIDTH")]
                current["shapes"].append((option[1], box_of(numbers_in(values)[-4:])))
            elif keyword == "POLYGON":
                current["shapes"].append((option[1], box_of_points(numbers_in(option[2:]))))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                current["placed"] = (int(option[2]), int(option[3]), option[5])
        for port in ports:
            if port["placed"] is None:
                continue
            x, y, orient = port["placed"]
            for layer, rect in port["shapes"]:
                shifted = turn_rect(orient, rect)
                pin["shapes"].append((layer, (shifted[0] + x, shifted[1] + y, shifted[2] + x, shifted[3] + y)))
        self.design.pins[name] = pin

    def read_net(self, statement):
        name = statement[1]
        connections = []
        index = 2
        while index < len(statement) and statement[index] == "(":
            close = statement.index(")", index)
            connections.append((statement[index + 1], statement[index + 2]))
            index = close + 1
        use = "SIGNAL"
        rule = None
        options = plus_groups(statement[index:])
        for option in options:
            if option[0] == "USE":
                use = option[1]
            elif option[0] == "NONDEFAULTRULE":
                rule = option[1]
        widths = {}
        if rule is not None:
            if rule not in self.design.rules:
                raise ReadError(f"net {name} uses non-default rule {rule}, which the DEF does not define")
            widths = self.design.rules[rule]
        keep = self.keep_net(self.design, connections)
        shapes = []
        routed = False
        for option in options:
            if option[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routed = True
                for path in split_new(option[1:]):
                    shapes.extend(self.path_shapes(path, widths, special=False))
        self.design.nets[name] = {
            "use": use, "connections": connections, "routed": routed,
            "shapes": shapes if keep else [shape for shape in shapes if shape[0] in self.keep_layers],
        }

    def read_special_net(self, statement):
        name = statement[1]
        index = 2
        connections = []
        while index < len(statement) and statement[index] == "(":
            close = statement.index(")", index)
            connections.append((statement[index + 1], statement[index + 2]))
            index = close + 1
        use = "SIGNAL"
        options = []
        for option in plus_groups(statement[index:]):
            # SHAPE, STYLE and MASK belong to the wiring before them
            if option[0] in ("SHAPE", "STYLE", "MASK") and options and options[-1][0] in WIRING:
                options[-1].extend(option)
            else:
                options.append(option)
        for option in options:
            if option[0] == "USE":
                use = option[1]
        shapes = []
        for option in options:
            keyword = option[0]
            if keyword in WIRING:
                body = option[2:] if keyword == "SHIELD" else option[1:]
                for path in split_new(body):
                    shapes.extend(self.path_shapes(path, {}, special=True))
            elif keyword == "RECT":
                shapes.append((option[1], box_of(numbers_in(option[2:])), "rect"))
            elif keyword == "POLYGON":
                shapes.append((option[1], box_of_points(numbers_in(option[2:])), "rect"))
            elif keyword == "VIA":
                rects = self.via_rects(option[1])
                points = numbers_in(option[2:])
                for px, py in zip(points[0::2], points[1::2]):
                    for layer, boxes in rects.items():
                        for rect in boxes:
                            shapes.append((layer, (rect[0] + px, rect[1] + py, rect[2] + px, rect[3] + py), "via"))
        for shape in shapes:
            self.design.special_shapes.append((name, use, shape))

    def path_shapes(self, path, widths, special):
        # One routing path: layer, width (special only), options, then points, vias and patches
        layer = path[0]
        index = 1
        if special:
            width = int(path[1])
            index = 2
        else:
            width = widths.get(layer)
            if width is None:
                lef_layer = self.lef.layers.get(layer)
                if lef_layer is None or lef_layer.width is None:
                    raise ReadError(f"layer {layer} has no width in the LEFs")
                width = self.dbu(lef_layer.width)
        shapes = []
        last = None
        last_extension = None
        count = len(path)
        while index < count:
            token = path[index]
            if token == "(":
                close = path.index(")", index)
                values = path[index + 1:close]
                x = last[0] if values[0] == "*" and last else int(values[0])
                y = last[1] if values[1] == "*" and last else int(values[1])
                extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
                if last is not None and last_extension is not None:
                    shapes.append((layer, segment_box(last, (x, y), width, last_extension, extension), "wire"))
                last = (x, y)
                last_extension = extension
                index = close + 1
            elif token in ("TAPER", "+"):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                index += 2
            elif token == "RECT":
                close = path.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in path[index + 2:close])
                shapes.append((layer, (last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                                       last[0] + max(dx1, dx2), last[1] + max(dy1, dy2)), "rect"))
                index = close + 1
            elif token == "VIRTUAL":
                close = path.index(")", index)
                last = (int(path[index + 2]), int(path[index + 3]))
                last_extension = None
                index = close + 1
            else:
                rects = self.via_rects(token)
                index += 1
                orient = "N"
                if index < count and path[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = path[index]
                    index += 1
                columns = rows = 1
                step_x = step_y = 0
                if index < count and path[index] == "DO":
                    columns, rows = int(path[index + 1]), int(path[index + 3])
                    step_x, step_y = int(path[index + 5]), int(path[index + 6])
                    index += 7
                if last is None:
                    raise ReadError(f"via {token} without a point")
                for column in range(columns):
                    for row in range(rows):
                        px = last[0] + column * step_x
                        py = last[1] + row * step_y
                        for via_layer, boxes in rects.items():
                            for rect in boxes:
                                turned = turn_rect(orient, rect)
                                shapes.append((via_layer, (turned[0] + px, turned[1] + py,
                                                           turned[2] + px, turned[3] + py), "via"))
                other = [name for name in rects if name != layer and name in self.routing]
                if other:
                    layer = other[0]
                    if not special:
                        width = widths.get(layer) or self.dbu(self.lef.layers[layer].width)
                last_extension = 0 if special else width // 2
        return shapes


def numbers_in(tokens):
    return [int(token) for token in tokens if token.lstrip("-").isdigit()]


def box_of(values):
    x1, y1, x2, y2 = values[:4]
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def box_of_points(values):
    xs = values[0::2]
    ys = values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def segment_box(start, end, width, start_extension, end_extension):
    half = width // 2
    if start[1] == end[1]:
        low, high = sorted((start, end))
        low_extension = start_extension if low == start else end_extension
        high_extension = end_extension if high == end else start_extension
        return (low[0] - low_extension, start[1] - half, high[0] + high_extension, start[1] + half)
    if start[0] == end[0]:
        low, high = sorted((start, end), key=lambda point: point[1])
        low_extension = start_extension if low == start else end_extension
        high_extension = end_extension if high == end else start_extension
        return (start[0] - half, low[1] - low_extension, start[0] + half, high[1] + high_extension)
    return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)


def plus_groups(tokens):
    groups = []
    current = None
    for token in tokens:
        if token == "+":
            current = []
            groups.append(current)
        elif current is not None:
            current.append(token)
    return [group for group in groups if group]


def split_new(tokens):
    paths = [[]]
    for token in tokens:
        if token == "NEW":
            paths.append([])
        else:
            paths[-1].append(token)
    return [path for path in paths if path]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Checks

class Checker:
    def __init__(self, rules, lef, design, routing):
        self.rules = rules
        self.lef = lef
        self.design = design
        self.routing = routing
        self.units = design.units
        self.findings = {rule: [] for rule in RULES}
        self.notes = []

    def dbu(self, microns):
        return int(round(microns * self.units))

    def master(self, name):
        macro = self.lef.macros.get(name)
        if macro is None:
            raise ReadError(f"master {name} is in none of the LEFs (add its LEF with --lef)")
        return macro

    def component_box(self, name):
        master, status, x, y, orient = self.design.components[name]
        macro = self.master(master)
        width, height = placed_size(orient, self.dbu(macro.width), self.dbu(macro.height))
        return (x, y, x + width, y + height)

    # Padding

    def check_padding(self):
        padding = self.rules["padding"]
        padded = padding["masters"]
        allowed = set(padding["allowed_neighbours"])
        allowed.update(name for name, macro in self.lef.macros.items() if macro.macro_class == "CORE SPACER")
        site = self.dbu(self.rules["site"]["width"])
        bucket = self.dbu(2.0)
        buckets = {}
        boxes = {}
        for name, (master, status, x, y, orient) in self.design.components.items():
            if status not in ("PLACED", "FIXED", "COVER"):
                if master in padded:
                    raise ReadError(f"padded cell {name} is not placed")
                continue
            if master in allowed:
                continue
            box = self.component_box(name)
            boxes[name] = box
            for column in range(box[0] // bucket, (box[2] - 1) // bucket + 1):
                for row in range(box[1] // bucket, (box[3] - 1) // bucket + 1):
                    buckets.setdefault((column, row), []).append(name)
        checked = 0
        for name, box in boxes.items():
            master = self.design.components[name][0]
            if master not in padded:
                continue
            checked += 1
            sides = {
                "left": (box[0] - site * padding["sites_left"], box[1], box[0], box[3]),
                "right": (box[2], box[1], box[2] + site * padding["sites_right"], box[3]),
            }
            for side, area in sides.items():
                neighbours = set()
                for column in range(area[0] // bucket, (area[2] - 1) // bucket + 1):
                    for row in range(area[1] // bucket, (area[3] - 1) // bucket + 1):
                        for other in buckets.get((column, row), ()):
                            if other != name and overlaps(area, boxes[other]):
                                neighbours.add(other)
                if neighbours:
                    others = ", ".join(f"{other} ({self.design.components[other][0]})" for other in sorted(neighbours))
                    self.findings["padding"].append(
                        f"{name} ({master}) at ({box[0]}, {box[1]}): {side} site taken by {others}")
        if checked == 0:
            raise ReadError("no placed cell of a padded master: wrong rules or an empty design")
        self.notes.append(f"padding: {checked} padded cells checked")

    # Reserved tracks

    def reserved_hits(self, low, high, thickness):
        reserved = self.rules["reserved_tracks"]
        pitch = self.dbu(reserved["pitch"])
        offset = self.dbu(reserved["offset"])
        wire = self.dbu(reserved["wire_width"])
        spacing = self.dbu(spacing_for(reserved["spacing_table"], max(thickness / self.units, reserved["wire_width"]),
                                       reserved["wire_spacing"]))
        reach = wire // 2 + spacing
        first = (low - reach - offset) // pitch + 1
        last = -((offset - high - reach) // pitch) - 1
        hits = []
        for index in range(first, last + 1):
            if index % reserved["period"] != reserved["phase"]:
                continue
            track = offset + index * pitch
            if low < track + reach and high > track - reach:
                hits.append(track)
        return hits

    def shape_hits(self, rect):
        axis = self.rules["reserved_tracks"]["axis"]
        thickness = min(rect[2] - rect[0], rect[3] - rect[1])
        if axis == "y":
            return self.reserved_hits(rect[1], rect[3], thickness)
        return self.reserved_hits(rect[0], rect[2], thickness)

    def check_reserved(self):
        reserved = self.rules["reserved_tracks"]
        layer = reserved["layer"]
        found = self.findings["reserved-track"]
        pitch = self.dbu(reserved["pitch"])
        offset = self.dbu(reserved["offset"])
        if self.design.die[0] != 0 or self.design.die[1] != 0:
            raise ReadError("the die does not start at (0, 0), where the reserved grid is counted from")

        # The design's own tracks must lie on the rule grid
        tracks = [track for track in self.design.tracks if track["layer"] == layer and track["axis"] == reserved["axis"]]
        if not tracks:
            raise ReadError(f"DEF has no {reserved['axis'].upper()} tracks on {layer}")
        for track in tracks:
            if (track["start"] - offset) % pitch or track["step"] % pitch:
                found.append(f"{layer} tracks start {track['start']} step {track['step']} are off the rule grid "
                             f"(offset {offset}, pitch {pitch})")

        shapes = 0
        for net_name, net in self.design.nets.items():
            for shape_layer, rect, kind in net["shapes"]:
                if shape_layer != layer:
                    continue
                shapes += 1
                for track in self.shape_hits(rect):
                    found.append(f"net {net_name}: {kind} {rect} on reserved {layer} track {track}")
        # Supply straps, vias and pins count like any other shape, at every level
        for net_name, use, (shape_layer, rect, kind) in self.design.special_shapes:
            if shape_layer != layer:
                continue
            for track in self.shape_hits(rect):
                found.append(f"special net {net_name} ({use}): {kind} {rect} on reserved {layer} track {track}")
        for pin_name, pin in self.design.pins.items():
            for shape_layer, rect in pin["shapes"]:
                if shape_layer == layer:
                    for track in self.shape_hits(rect):
                        found.append(f"pin {pin_name}: {rect} on reserved {layer} track {track}")

        # Macro pins and obstructions on the reserved layer
        for name, (master, status, x, y, orient) in self.design.components.items():
            macro = self.master(master)
            if not macro.macro_class.startswith(("BLOCK", "PAD", "RING", "COVER")):
                continue
            width, height = self.dbu(macro.width), self.dbu(macro.height)
            groups = [(f"pin {pin.name}", pin.rects) for pin in macro.pins.values()]
            groups.append(("obstruction", macro.obstructions))
            for label, rects in groups:
                for rect in rects.get(layer, []):
                    local = tuple(self.dbu(value) for value in rect)
                    box = place_rect(orient, x, y, width, height, local)
                    for track in self.shape_hits(box):
                        found.append(f"instance {name} ({master}) {label}: {box} on reserved {layer} track {track}")

        self.check_block_placement()
        self.notes.append(f"reserved-track: {shapes} routed shapes on {layer} checked")

    def check_block_placement(self):
        placements = self.rules["reserved_tracks"]["block_placement"]
        for name, (master, status, x, y, orient) in self.design.components.items():
            if master not in placements:
                continue
            rule = placements[master]
            grid_layer = self.lef.layers[rule["reserved_layer"]]
            pitch = self.dbu(grid_layer.pitch[0])
            modulo = self.dbu(rule["unflipped_y_modulo"])
            if orient in rule["orientations_unflipped"]:
                remainder = (y - self.dbu(rule["unflipped_y_residue"])) % modulo
            elif orient in rule["orientations_flipped"]:
                height = self.dbu(self.master(master).height)
                remainder = (y + height - self.dbu(rule["flipped_y_plus_height_residue"])) % modulo
            else:
                self.findings["reserved-track"].append(
                    f"instance {name} ({master}) is turned {orient}, which moves its reserved tracks off their layer")
                continue
            if remainder:
                self.findings["reserved-track"].append(
                    f"instance {name} ({master}) at ({x}, {y}) {orient}: its reserved {rule['reserved_layer']} tracks "
                    f"miss the global phase by {remainder} (y must keep phase modulo {modulo}, pitch {pitch})")
        self.notes.append("reserved-track: placements of " + ", ".join(sorted(placements) or ["no blocks"]) + " checked")

    # Clock layers

    def tree_loads(self, net):
        clock = self.rules["clock_layers"]
        tree = clock["tree_cells"]
        blocks = clock["blocks"]
        loads = []
        for component, pin in net["connections"]:
            if component == "PIN":
                continue
            entry = self.design.components.get(component)
            if entry is None:
                raise ReadError(f"net connects to unknown instance {component}")
            master = entry[0]
            if master in tree and tree[master]["input"] == pin:
                loads.append((component, master))
            elif master in blocks and pin in blocks[master]:
                loads.append((component, master))
        return loads

    def pin_boxes(self, net_name, net):
        boxes = []
        for component, pin_name in net["connections"]:
            if component == "PIN":
                pin = self.design.pins.get(pin_name)
                if pin is None:
                    raise ReadError(f"net {net_name} names pin {pin_name}, which PINS does not hold")
                boxes.extend(rect for layer, rect in pin["shapes"])
                continue
            master, status, x, y, orient = self.design.components[component]
            macro = self.master(master)
            pin = macro.pins.get(pin_name)
            if pin is None:
                raise ReadError(f"{master} has no pin {pin_name}")
            width, height = self.dbu(macro.width), self.dbu(macro.height)
            rects = [rect for shapes in pin.rects.values() for rect in shapes]
            if not rects:
                boxes.append(self.component_box(component))
            for rect in rects:
                local = tuple(self.dbu(value) for value in rect)
                boxes.append(place_rect(orient, x, y, width, height, local))
        return boxes

    def check_clock(self, allow_no_tree):
        clock = self.rules["clock_layers"]
        tree = clock["tree_cells"]
        allowed = clock["layers"]
        order = {name: index for index, name in enumerate(self.routing)}
        top = max(order[name] for name in allowed)
        allowance = self.dbu(clock["stub_allowance"])

        # Walk from each clock port through buffers, inverters and clock gates
        pin_nets = {}
        for net_name, net in self.design.nets.items():
            for component, pin in net["connections"]:
                pin_nets[(component, pin)] = net_name
        pending = []
        for port in clock["ports"]:
            net_name = pin_nets.get(("PIN", port))
            if net_name is None:
                raise ReadError(f"clock port {port} is on no net of the DEF")
            pending.append(net_name)
        network = set()
        while pending:
            net_name = pending.pop()
            if net_name in network:
                continue
            network.add(net_name)
            for component, master in self.tree_loads(self.design.nets[net_name]):
                if master not in tree:
                    continue
                output = pin_nets.get((component, tree[master]["output"]))
                if output is not None:
                    pending.append(output)
        trunk = [name for name in sorted(network) if self.tree_loads(self.design.nets[name])]
        if not trunk and not allow_no_tree:
            raise ReadError("no clock net above the last buffer level: the clock tree is missing")

        for net_name in trunk:
            net = self.design.nets[net_name]
            if not net["routed"]:
                self.findings["clock-layer"].append(f"net {net_name} has no routing")
                continue
            boxes = None
            for layer, rect, kind in net["shapes"]:
                if layer not in order or layer in allowed:
                    continue
                if order[layer] > top:
                    self.findings["clock-layer"].append(f"net {net_name}: {kind} {rect} on {layer}, above "
                                                        f"{'/'.join(allowed)}")
                    continue
                if boxes is None:
                    boxes = self.pin_boxes(net_name, net)
                near = any(rect[0] >= box[0] - allowance and rect[1] >= box[1] - allowance and
                           rect[2] <= box[2] + allowance and rect[3] <= box[3] + allowance for box in boxes)
                if not near:
                    self.findings["clock-layer"].append(f"net {net_name}: {kind} {rect} on {layer}, farther than "
                                                        f"{clock['stub_allowance']} um from its pins")
        self.notes.append(f"clock-layer: {len(network)} clock nets, {len(trunk)} above the last buffer level "
                          f"checked for {'/'.join(allowed)}")


def spacing_for(table, width, spacing):
    for row_width, row_spacing in table:
        if width >= row_width:
            spacing = max(spacing, row_spacing)
    return spacing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True, type=Path, help="rules.json of the level")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="routed DEF")
    parser.add_argument("--lef", action="append", default=[], type=Path,
                        help="further LEF (macros, partition abstracts); the kit's come from the rules")
    parser.add_argument("--report", type=Path, help="write the counts and findings as JSON")
    parser.add_argument("--allow-no-tree", action="store_true", help="pass a design without a clock tree")
    parser.add_argument("--placed", action="store_true",
                        help="a placed design before routing: padding, block placement, pins and straps only")
    arguments = parser.parse_args()

    print(f"manufacturability check of {arguments.def_path}")
    try:
        if not arguments.rules.is_file():
            raise ReadError(f"missing rules file {arguments.rules}")
        rules = json.loads(arguments.rules.read_text())
        kit = rules["kit"]
        lef = mfg_kit.read_lefs([kit["technology_lef"], *kit["cell_lefs"], *kit["macro_lefs"], *arguments.lef])
        routing = lef.routing_layers()

        clock = rules["clock_layers"]
        tree = clock["tree_cells"]
        blocks = clock["blocks"]

        def keep_net(design, connections):
            # Full geometry is kept only for nets that can be clock nets above the last buffer level
            for component, pin in connections:
                if component == "PIN":
                    if pin in clock["ports"]:
                        return True
                    continue
                entry = design.components.get(component)
                if entry is not None and (entry[0] in tree or entry[0] in blocks):
                    return True
            return False

        reader = DefReader(lef, {rules["reserved_tracks"]["layer"]}, keep_net)
        design = reader.read(arguments.def_path)
        if design.name != rules["level"]:
            raise ReadError(f"DEF design {design.name} does not match the rules' level {rules['level']}")
        if not arguments.placed and not any(net["routed"] for net in design.nets.values()):
            raise ReadError("DEF holds no routed net")

        checker = Checker(rules, lef, design, routing)
        checker.check_padding()
        checker.check_reserved()
        if not arguments.placed:
            checker.check_clock(arguments.allow_no_tree)
    except (ReadError, mfg_kit.KitError, KeyError, ValueError, IndexError, json.JSONDecodeError) as error:
        print(f"ERROR: cannot check: {type(error).__name__}: {error}")
        print("MFG FAIL")
        return 2

    for note in checker.notes:
        print(f"  {note}")
    failed = False
    for rule in RULES:
        findings = checker.findings[rule]
        if rule == "clock-layer" and arguments.placed:
            print(f"{rule:16s}not checked before routing")
            continue
        print(f"{rule:16s}{len(findings)}")
        for finding in findings[:SHOWN]:
            print(f"    {finding}")
        if len(findings) > SHOWN:
            print(f"    ... and {len(findings) - SHOWN} more")
        failed = failed or bool(findings)
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(json.dumps({
            "def": str(arguments.def_path), "level": rules["level"],
            "counts": {rule: len(checker.findings[rule]) for rule in RULES},
            "findings": checker.findings, "notes": checker.notes,
        }, indent=1) + "\n")
    if failed:
        print("MFG FAIL")
    elif arguments.placed:
        print("MFG PASS (placement rules only)")
    else:
        print("MFG PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
