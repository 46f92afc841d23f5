#!/usr/bin/env python3
"""Cells, areas and power of one level by kind and by function, from its netlists, DEF and sign-off power.

Spare cells (instances named ``spare_*``, placed for later metal-only changes) are a kind and a function of
their own, "spare cells (``spare_*``)", with their area and power: they are placed cells, but never counted
as logic, registers, clock gates or tie cells, and their function is not traced through their (tied) nets.
"""
import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

GENERATOR = "scripts/cell_breakdown.py"

# Requirements, section 2 (size): about 24,000 cells per partition and 16,000 of
# the top's own; the opening paragraph gives about 208,000 placed cells in all.
ESTIMATE_CELLS = {"stq_bank": 24000, "stq_top": 16000}
ESTIMATE_TOTAL = 208000

# spare cells: a kind, a part and a function of their own, named by their instance names
SPARE = "spare cells (``spare_*``)"
SPARE_PREFIX = "spare_"

KINDS = ["logic", "tie cells", "registers", "clock gates", "clock tree", "broadcast trees", "repair buffers",
         "hold buffers", SPARE,
         "macros", "taps", "end caps", "fillers", "decaps"]

# left out of the sign-off's placed cells
UNCOUNTED = {"macros", "taps", "end caps", "fillers", "decaps"}
PHYSICAL = {"taps", "end caps", "fillers", "decaps"}

# names the layout steps give the cells they add: prefix, kind, part
ADDED = [
    ("clkbuf", "clock tree", "tree buffers (``clkbuf*``)"),
    ("clkload", "clock tree", "tree dummy loads (``clkload*``)"),
    ("clk_pad", "clock tree", "latency pads (``clk_pad*``, ``clk_gate_pad*``)"),
    ("clk_gate_pad", "clock tree", "latency pads (``clk_pad*``, ``clk_gate_pad*``)"),
    ("clk_trunk", "clock tree", "trunk and taps (``clk_trunk*``, ``clk_tap*``)"),
    ("clk_tap", "clock tree", "trunk and taps (``clk_trunk*``, ``clk_tap*``)"),
    ("rebuffer", "repair buffers", "setup (``rebuffer*``)"),
    ("split", "repair buffers", "split loads (``split*``)"),
    ("load_slew", "repair buffers", "slew (``load_slew*``)"),
    ("max_length", "repair buffers", "wire length (``max_length*``)"),
    ("max_cap", "repair buffers", "capacitance (``max_cap*``)"),
    ("fanout", "repair buffers", "fanout (``fanout*``)"),
    ("wire", "repair buffers", "long wires (``wire*``)"),
    ("input", "repair buffers", "port buffers (``input*``, ``output*``)"),
    ("output", "repair buffers", "port buffers (``input*``, ``output*``)"),
    ("arm_south", "repair buffers", "broadcast splits (``arm_south*``)"),
    ("route_span", "broadcast trees", "span buffers (``route_span*``, ``eco_span*``)"),
    ("eco_span", "broadcast trees", "span buffers (``route_span*``, ``eco_span*``)"),
    ("bcast", "broadcast trees", "planned node buffers (``bcast_*``)"),
    ("hold", "hold buffers", "``hold*``"),
    ("remap", "logic", "rebuilt by timing repair (``remap*``)"),
    ("clone", "logic", "cloned by timing repair (``clone*``)"),
]
ADDED.sort(key=lambda item: -len(item[0]))

# module paths of each level and the function they serve, longest first
FUNCTIONS = {
    "stq_top": [
        ("u_merge", "lanes"),
        ("u_ldin", "broadcasts: search keys"),
        ("u_wr", "broadcasts: store address and data"),
        ("u_alloc", "broadcasts: allocation"),
        ("u_bcast", "broadcasts: resolution, untaint, commit"),
        ("u_sel", "cross-bank select"),
        ("u_drain", "drain"),
        ("u_regs", "register port"),
        ("u_rst", "reset"),
    ],
    "stq_bank": [
        ("u_data.g_sram", "register files"),
        ("u_entries", "entries"),
        ("u_cam", "search compare"),
        ("u_data", "data side"),
        ("u_rdy", "drain ready"),
    ],
}
CLOCK_NETWORK = "clock network"
SCAN = "scan chains"
UNATTRIBUTED = "unattributed"
PHYSICAL_FUNCTION = "no function (taps, end caps, fill, decap)"

SCAN_PINS = {"SI", "SE"}
VT_TAGS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.lef_class = ""
        self.width = None
        self.height = None
        self.pins = {}
        self.liberty_area = None
        self.liberty = False
        self.sequential = False
        self.clock_gate = False
        self.transparent = False
        self.outputs = []
        self.inputs = []
        self.clock_pins = set()

    @property
    def area(self):
        if self.width is None:
            return self.liberty_area or 0.0
        return self.width * self.height


def fail(message):
    print(f"cell breakdown: FAIL {message}")
    sys.exit(1)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_lef(path, cells):
    cell = None
    pin = None
    with open_text(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                cell = cells.setdefault(words[1], Cell(words[1]))
                pin = None
            elif cell is None:
                continue
            elif key == "CLASS" and pin is None:
                cell.lef_class = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE" and len(words) >= 4:
                cell.width = float(words[1])
                cell.height = float(words[3])
            elif key == "PIN" and len(words) > 1:
                pin = words[1]
                cell.pins.setdefault(base_name(pin), {"direction": "", "use": "SIGNAL"})
            elif key == "DIRECTION" and pin is not None:
                cell.pins[base_name(pin)]["direction"] = words[1].upper()
            elif key == "USE" and pin is not None:
                cell.pins[base_name(pin)]["use"] = words[1].upper()
                if words[1].upper() == "CLOCK":
                    cell.clock_pins.add(base_name(pin))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == cell.name:
                    cell = None


def read_liberty(path, cells, wanted):
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    pins = {}
    with open_text(path) as source:
        for line in source:
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
            if match and depth == 1:
                name = match.group(1)
                cell = cells.setdefault(name, Cell(name)) if name in wanted else None
                cell_depth = depth + 1
                pins = {}
                if cell is not None:
                    cell.liberty = True
            elif cell is not None:
                if depth == cell_depth:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
                    if match:
                        pin = match.group(2)
                        pin_depth = depth + 1
                        pins[pin] = {"direction": "", "function": None}
                    elif stripped.startswith("area"):
                        cell.liberty_area = float(stripped.split(":")[1].strip(" ;"))
                    elif re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", stripped):
                        cell.sequential = True
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell.clock_gate = True
                elif pin is not None and depth == pin_depth:
                    if stripped.startswith("direction"):
                        pins[pin]["direction"] = stripped.split(":")[1].strip(" ;\"").upper()
                    elif stripped.startswith("function"):
                        pins[pin]["function"] = stripped.split(":", 1)[1].strip(" ;\"")
                    elif re.match(r"clock\s*:\s*true", stripped):
                        cell.clock_pins.add(pin)
            depth += line.count("{") - line.count("}")
            if cell is not None and depth < cell_depth:
                finish_liberty_cell(cell, pins)
                cell = None
                pin = None
            elif pin is not None and depth < pin_depth:
                pin = None


def finish_liberty_cell(cell, pins):
    cell.inputs = [name for name, pin in pins.items() if pin["direction"] == "INPUT"]
    cell.outputs = [name for name, pin in pins.items() if pin["direction"] == "OUTPUT"]
    for name, pin in pins.items():
        entry = cell.pins.setdefault(name, {"direction": "", "use": "SIGNAL"})
        if not entry["direction"]:
            entry["direction"] = pin["direction"]
    # A buffer or an inverter passes one signal on: its cell's function follows the signal's.
    if len(cell.inputs) == 1 and len(cell.outputs) == 1 and not cell.sequential and not cell.clock_gate:
        function = (pins[cell.outputs[0]]["function"] or "").replace(" ", "")
        name = cell.inputs[0]
        cell.transparent = function in (name, f"!{name}", f"!({name})", f"({name})", f"{name}'")


def base_name(name):
    return re.sub(r"\[[^\]]*\]$", "", name)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def net_names(expression):
    names = []
    for token in re.split(r"[{},]", expression):
        token = token.strip()
        if not token or re.match(r"^\d*'[bBhHdDoO]", token) or token.isdigit():
            continue
        names.append(plain(token))
    return names


class Netlist:
    def __init__(self):
        self.names = []
        self.masters = []
        self.connections = []
        self.ports = {}


def read_netlist(path, level):
    with open(path, errors="replace") as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        fail(f"{path}: no module")
    chosen = [body for name, body in modules if plain(name) == level]
    if not chosen:
        if len(modules) > 1:
            fail(f"{path}: {len(modules)} modules and none named {level}")
        chosen = [modules[0][1]]
    netlist = Netlist()
    statements = chosen[0].split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout)\b\s*(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?(.*)$",
                               statement, flags=re.S)
        if declaration:
            direction, first, last, rest = declaration.groups()
            for name in rest.split(","):
                name = plain(name)
                if not name:
                    continue
                if first is None:
                    netlist.ports[name] = direction.upper()
                else:
                    low, high = sorted((int(first), int(last)))
                    for index in range(low, high + 1):
                        netlist.ports[f"{name}[{index}]"] = direction.upper()
            continue
        if re.match(r"^(wire|reg|assign|supply0|supply1|tri)\b", statement):
            if statement.startswith("assign"):
                fail(f"{path}: assign statements are not read ({statement[:60]})")
            continue
        instance = re.match(r"^(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|[\w$\[\]\.]+)\s*\((.*)\)$",
                            statement, flags=re.S)
        if not instance:
            continue
        master, name, body = instance.groups()
        pins = [(pin, net_names(expression)) for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)]
        netlist.names.append(plain(name))
        netlist.masters.append(plain(master))
        netlist.connections.append(pins)
    return netlist


def read_def(path):
    components = []
    inside = False
    with open(path, errors="replace") as source:
        for line in source:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", line)
            if match:
                status = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)", match.group(3))
                components.append((match.group(1).replace("\\", ""), match.group(2),
                                   status.group(1) if status else "UNPLACED"))
            elif components and "+" in line:
                status = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)", line)
                if status:
                    name, master, _ = components[-1]
                    components[-1] = (name, master, status.group(1))
    if not inside:
        fail(f"{path}: no COMPONENTS section")
    return components


def read_power(path):
    power = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            fail(f"{path}: not a table of instance power")
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                continue
            power[fields[0]] = [1000.0 * float(value) for value in fields[2:6]]
    return power


def load_kit(masters, platform, corner, extra_lefs, extra_libs):
    cells = {}
    tags = set()
    for master in masters:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if match:
            tags.add(match.group(1))
    lefs = []
    libs = []
    for tag in sorted(tags):
        found = glob.glob(os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_*.lef"))
        if not found:
            fail(f"no cell LEF for the {tag} cells under {platform}/lef")
        lefs += sorted(found)
        vt = VT_TAGS.get(tag, tag)
        found = glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*"))
        if not found:
            fail(f"no {corner} Liberty for the {vt} cells under {platform}/lib/NLDM")
        libs += sorted(path for path in found if "FAKE" not in path)
    for path in lefs + list(extra_lefs):
        read_lef(path, cells)
    for master in masters:
        if master not in cells:
            path = os.path.join(platform, "lef", f"{master}.lef")
            if os.path.exists(path):
                read_lef(path, cells)
                lib = os.path.join(platform, "lib", "NLDM", f"{master}.lib")
                if os.path.exists(lib):
                    libs.append(lib)
    wanted = set(masters)
    for path in libs + list(extra_libs):
        read_liberty(path, cells, wanted)
    missing = sorted(master for master in masters if master not in cells or cells[master].width is None)
    if missing:
        fail(f"no LEF size for {', '.join(missing[:8])} (name its LEF with --lef)")
    return cells, lefs + list(extra_lefs), libs + list(extra_libs)


def classify(name, master, cell):
    lef_class = cell.lef_class.upper()
    leaf = name.rsplit("/", 1)[-1]
    if lef_class.startswith(("BLOCK", "PAD", "RING")):
        return "macros", master
    if master.startswith("DECAP"):
        return "decaps", "decaps"
    if "SPACER" in lef_class or master.startswith("FILL"):
        return "fillers", "fillers"
    if "ENDCAP" in lef_class or leaf.startswith("PHY_EDGE_ROW"):
        return "end caps", "end caps"
    if "WELLTAP" in lef_class:
        return "taps", "taps"
    # before registers, clock gates and tie cells: a spare flop, clock gate or tie cell is a spare
    if leaf.startswith(SPARE_PREFIX):
        return SPARE, SPARE
    if cell.sequential:
        return "registers", "registers"
    if cell.clock_gate:
        return "clock gates", "clock gates"
    if "." not in leaf:
        for prefix, kind, part in ADDED:
            if re.match(re.escape(prefix) + r"(?=[\d_]|$)", leaf):
                return kind, part
    if "TIE" in lef_class:
        return "tie cells", "tie cells"
    generated = re.match(r"^([A-Za-z][A-Za-z_]*?)_?\d+$", leaf)
    if generated and "." not in leaf:
        if cell.transparent:
            return "repair buffers", f"other (``{generated.group(1)}*``)"
        return "logic", f"other (``{generated.group(1)}*``)"
    return "logic", "buffers and inverters" if cell.transparent else "gates"


def function_of_name(name, table):
    for prefix, label in table:
        if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "["):
            return label
    if "." in name:
        return name.split(".", 1)[0]
    return None


class Graph:
    """Nets between the instances of a netlist, for tracing what each cell serves."""

    def __init__(self, netlist, cells):
        self.count = len(netlist.names)
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = [[] for _ in range(self.count)]
        self.inputs = [[] for _ in range(self.count)]
        for port, direction in netlist.ports.items():
            if direction == "INPUT":
                self.driver[port] = (-1, port)
            else:
                self.loads[port].append((-1, port))
        for index, (master, pins) in enumerate(zip(netlist.masters, netlist.connections)):
            cell = cells[master]
            for pin, nets in pins:
                entry = cell.pins.get(pin) or cell.pins.get(base_name(pin))
                if entry is None or entry["use"] in ("POWER", "GROUND"):
                    continue
                for net in nets:
                    if entry["direction"] == "OUTPUT":
                        self.driver[net] = (index, pin)
                        self.outputs[index].append(net)
                    elif entry["direction"] == "INPUT":
                        self.loads[net].append((index, pin))
                        self.inputs[index].append(net)
        self.transparent = [cells[master].transparent for master in netlist.masters]
        self.sink_memo = {}

    def sinks(self, net, seen=None):
        """The loads of a net, through buffers and inverters, as (instance or -1 for a port, pin)."""
        if net in self.sink_memo:
            return self.sink_memo[net]
        seen = seen if seen is not None else set()
        seen.add(net)
        found = []
        for index, pin in self.loads.get(net, []):
            if index >= 0 and self.transparent[index]:
                for out in self.outputs[index]:
                    if out not in seen:
                        found += self.sinks(out, seen)
            else:
                found.append((index, pin))
        self.sink_memo[net] = found
        return found

    def root(self, net):
        """The driver of a net, back through buffers and inverters: instance, pin and the net it drives."""
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            index, pin = self.driver[net]
            if index < 0 or not self.transparent[index] or not self.inputs[index]:
                return index, pin, net
            net = self.inputs[index][0]
        return None, None, net


def majority(labels):
    counts = Counter(label for label in labels if label is not None)
    if not counts:
        return None
    return max(counts.items(), key=lambda item: (item[1], item[0]))[0]


def attribute(netlist, kinds, graph, table):
    """Each instance's function: by its module path, else traced through its nets."""
    count = graph.count
    label = [None] * count
    by_name = [False] * count
    for index, name in enumerate(netlist.names):
        kind = kinds[index]
        if kind in PHYSICAL:
            label[index] = PHYSICAL_FUNCTION
        elif kind == SPARE:
            label[index] = SPARE
        elif kind in ("clock tree", "clock gates"):
            label[index] = CLOCK_NETWORK
        else:
            label[index] = function_of_name(name, table)
            if label[index] is None and kind == "macros":
                label[index] = netlist.masters[index]
        by_name[index] = label[index] is not None

    # A macro's nets serve what the other end does: its own function is its
    # name's alone. A clock gate's enable logic serves the registers it clocks.
    # Spares' nets are tied or open: nothing is traced to or from them.
    owner = [None if kind in ("macros", SPARE) else item for kind, item in zip(kinds, label)]
    for index in range(count):
        if kinds[index] == "clock gates":
            gated = []
            for net in graph.outputs[index]:
                gated += [label[sink] for sink, _ in graph.sinks(net) if sink >= 0 and label[sink] != CLOCK_NETWORK]
            owner[index] = majority(gated)

    def is_scan(sink, pin):
        if sink < 0:
            return pin.startswith("scan_")
        return pin in SCAN_PINS or base_name(pin).startswith("scan_")

    for index in range(count):
        if label[index] is None and graph.transparent[index] and graph.outputs[index]:
            sinks = [sink for net in graph.outputs[index] for sink in graph.sinks(net)]
            if sinks and all(is_scan(sink, pin) for sink, pin in sinks):
                label[index] = SCAN
                owner[index] = SCAN

    def sink_labels(index):
        found = []
        macros = []
        for net in graph.outputs[index]:
            for sink, _ in graph.sinks(net):
                if sink >= 0:
                    found.append(owner[sink])
                    if kinds[sink] == "macros":
                        macros.append(label[sink])
        # nets that reach macros alone serve the macros' function
        return found if any(item is not None for item in found) else macros

    def driver_labels(index):
        found = []
        for net in graph.inputs[index]:
            root, _, _ = graph.root(net)
            if root is not None and root >= 0:
                found.append(owner[root])
        return found

    for use_drivers in (False, True):
        for _ in range(50):
            changed = 0
            for index in range(count):
                if label[index] is not None:
                    continue
                if graph.transparent[index] and graph.inputs[index]:
                    root, _, _ = graph.root(graph.inputs[index][0])
                    if root is not None and root >= 0 and kinds[root] != "macros":
                        found = owner[root]
                    else:
                        found = majority(sink_labels(index))
                else:
                    found = majority(sink_labels(index))
                    if found is None and use_drivers:
                        found = majority(driver_labels(index))
                if found is not None:
                    label[index] = found
                    owner[index] = found
                    changed += 1
            if not changed:
                break
    return [item or UNATTRIBUTED for item in label], by_name


def new_row():
    return {"cells": 0, "area": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0,
            "buffers": 0.0, "traced": 0.0}


def add(row, area, power):
    row["cells"] += 1
    row["area"] += area
    if power:
        for key, value in zip(("internal", "switching", "leakage", "total"), power):
            row[key] += value


def summarise(netlist, components, cells, table, power):
    """Rows by kind and part and by function for one netlist (with its DEF's instance list, if any)."""
    kinds = []
    parts = []
    for name, master in zip(netlist.names, netlist.masters):
        kind, part = classify(name, master, cells[master])
        kinds.append(kind)
        parts.append(part)
    graph = Graph(netlist, cells)

    # buffers that carry a clock belong to the clock tree, whatever step added them
    for index in range(graph.count):
        if not graph.transparent[index] or kinds[index] not in ("logic", "broadcast trees", "repair buffers", "hold buffers"):
            continue
        for net in graph.outputs[index]:
            if any(sink >= 0 and base_name(pin) in cells[netlist.masters[sink]].clock_pins
                   for sink, pin in graph.sinks(net)):
                kinds[index] = "clock tree"
                parts[index] = "other buffers on clock nets"
                break
    labels, by_name = attribute(netlist, kinds, graph, table)
    index_of = {name: index for index, name in enumerate(netlist.names)}

    # what each repair and hold buffer stands between: the driver of its signal and the loads
    def end(index):
        if index is None:
            return "nothing"
        if index < 0:
            return "ports"
        if kinds[index] == "macros":
            return f"{netlist.masters[index]} pins"
        if kinds[index] in ("registers", "clock gates"):
            return kinds[index]
        return "logic"

    links = defaultdict(lambda: [0, set()])
    for index in range(graph.count):
        if kinds[index] not in ("broadcast trees", "repair buffers", "hold buffers") or not graph.inputs[index]:
            continue
        root, _, signal = graph.root(graph.inputs[index][0])
        ends = sorted({end(sink) for net in graph.outputs[index] for sink, _ in graph.sinks(net)})
        key = (labels[index], kinds[index], end(root), " and ".join(ends) or "nothing")
        links[key][0] += 1
        links[key][1].add(signal)

    if components is None:
        components = [(name, master, "PLACED") for name, master in zip(netlist.names, netlist.masters)]
    by_kind = defaultdict(lambda: defaultdict(new_row))
    by_function = defaultdict(new_row)
    mix = defaultdict(Counter)
    macro_functions = Counter()
    unplaced = 0
    not_in_netlist = 0
    seen = set()
    prefixes = Counter()
    for name, master, status in components:
        cell = cells[master]
        index = index_of.get(name)
        if index is None:
            not_in_netlist += 1
            kind, part = classify(name, master, cell)
            function = PHYSICAL_FUNCTION if kind in PHYSICAL else SPARE if kind == SPARE else UNATTRIBUTED
            named = False
        else:
            seen.add(name)
            kind, part, function, named = kinds[index], parts[index], labels[index], by_name[index]
        if status == "UNPLACED":
            unplaced += 1
        if part.startswith("other ("):
            prefixes[part] += 1
        figures = power.pop(name, None) if power is not None else None
        area = cell.area
        add(by_kind[kind][part], area, figures)
        row = by_function[function]
        add(row, area, figures)
        mix[function][kind] += 1
        if kind == "macros":
            macro_functions[function] += 1
        if figures:
            if kind in ("broadcast trees", "repair buffers", "hold buffers"):
                row["buffers"] += figures[3]
            if not named:
                row["traced"] += figures[3]
    missing = len(netlist.names) - len(seen)
    leftover = sum(values[3] for values in power.values()) if power else 0.0
    return {
        "kinds": {kind: dict(parts) for kind, parts in by_kind.items()},
        "functions": dict(by_function),
        "function_kinds": {function: dict(counts) for function, counts in mix.items()},
        "macro_functions": dict(macro_functions),
        "buffer_links": sorted(([*key, count, len(roots)] for key, (count, roots) in links.items()),
                               key=lambda row: (-row[4], row[:4])),
        "unplaced": unplaced,
        "not_in_netlist": not_in_netlist,
        "not_in_layout": missing,
        "unknown_prefixes": dict(prefixes),
        "power_not_matched": len(power) if power else 0,
        "power_not_matched_mw": leftover,
    }


def total(rows, skip=()):
    result = new_row()
    for kind, parts in rows.items():
        if kind in skip:
            continue
        for row in parts.values():
            for key in result:
                result[key] += row[key]
    return result


def integer(value):
    return f"{int(round(value)):,}"


def decimal(value, digits=1):
    return f"{value:,.{digits}f}"


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def kind_table(result, has_power):
    synth = result.get("synth", {}).get("kinds", {})
    final = result["final"]["kinds"]
    header = ["kind", "synthesised", "final", "area um2"]
    if has_power:
        header += ["power mW", "share of instances"]
    final_power = total(final)["total"] or 1.0
    rows = []

    def figures(kind, part=None):
        def pick(source):
            if kind not in source:
                return new_row()
            if part is None:
                return total({kind: source[kind]})
            return source[kind].get(part, new_row())
        early = pick(synth)
        late = pick(final)
        row = [integer(early["cells"]) if early["cells"] else "", integer(late["cells"]), decimal(late["area"])]
        if has_power:
            row += [decimal(late["total"], 2), f"{100 * late['total'] / final_power:.1f}%"]
        return row

    for kind in KINDS:
        if kind not in final and kind not in synth:
            continue
        rows.append([kind] + figures(kind))
        parts = sorted(set(final.get(kind, {})) | set(synth.get(kind, {})))
        if len(parts) > 1 or (parts and parts[0] != kind):
            for part in parts:
                rows.append([f"{kind}: {part}"] + figures(kind, part))
    placed = total(final, UNCOUNTED)
    early_placed = total(synth, UNCOUNTED)
    every = total(final)
    row = ["placed cells (no macro, tap, end cap, fill or decap)", integer(early_placed["cells"]),
           integer(placed["cells"]), decimal(placed["area"])]
    if has_power:
        row += [decimal(placed["total"], 2), f"{100 * placed['total'] / final_power:.1f}%"]
    rows.append(row)
    row = ["all instances", integer(total(synth)["cells"]), integer(every["cells"]), decimal(every["area"])]
    if has_power:
        row += [decimal(every["total"], 2), "100.0%"]
    rows.append(row)
    return table(header, rows)


def power_kind_table(result):
    final = result["final"]["kinds"]
    rows = []
    for kind in KINDS:
        if kind not in final:
            continue
        row = total({kind: final[kind]})
        rows.append([kind, decimal(row["internal"], 2), decimal(row["switching"], 2), decimal(row["leakage"], 3),
                     decimal(row["total"], 2)])
    every = total(final)
    rows.append(["sum of the instances", decimal(every["internal"], 2), decimal(every["switching"], 2),
                 decimal(every["leakage"], 3), decimal(every["total"], 2)])
    return table(["kind", "internal mW", "switching mW", "leakage mW", "total mW"], rows)


def function_table(result, has_power):
    final = result["final"]["functions"]
    synth = result.get("synth", {}).get("functions", {})
    header = ["function", "synthesised", "final", "area um2"]
    if has_power:
        header += ["power mW", "of it in repair and hold buffers", "traced through nets"]
    order = sorted(final, key=lambda name: (name in (PHYSICAL_FUNCTION, UNATTRIBUTED), -final[name]["total"],
                                           -final[name]["cells"], name))
    rows = []
    for name in order:
        row = final[name]
        early = synth.get(name, new_row())["cells"]
        line = [name, integer(early) if early else "", integer(row["cells"]), decimal(row["area"])]
        if has_power:
            share = 100 * row["traced"] / row["total"] if row["total"] else 0.0
            line += [decimal(row["total"], 2), decimal(row["buffers"], 2), f"{share:.0f}%"]
        rows.append(line)
    families = defaultdict(new_row)
    for name, row in final.items():
        if ":" in name:
            family = families[name.split(":", 1)[0]]
            for key in family:
                family[key] += row[key]
    for name, row in sorted(families.items()):
        early = sum(value["cells"] for key, value in synth.items() if key.startswith(name + ":"))
        line = [f"{name}, all", integer(early) if early else "", integer(row["cells"]), decimal(row["area"])]
        if has_power:
            share = 100 * row["traced"] / row["total"] if row["total"] else 0.0
            line += [decimal(row["total"], 2), decimal(row["buffers"], 2), f"{share:.0f}%"]
        rows.append(line)
    return table(header, rows)


def mix_table(result):
    final = result["final"]
    # the spares' column only where there are spares
    spares = any(counts.get(SPARE) for counts in final["function_kinds"].values())
    shown = [kind for kind in KINDS if kind not in UNCOUNTED and (kind != SPARE or spares)]
    header = ["function"] + shown + ["placed"]
    order = sorted(final["functions"], key=lambda name: -final["functions"][name]["cells"])
    rows = []
    for name in order:
        counts = final["function_kinds"].get(name, {})
        placed = sum(counts.get(kind, 0) for kind in shown)
        if not placed:
            continue
        rows.append([name] + [integer(counts.get(kind, 0)) for kind in shown] + [integer(placed)])
    sums = [sum(final["function_kinds"].get(name, {}).get(kind, 0) for name in order) for kind in shown]
    rows.append(["all"] + [integer(value) for value in sums] + [integer(sum(sums))])
    return table(header, rows)


def link_table(result):
    links = result["final"]["buffer_links"]
    every = sum(row[4] for row in links)
    shown = [row for row in links if row[4] >= 0.01 * every]
    rows = [[function, kind, source, sinks, integer(count), integer(signals)]
            for function, kind, source, sinks, count, signals in shown]
    rest = [row for row in links if row[4] < 0.01 * every]
    if rest:
        rows.append([f"{len(rest)} other groups, each under 1%", "", "", "", integer(sum(row[4] for row in rest)),
                     integer(sum(row[5] for row in rest))])
    rows.append(["all", "", "", "", integer(every), ""])
    return table(["function", "kind", "signal from", "to", "buffers", "signals"], rows)


def whole_table(result, blocks):
    level = result["level"]
    own = result["final"]["kinds"]
    header = ["kind", level]
    copies = []
    for name, block in blocks.items():
        count = result["macro_instances"].get(name, 0)
        header += [f"one {name}", f"{count} x {name}"]
        copies.append((block["final"]["kinds"], count))
    header.append("whole block")
    rows = []

    def cells_of(kinds, kind):
        return total({kind: kinds[kind]})["cells"] if kind in kinds else 0

    for kind in KINDS:
        values = [cells_of(own, kind)]
        whole = values[0]
        for kinds, count in copies:
            values += [cells_of(kinds, kind), count * cells_of(kinds, kind)]
            whole += count * cells_of(kinds, kind)
        if not any(values):
            continue
        rows.append([kind] + [integer(value) for value in values] + [integer(whole)])
    placed = [total(own, UNCOUNTED)["cells"]]
    whole = placed[0]
    for kinds, count in copies:
        one = total(kinds, UNCOUNTED)["cells"]
        placed += [one, count * one]
        whole += count * one
    rows.append(["placed cells"] + [integer(value) for value in placed] + [integer(whole)])
    estimate = [ESTIMATE_CELLS.get(level, 0)]
    for name, block in blocks.items():
        count = result["macro_instances"].get(name, 0)
        estimate += [ESTIMATE_CELLS.get(name, 0), count * ESTIMATE_CELLS.get(name, 0)]
    if all(estimate[::2] if len(estimate) > 1 else estimate):
        rows.append(["requirements' estimate"] + [integer(value) for value in estimate] + [integer(ESTIMATE_TOTAL)])
        rows.append(["placed over the estimate"] + [f"{value / max(1, guess):.2f}x" for value, guess in
                                                    zip(placed, estimate)] + [f"{whole / ESTIMATE_TOTAL:.2f}x"])
    return table(header, rows), whole


def whole_power_table(result, blocks):
    own = result["final"]["kinds"]
    header = ["kind", result["level"]]
    copies = []
    for name, block in blocks.items():
        count = result["macro_instances"].get(name, 0)
        header += [f"one {name}", f"{count} x {name}"]
        copies.append((block, count))
    header.append("whole block")
    rows = []

    def power_of(kinds, kind):
        return total({kind: kinds[kind]})["total"] if kind in kinds else 0.0

    for kind in KINDS:
        values = [power_of(own, kind)]
        for block, count in copies:
            one = power_of(block["final"]["kinds"], kind)
            values += [one, count * one]
        if not any(values):
            continue
        rows.append([kind] + [decimal(value, 2) for value in values] + [decimal(values[0] + sum(values[2::2]), 2)])
    sums = [total(own)["total"]]
    added = [0.0]
    for block, count in copies:
        summed = total(block["final"]["kinds"])["total"]
        extra = (block["report_power_mw"] - summed) if block.get("report_power_mw") is not None else 0.0
        sums += [summed + extra, count * (summed + extra)]
        added += [extra, count * extra]
    if any(abs(value) > 0.005 for value in added):
        rows.append(["added by the sign-off per macro"] + [decimal(value, 2) for value in added]
                    + [decimal(added[0] + sum(added[2::2]), 2)])
    rows.append(["all"] + [decimal(value, 2) for value in sums] + [decimal(sums[0] + sum(sums[2::2]), 2)])
    return table(header, rows)


def function_power(result):
    """Power of each function, with what the sign-off adds per macro spread over the macros' functions."""
    rows = {name: row["total"] for name, row in result["final"]["functions"].items() if row["total"]}
    reported = result.get("report_power_mw")
    summed = total(result["final"]["kinds"])["total"]
    macros = result["final"].get("macro_functions", {})
    count = sum(macros.values())
    if reported is not None and reported - summed > 0.005 and count:
        for name, number in macros.items():
            key = f"{name}, added by the sign-off per macro"
            rows[key] = rows.get(key, 0.0) + (reported - summed) * number / count
    return rows


def whole_function_table(result, blocks):
    level = result["level"]
    header = ["function", level]
    own = result["final"]["functions"]
    columns = [{name: row["total"] for name, row in own.items() if row["total"]}]
    for name, block in blocks.items():
        count = result["macro_instances"].get(name, 0)
        header.append(f"{count} x {name}")
        columns.append({key: count * value for key, value in function_power(block).items()})
    header += ["whole block", "share"]
    names = set()
    for column in columns:
        names |= set(column)
    whole = {name: sum(column.get(name, 0.0) for column in columns) for name in names}
    every = sum(whole.values()) or 1.0
    rows = []
    for name in sorted(names, key=lambda item: (-whole[item], item)):
        rows.append([name] + [decimal(column.get(name, 0.0), 2) for column in columns]
                    + [decimal(whole[name], 2), f"{100 * whole[name] / every:.1f}%"])
    families = defaultdict(lambda: [0.0] * len(columns))
    for name in names:
        family = name.split(":", 1)[0].split(",", 1)[0]
        if family != name:
            for position, column in enumerate(columns):
                families[family][position] += column.get(name, 0.0)
    for family, values in sorted(families.items()):
        if family in names:
            values = [value + column.get(family, 0.0) for value, column in zip(values, columns)]
        rows.append([f"{family}, all"] + [decimal(value, 2) for value in values]
                    + [decimal(sum(values), 2), f"{100 * sum(values) / every:.1f}%"])
    rows.append(["all"] + [decimal(sum(column.values()), 2) for column in columns]
                + [decimal(every, 2), "100.0%"])
    return table(header, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="the level's module name")
    parser.add_argument("--synth", help="the synthesised netlist")
    parser.add_argument("--netlist", required=True, help="the final netlist")
    parser.add_argument("--def", dest="def_file", help="the final DEF (its components are the ones counted)")
    parser.add_argument("--power", help="the sign-off's power table of each instance (power/instances.tsv)")
    parser.add_argument("--report", help="the sign-off's report.json, for its totals")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block or macro")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of a hardened block or macro")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--corner", default="TT", help="Liberty corner read for functions and areas")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=JSON",
                        help="the breakdown of a hardened block, written with --json, for the whole block")
    parser.add_argument("--run", default="", help="run name to print with the tables")
    parser.add_argument("--json", help="write the breakdown here")
    parser.add_argument("--rst", help="write the tables here as reStructuredText")
    args = parser.parse_args()

    for path in [args.synth, args.netlist, args.def_file, args.power, args.report] + args.lef + args.lib:
        if path and not os.path.exists(path):
            fail(f"missing {path}")
    if not os.path.isdir(args.platform):
        fail(f"no kit at {args.platform} (set PLATFORM_DIR or FLOW_HOME)")
    blocks = {}
    for item in args.block:
        name, _, path = item.partition("=")
        if not os.path.exists(path):
            fail(f"missing {path}")
        with open(path) as source:
            blocks[name] = json.load(source)

    table_of_functions = FUNCTIONS.get(args.level, [])
    final = read_netlist(args.netlist, args.level)
    synth = read_netlist(args.synth, args.level) if args.synth else None
    components = read_def(args.def_file) if args.def_file else None
    masters = set(final.masters)
    if synth:
        masters |= set(synth.masters)
    if components:
        masters |= {master for _, master, _ in components}
    cells, lefs, libs = load_kit(masters, args.platform, args.corner, args.lef, args.lib)

    power = read_power(args.power) if args.power else None
    power_sum = sum(values[3] for values in power.values()) if power else None
    report = None
    if args.report:
        with open(args.report) as source:
            report = json.load(source)

    result = {"generator": GENERATOR, "level": args.level, "run": args.run,
              "inputs": {key: value for key, value in (("synth", args.synth), ("netlist", args.netlist),
                                                       ("def", args.def_file), ("power", args.power),
                                                       ("report", args.report)) if value},
              "lef": lefs, "liberty": libs}
    result["final"] = summarise(final, components, cells, table_of_functions,
                                dict(power) if power else None)
    if synth:
        result["synth"] = summarise(synth, None, cells, table_of_functions, None)
    instances = components or [(name, master, "") for name, master in zip(final.names, final.masters)]
    result["macro_instances"] = dict(Counter(master for _, master, _ in instances
                                             if cells[master].lef_class.upper().startswith("BLOCK")))
    figures = (report or {}).get("figures", {})
    if report:
        result["report_power_mw"] = figures.get("power_mw")
        result["report_placed_cells"] = figures.get("placed_cells")
        result["report_cell_area_um2"] = figures.get("cell_area_um2")
        result["report_synth_cells"] = figures.get("synth_cells")
        # the report names the DEF it judged with its hash: it must be this one
        judged = [value for key, value in report.get("inputs", {}).items() if key.endswith(".def")]
        if args.def_file and judged:
            with open(args.def_file, "rb") as source:
                digest = hashlib.sha256(source.read()).hexdigest()
            if digest not in judged:
                fail(f"{args.report} judged another layout than {args.def_file}")
    result["power_sum_mw"] = power_sum

    out = []
    title = f"{args.level}" + (f" ({args.run})" if args.run else "")
    out.append(f".. generated by {GENERATOR}: {title}")
    out.append("")
    out.append(f"Cells by kind, {title}")
    out.append("")
    out.append(kind_table(result, power is not None))
    if power is not None:
        out.append("")
        out.append(f"Power by kind, {title}")
        out.append("")
        out.append(power_kind_table(result))
    out.append("")
    out.append(f"Cells and power by function, {title}")
    out.append("")
    out.append(function_table(result, power is not None))
    out.append("")
    out.append(f"Placed cells by function and kind, {title}")
    out.append("")
    out.append(mix_table(result))
    if result["final"]["buffer_links"]:
        out.append("")
        out.append(f"Repair and hold buffers by the ends of the signals they carry, {title}")
        out.append("")
        out.append(link_table(result))
    if blocks:
        whole, count = whole_table(result, blocks)
        result["whole_placed_cells"] = count
        out.append("")
        out.append(f"Whole block, {title} with its hardened blocks")
        out.append("")
        out.append(whole)
        if power is not None:
            out.append("")
            out.append(f"Whole block's power, {title}")
            out.append("")
            out.append(whole_power_table(result, blocks))
            out.append("")
            out.append(f"Whole block's power by function, {title}")
            out.append("")
            out.append(whole_function_table(result, blocks))

    # checks against the inputs and the sign-off's own figures
    notes = []
    final_rows = result["final"]
    placed = total(final_rows["kinds"], UNCOUNTED)
    if final_rows["unplaced"]:
        notes.append(f"{final_rows['unplaced']} components are not placed")
    if final_rows["not_in_netlist"] or final_rows["not_in_layout"]:
        notes.append(f"{final_rows['not_in_netlist']} components are not in the netlist and "
                     f"{final_rows['not_in_layout']} instances are not in the DEF")
    if final_rows["unknown_prefixes"]:
        notes.append("names of no known step: " + ", ".join(f"{part} {count}" for part, count in
                                                            sorted(final_rows["unknown_prefixes"].items())))
    if power is not None and final_rows["power_not_matched"]:
        notes.append(f"{final_rows['power_not_matched']} instances of the power table "
                     f"({final_rows['power_not_matched_mw']:.3f} mW) are not in the layout")
    used = sorted(masters)
    priced = [master for master in used if cells[master].liberty_area]
    differ = [master for master in priced
              if abs(cells[master].area - cells[master].liberty_area) > 0.01 * cells[master].area]
    notes.append(f"areas from LEF sizes; Liberty gives an area for {len(priced)} of {len(used)} masters"
                 + (f", {len(differ)} of them other than the LEF's: {', '.join(differ[:6])}" if differ
                    else ", the same within 1%"))
    failed = False
    if figures.get("placed_cells") is not None:
        same = int(figures["placed_cells"]) == placed["cells"]
        notes.append(f"placed cells {placed['cells']:,}, the sign-off's {int(figures['placed_cells']):,}"
                     + ("" if same else ": they differ"))
        failed |= not same
    if figures.get("cell_area_um2") is not None:
        notes.append(f"placed cells' area {placed['area']:,.2f} um2, the sign-off's {figures['cell_area_um2']:,.2f}")
    if figures.get("synth_cells") is not None and synth:
        early = total(result["synth"]["kinds"], ("macros",))["cells"]
        same = int(figures["synth_cells"]) == early
        notes.append(f"synthesised cells {early:,}, the sign-off's {int(figures['synth_cells']):,}"
                     + ("" if same else ": they differ"))
        failed |= not same
    if power is None:
        notes.append("no power table: power left out")
    else:
        notes.append(f"power of the instances {power_sum:,.3f} mW")
        if report and figures.get("power_mw") is not None:
            extra = figures["power_mw"] - power_sum
            notes.append(f"the sign-off's total {figures['power_mw']:,.3f} mW: {extra:,.3f} mW more, which it adds "
                         f"for macros and hardened blocks")
            if blocks:
                expected = sum(result["macro_instances"].get(name, 0) * (block.get("report_power_mw") or 0.0)
                               for name, block in blocks.items())
                same = abs(expected - extra) < 0.01 * max(1.0, extra)
                notes.append(f"the hardened blocks' own runs give {expected:,.3f} mW"
                             + ("" if same else ": they differ"))
                failed |= not same
        clock = final_rows["functions"].get(CLOCK_NETWORK, new_row())["total"]
        if figures.get("clock_power_mw") is not None:
            notes.append(f"clock network {clock:,.3f} mW, the sign-off's clock group {figures['clock_power_mw']:,.3f} mW")
    out.append("")
    out.append("Checks::")
    out.append("")
    out += [f"   {note}" for note in notes]
    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.rst:
        with open(args.rst, "w") as sink:
            sink.write(text)
    if args.json:
        with open(args.json, "w") as sink:
            json.dump(result, sink, indent=1)
            sink.write("\n")
    if failed:
        print("cell breakdown: FAIL the figures differ from the sign-off's")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
