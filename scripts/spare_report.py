#!/usr/bin/env python3
"""Spare-cell report of one level, from its final DEF, its placement DEF and the LEFs.

Spare cells follow one naming convention: group k holds the instances
``spare_<kkk>_<kind>`` (three digits), whose kinds and masters are the table
SPARE_KINDS below, and the group's tie cells drive the nets ``spare_<kkk>_hi``,
``spare_<kkk>_lo_g`` and ``spare_<kkk>_lo_f``. The report gives

- the number of groups and of spares by kind;
- the spares' area and its share of the level's placed standard-cell area
  (every component but macros and hardened blocks, taps, end caps, fillers and
  decaps, classified as scripts/cell_breakdown.py does);
- per kind, the largest distance from a placeable point to the centre of the
  nearest spare of that kind. Placeable points are the standard-cell rows less
  macro footprints and hard or soft placement blockages (partial ones are
  placeable), sampled on a grid of GRID_UM;

and checks that every spare input is on a tie net of its own group (flop and
clock-gate inputs on ``lo_f``), that every spare output is open, that no spare
flop is on a scan path, and that no spare was moved, resized, removed or added
between the placement DEF and the final DEF, where every spare is FIXED.

The share is a plan figure: outside --share-min to --share-max it gives a WARN
line, not a failure. Every other item is required. A missing file, a DEF that
does not parse, a master without a LEF size, no spares at all, a spare name
outside the convention or an unknown kind fail the report. The last line is
``SPARE REPORT PASS|FAIL LEVEL (...)``; the exit code is 0 only on a pass.
"""
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_breakdown  # noqa: E402  (the project's classification of cells by kind)

GENERATOR = "scripts/spare_report.py"

# The kinds of a spare group: name suffix -> (master, what its inputs must be tied to).
# "tie": any of the group's own tie nets; "lo_f": the group's lo_f net; "drives NET": a
# tie cell, whose output is the group's net spare_<kkk>_NET. Edit here when the set changes.
SPARE_KINDS = {
    "inv0": ("INVx1_ASAP7_75t_L", "tie"),
    "inv1": ("INVx1_ASAP7_75t_L", "tie"),
    "nand0": ("NAND2x1_ASAP7_75t_L", "tie"),
    "nand1": ("NAND2x1_ASAP7_75t_L", "tie"),
    "nor0": ("NOR2x1_ASAP7_75t_L", "tie"),
    "nor1": ("NOR2x1_ASAP7_75t_L", "tie"),
    "aoi": ("AOI21x1_ASAP7_75t_L", "tie"),
    "oai": ("OAI21x1_ASAP7_75t_L", "tie"),
    "mux": ("AO22x1_ASAP7_75t_L", "tie"),
    "xor": ("XOR2x2_ASAP7_75t_L", "tie"),
    "buf": ("BUFx6f_ASAP7_75t_L", "tie"),
    "dff0": ("SDFHx1_ASAP7_75t_L", "lo_f"),
    "dff1": ("SDFHx1_ASAP7_75t_L", "lo_f"),
    "icg": ("ICGx1_ASAP7_75t_L", "lo_f"),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", "drives hi"),
    "tielo_g": ("TIELOx1_ASAP7_75t_L", "drives lo_g"),
    "tielo_f": ("TIELOx1_ASAP7_75t_L", "drives lo_f"),
}
TIE_NETS = ("hi", "lo_g", "lo_f")
SPARE_NAME = re.compile(r"^spare_(\d{3})_(\w+)$")

# scan pins of a flop: tied, with the flop's outputs open, it is on no scan path
SCAN_INPUTS = ("SI", "SE", "D")

# distance limits by level, in um, as planned; --max-distance overrides
MAX_DISTANCE_UM = {"stq_bank": 30.0, "stq_top": 50.0}
GRID_UM = 1.0

# instance names of physical cells, left out of the placed cells whatever their master
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP", "PHY_EDGE_ROW")

ROTATED = {"E", "W", "FE", "FW"}


class ReportError(Exception):
    """An input that cannot be read: the report fails."""


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.rows = []          # (site, x, y, orient, nx, ny, sx, sy)
        self.components = {}    # name -> (master, status, x, y, orient)
        self.blockages = []     # (x0, y0, x1, y1) placement blockages, hard or soft
        self.nets = {}          # net -> [(instance or "PIN", pin)], only nets that touch a spare
        self.net_count = None


def statements(source, first):
    """The statements of a DEF section, each joined into one string, up to its END line."""
    text = first
    for line in source:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text.strip():
                raise ReportError(f"a statement runs into {stripped}: {text.strip()[:80]}")
            return stripped
        text += " " + stripped
        if stripped.endswith(";"):
            yield text.strip()
            text = ""
    raise ReportError("the file ends inside a section")


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?")


def read_def(path, with_nets):
    """Components, rows, placement blockages and (with_nets) the nets that touch a spare."""
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    layout = Layout(path)
    sections = set()
    with open(path, errors="replace") as source:
        for line in source:
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN" and len(words) > 1:
                layout.design = words[1]
            elif key == "UNITS" and len(words) >= 4:
                layout.dbu = int(words[3])
            elif key == "ROW":
                match = ROW.match(stripped)
                if not match:
                    raise ReportError(f"{path}: a ROW statement that does not parse: {stripped[:80]}")
                name, site, x, y, orient, nx, ny, sx, sy = match.groups()
                layout.rows.append((site, int(x), int(y), orient, int(nx or 1), int(ny or 1),
                                    int(sx or 0), int(sy or 0)))
            elif key == "COMPONENTS":
                declared = int(words[1])
                for text in statements(source, ""):
                    match = COMPONENT.match(text)
                    if not match:
                        raise ReportError(f"{path}: a component that does not parse: {text[:80]}")
                    name, master, rest = match.groups()
                    placed = PLACEMENT.search(rest)
                    if placed:
                        status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
                    elif "UNPLACED" in rest:
                        status, x, y, orient = "UNPLACED", 0, 0, "N"
                    else:
                        status, x, y, orient = "UNPLACED", 0, 0, "N"
                    layout.components[unescape(name)] = (master, status, x, y, orient)
                if len(layout.components) != declared:
                    raise ReportError(f"{path}: COMPONENTS declares {declared} and holds {len(layout.components)}")
                sections.add("COMPONENTS")
                if not with_nets:
                    break
            elif key == "BLOCKAGES":
                for text in statements(source, ""):
                    if not text.startswith("- PLACEMENT"):
                        continue
                    if "+ PARTIAL" in text:
                        continue
                    if "POLYGON" in text:
                        raise ReportError(f"{path}: a placement blockage given as a polygon is not read")
                    rects = RECT.findall(text)
                    if not rects:
                        raise ReportError(f"{path}: a placement blockage without a rectangle: {text[:80]}")
                    for rect in rects:
                        x0, y0, x1, y1 = map(int, rect)
                        layout.blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif key == "NETS" and with_nets:
                layout.net_count = int(words[1])
                read_nets(source, layout)
                sections.add("NETS")
                break
    if layout.dbu is None:
        raise ReportError(f"{path}: no UNITS DISTANCE MICRONS")
    if "COMPONENTS" not in sections:
        raise ReportError(f"{path}: no COMPONENTS section")
    if with_nets and "NETS" not in sections:
        raise ReportError(f"{path}: no NETS section")
    return layout


def read_nets(source, layout):
    """The NETS section: each net's connections, kept for the nets that touch a spare."""
    count = 0
    name = None
    pins = []
    collecting = False
    for line in source:
        stripped = line.strip()
        if name is None:
            if stripped.startswith("END NETS"):
                if count != layout.net_count:
                    raise ReportError(f"{layout.path}: NETS declares {layout.net_count} and holds {count}")
                return
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise ReportError(f"{layout.path}: a net that does not parse: {stripped[:80]}")
            words = stripped.split()
            name = unescape(words[1])
            pins = []
            collecting = True
            words = words[2:]
        else:
            words = stripped.split() if collecting else ()
        index = 0
        while collecting and index < len(words):
            word = words[index]
            if word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise ReportError(f"{layout.path}: net {name}: a connection that does not parse")
                pins.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            elif word.startswith("+") or word == ";":
                collecting = False
            else:
                raise ReportError(f"{layout.path}: net {name}: unexpected {word}")
        if stripped.endswith(";"):
            count += 1
            if name.startswith("spare_") or any(instance.startswith("spare_") for instance, _ in pins):
                layout.nets[name] = pins
            name = None
    raise ReportError(f"{layout.path}: the file ends inside NETS")


def read_lefs(paths):
    cells = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReportError(f"missing {path}")
        cell_breakdown.read_lef(path, cells)
        site = None
        with cell_breakdown.open_text(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE" and len(words) >= 4:
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END" and len(words) > 1 and words[1] == site:
                    site = None
    return cells, sites


class Spare:
    def __init__(self, name, group, kind, master, status, x, y, orient):
        self.name = name
        self.group = group
        self.kind = kind
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


def spares_of(layout):
    """The spares of a layout, and the names that start with spare_ but follow no rule of the convention."""
    found = {}
    wrong = []
    for name, (master, status, x, y, orient) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            wrong.append(f"{name} (not spare_<kkk>_<kind>)")
            continue
        group, kind = match.groups()
        if kind not in SPARE_KINDS:
            wrong.append(f"{name} (unknown kind {kind})")
            continue
        found[name] = Spare(name, group, kind, master, status, x, y, orient)
    return found, wrong


def footprint(cell, x, y, orient, dbu):
    width = cell.width * dbu
    height = cell.height * dbu
    if orient in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


def placeable_spans(layout, cells, sites, dbu, step):
    """Rows of grid points: for each sample y, the x spans of row area less macros and blockages."""
    rects = []
    for site, x, y, orient, nx, ny, sx, sy in layout.rows:
        if site not in sites:
            raise ReportError(f"no LEF gives the size of site {site}")
        width, height = (value * dbu for value in sites[site])
        if orient in ROTATED:
            width, height = height, width
        x1 = x + (nx - 1) * sx + width if nx > 1 else x + width
        y1 = y + (ny - 1) * sy + height if ny > 1 else y + height
        rects.append((x, y, x1, y1))
    if not rects:
        raise ReportError(f"{layout.path}: no ROW statements")
    holes = list(layout.blockages)
    for name, (master, status, x, y, orient) in layout.components.items():
        cell = cells[master]
        if cell_breakdown.classify(name, master, cell)[0] == "macros" and status != "UNPLACED":
            holes.append(footprint(cell, x, y, orient, dbu))
    x_low = min(rect[0] for rect in rects)
    y_low = min(rect[1] for rect in rects)
    y_high = max(rect[3] for rect in rects)
    spans = []
    y = y_low + step / 2
    while y < y_high:
        covered = merge([(r[0], r[2]) for r in rects if r[1] <= y < r[3]])
        cut = merge([(h[0], h[2]) for h in holes if h[1] <= y < h[3]])
        free = subtract(covered, cut)
        points = []
        for start, end in free:
            # grid columns inside [start, end)
            first = math.ceil((start - x_low - step / 2) / step)
            last = math.floor((end - x_low - step / 2) / step)
            for column in range(max(first, 0), last + 1):
                px = x_low + step / 2 + column * step
                if start <= px < end:
                    points.append(px)
        if points:
            spans.append((y, points))
        y += step
    return spans


def merge(intervals):
    intervals = sorted(intervals)
    merged = []
    for start, end in intervals:
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    return merged


def subtract(intervals, cuts):
    result = []
    for start, end in intervals:
        pieces = [(start, end)]
        for cut_start, cut_end in cuts:
            next_pieces = []
            for a, b in pieces:
                if cut_end <= a or cut_start >= b:
                    next_pieces.append((a, b))
                    continue
                if a < cut_start:
                    next_pieces.append((a, cut_start))
                if cut_end < b:
                    next_pieces.append((cut_end, b))
            pieces = next_pieces
        result += pieces
    return result


def farthest_point(spans, centres):
    """Largest distance from a sample point to its nearest centre, and that point.

    Row by row: the squared distance to each centre is a parabola in x, and the
    lower envelope of the parabolas gives every point's nearest centre at once.
    """
    ordered = sorted(centres)
    worst = -1.0
    where = None
    for y, points in spans:
        # parabolas (x - a)^2 + b, with one per distinct a (the lowest b)
        parabolas = []
        for a, cy in ordered:
            b = (y - cy) ** 2
            if parabolas and parabolas[-1][0] == a:
                if b < parabolas[-1][1]:
                    parabolas[-1] = (a, b)
                continue
            parabolas.append((a, b))
        hull = []
        bounds = []
        for a, b in parabolas:
            while hull:
                a0, b0 = hull[-1]
                cross = ((b + a * a) - (b0 + a0 * a0)) / (2 * (a - a0))
                if bounds and cross <= bounds[-1]:
                    hull.pop()
                    bounds.pop()
                    continue
                bounds.append(cross)
                break
            hull.append((a, b))
        position = 0
        for x in points:
            while position < len(bounds) and bounds[position] < x:
                position += 1
            a, b = hull[position]
            squared = (x - a) ** 2 + b
            if squared > worst:
                worst = squared
                where = (x, y)
    return math.sqrt(worst) if worst >= 0 else None, where


def table(header, rows):
    return cell_breakdown.table(header, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="the level's module name (stq_bank or stq_top)")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--place-def", required=True, help="the DEF after placement")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell or block LEF (repeatable)")
    parser.add_argument("--max-distance", type=float, help="largest distance in um from a placeable point to the "
                        "nearest spare of each kind (default: stq_bank 30, stq_top 50)")
    parser.add_argument("--share-min", type=float, default=1.0, help="planned least share of the placed area, percent")
    parser.add_argument("--share-max", type=float, default=2.0, help="planned largest share, percent")
    parser.add_argument("--min-groups", type=int, default=1, help="least number of spare groups")
    parser.add_argument("--rst", help="write the report here as reStructuredText")
    args = parser.parse_args()

    lines = []
    checks = []
    failed = []

    def check(state, item, text):
        checks.append(f"{state:4s} {item}: {text}")
        if state == "FAIL":
            failed.append(item)

    def finish(summary):
        verdict = "FAIL" if failed else "PASS"
        last = f"SPARE REPORT {verdict} {args.level} ({summary})"
        out = [f".. generated by {GENERATOR}", "", f"Spare cells, {args.level}", ""] + lines
        out += ["", "Checks::", ""] + [f"   {line}" for line in checks] + ["", last]
        text = "\n".join(out) + "\n"
        print(text, end="")
        if args.rst:
            os.makedirs(os.path.dirname(os.path.abspath(args.rst)), exist_ok=True)
            with open(args.rst, "w") as sink:
                sink.write(text)
        return 1 if failed else 0

    limit = args.max_distance if args.max_distance is not None else MAX_DISTANCE_UM.get(args.level)
    try:
        if limit is None:
            raise ReportError(f"no distance limit for {args.level}: give --max-distance")
        if not args.lef:
            raise ReportError("no LEF given (--lef)")
        cells, sites = read_lefs(args.lef)
        final = read_def(args.def_file, with_nets=True)
        placed = read_def(args.place_def, with_nets=False)
        if final.design and final.design != args.level:
            raise ReportError(f"{args.def_file} is the layout of {final.design}, not {args.level}")
        missing = sorted({master for master, *_ in final.components.values()
                          if master not in cells or cells[master].width is None})
        if missing:
            raise ReportError(f"no LEF size for {', '.join(missing[:6])}")
    except (ReportError, OSError, ValueError) as error:
        check("FAIL", "inputs", str(error))
        return finish(f"cannot run: {error}")
    dbu = final.dbu
    lines.append(f"Final DEF {args.def_file}, placement DEF {args.place_def}.")
    lines.append("")

    spares, wrong = spares_of(final)
    early, early_wrong = spares_of(placed)
    if wrong or early_wrong:
        names = wrong + [f"{item} in the placement DEF" for item in early_wrong]
        check("FAIL", "names", f"{len(names)} spare_* instances outside the convention: {', '.join(names[:6])}")
    if not spares:
        check("FAIL", "spares", f"no spares in {os.path.basename(args.def_file)}")
        return finish(f"no spares in {args.def_file}")

    # groups and kinds
    groups = defaultdict(dict)
    for spare in spares.values():
        groups[spare.group][spare.kind] = spare
    kinds = Counter(spare.kind for spare in spares.values())
    check("PASS" if len(groups) >= args.min_groups else "FAIL", "groups",
          f"{len(groups)} groups (at least {args.min_groups})")
    incomplete = [f"{group} lacks {', '.join(kind for kind in SPARE_KINDS if kind not in members)}"
                  for group, members in sorted(groups.items()) if len(members) != len(SPARE_KINDS)]
    check("FAIL" if incomplete else "PASS", "complete groups",
          f"{len(incomplete)} groups lack a kind: {'; '.join(incomplete[:4])}" if incomplete
          else f"every group holds the {len(SPARE_KINDS)} kinds")
    masters = [f"{spare.name} is {spare.master}, not {SPARE_KINDS[spare.kind][0]}"
               for spare in sorted(spares.values(), key=lambda item: item.name)
               if spare.master != SPARE_KINDS[spare.kind][0]]
    check("FAIL" if masters else "PASS", "masters",
          f"{len(masters)} spares of another master: {'; '.join(masters[:4])}" if masters
          else "every spare has its kind's master")

    # area and share
    spare_area = sum(cells[spare.master].area for spare in spares.values())
    placed_area = 0.0
    placed_count = 0
    for name, (master, status, x, y, orient) in final.components.items():
        kind = cell_breakdown.classify(name, master, cells[master])[0]
        if kind in cell_breakdown.UNCOUNTED or name.rsplit("/", 1)[-1].startswith(PHYSICAL_NAMES):
            continue
        placed_area += cells[master].area
        placed_count += 1
    share = 100.0 * spare_area / placed_area if placed_area else 0.0
    rows = []
    for kind, (master, _) in SPARE_KINDS.items():
        rows.append([kind, master, str(kinds.get(kind, 0)),
                     f"{kinds.get(kind, 0) * cells[master].area:.3f}" if master in cells else "no LEF"])
    rows.append(["all", "", str(len(spares)), f"{spare_area:.3f}"])
    lines.append(f"{len(groups)} groups, {len(spares)} spares; spare area {spare_area:,.3f} um2 of "
                 f"{placed_area:,.3f} um2 of placed standard cells ({placed_count:,} cells, no macro, tap, end cap, "
                 f"fill or decap): {share:.2f}%.")
    lines.append("")
    lines.append(table(["kind", "master", "spares", "area um2"], rows))
    lines.append("")
    inside = args.share_min <= share <= args.share_max
    check("PASS" if inside else "WARN", "share",
          f"{share:.2f}% of the placed area, planned {args.share_min:g}% to {args.share_max:g}%"
          + ("" if inside else " (a plan figure: not a failure)"))

    # distance from a placeable point to the nearest spare of each kind
    try:
        spans = placeable_spans(final, cells, sites, dbu, GRID_UM * dbu)
    except ReportError as error:
        check("FAIL", "distance", str(error))
        spans = []
    points = sum(len(points) for _, points in spans)
    if spans:
        rows = []
        worst_all = (0.0, None, None)
        over = []
        for kind in SPARE_KINDS:
            centres = []
            for spare in spares.values():
                if spare.kind != kind or spare.status == "UNPLACED":
                    continue
                x0, y0, x1, y1 = footprint(cells[spare.master], spare.x, spare.y, spare.orient, dbu)
                centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
            if not centres:
                rows.append([kind, "0", "no spare", ""])
                over.append(f"{kind} (no spare)")
                continue
            distance, where = farthest_point(spans, centres)
            distance /= dbu
            rows.append([kind, str(len(centres)), f"{distance:.1f}", f"({where[0] / dbu:.1f}, {where[1] / dbu:.1f})"])
            if distance > limit:
                over.append(f"{kind} {distance:.1f} um")
            if distance > worst_all[0]:
                worst_all = (distance, kind, where)
        lines.append(f"Largest distance from a placeable point to the centre of the nearest spare of each kind: "
                     f"{points:,} points on a {GRID_UM:g} um grid over the rows, less macros and placement "
                     f"blockages; limit {limit:g} um.")
        lines.append("")
        lines.append(table(["kind", "placed spares", "largest distance um", "at (x, y) um"], rows))
        lines.append("")
        check("FAIL" if over else "PASS", "distance",
              f"over {limit:g} um: {', '.join(over)}" if over else
              f"worst {worst_all[0]:.1f} um ({worst_all[1]}) within {limit:g} um")
    elif not any(item.startswith("FAIL distance") for item in checks):
        check("FAIL", "distance", "no placeable point")

    # connections
    pin_net = {}
    for net, pins in final.nets.items():
        for instance, pin in pins:
            if instance.startswith("spare_"):
                pin_net[(instance, pin)] = net
    tie_driver = {}
    for group, members in groups.items():
        for kind, spare in members.items():
            role = SPARE_KINDS[kind][1]
            if role.startswith("drives "):
                cell = cells[spare.master]
                for pin, entry in cell.pins.items():
                    if entry["direction"] == "OUTPUT" and entry["use"] not in ("POWER", "GROUND"):
                        tie_driver[f"spare_{group}_{role.split()[1]}"] = (spare.name, pin)

    def signal_pins(spare, direction):
        return sorted(pin for pin, entry in cells[spare.master].pins.items()
                      if entry["use"] not in ("POWER", "GROUND") and entry["direction"] == direction)

    untied = []
    scan = []
    for spare in sorted(spares.values(), key=lambda item: item.name):
        role = SPARE_KINDS[spare.kind][1]
        if role.startswith("drives "):
            continue
        allowed = {f"spare_{spare.group}_{net}" for net in (TIE_NETS if role == "tie" else (role,))}
        for pin in signal_pins(spare, "INPUT"):
            net = pin_net.get((spare.name, pin))
            problem = None
            if net is None:
                problem = f"{spare.name} {pin} is on no net"
            elif net not in allowed:
                problem = f"{spare.name} {pin} is on {net}, not " + " or ".join(sorted(allowed))
            elif net not in tie_driver or tie_driver[net] not in final.nets[net]:
                problem = f"{spare.name} {pin} is on {net}, which its group's tie cell does not drive"
            if problem:
                untied.append(problem)
                if pin in SCAN_INPUTS and "SI" in cells[spare.master].pins:
                    scan.append(problem)
    check("FAIL" if untied else "PASS", "inputs tied",
          f"{len(untied)} spare inputs not on a tie net of their group: {'; '.join(untied[:4])}" if untied
          else "every spare input is on a tie net of its own group (flop and clock-gate inputs on lo_f)")

    not_open = []
    for spare in sorted(spares.values(), key=lambda item: item.name):
        role = SPARE_KINDS[spare.kind][1]
        for pin in signal_pins(spare, "OUTPUT"):
            net = pin_net.get((spare.name, pin))
            if net is None:
                continue
            others = [item for item in final.nets[net] if item != (spare.name, pin)]
            if role.startswith("drives "):
                # a tie output drives its own group's spare inputs alone
                others = [item for item in others if not (
                    item[0] in spares and spares[item[0]].group == spare.group
                    and not SPARE_KINDS[spares[item[0]].kind][1].startswith("drives ")
                    and cells[spares[item[0]].master].pins.get(item[1], {}).get("direction") == "INPUT")]
            if others:
                what = ", ".join(f"{instance} {name}" if instance != "PIN" else f"port {name}"
                                 for instance, name in others[:3])
                not_open.append(f"{spare.name} {pin} drives {net} with {what}")
                if "SI" in cells[spare.master].pins:
                    scan.append(f"{spare.name} {pin} drives {net}")
    check("FAIL" if not_open else "PASS", "outputs open",
          f"{len(not_open)} spare outputs reach another pin: {'; '.join(not_open[:4])}" if not_open
          else "every spare output is open (tie outputs drive their own group's spares alone)")
    flops = [spare for spare in spares.values() if "SI" in cells[spare.master].pins]
    check("FAIL" if scan else "PASS", "scan",
          f"{len(scan)} spare flop pins on a scan path: {'; '.join(scan[:4])}" if scan
          else f"no spare on a scan path ({len(flops)} spare flops: {', '.join(SCAN_INPUTS)} tied, outputs open)")

    # the spares as placed and as finished
    changes = []
    for name in sorted(set(early) | set(spares)):
        before = early.get(name)
        after = spares.get(name)
        if after is None:
            changes.append(f"{name} removed")
        elif before is None:
            changes.append(f"{name} added after placement")
        else:
            if before.master != after.master:
                changes.append(f"{name} resized {before.master} to {after.master}")
            if (before.x, before.y, before.orient) != (after.x, after.y, after.orient):
                changes.append(f"{name} moved ({before.x / dbu:.3f}, {before.y / dbu:.3f}) {before.orient} to "
                               f"({after.x / dbu:.3f}, {after.y / dbu:.3f}) {after.orient}")
            if after.status != "FIXED":
                changes.append(f"{name} {after.status} in the final, not FIXED")
    removed_groups = sorted({spare.group for name, spare in early.items() if name not in spares}
                            - set(groups))
    check("FAIL" if changes else "PASS", "unchanged",
          (f"{len(changes)} changes between the placement DEF and the final DEF"
           + (f" (groups removed: {', '.join(removed_groups)})" if removed_groups else "")
           + f": {'; '.join(changes[:4])}") if changes
          else f"the same {len(spares)} spares, masters and places in both DEFs, FIXED in the final")

    summary = (f"{len(groups)} groups, {len(spares)} spares, {share:.2f}% of the placed area"
               + (f"; failed: {', '.join(failed)}" if failed else ""))
    return finish(summary)


if __name__ == "__main__":
    sys.exit(main())
