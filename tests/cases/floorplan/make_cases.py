#!/usr/bin/env python3
"""Write the placed cases of the floorplan checker: a clean bank and top, and one planted fault each."""

import argparse
import json
from pathlib import Path

UNITS = 1000
SITE = 54
ROW = 270

# Kit master sizes in nanometres, from the kit's cell LEF
SIZES = {
    "SDFHx1_ASAP7_75t_L": (1350, 270),
    "ICGx1_ASAP7_75t_L": (972, 270),
    "BUFx2_ASAP7_75t_L": (270, 270),
    "INVx1_ASAP7_75t_L": (162, 270),
    "CKINVDCx20_ASAP7_75t_L": (2052, 270),
    "TIELOx1_ASAP7_75t_L": (162, 270),
    "TAPCELL_ASAP7_75t_L": (108, 270),
    "fakeregfile_32x46": (6080, 16800),
}
PADDED = {"SDFHx1_ASAP7_75t_L": "scan flop", "ICGx1_ASAP7_75t_L": "clock gate"}
FLOP = "SDFHx1_ASAP7_75t_L"
FLOP_BEFORE_SCAN = "DFFHQNx1_ASAP7_75t_L"
GATE = "ICGx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_L"
BULK = "CKINVDCx20_ASAP7_75t_L"
SRAM = "fakeregfile_32x46"

BANK_SETTINGS = {
    "start_utilisation": "0.48",
    "core_aspect": "1.5",
    "macro_side": "east",
    "macro_strip": "5.4",
    "pin_side": "west",
    "pin_layers": "{M4 M6}",
    "signal_layers": "M2-M6",
    "scan_chains": "3",
}

TOP_SETTINGS = {
    "notch_channel": "10.0",
    "signal_layers": "M2-M7",
    "scan_chains": "3",
    "scan_first_chain": "24",
    "scan_chain_clocks": "{clk clk rp_clk}",
}


class Case:
    def __init__(self):
        self.design = ""
        self.die = []
        self.rows = []
        self.components = []
        self.pins = []
        self.blockages = []
        self.special = []
        self.nets = {}
        self.synth = {}
        self.settings = {}
        self.rules = None
        self.lef = None

    def place(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append([name, master, status, x, y, orient])

    def connect(self, net, *terminals):
        self.nets.setdefault(net, []).extend(terminals)

    def pin(self, name, direction, layer, x, y, horizontal, use="SIGNAL", net=None):
        # horizontal pins lie along x (west and east edges), vertical ones along y
        rect = (-200, -12, 200, 12) if horizontal else (-12, -200, 12, 200)
        self.pins.append([name, net or name, direction, use, layer, rect, (x, y)])

    def component(self, name):
        for component in self.components:
            if component[0] == name:
                return component
        raise KeyError(name)


# Bank: portrait core, SRAM column on the east edge, pins on the west edge, three chains

def bank_case(sites=1333, rows=400, chains=(100, 100, 100), reference=(1333, 400), sram_orient=None,
              column_shift=0, strip=5400, pin_edges=None, pin_layers=None, power_layer=None, settings=None,
              broken=None, stray_flop=False, loose_gate=False):
    case = Case()
    case.design = "stq_bank"
    margin = 1080
    core_width = sites * SITE
    core_height = rows * ROW
    x0 = y0 = margin
    x1 = x0 + core_width
    y1 = y0 + core_height
    die = (x1 + margin, y1 + margin)
    case.die = [(0, 0), die]
    for row in range(rows):
        case.rows.append((f"ROW_{row}", x0, y0 + row * ROW, "N" if row % 2 == 0 else "FS", sites))

    # SRAM column, centred, against the core's east edge
    sram_width, sram_height = SIZES[SRAM]
    column_x = x0 + ((x1 - sram_width - x0) // SITE) * SITE - column_shift
    column_y = (y0 + y1 - 6 * sram_height) // 2
    for index in range(6):
        orient = (sram_orient or {}).get(index, "N")
        name = f"u_data.g_sram[{index}].u_sram.u_macro"
        case.place(name, SRAM, column_x, column_y + index * sram_height, orient, "FIXED")
        case.synth[name] = SRAM
    if strip:
        case.blockages.append(("soft", (column_x - strip, column_y, column_x, column_y + 6 * sram_height)))

    # logic cells fill rows west of the strip
    cursor = {"x": x0, "row": 0}
    logic_end = column_x - strip - 2 * SITE

    def put(name, master, synth_master=None):
        width = SIZES[master][0] + 2 * SITE
        if cursor["x"] + width > logic_end:
            cursor["x"] = x0
            cursor["row"] += 1
        case.place(name, master, cursor["x"] + SITE, y0 + cursor["row"] * ROW,
                   "N" if cursor["row"] % 2 == 0 else "FS")
        cursor["x"] += width
        if synth_master:
            case.synth[name] = synth_master

    # ports on the west edge, M4 and M6 in turn
    names = ["clk", "rst_n", "scan_en"] + [f"scan_in[{index}]" for index in range(3)] + \
        [f"scan_out[{index}]" for index in range(3)] + [f"d_in[{index}]" for index in range(12)] + \
        [f"d_out[{index}]" for index in range(12)]
    for index, name in enumerate(names):
        direction = "OUTPUT" if name.startswith(("scan_out", "d_out")) else "INPUT"
        layer = (pin_layers or {}).get(name, "M4" if index % 2 == 0 else "M6")
        y = y0 + 20000 + index * 2000
        edge = (pin_edges or {}).get(name, "west")
        if edge == "west":
            case.pin(name, direction, layer, 200, y, True)
        else:
            case.pin(name, direction, "M5", 10000 + index * 500, die[1] - 200, False)
        if name.startswith("d_"):
            case.connect(name, ("PIN", name))
    case.pin("VDD", "INOUT", "M6", die[0] // 2, 5000, True, use="POWER")
    case.pin("VSS", "INOUT", "M6", die[0] // 2, 5320, True, use="POWER")

    # supplies: rails and straps
    for net in ("VDD", "VSS"):
        lines = [f"- {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}",
                 f"  + ROUTED M1 18 + SHAPE FOLLOWPIN ( {x0} {y0} ) ( {x1} {y0} )",
                 f"  NEW M2 18 + SHAPE FOLLOWPIN ( {x0} {y0} ) ( {x1} {y0} )",
                 f"  NEW M5 120 + SHAPE STRIPE ( {x0 + 5000} {y0} ) ( {x0 + 5000} {y1} )",
                 f"  NEW M6 160 + SHAPE STRIPE ( {x0} {y0 + 5000} ) ( {x1} {y0 + 5000} )"]
        if power_layer:
            lines.append(f"  NEW {power_layer} 160 + SHAPE STRIPE ( {x0 + 9000} {y0} ) ( {x0 + 9000} {y1} )")
        case.special.append("\n".join(lines) + " ;")

    # clock, scan enable and the clock gates
    put("input1", BUFFER)
    put("input2", BUFFER)
    case.connect("clk", ("PIN", "clk"), ("input1", "A"))
    case.connect("clk_buffered", ("input1", "Y"))
    case.connect("scan_en", ("PIN", "scan_en"), ("input2", "A"))
    case.connect("scan_en_buffered", ("input2", "Y"))
    gates = [f"clockgate_{index}" for index in range(6)]
    for index, gate in enumerate(gates):
        put(gate, GATE, GATE)
        case.connect("clk_buffered", (gate, "CLK"))
        if loose_gate and index == 3:
            put("tie_gate", "TIELOx1_ASAP7_75t_L", "TIELOx1_ASAP7_75t_L")
            case.connect("gate_tie", ("tie_gate", "L"), (gate, "SE"))
        else:
            case.connect("scan_en_buffered", (gate, "SE"))
        case.connect(f"gated_clk_{index}", (gate, "GCLK"))

    # chains: scan_in, input buffer, flops (a repair buffer now and then), output buffer, scan_out
    flops = []
    for chain, length in enumerate(chains):
        buffer = f"input{3 + chain}"
        put(buffer, BUFFER)
        case.connect(f"scan_in[{chain}]", ("PIN", f"scan_in[{chain}]"), (buffer, "A"))
        net = f"scan_in_buffered_{chain}"
        case.connect(net, (buffer, "Y"))
        for index in range(length):
            flop = f"u_entries.chain{chain}_reg[{index}]$_DFF_P_"
            put(flop, FLOP, FLOP_BEFORE_SCAN)
            flops.append(flop)
            if broken != (chain, index):
                case.connect(net, (flop, "SI"))
            case.connect("scan_en_buffered", (flop, "SE"))
            case.connect(f"gated_clk_{(chain * length + index) % len(gates)}", (flop, "CLK"))
            net = f"chain{chain}_q_{index}"
            case.connect(net, (flop, "QN"))
            if index % 10 == 0:
                load = f"_load_{chain}_{index}_"
                put(load, INVERTER, INVERTER)
                case.connect(net, (load, "A"))
            if index % 25 == 24:
                buffer = f"rebuffer_{chain}_{index}"
                put(buffer, BUFFER)
                case.connect(net, (buffer, "A"))
                net = f"chain{chain}_q_{index}_buffered"
                case.connect(net, (buffer, "Y"))
        buffer = f"output{chain + 1}"
        put(buffer, BUFFER)
        case.connect(net, (buffer, "A"))
        case.connect(f"scan_out[{chain}]", (buffer, "Y"), ("PIN", f"scan_out[{chain}]"))
    if stray_flop:
        put("u_entries.stray_reg$_DFF_P_", FLOP, FLOP_BEFORE_SCAN)
        put("tie_stray", "TIELOx1_ASAP7_75t_L", "TIELOx1_ASAP7_75t_L")
        case.connect("stray_tie", ("tie_stray", "L"), ("u_entries.stray_reg$_DFF_P_", "SI"))
        case.connect("scan_en_buffered", ("u_entries.stray_reg$_DFF_P_", "SE"))

    # bulk logic up to the starting utilisation of the reference core
    reference_area = reference[0] * SITE * reference[1] * ROW
    used = 0
    for name, master, *_ in case.components:
        if name not in case.synth:
            continue
        width, height = SIZES[master]
        used += width * height
        if master in PADDED:
            used += 2 * SITE * height
    bulk_width, bulk_height = SIZES[BULK]
    bulk = round((0.48 * reference_area - used) / (bulk_width * bulk_height))
    if bulk < 0:
        raise ValueError("the cells fill more than the starting utilisation")
    for index in range(bulk):
        put(f"_{index + 10000}_", BULK, BULK)
    for index in range(0, len(gates)):
        case.connect(f"gate_enable_{index}", (f"_{index + 10000}_", "Y"), (gates[index], "ENA"))

    # taps, which the netlist does not hold
    for row in range(0, rows, 2):
        case.place(f"TAP_TAPCELL_ROW_{row}", "TAPCELL_ASAP7_75t_L", x0, y0 + row * ROW, "N", "FIXED")

    case.settings = dict(BANK_SETTINGS, **(settings or {}))
    case.rules = {"padding": {"masters": PADDED}}
    return case


# Top: L-shaped die, eight banks facing two trunks, pins by edge, three chains of its own

# Geometries of the top in nanometres. Columns c0 to c3 and rows r0 to r2; trunk1 is T1's width in row r0
# (south of the spine) and trunk1_north its width in rows r1 and r2 (None: the same, a uniform T1); channel is
# the south row's plain channel between u_bank1 and u_bank2, notch_channel the one between u_bank5/u_bank7 and
# the notch's west edge.
# - NEXT: the stepped T1 of the next floorplan, release 1.1's banks, T1 south, T2 and spine with T1 52.272 um
#   wide north of the spine; notch 263.952 x 239.76 um from (222.048, 198.72), 29.7% of a 486.0 x 438.48 um box,
#   and u_bank1 (168.048 to 247.968) reaches east of the notch's x under the notch.
# - RELEASE_1_1: release 1.1's uniform T1 of 88.128 um; notch 228.096 x 239.76 um from (257.904, 198.72), 25.7%.
# - SMALL: a uniform T1 with small banks, T2 and spine sized for a notch of 58 x 64 um in 118 x 106 um, 29.7%.
NEXT = {"bank": (79920, 118800), "trunk1": 88128, "trunk1_north": 52272, "channel": 9936, "notch_channel": 9936,
        "trunk2": 68256, "spine": 79920, "stack_gap": 2160}
RELEASE_1_1 = dict(NEXT, trunk1_north=None)
SMALL = {"bank": (20000, 30000), "trunk1": 14000, "trunk1_north": None, "channel": 6000, "notch_channel": 6000,
         "trunk2": 18000, "spine": 12000, "stack_gap": 4000}


def bank_lef(width, height):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "DIVIDERCHAR \"/\" ;", "", "MACRO stq_bank",
             "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {width / UNITS:.3f} BY {height / UNITS:.3f} ;"]
    pins = [("clk", "INPUT"), ("scan_en", "INPUT")] + [(f"scan_in[{index}]", "INPUT") for index in range(3)] + \
        [(f"scan_out[{index}]", "OUTPUT") for index in range(3)] + [("d_in", "INPUT"), ("d_out", "OUTPUT")]
    for index, (name, direction) in enumerate(pins):
        y = 2.0 + index * 0.5
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M4 ;", f"        RECT 0.000 {y - 0.012:.3f} 0.400 {y + 0.012:.3f} ;", "    END",
                  f"  END {name}"]
    for name in ("VDD", "VSS"):
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {'POWER' if name == 'VDD' else 'GROUND'} ;",
                  "    PORT", "      LAYER M6 ;", "        RECT 1.000 10.000 19.000 10.032 ;", "    END", f"  END {name}"]
    lines += ["END stq_bank", "", "END LIBRARY", ""]
    return "\n".join(lines)


def top_case(geometry=NEXT, orient=None, channel=None, notch_x=None, notch_y=None, bank_x=None, pin_edges=None,
             pin_layers=None, extra_pin=None, settings=None, sync_apart=False, sync_last=False, mixed_chain=False,
             swapped_bank_chain=False, rectangle=False):
    case = Case()
    case.design = "stq_top"
    bank_width, bank_height = geometry["bank"]
    case.lef = bank_lef(bank_width, bank_height)
    trunk1 = geometry["trunk1"]
    trunk1_north = geometry["trunk1_north"] or trunk1
    trunk2 = geometry["trunk2"]
    spine = geometry["spine"]
    stack_gap = geometry["stack_gap"]
    channel = geometry["channel"] if channel is None else channel
    columns = {"c0": 0, "c1": bank_width + trunk1}
    columns["c2"] = columns["c1"] + bank_width + channel
    columns["c3"] = columns["c2"] + bank_width + trunk2
    # column c1 north of the spine, which the notch's west edge follows
    columns["c1 north"] = bank_width + trunk1_north
    rows = {"r0": 0, "r1": bank_height + spine}
    rows["r2"] = rows["r1"] + bank_height + stack_gap
    die_x = columns["c3"] + bank_width
    die_y = rows["r2"] + bank_height
    notch_x = columns["c1 north"] + bank_width + geometry["notch_channel"] if notch_x is None else notch_x
    notch_y = rows["r1"] if notch_y is None else notch_y
    if rectangle:
        case.die = [(0, 0), (die_x, die_y)]
    else:
        case.die = [(0, 0), (0, die_y), (notch_x, die_y), (notch_x, notch_y), (die_x, notch_y), (die_x, 0)]
    for row in range(0, rows["r1"] // ROW):
        case.rows.append((f"ROW_{row}", bank_width, row * ROW, "N" if row % 2 == 0 else "FS", trunk1 // SITE))

    slots = [("u_bank0", "c0", "r0"), ("u_bank1", "c1", "r0"), ("u_bank2", "c2", "r0"), ("u_bank3", "c3", "r0"),
             ("u_bank4", "c0", "r1"), ("u_bank5", "c1 north", "r1"), ("u_bank6", "c0", "r2"),
             ("u_bank7", "c1 north", "r2")]
    facing = {"c0": "FN", "c1": "N", "c1 north": "N", "c2": "FN", "c3": "N"}
    for name, column, row in slots:
        x = (bank_x or {}).get(name, columns[column])
        case.place(name, "stq_bank", x, rows[row], (orient or {}).get(name, facing[column]), "FIXED")

    # logic cells in trunk T1, in rows from the south
    cursor = {"x": bank_width, "row": 0}

    def put(name, master):
        width = SIZES[master][0] + 2 * SITE
        if cursor["x"] + width > bank_width + trunk1:
            cursor["x"] = bank_width
            cursor["row"] += 1
        case.place(name, master, cursor["x"] + SITE, cursor["row"] * ROW, "N" if cursor["row"] % 2 == 0 else "FS")
        cursor["x"] += width

    # ports by edge
    edges = {
        "west": ["ld0_valid", "ld1_valid"] + [f"ld0_addr[{index}]" for index in range(4)] + ["fwd0_valid", "fwd1_valid"]
        + [f"fwd0_data[{index}]" for index in range(4)],
        "notch_west": ["alloc_valid[0]", "alloc_valid[1]", "alloc_ready", "sta0_valid", "sta1_valid"],
        "notch_south": ["std0_valid", "std1_valid"] + [f"std0_data[{index}]" for index in range(4)],
        # the chains of banks 4 to 7 (12 to 23) leave north, the others south
        "north": ["drain_valid", "drain_credit"]
        + [f"scan_in[{index}]" for index in range(12, 24)] + [f"scan_out[{index}]" for index in range(12, 24)],
        "south": ["br_valid", "untaint_valid", "commit_valid", "rp_req", "rp_ack", "rp_clk", "clk", "rst_n", "scan_en"]
        + [f"scan_in[{index}]" for index in range(27) if not 12 <= index < 24]
        + [f"scan_out[{index}]" for index in range(27) if not 12 <= index < 24],
    }
    if extra_pin:
        edges["south"].append(extra_pin)
    outputs = ("fwd", "alloc_ready", "drain_valid", "rp_ack", "scan_out")
    for edge, names in edges.items():
        for index, name in enumerate(names):
            where = (pin_edges or {}).get(name, edge)
            direction = "OUTPUT" if name.startswith(outputs) else "INPUT"
            if where == "west":
                layer = "M4" if index % 2 == 0 else "M6"
                case.pin(name, direction, layer, 200, bank_height + 1000 + index * 500, True)
            elif where == "notch_west":
                layer = "M4" if index % 2 == 0 else "M6"
                case.pin(name, direction, layer, notch_x - 400, notch_y + 1000 + index * 500, True)
            elif where == "notch_south":
                layer = "M5" if index % 2 == 0 else "M7"
                case.pin(name, direction, layer, notch_x + 1000 + index * 500, notch_y - 400, False)
            elif where == "north":
                layer = "M5" if index % 2 == 0 else "M7"
                case.pin(name, direction, layer, bank_width + 1000 + index * 500, die_y - 200, False)
            else:
                layer = "M5" if index % 2 == 0 else "M7"
                case.pin(name, direction, layer, bank_width + 500 + index * 200, 200, False)
            if name in (pin_layers or {}):
                case.pins[-1][4] = pin_layers[name]
    case.pin("VDD", "INOUT", "M9", 5000, 5000, True, use="POWER")
    case.pin("VSS", "INOUT", "M9", 5000, 8000, True, use="POWER")
    for net in ("VDD", "VSS"):
        case.special.append(f"- {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}\n"
                            f"  + ROUTED M8 1600 + SHAPE STRIPE ( 0 3200 ) ( {die_x} 3200 )\n"
                            f"  NEW M9 1600 + SHAPE STRIPE ( 3200 0 ) ( 3200 {die_y} ) ;")

    # clocks and scan enable
    for port, buffer in (("clk", "input1"), ("rp_clk", "input2"), ("scan_en", "input3")):
        put(buffer, BUFFER)
        case.connect(port, ("PIN", port), (buffer, "A"))
        case.connect(f"{port}_buffered", (buffer, "Y"))
    for bank, _, _ in slots:
        case.connect("clk_buffered", (bank, "clk"))
        case.connect("scan_en_buffered", (bank, "scan_en"))
    put("clockgate_0", GATE)
    case.connect("clk_buffered", ("clockgate_0", "CLK"))
    case.connect("scan_en_buffered", ("clockgate_0", "SE"))
    case.connect("gated_clk", ("clockgate_0", "GCLK"))

    # the banks' chains through the top
    for index in range(24):
        bank = f"u_bank{index // 3}"
        chain = index % 3
        if swapped_bank_chain and index in (6, 7):
            chain = 1 - chain
        buffer = f"input{10 + index}"
        put(buffer, BUFFER)
        case.connect(f"scan_in[{index}]", ("PIN", f"scan_in[{index}]"), (buffer, "A"))
        case.connect(f"bank_scan_in_{index}", (buffer, "Y"), (bank, f"scan_in[{chain}]"))
        case.connect(f"scan_out[{index}]", (bank, f"scan_out[{index % 3}]"), ("PIN", f"scan_out[{index}]"))

    # the top's own chains: two on clk (one through the clock gate), one on rp_clk
    def register(index):
        return f"u_regs.status_reg[{index}]$_DFF_P_"

    own = {
        24: ["u_ldin.key_reg[0]$_DFF_P_", "u_ldin.key_reg[1]$_DFF_P_", "u_regs.u_req_sync.stage1$_DFF_P_",
             "u_regs.u_req_sync.stage2$_DFF_P_", "u_rst.u_core_sync.stage1$_DFF_P_",
             "u_rst.u_core_sync.stage2$_DFF_P_"] + [f"u_sel.grant_reg[{index}]$_DFF_P_" for index in range(14)],
        25: [f"u_drain.count_reg[{index}]$_DFF_P_" for index in range(20)],
        26: ["u_regs.u_ack_sync.stage1$_DFF_P_", "u_regs.u_ack_sync.stage2$_DFF_P_", "u_rst.u_rp_sync.stage1$_DFF_P_",
             "u_rst.u_rp_sync.stage2$_DFF_P_"] + [register(index) for index in range(6)],
    }
    clocks = {24: "clk_buffered", 25: "gated_clk", 26: "rp_clk_buffered"}
    if sync_apart:
        chain = own[24]
        chain.insert(3, chain.pop(10))
    if sync_last:
        chain = own[26]
        chain.remove("u_regs.u_ack_sync.stage1$_DFF_P_")
        chain.append("u_regs.u_ack_sync.stage1$_DFF_P_")
    if mixed_chain:
        own[24].append(own[26].pop())
    clock_of = {flop: clocks[chain] for chain, flops in own.items() for flop in flops}
    if mixed_chain:
        clock_of[own[24][-1]] = "rp_clk_buffered"
    for chain, flops in own.items():
        buffer = f"input{40 + chain}"
        put(buffer, BUFFER)
        case.connect(f"scan_in[{chain}]", ("PIN", f"scan_in[{chain}]"), (buffer, "A"))
        net = f"own_scan_in_{chain}"
        case.connect(net, (buffer, "Y"))
        for index, flop in enumerate(flops):
            put(flop, FLOP)
            case.connect(net, (flop, "SI"))
            case.connect("scan_en_buffered", (flop, "SE"))
            case.connect(clock_of[flop], (flop, "CLK"))
            net = f"own_q_{chain}_{index}"
            case.connect(net, (flop, "QN"))
        buffer = f"output{chain}"
        put(buffer, BUFFER)
        case.connect(net, (buffer, "A"))
        case.connect(f"scan_out[{chain}]", (buffer, "Y"), ("PIN", f"scan_out[{chain}]"))

    case.settings = dict(TOP_SETTINGS, **(settings or {}))
    case.rules = None
    return case


# Writers

# instance names escape their brackets, as the placer writes them
def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_def(case, path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {case.design} ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;",
             "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in case.die) + " ;"]
    for name, x, y, orient, sites in case.rows:
        lines.append(f"ROW {name} asap7sc7p5t {x} {y} {orient} DO {sites} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(case.components)} ;")
    for name, master, status, x, y, orient in case.components:
        lines.append(f"    - {escape(name)} {master} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(case.pins)} ;")
    for name, net, direction, use, layer, rect, (x, y) in case.pins:
        lines.append(f"    - {name} + NET {net} + DIRECTION {direction} + USE {use}\n"
                     f"      + PORT\n        + LAYER {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )\n"
                     f"        + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")
    if case.blockages:
        lines.append(f"BLOCKAGES {len(case.blockages)} ;")
        for kind, (x0, y0, x1, y1) in case.blockages:
            lines.append(f"    - PLACEMENT + SOFT RECT ( {x0} {y0} ) ( {x1} {y1} ) ;")
        lines.append("END BLOCKAGES")
    lines.append(f"SPECIALNETS {len(case.special)} ;")
    lines += ["    " + text for text in case.special]
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(case.nets)} ;")
    for net, terminals in case.nets.items():
        connections = " ".join(f"( {escape(component)} {pin} )" for component, pin in terminals)
        lines.append(f"    - {net} {connections} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    write_def(case, folder / "3_place.def")
    settings = "\n".join(f"set {name} {value}" for name, value in case.settings.items())
    (folder / "setup.tcl").write_text(settings + "\n")
    if case.synth:
        (folder / "synth").mkdir(exist_ok=True)
        body = "\n".join(f"  {master} \\{name} ( );" for name, master in case.synth.items())
        (folder / "synth" / "synth.v").write_text(f"module {case.design} ();\n{body}\nendmodule\n")
    if case.rules:
        (folder / "mfg").mkdir(exist_ok=True)
        (folder / "mfg" / "rules.json").write_text(json.dumps(case.rules, indent=1))
    if case.lef:
        (folder / "stq_bank.lef").write_text(case.lef)


# Cases: the clean ones and one planted fault each
CASES = {
    "bank_clean": lambda: bank_case(),
    "bank_aspect": lambda: bank_case(sites=1290, rows=413),
    "bank_utilisation": lambda: bank_case(sites=1398, rows=419),
    "bank_sram_flipped": lambda: bank_case(sram_orient={2: "FN"}),
    "bank_sram_off_edge": lambda: bank_case(column_shift=54 * 56),
    "bank_strip_narrow": lambda: bank_case(strip=4000),
    "bank_strip_missing": lambda: bank_case(strip=0),
    "bank_pin_edge": lambda: bank_case(pin_edges={"d_in[3]": "north"}),
    "bank_pin_layer": lambda: bank_case(pin_layers={"d_out[5]": "M5"}),
    "bank_layers_settings": lambda: bank_case(settings={"signal_layers": "M2-M7"}),
    "bank_layers_supply": lambda: bank_case(power_layer="M7"),
    "bank_chain_broken": lambda: bank_case(broken=(1, 50)),
    "bank_chain_unbalanced": lambda: bank_case(chains=(100, 100, 80)),
    "bank_chain_long": lambda: bank_case(chains=(2010, 2010, 2010)),
    "bank_chain_count": lambda: bank_case(settings={"scan_chains": "4"}),
    "bank_stray_flop": lambda: bank_case(stray_flop=True),
    "bank_loose_gate": lambda: bank_case(loose_gate=True),
    "top_clean": lambda: top_case(),
    "top_uniform_clean": lambda: top_case(geometry=SMALL),
    "top_release_1_1": lambda: top_case(geometry=RELEASE_1_1),
    "top_rectangle": lambda: top_case(rectangle=True),
    "top_notch_small": lambda: top_case(notch_y=300000),
    # T1 stepped, but the notch's west edge left where release 1.1's uniform T1 put it
    "top_notch_channel_wide": lambda: top_case(notch_x=257904),
    # u_bank5 2.064 um east of where it would stand against the notch's west edge, so inside the notch
    "top_bank_in_notch": lambda: top_case(bank_x={"u_bank5": 144192}),
    "top_bank_flipped": lambda: top_case(orient={"u_bank1": "FN"}),
    "top_channel_wide": lambda: top_case(channel=12000),
    "top_pin_edge": lambda: top_case(pin_edges={"drain_valid": "west"}),
    "top_pin_unknown": lambda: top_case(extra_pin="spare_out"),
    "top_pin_layer": lambda: top_case(pin_layers={"drain_credit": "M8"}),
    "top_layers_settings": lambda: top_case(settings={"signal_layers": "M2-M6"}),
    "top_bank_chain_swapped": lambda: top_case(swapped_bank_chain=True),
    "top_sync_apart": lambda: top_case(sync_apart=True),
    "top_sync_last": lambda: top_case(sync_last=True),
    "top_chain_mixed": lambda: top_case(mixed_chain=True),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="folder that receives one folder a case")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()
    for name in arguments.cases or CASES:
        write_case(CASES[name](), arguments.out / name)


if __name__ == "__main__":
    main()
