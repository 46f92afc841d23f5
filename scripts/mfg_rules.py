#!/usr/bin/env python3
"""Derive the manufacturability rules of one level from the installed ASAP7 kit."""

import argparse
import json
import math
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mfg_kit  # noqa: E402

# Product rule set, as the requirements state it
RESERVED_PERIOD = 5
PADDING_SITES = 1
PADDING_PIN_COUNT = 5

# Reserved track of each group of five, counted from the first track of the top's grid
GLOBAL_PHASE = 2

# Shapes below the clock layer pair must lie within this many rows of a pin of their net. The router's
# stubs on the bank stayed within one row, so two leave a margin without admitting real wiring.
STUB_ALLOWANCE_ROWS = 2

LEVELS = {
    "stq_bank": {
        "reserved_layer": "M6",
        "clock_layers": ["M5", "M6"],
        "clock_ports": ["clk"],
        "blocks": {},
        "macro_lefs": ["fakeregfile_32x46.lef"],
    },
    "stq_top": {
        "reserved_layer": "M7",
        "clock_layers": ["M6", "M7"],
        "clock_ports": ["clk", "rp_clk"],
        "blocks": {"stq_bank": {"clock_pins": ["clk"], "reserved_layer": "M6"}},
        "macro_lefs": [],
    },
}

VT_TAGS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def kit_files(platform):
    lef_dir = platform / "lef"
    tech_lef = lef_dir / "asap7_tech_1x_201209.lef"
    cell_lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef"))
    if not tech_lef.is_file():
        raise mfg_kit.KitError(f"missing technology LEF {tech_lef}")
    if not cell_lefs:
        raise mfg_kit.KitError(f"no standard-cell LEF in {lef_dir}")
    liberty = []
    for cell_lef in cell_lefs:
        tag = cell_lef.name.split("_")[2]
        if tag not in VT_TAGS:
            raise mfg_kit.KitError(f"unknown threshold tag in {cell_lef.name}")
        files = sorted(path for path in (platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{VT_TAGS[tag]}_SS_*.lib*")
                       if "FAKE" not in path.name)
        if not files:
            raise mfg_kit.KitError(f"no SS Liberty for {VT_TAGS[tag]} in {platform / 'lib' / 'NLDM'}")
        liberty.extend(files)
    tracks = platform / "openRoad" / "make_tracks.tcl"
    return tech_lef, cell_lefs, liberty, tracks


def nm(value, units):
    return int(round(value * units))


def lcm(*values):
    result = 1
    for value in values:
        result = result * value // math.gcd(result, value)
    return result


def track_grid(lef, patterns, name):
    layer = lef.layers[name]
    if layer.pitch is None or layer.direction not in ("HORIZONTAL", "VERTICAL"):
        raise mfg_kit.KitError(f"layer {name} has no pitch or direction in the technology LEF")
    axis = "y" if layer.direction == "HORIZONTAL" else "x"
    if name in patterns:
        if len(patterns[name]) != 1:
            raise mfg_kit.KitError(f"layer {name} has more than one track pattern")
        offset = patterns[name][0][f"{axis}_offset"]
        pitch = patterns[name][0][f"{axis}_pitch"]
        source = "track script"
        if abs(pitch - layer.pitch[0]) > 1e-9:
            raise mfg_kit.KitError(f"layer {name}: track pitch {pitch} differs from the LEF pitch {layer.pitch[0]}")
    elif layer.offset is not None:
        offset = layer.offset[0]
        pitch = layer.pitch[0]
        source = "technology LEF"
    else:
        raise mfg_kit.KitError(f"layer {name} has neither a track pattern nor an OFFSET")
    return {"layer": name, "direction": layer.direction, "axis": axis, "pitch": pitch, "offset": offset,
            "source": source}


def spacing_for(layer, width):
    spacing = layer.spacing or 0.0
    for row_width, row_spacing in layer.spacing_table:
        if width >= row_width:
            spacing = max(spacing, row_spacing)
    return spacing


def reserved_rules(lef, patterns, level, config, site):
    grid = track_grid(lef, patterns, config["reserved_layer"])
    layer = lef.layers[grid["layer"]]
    units = lef.units
    pitch = nm(grid["pitch"], units)
    offset = nm(grid["offset"], units)
    min_width = layer.width
    min_spacing = spacing_for(layer, min_width)

    # Widest strap that fits between two reserved wires, kept apart by the spacing its width asks for
    span = RESERVED_PERIOD * grid["pitch"] - min_width
    widest = 0.0
    for width in sorted(set(layer.width_table or [min_width])):
        if width <= span - 2 * spacing_for(layer, width) + 1e-9:
            widest = width
    rules = dict(grid)
    rules.update({
        "period": RESERVED_PERIOD,
        "phase": GLOBAL_PHASE,
        "phase_origin": "die origin (0, 0) of stq_top",
        "first_coordinates": [round((offset + pitch * index) / units, 6)
                              for index in range(GLOBAL_PHASE, GLOBAL_PHASE + 4 * RESERVED_PERIOD, RESERVED_PERIOD)],
        "wire_width": min_width,
        "wire_spacing": min_spacing,
        "spacing_table": layer.spacing_table,
        "widest_strap_between": widest,
        "free_track_residues": [residue for residue in range(RESERVED_PERIOD) if residue != GLOBAL_PHASE],
    })
    if level == "stq_bank":
        rules["note"] = ("The bank keeps the global phase in its own coordinates, so every copy must be placed "
                         "where its origin keeps that phase (see block_placement in the top's rules).")
    rules["block_placement"] = {name: block_placement(lef, patterns, site, block)
                                for name, block in config["blocks"].items()}
    return rules


def block_placement(lef, patterns, site, block):
    units = lef.units
    grid = track_grid(lef, patterns, block["reserved_layer"])
    pitch = nm(grid["pitch"], units)
    offset = nm(grid["offset"], units)
    period = RESERVED_PERIOD * pitch

    # Horizontal grids of the bank's own layers, and its rows
    vertical = []
    horizontal = [nm(site["height"], units)]
    for name in lef.routing_layers():
        if name == block["reserved_layer"]:
            break
        layer = lef.layers[name]
        for pattern in patterns.get(name, []):
            if layer.direction == "HORIZONTAL":
                horizontal.append(nm(pattern["y_pitch"], units))
            else:
                vertical.append(nm(pattern["x_pitch"], units))
    y_step = lcm(period, *horizontal)
    x_step = lcm(nm(site["width"], units), *vertical)

    # A copy flipped in y maps local track j to global (origin_y + height - 2 * offset) / pitch - j
    flipped_residue = (2 * GLOBAL_PHASE * pitch + 2 * offset) % period
    return {
        "reserved_layer": block["reserved_layer"],
        "clock_pins": block["clock_pins"],
        "local_phase": GLOBAL_PHASE,
        "orientations_unflipped": ["N", "FN"],
        "orientations_flipped": ["S", "FS"],
        "unflipped_y_modulo": round(period / units, 6),
        "unflipped_y_residue": 0.0,
        "flipped_y_plus_height_modulo": round(period / units, 6),
        "flipped_y_plus_height_residue": round(flipped_residue / units, 6),
        "y_step": round(y_step / units, 6),
        "x_step": round(x_step / units, 6),
        "x_step_basis": "placement site and the vertical track pitches below the reserved layer",
        "y_step_basis": "row height, the horizontal track pitches below the reserved layer, "
                        "and five pitches of the reserved layer",
    }


def padding_rules(lef, cells):
    masters = {}
    mismatches = []
    for name in sorted(lef.macros):
        macro = lef.macros[name]
        if macro.macro_class != "CORE":
            continue
        reasons = []
        lef_count = len(macro.signal_pins())
        cell = cells.get(name)
        count = lef_count
        if cell is not None:
            liberty_count = len(cell.signal_pins())
            if liberty_count != lef_count:
                mismatches.append(name)
                count = max(count, liberty_count)
            input_names = {pin["name"] for pin in cell.inputs()}
            if "ff" in cell.groups and {"SE", "SI"} <= input_names:
                reasons.append("scan flop")
            if cell.clock_gating:
                reasons.append("clock gate")
        elif name.startswith(("SDF", "ICG")):
            raise mfg_kit.KitError(f"{name} has no Liberty cell, so its function is unknown")
        if count >= PADDING_PIN_COUNT:
            reasons.append(f"{count} signal pins")
        if reasons:
            masters[name] = ", ".join(reasons)
    fillers = sorted(name for name, macro in lef.macros.items() if macro.macro_class == "CORE SPACER")
    if not fillers:
        raise mfg_kit.KitError("no filler or decap cell (CLASS CORE SPACER) in the cell LEFs")
    scan = [name for name, reason in masters.items() if "scan flop" in reason]
    gates = [name for name, reason in masters.items() if "clock gate" in reason]
    if not scan or not gates:
        raise mfg_kit.KitError("found no scan flop or no clock gate in the kit")
    return {
        "sites_left": PADDING_SITES,
        "sites_right": PADDING_SITES,
        "signal_pin_threshold": PADDING_PIN_COUNT,
        "masters": masters,
        "allowed_neighbours": fillers,
        "pin_count_mismatches": mismatches,
    }


def tree_cells(cells):
    tree = {}
    for name in sorted(cells):
        cell = cells[name]
        inputs = cell.inputs()
        outputs = cell.outputs()
        if cell.clock_gating:
            clock_in = [pin["name"] for pin in inputs if pin["gate_clock"]]
            clock_out = [pin["name"] for pin in outputs if pin["gate_out"]]
            if len(clock_in) == 1 and len(clock_out) == 1:
                tree[name] = {"input": clock_in[0], "output": clock_out[0], "kind": "clock gate"}
            continue
        if len(inputs) != 1 or len(outputs) != 1 or cell.groups:
            continue
        source = inputs[0]["name"]
        function = (outputs[0]["function"] or "").replace(" ", "")
        if function in (source, f"({source})"):
            tree[name] = {"input": source, "output": outputs[0]["name"], "kind": "buffer"}
        elif function in (f"!{source}", f"(!{source})", f"!({source})", f"{source}'"):
            tree[name] = {"input": source, "output": outputs[0]["name"], "kind": "inverter"}
    return tree


def clock_rules(lef, cells, config, site):
    routing = lef.routing_layers()
    for name in config["clock_layers"]:
        if name not in routing:
            raise mfg_kit.KitError(f"clock layer {name} is not a routing layer")
    tree = tree_cells(cells)
    if not any(entry["kind"] == "clock gate" for entry in tree.values()):
        raise mfg_kit.KitError("no clock gate among the Liberty cells")
    return {
        "layers": config["clock_layers"],
        "ports": config["clock_ports"],
        "stub_allowance": round(STUB_ALLOWANCE_ROWS * site["height"], 6),
        "stub_allowance_basis": f"{STUB_ALLOWANCE_ROWS} rows",
        "tree_cells": tree,
        "blocks": {name: block["clock_pins"] for name, block in config["blocks"].items()},
    }


def tcl_list(names, indent="  "):
    return "\n".join(f"{indent}{name}" for name in names)


def write_tcl(path, level, rules):
    padding = rules["padding"]
    reserved = rules["reserved_tracks"]
    clock = rules["clock_layers"]
    lines = [
        f"# Manufacturability rules of {level}, written by scripts/mfg_rules.py from the installed kit",
        "# Source once the design and its tracks are loaded, after the RC settings, in every stage",
        "# that places, builds the clock tree or routes. Sourcing it again adds nothing twice.",
        "",
        "# Padding",
        "set mfg_padding_masters {",
        tcl_list(padding["masters"]),
        "}",
        "set mfg_padded_masters {}",
        "foreach master_name $mfg_padding_masters {",
        "  if {[[ord::get_db] findMaster $master_name] != \"NULL\"} {",
        "    lappend mfg_padded_masters $master_name",
        "  }",
        "}",
        "if {[llength $mfg_padded_masters] == 0} {",
        "  error \"manufacturability rules: none of the padded masters is loaded\"",
        "}",
        f"set_placement_padding -masters $mfg_padded_masters -left {padding['sites_left']} "
        f"-right {padding['sites_right']}",
        "",
        f"# Reserved tracks on {reserved['layer']}",
        "# A wire-wide routing obstruction runs along each reserved track over the whole die. Both routers",
        "# keep every shape the spacing rule away from it, and global routing takes it off the capacity.",
        f"set mfg_reserved_layer {reserved['layer']}",
        f"set mfg_reserved_pitch {reserved['pitch']}",
        f"set mfg_reserved_offset {reserved['offset']}",
        f"set mfg_reserved_period {reserved['period']}",
        f"set mfg_reserved_phase {reserved['phase']}",
        f"set mfg_reserved_width {reserved['wire_width']}",
        "set mfg_block [ord::get_db_block]",
        "set mfg_layer [[ord::get_db_tech] findLayer $mfg_reserved_layer]",
        "set mfg_units [[ord::get_db_tech] getDbUnitsPerMicron]",
        "set mfg_pitch_dbu [expr {round($mfg_reserved_pitch * $mfg_units)}]",
        "set mfg_offset_dbu [expr {round($mfg_reserved_offset * $mfg_units)}]",
        "set mfg_half_width [expr {round($mfg_reserved_width * $mfg_units / 2.0)}]",
        "set mfg_die [$mfg_block getDieArea]",
        "",
        "# The rule grid must be the grid the router uses",
        "set mfg_grid [$mfg_block findTrackGrid $mfg_layer]",
        "if {$mfg_grid == \"NULL\"} {",
        "  error \"manufacturability rules: $mfg_reserved_layer has no tracks yet\"",
        "}",
    ]
    if reserved["axis"] == "y":
        lines += [
            "set mfg_tracks [$mfg_grid getGridY]",
            "set mfg_low [$mfg_die yMin]",
            "set mfg_high [$mfg_die yMax]",
        ]
    else:
        lines += [
            "set mfg_tracks [$mfg_grid getGridX]",
            "set mfg_low [$mfg_die xMin]",
            "set mfg_high [$mfg_die xMax]",
        ]
    lines += [
        "foreach track $mfg_tracks {",
        "  if {($track - $mfg_offset_dbu) % $mfg_pitch_dbu != 0} {",
        "    error \"manufacturability rules: $mfg_reserved_layer track at $track is off the rule grid\"",
        "  }",
        "}",
        "",
        "set mfg_existing {}",
        "foreach obstruction [$mfg_block getObstructions] {",
        "  set box [$obstruction getBBox]",
        "  if {[$box getTechLayer] == $mfg_layer} {",
        "    lappend mfg_existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]",
        "  }",
        "}",
        "set mfg_first [expr {int(ceil(double($mfg_low - $mfg_offset_dbu) / $mfg_pitch_dbu))}]",
        "set mfg_reserved_count 0",
        "for {set index $mfg_first} {1} {incr index} {",
        "  set track [expr {$mfg_offset_dbu + $index * $mfg_pitch_dbu}]",
        "  if {$track > $mfg_high} {",
        "    break",
        "  }",
        "  if {(($index % $mfg_reserved_period) + $mfg_reserved_period) % $mfg_reserved_period != $mfg_reserved_phase} {",
        "    continue",
        "  }",
        "  incr mfg_reserved_count",
    ]
    if reserved["axis"] == "y":
        lines += ["  set box [list [$mfg_die xMin] [expr {$track - $mfg_half_width}] [$mfg_die xMax] "
                  "[expr {$track + $mfg_half_width}]]"]
    else:
        lines += ["  set box [list [expr {$track - $mfg_half_width}] [$mfg_die yMin] "
                  "[expr {$track + $mfg_half_width}] [$mfg_die yMax]]"]
    lines += [
        "  if {[lsearch -exact $mfg_existing $box] >= 0} {",
        "    continue",
        "  }",
        "  set obstruction [odb::dbObstruction_create $mfg_block $mfg_layer {*}$box]",
    ]
    lines += [
        "}",
        f"puts \"manufacturability rules: $mfg_reserved_count reserved {reserved['layer']} tracks\"",
        "",
        "# Clock nets above the last buffer level",
        "# The router applies the clock range only to clock nets that reach no register or clock-gate clock pin.",
        "# Nets that feed clock gates beside buffers need their own range: mfg_clock_trunk_nets lists every",
        "# net above the last buffer level once the tree is built.",
        f"set mfg_clock_layers {{{' '.join(clock['layers'])}}}",
        f"set mfg_clock_ports {{{' '.join(clock['ports'])}}}",
        f"set_routing_layers -clock {clock['layers'][0]}-{clock['layers'][1]}",
        f"set_wire_rc -clock -layers {{{' '.join(clock['layers'])}}}",
        "",
        "array set mfg_tree_inputs {",
        tcl_list(f"{name} {entry['input']}" for name, entry in clock["tree_cells"].items()),
        "}",
        "array set mfg_tree_outputs {",
        tcl_list(f"{name} {entry['output']}" for name, entry in clock["tree_cells"].items()),
        "}",
        "array set mfg_clock_blocks {",
        tcl_list(f"{name} {{{' '.join(pins)}}}" for name, pins in clock["blocks"].items()),
        "}",
        "",
        "proc mfg_clock_trunk_nets {} {",
        "  global mfg_clock_ports mfg_tree_inputs mfg_tree_outputs mfg_clock_blocks",
        "  set block [ord::get_db_block]",
        "  set pending {}",
        "  foreach port $mfg_clock_ports {",
        "    set bterm [$block findBTerm $port]",
        "    if {$bterm == \"NULL\" || [$bterm getNet] == \"NULL\"} {",
        "      error \"manufacturability rules: clock port $port is missing\"",
        "    }",
        "    lappend pending [$bterm getNet]",
        "  }",
        "  set seen [dict create]",
        "  set trunks {}",
        "  while {[llength $pending] > 0} {",
        "    set net [lindex $pending end]",
        "    set pending [lrange $pending 0 end-1]",
        "    set name [$net getName]",
        "    if {[dict exists $seen $name]} {",
        "      continue",
        "    }",
        "    dict set seen $name 1",
        "    set trunk 0",
        "    foreach iterm [$net getITerms] {",
        "      set inst [$iterm getInst]",
        "      set master [[$inst getMaster] getName]",
        "      set pin [[$iterm getMTerm] getName]",
        "      if {[info exists mfg_tree_inputs($master)] && $mfg_tree_inputs($master) eq $pin} {",
        "        set trunk 1",
        "        set output [$inst findITerm $mfg_tree_outputs($master)]",
        "        if {$output != \"NULL\" && [$output getNet] != \"NULL\"} {",
        "          lappend pending [$output getNet]",
        "        }",
        "      } elseif {[info exists mfg_clock_blocks($master)] && [lsearch -exact $mfg_clock_blocks($master) $pin] >= 0} {",
        "        set trunk 1",
        "      }",
        "    }",
        "    if {$trunk} {",
        "      lappend trunks $name",
        "    }",
        "  }",
        "  return $trunks",
        "}",
        "",
    ]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--out", required=True, type=Path, help="folder for rules.tcl and rules.json")
    parser.add_argument("--platform", type=Path, help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    arguments = parser.parse_args()

    platform = arguments.platform
    if platform is None:
        if "FLOW_HOME" not in os.environ:
            print("ERROR: FLOW_HOME is not set and --platform is not given", file=sys.stderr)
            return 2
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    config = LEVELS[arguments.level]

    try:
        tech_lef, cell_lefs, liberty, track_script = kit_files(platform)
        lef = mfg_kit.read_lefs([tech_lef, *cell_lefs])
        cells = {}
        for path in liberty:
            mfg_kit.read_liberty(path, cells)
        patterns = mfg_kit.read_track_script(track_script)
        macro_lefs = [platform / "lef" / name for name in config["macro_lefs"]]
        for path in macro_lefs:
            if not path.is_file():
                raise mfg_kit.KitError(f"missing macro LEF {path}")
        if lef.units is None:
            raise mfg_kit.KitError("the technology LEF has no database units")
        core_sites = [site for site in lef.sites.values() if site["class"] == "CORE"]
        if len(core_sites) != 1:
            raise mfg_kit.KitError(f"expected one core site, found {len(core_sites)}")
        site = core_sites[0]

        rules = {
            "level": arguments.level,
            "kit": {
                "technology_lef": str(tech_lef),
                "cell_lefs": [str(path) for path in cell_lefs],
                "macro_lefs": [str(path) for path in macro_lefs],
                "liberty": [str(path) for path in liberty],
                "track_script": str(track_script),
            },
            "site": site,
            "padding": padding_rules(lef, cells),
            "reserved_tracks": reserved_rules(lef, patterns, arguments.level, config, site),
            "clock_layers": clock_rules(lef, cells, config, site),
        }
    except (mfg_kit.KitError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "rules.json").write_text(json.dumps(rules, indent=1) + "\n")
    write_tcl(arguments.out / "rules.tcl", arguments.level, rules)

    reserved = rules["reserved_tracks"]
    print(f"{arguments.level}: site {site['width']} x {site['height']} um, "
          f"{len(rules['padding']['masters'])} padded masters, "
          f"{len(rules['clock_layers']['tree_cells'])} clock tree cells")
    print(f"{arguments.level}: reserved {reserved['layer']} {reserved['axis']} = {reserved['offset']} + "
          f"{reserved['pitch']} * k, k mod {reserved['period']} = {reserved['phase']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
