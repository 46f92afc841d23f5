#!/usr/bin/env python3
"""Hand-off views: the top's GDS with its blocks' layouts, and the check of every view.

handoff_check.py gds --top GDS --block NAME=GDS.. --out GDS
handoff_check.py check --dir HANDOFF_DIR --expect FILE.. --results FILE.. --report FILE
"""

import argparse
import re
import shutil
import sys
from collections import Counter
from pathlib import Path

import klayout.db as kdb

# Views whose figures rest on the register file's single typical timing model,
# and other limits the chip team must know of
NOTES = [
    (r"\.lib$", "timing rests on the register file's typical model, used at every corner"),
    (r"\.sdc$", "derates the register file by 10% for its typical-only model"),
    (r"\.spef$", "the kit's extraction rules hold one model, so this file serves every corner"),
]


def own_shapes(layout, cell):
    counts = Counter()
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            counts[str(layout.get_info(index))] = size
    return counts


def cell_signature(layout, cell):
    return own_shapes(layout, cell), sorted(layout.cell(index).name for index in cell.each_child_cell())


def merge_gds(arguments):
    top = kdb.Layout()
    top.read(str(arguments.top))
    blocks = {}
    for entry in arguments.block:
        name, _, path = entry.partition("=")
        if not path:
            print(f"handoff gds: --block takes NAME=GDS, not {entry}", file=sys.stderr)
            return 1
        blocks[name] = Path(path)

    # A block cell that the top's GDS holds must be the block's own layout
    missing = []
    for name, path in blocks.items():
        block = kdb.Layout()
        block.read(str(path))
        if block.dbu != top.dbu:
            print(f"handoff gds: {path} has a database unit of {block.dbu} um, the top {top.dbu}", file=sys.stderr)
            return 1
        source = block.cell(name)
        if source is None:
            print(f"handoff gds: {path} has no cell {name}", file=sys.stderr)
            return 1
        held = top.cell(name)
        if held is None:
            print(f"handoff gds: the top's GDS places no {name}", file=sys.stderr)
            return 1
        if held.is_empty():
            missing.append(name)
            continue
        if cell_signature(top, held) != cell_signature(block, source):
            print(f"handoff gds: {arguments.top} holds another layout of {name} than {path}", file=sys.stderr)
            return 1
        print(f"handoff gds: {arguments.top} holds {name} as {path} draws it")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    if not missing:
        shutil.copyfile(arguments.top, arguments.out)
        return 0

    # Cells of the same name are the kit's or the block's, so the block's file overwrites them
    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
    for name in missing:
        top.read(str(blocks[name]), options)
        if top.cell(name).is_empty():
            print(f"handoff gds: merging {blocks[name]} left {name} empty", file=sys.stderr)
            return 1
        print(f"handoff gds: merged {blocks[name]} as {name}")
    top.write(str(arguments.out))
    return 0


def gds_summary(path, level):
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    layers = {str(layout.get_info(index)) for index in layout.layer_indexes()
              if any(not cell.shapes(index).is_empty() for cell in layout.each_cell())}
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    problems = []
    if tops != [level]:
        problems.append(f"top cells {tops}, not {level}")
    detail = f"top cell {', '.join(tops)}, {layout.cells()} cells, {len(layers)} layers"
    if len(tops) == 1:
        top = layout.cell(tops[0])
        box = top.dbbox()
        detail += f", extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um"
        placed = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
        blocks = {name: count for name, count in placed.items() if not name.startswith(("VIA", "via"))
                  and not re.search(r"_ASAP7_75t_", name)}
        if blocks:
            detail += ", places " + ", ".join(f"{count} {name}" for name, count in sorted(blocks.items()))
        for name in blocks:
            if layout.cell(name).is_empty() and not name.startswith("fakeregfile"):
                problems.append(f"{name} is empty")
    if empty:
        detail += f", empty cells {', '.join(empty)}"
        if any(name.startswith("fakeregfile") for name in empty):
            detail += " (the kit has no layout of the register file)"
    return ("FAIL" if problems else "PASS"), detail + ("; " + "; ".join(problems) if problems else "")


def lef_blockage(path):
    """Share of the bounding box that each layer's blockages cover, from the LEF text"""
    text = path.read_text()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    obs = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not size or not obs:
        return "no SIZE or no OBS"
    area = float(size.group(1)) * float(size.group(2))
    covered = {}
    layer = None
    for line in obs.group(1).splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            covered[layer] = [0.0, 0]
            continue
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match and layer:
            x0, y0, x1, y1 = map(float, match.groups())
            covered[layer][0] += (x1 - x0) * (y1 - y0)
            covered[layer][1] += 1
    routing = [(name, value) for name, value in covered.items() if re.fullmatch(r"M\d+", name)]
    return "blocked " + ", ".join(f"{name} {100 * value[0] / area:.1f}% ({value[1]} rectangles)"
                                  for name, value in routing)


def clock_to_output(path):
    """Mean of each clock-to-output table (cell_rise, cell_fall) of each rising-edge arc, in file order"""
    text = path.read_text()
    arcs = []
    for arc in re.finditer(r"timing_type : rising_edge;(.*?)(?=timing_type|\Z)", text, re.S):
        means = []
        for table in re.finditer(r"cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\((.*?)\);", arc.group(1), re.S):
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table.group(1))]
            if not numbers:
                return None
            means.append(sum(numbers) / len(numbers))
        if not means:
            return None
        arcs.append(means)
    return arcs


def corner_order(folder, level, corners):
    """A view written with another corner's delays loaded shows as arcs out of the corners' order.

    level names a set of views, LEVEL_CORNER.lib: stq_top for the functional ones, stq_top_shift for shift.
    """
    tables = {}
    for corner in corners:
        path = folder / f"{level}_{corner}.lib"
        if not path.is_file():
            return "FAIL", f"no {path.name}"
        tables[corner] = clock_to_output(path)
        if not tables[corner]:
            return "FAIL", f"{path.name}: no clock-to-output table read"
    counts = {len(arcs) for arcs in tables.values()}
    if len(counts) != 1:
        return "FAIL", "clock-to-output arcs per corner differ: " + ", ".join(
            f"{corner} {len(arcs)}" for corner, arcs in tables.items())
    disorder = 0
    for index in range(counts.pop()):
        for values in zip(*(tables[corner][index] for corner in corners)):
            if any(later >= earlier for earlier, later in zip(values, values[1:])):
                disorder += 1
    means = {corner: sum(sum(arc) / len(arc) for arc in arcs) / len(arcs) for corner, arcs in tables.items()}
    detail = (f"clock to output, mean of {len(tables[corners[0]])} arcs: "
              + ", ".join(f"{corner} {means[corner]:.1f} ps" for corner in corners)
              + f"; {disorder} tables out of the order {' > '.join(corners)}")
    return ("FAIL" if disorder else "PASS"), detail


LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/|"(?:[^"\\]|\\.)*"'
    r'|(?P<group>\w+)\s*\((?P<name>[^(){};]*)\)\s*\{'
    r'|(?P<open>\{)|(?P<close>\})'
    r'|\b(?P<attribute>related_pin|timing_type)\s*:\s*"?(?P<value>[^";]*?)"?\s*;', re.S)

SCAN_BIT = re.compile(r"(scan_in|scan_out)\[(\d+)\]")


def timing_groups(text):
    """Each timing() group of a Liberty text as (pin or bus, related_pin, timing_type), and every pin and bus named"""
    stack = []
    groups = []
    pins = []
    for token in LIBERTY_TOKEN.finditer(text):
        if token.group("group"):
            kind = token.group("group")
            name = token.group("name").strip().strip('"')
            stack.append([kind, name, {}])
            if kind in ("pin", "bus"):
                pins.append(name)
        elif token.group("open"):
            stack.append(["", "", {}])
        elif token.group("close"):
            if not stack:
                raise ValueError("unbalanced braces")
            kind, _, attributes = stack.pop()
            if kind == "timing":
                owner = next((name for kind, name, _ in reversed(stack) if kind in ("pin", "bus")), None)
                groups.append((owner, attributes.get("related_pin", ""), attributes.get("timing_type", "")))
        elif token.group("attribute") and stack:
            stack[-1][2][token.group("attribute")] = token.group("value").strip()
    if stack:
        raise ValueError("unbalanced braces")
    return groups, pins


def scan_arcs(path):
    """A shift view must time the shift: arcs on scan_en and on every bit of scan_in and scan_out"""
    try:
        groups, pins = timing_groups(path.read_text())
    except (OSError, ValueError) as error:
        return "FAIL", f"not parsed: {error}"
    bits = {"scan_in": set(), "scan_out": set()}
    for name in pins:
        match = SCAN_BIT.fullmatch(name)
        if match:
            bits[match.group(1)].add(int(match.group(2)))
    arcs = {"scan_en": [], "scan_in": [], "scan_out": []}
    covered = {"scan_in": set(), "scan_out": set()}
    for owner, related, kind in groups:
        match = SCAN_BIT.fullmatch(owner or "")
        if owner == "scan_en":
            arcs["scan_en"].append((related, kind))
        elif match:
            arcs[match.group(1)].append((related, kind))
            covered[match.group(1)].add(int(match.group(2)))
        elif owner in covered:
            # a bus-level timing group holds for every bit
            arcs[owner].append((related, kind))
            covered[owner] |= bits[owner]
    problems = []
    if not arcs["scan_en"]:
        problems.append("no arc on scan_en")
    for port in ("scan_in", "scan_out"):
        if not bits[port]:
            problems.append(f"no {port} pins")
        elif bits[port] - covered[port]:
            missing = sorted(bits[port] - covered[port])
            problems.append(f"{port} bits without an arc: {len(missing)} ({', '.join(map(str, missing[:5]))})")

    def kinds(port):
        counts = Counter(f"{kind} {related}" for related, kind in arcs[port])
        return ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))

    detail = "scan arcs in the file: " + "; ".join(
        [f"scan_en {len(arcs['scan_en'])} ({kinds('scan_en')})"]
        + [f"{port} {len(arcs[port])} on {len(covered[port])} of {len(bits[port])} bits ({kinds(port)})"
           for port in ("scan_in", "scan_out")])
    return ("FAIL" if problems else "PASS"), detail + ("; " + "; ".join(problems) if problems else "")


def check(arguments):
    folder = arguments.dir
    rows = []
    failed = False

    for name in arguments.expect:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            rows.append((name, 0, "FAIL", "missing or empty"))
            failed = True

    results = {}
    for path in arguments.results:
        if not Path(path).is_file():
            rows.append((Path(path).name, 0, "FAIL", "the read-back wrote no result"))
            failed = True
            continue
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if len(fields) == 3:
                results.setdefault(fields[0], []).append((fields[1], fields[2]))

    for name in arguments.expect:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            continue
        size = path.stat().st_size
        if name.endswith(".gds"):
            found = [gds_summary(path, Path(name).stem)]
        elif name in results:
            found = results[name]
            if name.endswith(".lef"):
                found = [(verdict, f"{detail}; {lef_blockage(path)}") for verdict, detail in found]
        else:
            found = [("FAIL", "not read back")]
        for verdict, detail in found:
            rows.append((name, size, verdict, detail))
            failed |= verdict != "PASS"

    # one netlist's ports, LEF pins and Liberty pins must agree
    counts = {}
    for name, _, _, detail in rows:
        match = re.search(r"(\d+) (?:signal and \d+ supply pins|ports)|cell \S+, (\d+) pins", detail)
        if match:
            level = re.match(r"stq_[a-z]+", name).group(0)
            counts.setdefault(level, set()).add(int(match.group(1) or match.group(2)))
    for level, values in sorted(counts.items()):
        if len(values) != 1:
            rows.append((level, 0, "FAIL", f"pin counts of netlist, LEF and Liberty differ: {sorted(values)}"))
            failed = True

    # each level's Liberty views of each mode (LEVEL_CORNER.lib, LEVEL_shift_CORNER.lib): slow above typical
    # above fast in every clock-to-output table
    for level in sorted({match.group(1) for name in arguments.expect
                         for match in [re.fullmatch(r"(stq_[a-z]+(?:_shift)?)_slow\.lib", name)] if match}):
        verdict, detail = corner_order(folder, level, ["slow", "typical", "fast"])
        rows.append((f"{level} corner order", 0, verdict, detail))
        failed |= verdict != "PASS"

    # each shift view times the shift: arcs on scan_en, which the functional views lack, and on every bit of
    # scan_in and scan_out
    for name in arguments.expect:
        path = folder / name
        if re.fullmatch(r"stq_[a-z]+_shift_[a-z]+\.lib", name) and path.is_file() and path.stat().st_size:
            verdict, detail = scan_arcs(path)
            rows.append((f"{name} scan arcs", 0, verdict, detail))
            failed |= verdict != "PASS"

    lines = []
    for name, size, verdict, detail in dict.fromkeys(rows):
        notes = [note for pattern, note in NOTES if re.search(pattern, name)]
        lines.append(f"{verdict}\t{name}\t{size}\t{detail}" + (f" [{'; '.join(notes)}]" if notes else ""))
    lines.append(f"HANDOFF {'FAIL' if failed else 'PASS'} ({len(arguments.expect)} views in {folder})")
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds", help="the top's GDS with its blocks' layouts")
    gds.add_argument("--top", required=True, type=Path)
    gds.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    gds.add_argument("--out", required=True, type=Path)
    checks = commands.add_parser("check", help="every view present, read back and agreeing")
    checks.add_argument("--dir", required=True, type=Path)
    checks.add_argument("--expect", nargs="+", required=True, help="view files, relative to --dir")
    checks.add_argument("--results", nargs="*", default=[], help="read-back results of the layout tool")
    checks.add_argument("--report", required=True, type=Path)
    arguments = parser.parse_args()
    if arguments.command == "gds":
        return merge_gds(arguments)
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
