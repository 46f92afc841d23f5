"""Readers for the kit files that the manufacturability rules are derived from and checked against."""

import gzip
import re
from pathlib import Path


class KitError(Exception):
    pass


# LEF

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+')


def lef_tokens(path):
    path = Path(path)
    if not path.is_file():
        raise KitError(f"missing LEF file {path}")
    text = path.read_text(errors="replace")
    return [token for token in LEF_TOKEN.findall(text) if not token.startswith("#")]


class Layer:
    def __init__(self, name):
        self.name = name
        self.type = None
        self.direction = None
        self.pitch = None
        self.offset = None
        self.width = None
        self.spacing = None
        self.spacing_table = []
        self.width_table = []


class Via:
    def __init__(self, name):
        self.name = name
        self.rects = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.rects = {}


class Macro:
    def __init__(self, name):
        self.name = name
        self.macro_class = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.obstructions = {}
        self.source = None

    def signal_pins(self):
        return [pin for pin in self.pins.values() if pin.use not in ("POWER", "GROUND")]


class Lef:
    def __init__(self):
        self.units = None
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.sites = {}
        self.macros = {}

    def routing_layers(self):
        return [name for name in self.layer_order if self.layers[name].type == "ROUTING"]

    def read(self, path):
        tokens = lef_tokens(path)
        position = 0
        count = len(tokens)
        while position < count:
            token = tokens[position]
            if token == "UNITS":
                end = tokens.index("END", position)
                for index in range(position, end):
                    if tokens[index] == "DATABASE" and tokens[index + 1] == "MICRONS":
                        self.units = int(float(tokens[index + 2]))
                position = end + 2
            elif token == "LAYER":
                position = self._read_layer(tokens, position + 1)
            elif token == "VIA":
                position = self._read_via(tokens, position + 1)
            elif token in ("VIARULE", "NONDEFAULTRULE", "SITE", "SPACING", "PROPERTYDEFINITIONS", "ARRAY"):
                position = self._read_block(tokens, position, path)
            elif token == "MACRO":
                position = self._read_macro(tokens, position + 1, path)
            elif token == "END":
                position += 2
            else:
                position = statement_end(tokens, position) + 1
        return self

    def _read_block(self, tokens, position, path):
        keyword = tokens[position]
        if keyword in ("SPACING", "PROPERTYDEFINITIONS"):
            name = keyword
            start = position + 1
        else:
            name = tokens[position + 1]
            start = position + 2
        index = start
        statements = []
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            end = statement_end(tokens, index)
            statements.append(tokens[index:end])
            index = end + 1
        if keyword == "SITE":
            site = {"name": name, "class": None, "width": None, "height": None}
            for statement in statements:
                if statement[0] == "SIZE":
                    site["width"] = float(statement[1])
                    site["height"] = float(statement[3])
                elif statement[0] == "CLASS":
                    site["class"] = statement[1]
            self.sites[name] = site
        return index + 2

    def _read_layer(self, tokens, position):
        name = tokens[position]
        layer = self.layers.get(name) or Layer(name)
        if name not in self.layers:
            self.layers[name] = layer
            self.layer_order.append(name)
        index = position + 1
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            end = statement_end(tokens, index)
            statement = tokens[index:end]
            index = end + 1
            keyword = statement[0]
            if keyword == "TYPE":
                layer.type = statement[1]
            elif keyword == "DIRECTION":
                layer.direction = statement[1]
            elif keyword == "PITCH":
                layer.pitch = [float(value) for value in statement[1:]]
            elif keyword == "OFFSET":
                layer.offset = [float(value) for value in statement[1:]]
            elif keyword == "WIDTH":
                layer.width = float(statement[1])
            elif keyword == "SPACING" and len(statement) == 2:
                layer.spacing = float(statement[1])
            elif keyword == "SPACINGTABLE":
                layer.spacing_table = read_spacing_table(statement)
            elif keyword == "PROPERTY" and statement[1] == "LEF58_WIDTHTABLE":
                words = statement[2].strip('"').replace(";", " ").split()
                if words and words[0] == "WIDTHTABLE":
                    layer.width_table = [float(word) for word in words[1:] if is_number(word)]
        return index + 2

    def _read_via(self, tokens, position):
        name = tokens[position]
        via = Via(name)
        index = position + 1
        layer = None
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            end = statement_end(tokens, index)
            statement = tokens[index:end]
            index = end + 1
            if statement[0] == "LAYER":
                layer = statement[1]
            elif statement[0] == "RECT" and layer is not None:
                via.rects.setdefault(layer, []).append(rect_of(statement[1:]))
            elif statement[0] == "POLYGON" and layer is not None:
                via.rects.setdefault(layer, []).append(polygon_box(statement[1:]))
        self.vias[name] = via
        return index + 2

    def _read_macro(self, tokens, position, path):
        name = tokens[position]
        macro = Macro(name)
        macro.source = str(path)
        index = position + 1
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            keyword = tokens[index]
            if keyword == "PIN":
                index = self._read_pin(tokens, index + 1, macro)
            elif keyword == "OBS":
                index = read_geometry(tokens, index + 1, macro.obstructions)
            else:
                end = statement_end(tokens, index)
                statement = tokens[index:end]
                index = end + 1
                if keyword == "CLASS":
                    macro.macro_class = " ".join(statement[1:])
                elif keyword == "SIZE":
                    macro.width = float(statement[1])
                    macro.height = float(statement[3])
        self.macros[name] = macro
        return index + 2

    def _read_pin(self, tokens, position, macro):
        name = tokens[position]
        pin = Pin(name)
        index = position + 1
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            keyword = tokens[index]
            if keyword == "PORT":
                index = read_geometry(tokens, index + 1, pin.rects)
                continue
            end = statement_end(tokens, index)
            statement = tokens[index:end]
            index = end + 1
            if keyword == "DIRECTION":
                pin.direction = statement[1]
            elif keyword == "USE":
                pin.use = statement[1]
        macro.pins[name] = pin
        return index + 2


def read_geometry(tokens, index, rects):
    layer = None
    while tokens[index] != "END":
        end = statement_end(tokens, index)
        statement = tokens[index:end]
        index = end + 1
        if statement[0] == "LAYER":
            layer = statement[1]
        elif statement[0] == "RECT" and layer is not None:
            values = statement[1:]
            if values[0] == "MASK":
                values = values[2:]
            rects.setdefault(layer, []).append(rect_of(values))
        elif statement[0] == "POLYGON" and layer is not None:
            values = statement[1:]
            if values[0] == "MASK":
                values = values[2:]
            rects.setdefault(layer, []).append(polygon_box(values))
    return index + 1


def statement_end(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index


def read_spacing_table(statement):
    # Keeps the first (zero run length) column of each width row.
    rows = []
    if "PARALLELRUNLENGTH" not in statement:
        return rows
    index = statement.index("PARALLELRUNLENGTH") + 1
    lengths = 0
    while index < len(statement) and is_number(statement[index]):
        lengths += 1
        index += 1
    while index < len(statement):
        if statement[index] == "WIDTH":
            width = float(statement[index + 1])
            spacing = float(statement[index + 2])
            rows.append([width, spacing])
            index += 2 + lengths
        else:
            index += 1
    return rows


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def rect_of(values):
    x1, y1, x2, y2 = (float(value) for value in values[:4])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def polygon_box(values):
    numbers = [float(value) for value in values if is_number(value)]
    xs = numbers[0::2]
    ys = numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        lef.read(path)
    return lef


# Liberty

LIB_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
LIB_PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
LIB_PG_PIN = re.compile(r'^\s*pg_pin\s*\(')
LIB_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
LIB_GROUP = re.compile(r'^\s*(ff|latch|statetable|bus|bundle|test_cell)\s*\(')


class LibCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.groups = set()
        self.clock_gating = None
        self.source = None

    def signal_pins(self):
        return [pin for pin in self.pins.values() if pin["direction"] in ("input", "output", "inout")]

    def inputs(self):
        return [pin for pin in self.pins.values() if pin["direction"] == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin["direction"] == "output"]


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise KitError(f"missing Liberty file {path}")
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(path, cells):
    # Only the cell, pin and group lines are read, so the timing tables are skipped unparsed.
    cell = None
    pin = None
    depth = 0
    cell_depth = None
    pin_depth = None
    with open_text(path) as handle:
        for line in handle:
            opens = line.count("{")
            closes = line.count("}")
            if opens:
                match = LIB_CELL.match(line)
                if match:
                    cell = LibCell(match.group(1))
                    cell.source = str(path)
                    cells[cell.name] = cell
                    cell_depth = depth + 1
                elif cell is not None:
                    match = LIB_PIN.match(line)
                    if match:
                        pin = {"name": match.group(1), "direction": None, "function": None,
                               "clock": False, "gate_clock": False, "gate_out": False,
                               "gate_enable": False, "gate_test": False}
                        cell.pins[pin["name"]] = pin
                        pin_depth = depth + 1
                    elif not LIB_PG_PIN.match(line):
                        match = LIB_GROUP.match(line)
                        if match:
                            cell.groups.add(match.group(1))
            elif cell is not None and ":" in line:
                match = LIB_ATTRIBUTE.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    if pin is not None and depth == pin_depth:
                        if key == "direction":
                            pin["direction"] = value
                        elif key == "function":
                            pin["function"] = value
                        elif key == "clock":
                            pin["clock"] = value == "true"
                        elif key == "clock_gate_clock_pin":
                            pin["gate_clock"] = value == "true"
                        elif key == "clock_gate_out_pin":
                            pin["gate_out"] = value == "true"
                        elif key == "clock_gate_enable_pin":
                            pin["gate_enable"] = value == "true"
                        elif key == "clock_gate_test_pin":
                            pin["gate_test"] = value == "true"
                    elif depth == cell_depth and key == "clock_gating_integrated_cell":
                        cell.clock_gating = value
            depth += opens - closes
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None
                pin = None
    return cells


# Track script of the platform

def read_track_script(path):
    path = Path(path)
    if not path.is_file():
        raise KitError(f"missing track script {path}")
    patterns = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks":
            continue
        options = dict(zip(words[2::2], words[3::2]))
        patterns.setdefault(words[1], []).append({
            "x_offset": float(options["-x_offset"]),
            "x_pitch": float(options["-x_pitch"]),
            "y_offset": float(options["-y_offset"]),
            "y_pitch": float(options["-y_pitch"]),
        })
    return patterns
