#!/usr/bin/env python3
"""Wires and tracks at each trunk cut of the top level, from its placed DEF.

A cut closes off one part of the L (the area beyond it). Every net with a pin
inside that part and a pin outside it crosses the cut at least once. The
tracks of a cut are those of the layers that run across it, outside the banks
(the bank's LEF names the layers it blocks), less the reserved tracks and the
tracks under supply straps.
"""

import argparse
import collections
import re
import sys

RESERVED = {"M7": (0.016, 0.064, 5, 2)}
CROSSING_LAYERS = {"h": ("M3", "M5", "M7"), "v": ("M2", "M4", "M6")}


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    return text


def read_lef(path):
    """Macro size, pin centres and blocked layers, per macro."""
    macros = {}
    macro = pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": (0, 0), "pins": {}, "blocked": set()})
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    macro["blocked"].add(layer)
            elif words[0] == "RECT" and pin and not in_obs:
                x0, y0, x1, y1 = map(float, words[1:5])
                macro["pins"].setdefault(pin, ((x0 + x1) / 2, (y0 + y1) / 2, layer))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                macro = None
                in_obs = False
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
    return macros


def read_def(path):
    text = tokens_of(path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                                   re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    tracks = collections.defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        tracks[(layer, axis)].append((int(start) / units, int(count), int(step) / units))
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+\w+(?:\s+\w+)?)*?\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            section):
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for block in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET", block)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if found and place:
            pins[found.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for block in section.split(";\n"):
        found = re.match(r"\s*-\s+(\S+)", block)
        if not found:
            continue
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", block):
            continue
        head = block.split("+ ROUTED")[0]
        nets[found.group(1)] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    straps = []
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if section:
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                section.group(1)):
            x0, y0 = int(x0) / units, int(y0) / units
            x1 = x0 if x1 == "*" else int(x1) / units
            y1 = y0 if y1 == "*" else int(y1) / units
            half = int(width) / units / 2
            if x0 == x1:
                straps.append((layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
            else:
                straps.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
    return units, die, tracks, components, pins, nets, straps


class Floor:
    """The L's parts, found from the outline and the banks' places.

    The banks fall into the south row (below the spine, r0) and the rows above it (r1 and r2, the west arm).
    T1 may be narrower above the spine than in the south row, so its two parts come from their own banks:
    T1 north from the c0 and c1 banks above the spine, T1 under the hub from the south row's c0 and c1 banks.
    T2 lies between the south row's c2 and c3 banks; the south row's own channel (between its c1 and c2 banks)
    divides the south row between the cuts under the hub and T2, and the west arm's channel lies between the
    north c1 banks and the notch. With a uniform T1 the two channels stand at the same x.
    """

    def __init__(self, die, components, macros):
        xs = sorted({x for x, _ in die})
        ys = sorted({y for _, y in die})
        self.width, self.height = xs[-1], ys[-1]
        corner = [(x, y) for x, y in die if 0 < x < self.width and 0 < y < self.height]
        if len(corner) != 1:
            raise SystemExit("the outline is no L with one inner corner")
        self.notch_x, self.notch_y = corner[0]
        self.banks = {}
        for name, (master, x, y, orient) in components.items():
            if master in macros:
                width, height = macros[master]["size"]
                self.banks[name] = (x, y, x + width, y + height, orient, master)
        margin = 0.001
        south = [box for box in self.banks.values() if box[3] <= self.notch_y + margin]
        north = [box for box in self.banks.values() if box[1] >= self.notch_y - margin]
        if len(south) + len(north) != len(self.banks):
            raise SystemExit("a bank straddles the notch's south edge, so it is in neither the south row nor above it")
        south_columns = sorted({box[0] for box in south})
        north_columns = sorted({box[0] for box in north})
        if len(south_columns) != 4 or len(north_columns) != 2:
            raise SystemExit(f"the south row has {len(south_columns)} bank columns and the rows above the spine "
                             f"{len(north_columns)}; this reads four and two")
        if max(box[2] for box in north) > self.notch_x + margin:
            raise SystemExit("a bank above the spine reaches into the notch")

        def east_edge(boxes, column):
            return max(box[2] for box in boxes if box[0] == column)

        # the west arm: the south row's c0 and c1 banks and the banks above the spine
        west = [box for box in south if box[0] <= south_columns[1]] + north
        rows = sorted({box[1] for box in west})
        self.row_tops = {row: max(box[3] for box in west if box[1] == row) for row in rows}
        self.rows = rows
        self.trunk1_south = (east_edge(south, south_columns[0]), south_columns[1])
        self.trunk1_north = (east_edge(north, north_columns[0]), north_columns[1])
        # T1 where it meets the spine (the hub): both parts' span
        self.trunk1 = (min(self.trunk1_south[0], self.trunk1_north[0]), max(self.trunk1_south[1], self.trunk1_north[1]))
        self.channel = (max(box[2] for box in north), self.notch_x)
        self.south_channel = (east_edge(south, south_columns[1]), south_columns[2])
        self.trunk2 = (east_edge(south, south_columns[2]), south_columns[3])
        self.spine = (self.row_tops[rows[0]], self.notch_y)

    def describe(self):
        text = (f"trunk T1 x {self.trunk1_south[0]:.3f} to {self.trunk1_south[1]:.3f}"
                + (f" (north of the spine {self.trunk1_north[0]:.3f} to {self.trunk1_north[1]:.3f})"
                   if self.trunk1_north != self.trunk1_south else "")
                + f", T2 x {self.trunk2[0]:.3f} to {self.trunk2[1]:.3f}, "
                f"spine S1 y {self.spine[0]:.3f} to {self.spine[1]:.3f}, "
                f"channel x {self.channel[0]:.3f} to {self.channel[1]:.3f}")
        if self.south_channel != self.channel:
            text += f" (south row {self.south_channel[0]:.3f} to {self.south_channel[1]:.3f})"
        return text

    def cuts(self):
        """Name, description, test for 'beyond', the crossing line (axis, position, low, high)."""
        # the south row's channel divides it between the west arm's cut and T2's
        middle = (self.south_channel[0] + self.south_channel[1]) / 2
        spine_low, spine_high = self.spine
        top_row = self.rows[-1]
        return [
            ("T1 north", "across the west arm below the top row of banks",
             lambda x, y: y >= top_row, ("h", top_row, 0.0, self.notch_x)),
            ("T1 over the hub", "across the west arm at the notch's south edge",
             lambda x, y: y >= spine_high, ("h", spine_high, 0.0, self.notch_x)),
            ("T1 under the hub", "across the west arm's part of the south row",
             lambda x, y: y <= spine_low and x <= middle, ("h", spine_low, 0.0, middle)),
            ("T2", "across the south arm under the spine",
             lambda x, y: y <= spine_low and x >= middle, ("h", spine_low, middle, self.width)),
            ("S1 east", "across the spine at the south row's channel, to the south arm",
             lambda x, y: x >= middle and y <= spine_high, ("v", middle, spine_low, spine_high)),
            ("S1 west", "across the spine at the hub's west edge",
             lambda x, y: x <= self.trunk1[0] and spine_low <= y <= spine_high,
             ("v", self.trunk1[0], spine_low, spine_high)),
        ]


def pin_place(inst, pin, components, pins, macros):
    if inst == "PIN":
        return pins.get(pin)
    master, x, y, orient = components[inst]
    if master in macros:
        width, height = macros[master]["size"]
        px, py, _ = macros[master]["pins"][pin]
        if orient in ("FN", "MY"):
            px = width - px
        elif orient in ("FS", "MX"):
            py = height - py
        elif orient in ("S", "R180"):
            px, py = width - px, height - py
        return x + px, y + py
    return x, y


def buffer_groups(nets, components):
    """Nets joined through buffers and inverters, which repair adds and which carry one signal."""
    parent = {net: net for net in nets}

    def find(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    by_inst = collections.defaultdict(list)
    for net, net_pins in nets.items():
        for inst, pin in net_pins:
            if inst != "PIN" and re.match(r"(BUF|INV|HB)", components[inst][0]):
                by_inst[inst].append(net)
    for inst, joined in by_inst.items():
        for net in joined[1:]:
            parent[find(net)] = find(joined[0])
    groups = collections.defaultdict(list)
    for net, net_pins in nets.items():
        groups[find(net)] += net_pins
    return {net: groups[find(net)] for net in nets}


def kind_of(net_pins, components, macros):
    bank_pins = [(inst, pin) for inst, pin in net_pins if inst != "PIN" and components[inst][0] in macros]
    if not bank_pins:
        return "top"
    banks = {inst for inst, _ in bank_pins}
    outputs = [pin for inst, pin in bank_pins if re.match(r"(srch|resp|drain_rdy|scan_out)", pin)]
    if outputs:
        return "bank output"
    return "bank input, %s" % ("broadcast" if len(banks) > 1 else "one bank")


def tracks_across(axis, position, low, high, floor, tracks, straps, macros):
    """Free tracks per layer crossing a line, outside blocked banks, less reserved tracks and straps."""
    counts = {}
    for layer in CROSSING_LAYERS[axis]:
        grid_axis = "X" if axis == "h" else "Y"
        positions = []
        for start, count, step in tracks.get((layer, grid_axis), []):
            first = max(0, int((low - start) / step))
            last = min(count - 1, int((high - start) / step) + 1)
            positions += [start + index * step for index in range(first, last + 1) if low <= start + index * step <= high]
        free = 0
        over = 0
        spans = []
        covered = []
        for x0, y0, x1, y1, orient, master in floor.banks.values():
            if axis == "h" and y0 <= position <= y1:
                span = (x0, x1)
            elif axis == "v" and x0 <= position <= x1:
                span = (y0, y1)
            else:
                continue
            if layer in macros[master]["blocked"]:
                spans.append(span)
            else:
                covered.append(span)
        blocked = []
        for strap_layer, x0, y0, x1, y1 in straps:
            if strap_layer != layer:
                continue
            if axis == "h" and y0 <= position <= y1:
                blocked.append((x0 - 0.072, x1 + 0.072))
            if axis == "v" and x0 <= position <= x1:
                blocked.append((y0 - 0.072, y1 + 0.072))
        reserved = RESERVED.get(layer)
        for place in sorted(set(round(value, 4) for value in positions)):
            if any(a <= place <= b for a, b in spans) or any(a < place < b for a, b in blocked):
                continue
            if reserved and round((place - reserved[0]) / reserved[1]) % reserved[2] == reserved[3]:
                continue
            if any(a <= place <= b for a, b in covered):
                over += 1
            else:
                free += 1
        counts[layer] = free
        if over:
            counts[layer + " over banks"] = over
    return counts


# The part whose width sets each cut's open length; the rest of the open length (the channels) stays
CUT_PART = {"T1 north": "T1 north", "T1 over the hub": "T1 north", "T1 under the hub": "T1 south", "T2": "T2",
            "S1 east": "spine", "S1 west": "spine"}
PARTS = ("T1 south", "T1 north", "T2", "spine")


def part_widths(floor):
    return {"T1 south": floor.trunk1_south[1] - floor.trunk1_south[0],
            "T1 north": floor.trunk1_north[1] - floor.trunk1_north[0],
            "T2": floor.trunk2[1] - floor.trunk2[0], "spine": floor.spine[1] - floor.spine[0]}


def open_length(axis, position, low, high, floor):
    """Length of a crossing line outside the banks."""
    spans = []
    for x0, y0, x1, y1, orient, master in floor.banks.values():
        if axis == "h" and y0 <= position <= y1:
            spans.append((max(x0, low), min(x1, high)))
        elif axis == "v" and x0 <= position <= x1:
            spans.append((max(y0, low), min(y1, high)))
    covered = 0.0
    reach = low
    for start, end in sorted(span for span in spans if span[1] > span[0]):
        if end > reach:
            covered += end - max(start, reach)
            reach = end
    return high - low - covered


def width_estimate(floor, rows, widths):
    """Free tracks of each cut for other part widths, today's nets: each layer's free tracks per um of the
    cut's open length (tracks at the layer's pitch, less reserved tracks and straps, as this layout has them)
    times the open length with the part's width changed and the channels kept."""
    today = part_widths(floor)
    lines = []
    for (name, words, beyond, line), (_, _, total, kinds, free) in zip(floor.cuts(), rows):
        part = CUT_PART[name]
        length = open_length(*line, floor)
        given = length - today[part] + widths[part]
        scale = given / length if length > 0 else 0.0
        estimate = {layer: int(count * scale) for layer, count in free.items() if "over" not in layer}
        tracks_total = sum(estimate.values())
        layers = ", ".join(f"{layer} {count}" for layer, count in estimate.items())
        lines.append([name, str(total), part, f"{today[part]:.3f} -> {widths[part]:.3f}",
                      f"{length:.3f} -> {given:.3f}", f"{tracks_total} ({layers})",
                      f"{100.0 * total / max(tracks_total, 1):.0f}%"])
    header = ["cut", "nets", "part", "width um", "open um", "free tracks (estimate)", "use"]
    return header, lines


def read_guides(path, units):
    """Global-route guides: per layer, boxes in microns."""
    boxes = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                x0, y0, x1, y1 = (int(value) / units for value in words[:4])
                boxes[words[4]].append((x0, y0, x1, y1))
    return boxes


def region_use(floor, guides, tracks, straps, macros, gcell):
    """Share of the free track length that the global route takes, per part of the L and layer."""
    low, high = floor.spine
    parts = [
        ("T1 north of the hub", (floor.trunk1_north[0], high, floor.trunk1_north[1], floor.height)),
        ("hub", (floor.trunk1[0], low, floor.trunk1[1], high)),
        ("T1 south of the hub", (floor.trunk1_south[0], 0.0, floor.trunk1_south[1], low)),
        ("T2", (floor.trunk2[0], 0.0, floor.trunk2[1], low)),
        ("S1 west", (0.0, low, floor.trunk1[0], high)),
        ("S1 east", (floor.trunk1[1], low, floor.width, high)),
    ]
    rows = []
    for name, (x0, y0, x1, y1) in parts:
        use = {}
        for axis, layers in (("h", CROSSING_LAYERS["h"]), ("v", CROSSING_LAYERS["v"])):
            for layer in layers:
                if axis == "h":
                    across = tracks_across("h", (y0 + y1) / 2, x0, x1, floor, tracks, straps, macros)
                    capacity = across.get(layer, 0) * (y1 - y0)
                    demand = sum(max(0.0, min(b[3], y1) - max(b[1], y0)) or gcell
                                 for b in guides.get(layer, ()) if x0 <= (b[0] + b[2]) / 2 <= x1
                                 and b[1] < y1 and b[3] > y0)
                else:
                    across = tracks_across("v", (x0 + x1) / 2, y0, y1, floor, tracks, straps, macros)
                    capacity = across.get(layer, 0) * (x1 - x0)
                    demand = sum(max(0.0, min(b[2], x1) - max(b[0], x0)) or gcell
                                 for b in guides.get(layer, ()) if y0 <= (b[1] + b[3]) / 2 <= y1
                                 and b[0] < x1 and b[2] > x0)
                use[layer] = 100.0 * demand / capacity if capacity else 0.0
        rows.append((name, use))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the hardened blocks")
    parser.add_argument("--guides", help="global-route guides of the same placement, for the use of each part")
    parser.add_argument("--rst", help="write the tables as reStructuredText here")
    parser.add_argument("--widths", metavar="T1S,T1N,T2,SPINE",
                        help="also estimate each cut's free tracks, with today's nets, for these widths in um of T1 "
                             "south of the spine, T1 north of it, T2 and the spine")
    arguments = parser.parse_args()
    widths = None
    if arguments.widths:
        try:
            values = [float(value) for value in arguments.widths.split(",")]
        except ValueError:
            values = []
        if len(values) != len(PARTS) or any(value <= 0 for value in values):
            raise SystemExit(f"--widths takes {len(PARTS)} widths in um, such as 88.128,52.272,68.256,79.92")
        widths = dict(zip(PARTS, values))

    macros = {}
    for path in arguments.lef:
        macros.update(read_lef(path))
    units, die, tracks, components, pins, nets, straps = read_def(arguments.def_file)
    macros = {name: value for name, value in macros.items() if any(c[0] == name for c in components.values())}
    if not macros:
        raise SystemExit("no hardened block of the LEFs is placed in the DEF")
    floor = Floor(die, components, macros)

    signals = buffer_groups(nets, components)
    rows = []
    for name, words, beyond, line in floor.cuts():
        kinds = collections.Counter()
        for net, net_pins in nets.items():
            sides = set()
            for inst, pin in net_pins:
                place = pin_place(inst, pin, components, pins, macros)
                if place is not None:
                    sides.add(bool(beyond(*place)))
            if len(sides) == 2:
                kinds[kind_of(signals[net], components, macros)] += 1
        free = tracks_across(*line, floor, tracks, straps, macros)
        rows.append((name, words, sum(kinds.values()), kinds, free))

    kinds_all = ["bank input, broadcast", "bank input, one bank", "bank output", "top"]
    header = ["cut", "nets", "broadcast", "one bank", "bank out", "top", "free tracks", "M7 over banks", "use"]
    lines = []
    for name, words, total, kinds, free in rows:
        tracks_total = sum(count for layer, count in free.items() if "over" not in layer)
        layers = ", ".join(f"{layer} {count}" for layer, count in free.items() if "over" not in layer)
        over = sum(count for layer, count in free.items() if "over" in layer)
        lines.append([name, str(total)] + [str(kinds.get(kind, 0)) for kind in kinds_all]
                     + [f"{tracks_total} ({layers})", str(over), f"{100.0 * total / max(tracks_total, 1):.0f}%"])
    print(floor.describe())
    print_table(header, lines)
    tables = [(header, lines)]
    if arguments.guides:
        guides = read_guides(arguments.guides, units)
        gcell = min(b[2] - b[0] for b in guides["M2"][:1000])
        layers = list(CROSSING_LAYERS["v"] + CROSSING_LAYERS["h"])
        use_header = ["part"] + [f"{layer} use" for layer in sorted(layers)]
        use_lines = [[name] + [f"{use[layer]:.0f}%" for layer in sorted(layers)]
                     for name, use in region_use(floor, guides, tracks, straps, macros, gcell)]
        tables.append((use_header, use_lines))
        print()
        print_table(use_header, use_lines)
    if widths:
        width_header, width_lines = width_estimate(floor, rows, widths)
        tables.append((width_header, width_lines))
        print()
        print("free tracks for the widths " + ", ".join(f"{part} {value:g} um" for part, value in widths.items())
              + " (estimate: this layout's free tracks per um of each cut's open length, today's nets)")
        print_table(width_header, width_lines)
    if arguments.rst:
        with open(arguments.rst, "w") as out:
            for table_header, table_lines in tables:
                out.write(rst_table(table_header, table_lines) + "\n")
    return 0


def column_widths(header, lines):
    return [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]


def print_table(header, lines):
    widths = column_widths(header, lines)
    for line in [header] + lines:
        print("  ".join(line[i].ljust(widths[i]) for i in range(len(header))).rstrip())


def rst_table(header, lines):
    widths = column_widths(header, lines)
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    text += ["  ".join(line[i].ljust(widths[i]) for i in range(len(header))).rstrip() for line in lines]
    return "\n".join(text + [rule]) + "\n"


if __name__ == "__main__":
    sys.exit(main())
