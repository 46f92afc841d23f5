#!/usr/bin/env python3
"""Write the small DEF cases of the manufacturability checker: a clean bank and top, and one planted fault each."""

import argparse
from pathlib import Path

HERE = Path(__file__).resolve().parent

ROW = 270
SITE = 54
VIAS = {"M1": "VIA12", "M2": "VIA23", "M3": "VIA34", "M4": "VIA45", "M5": "VIA56", "M6": "VIA67"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


# Grids of the kit's track script, in nanometres
def m6_track(index):
    return 16 + 64 * index


def m7_track(index):
    return 16 + 64 * index


def climb(x, y, low, high):
    return [("via", layer, (x, y)) for layer in LAYERS[LAYERS.index(low):LAYERS.index(high)]]


def wire(layer, start, end):
    return [("wire", layer, start, end)]


def route_text(elements):
    lines = []
    for index, element in enumerate(elements):
        lead = "+ ROUTED" if index == 0 else "NEW"
        if element[0] == "wire":
            _, layer, (x1, y1), (x2, y2) = element
            lines.append(f"  {lead} {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        else:
            _, layer, (x, y) = element
            lines.append(f"  {lead} {layer} ( {x} {y} ) {VIAS[layer]}")
    return lines


class Case:
    def __init__(self, design, die):
        self.design = design
        self.die = die
        self.components = []
        self.pins = []
        self.nets = []
        self.special = []

    def place(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append((name, master, x, y, orient, status))

    def remove(self, name):
        self.components = [component for component in self.components if component[0] != name]

    def net(self, name, connections, route=(), use=None):
        self.nets.append((name, connections, list(route), use))

    def replace_route(self, name, route):
        self.nets = [(net, connections, list(route) if net == name else old, use)
                     for net, connections, old, use in self.nets]

    def text(self):
        width, height = self.die
        lines = [
            "VERSION 5.8 ;",
            'DIVIDERCHAR "/" ;',
            'BUSBITCHARS "[]" ;',
            f"DESIGN {self.design} ;",
            "UNITS DISTANCE MICRONS 1000 ;",
            f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
        ]
        for row in range(height // ROW):
            orient = "N" if row % 2 == 0 else "FS"
            lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW} {orient} DO {width // SITE} BY 1 STEP {SITE} 0 ;")
        lines += [
            f"TRACKS X 12 DO {(width - 12) // 48 + 1} STEP 48 LAYER M5 ;",
            f"TRACKS Y 16 DO {(height - 16) // 64 + 1} STEP 64 LAYER M6 ;",
            f"TRACKS X 16 DO {(width - 16) // 64 + 1} STEP 64 LAYER M7 ;",
            f"COMPONENTS {len(self.components)} ;",
        ]
        for name, master, x, y, orient, status in self.components:
            lines.append(f"- {name} {master} + {status} ( {x} {y} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        for name, direction, use, layer, x, y in self.pins:
            lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE {use}")
            lines.append(f"  + PORT + LAYER {layer} ( -50 -12 ) ( 50 12 ) + PLACED ( {x} {y} ) N ;")
        lines.append("END PINS")
        lines.append(f"SPECIALNETS {len(self.special)} ;")
        for name, use, shapes in self.special:
            lines.append(f"- {name} ( * {name} ) + USE {use}")
            for index, (layer, shape_width, (x1, y1), (x2, y2)) in enumerate(shapes):
                lead = "+ ROUTED" if index == 0 else "NEW"
                lines.append(f"  {lead} {layer} {shape_width} + SHAPE STRIPE ( {x1} {y1} ) ( {x2} {y2} )")
            lines.append("  ;")
        lines.append("END SPECIALNETS")
        lines.append(f"NETS {len(self.nets)} ;")
        for name, connections, route, use in self.nets:
            joined = " ".join(f"( {component} {pin} )" for component, pin in connections)
            lines.append(f"- {name} {joined}")
            if use:
                lines.append(f"  + USE {use}")
            lines += route_text(route)
            lines.append("  ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


def rails(width, height):
    shapes = []
    for row in range(height // ROW + 1):
        shapes.append(("M1", 18, (0, row * ROW), (width, row * ROW)))
    return shapes


def bank_case():
    # 10.8 x 8.1 um, rows of 0.27 um, the M6 straps on free tracks 30 and 31 (30 mod 5 = 0, 31 mod 5 = 1)
    case = Case("stq_bank", (10800, 8100))
    case.special.append(("VDD", "POWER", rails(10800, 8100)[0::2] + [("M6", 32, (0, m6_track(30)), (10800, m6_track(30)))]))
    case.special.append(("VSS", "GROUND", rails(10800, 8100)[1::2] + [("M6", 32, (0, m6_track(31)), (10800, m6_track(31)))]))
    case.pins.append(("clk", "INPUT", "CLOCK", "M4", 50, 2172))
    case.pins.append(("scan_en", "INPUT", "SIGNAL", "M4", 50, 5004))

    # Padded cells with fillers or free sites beside them
    case.place("decap_0", "DECAPx1_ASAP7_75t_L", 864, 1080)
    case.place("flop_0", "SDFHx1_ASAP7_75t_L", 1080, 1080)
    case.place("fill_0", "FILLERxp5_ASAP7_75t_L", 2430, 1080)
    case.place("inverter_0", "INVx1_ASAP7_75t_L", 2484, 1080)
    case.place("fill_1", "FILLERxp5_ASAP7_75t_L", 2106, 1620)
    case.place("gate_0", "ICGx1_ASAP7_75t_L", 2160, 1620)
    case.place("fill_2", "FILLER_ASAP7_75t_L", 3132, 1620)
    case.place("logic_0", "AOI22xp5_ASAP7_75t_L", 3294, 1620)
    case.place("buffer_0", "BUFx4_ASAP7_75t_L", 5400, 2160)
    case.place("flop_1", "SDFHx1_ASAP7_75t_L", 4320, 3780)
    case.place("buffer_1", "BUFx2_ASAP7_75t_L", 6480, 3240)
    case.place("flop_2", "SDFHx1_ASAP7_75t_L", 7020, 3240)
    case.place("tap_0", "TAPCELL_ASAP7_75t_L", 0, 540)

    # Root: port to buffer_0, on M6 between a stub at each end
    root = (wire("M4", (50, 2172), (300, 2172)) + climb(300, 2172, "M4", "M5")
            + wire("M5", (300, 2172), (300, m6_track(35))) + climb(300, m6_track(35), "M5", "M6")
            + wire("M6", (300, m6_track(35)), (5436, m6_track(35))) + climb(5436, m6_track(35), "M5", "M6")
            + wire("M5", (5436, m6_track(35)), (5436, 2295)) + climb(5436, 2295, "M1", "M5"))
    case.net("clk", [("PIN", "clk"), ("buffer_0", "A")], root, use="CLOCK")

    # Trunk: buffer_0 to the clock gate and to buffer_1
    trunk = (climb(5748, m6_track(36), "M1", "M6")
             + wire("M6", (2604, m6_track(36)), (6492, m6_track(36)))
             + climb(2604, m6_track(36), "M5", "M6") + wire("M5", (2604, m6_track(36)), (2604, 1773))
             + climb(2604, 1773, "M2", "M5")
             + climb(6492, m6_track(36), "M5", "M6") + wire("M5", (6492, m6_track(36)), (6492, 3375))
             + climb(6492, 3375, "M1", "M5"))
    case.net("clock_trunk", [("buffer_0", "Y"), ("gate_0", "CLK"), ("buffer_1", "A")], trunk, use="CLOCK")

    # Leaves drive flops only, so they route on any layer
    leaf = (climb(3105, 1755, "M1", "M2") + wire("M2", (1188, 1755), (3105, 1755))
            + climb(1188, 1290, "M1", "M2") + wire("M2", (1188, 1290), (1188, 3990))
            + wire("M2", (1188, 3990), (4428, 3990)) + climb(4428, 3990, "M1", "M2"))
    case.net("gated_clock", [("gate_0", "GCLK"), ("flop_0", "CLK"), ("flop_1", "CLK")], leaf, use="CLOCK")
    case.net("leaf_clock", [("buffer_1", "Y"), ("flop_2", "CLK")],
             climb(6723, 3450, "M1", "M2") + wire("M2", (6723, 3450), (7128, 3450)) + climb(7128, 3450, "M1", "M2"),
             use="CLOCK")

    # Data, one stretch on a free M6 track
    data = (climb(2403, 1215, "M1", "M5") + wire("M5", (2403, 1215), (2403, m6_track(40)))
            + climb(2403, m6_track(40), "M5", "M6") + wire("M6", (2403, m6_track(40)), (3324, m6_track(40)))
            + climb(3324, m6_track(40), "M5", "M6") + wire("M5", (3324, m6_track(40)), (3324, 1755))
            + climb(3324, 1755, "M1", "M5"))
    case.net("data_0", [("flop_0", "QN"), ("logic_0", "A1")], data)
    case.net("scan_en", [("PIN", "scan_en"), ("flop_0", "SE"), ("gate_0", "SE")],
             wire("M4", (50, 5004), (1500, 5004)) + climb(1500, 5004, "M3", "M4")
             + wire("M3", (1500, 5004), (1500, 1125)) + climb(1500, 1125, "M2", "M3"))
    return case


def top_case():
    # Three bank abstracts: N and FN at y = 8.64 um, FS at y = 8.928 um, which keeps the global phase
    case = Case("stq_top", (60480, 40500))
    case.special.append(("VDD", "POWER", rails(60480, 40500)[0::2]))
    case.special.append(("VSS", "GROUND", rails(60480, 40500)[1::2]))
    case.pins.append(("clk", "INPUT", "CLOCK", "M4", 50, 2172))
    case.pins.append(("rp_clk", "INPUT", "CLOCK", "M4", 50, 1212))
    case.place("u_bank0", "stq_bank", 2160, 8640, "N", "FIXED")
    case.place("u_bank1", "stq_bank", 21600, 8640, "FN", "FIXED")
    case.place("u_bank2", "stq_bank", 41040, 8928, "FS", "FIXED")
    case.place("buffer_0", "BUFx4_ASAP7_75t_L", 19980, 2160)
    case.place("gate_0", "ICGx1_ASAP7_75t_L", 4320, 1080)
    case.place("fill_0", "FILLERxp5_ASAP7_75t_L", 5292, 1080)
    case.place("flop_0", "SDFHx1_ASAP7_75t_L", 6480, 1080)

    # Port to the buffer
    root = (wire("M4", (50, 2172), (300, 2172)) + climb(300, 2172, "M4", "M6")
            + wire("M6", (300, 2172), (20016, 2172))
            + climb(20016, 2172, "M5", "M6") + climb(20016, 2295, "M1", "M5") + wire("M5", (20016, 2172), (20016, 2295)))
    case.net("clk", [("PIN", "clk"), ("buffer_0", "A")], root, use="CLOCK")

    # Buffer to the three bank clock pins, up the M7 track 314 (314 mod 5 = 4)
    x_trunk = m7_track(314)
    pins = [(2160 + 17230, 8640 + 12012), (21600 + 50, 8640 + 12012), (41040 + 17230, 8928 + 25920 - 12012)]
    trunk = climb(20328, 2295, "M1", "M6") + wire("M6", (x_trunk, 2295), (20328, 2295)) + climb(x_trunk, 2295, "M6", "M7")
    trunk += wire("M7", (x_trunk, 2295), (x_trunk, pins[2][1]))
    for x, y in pins:
        trunk += climb(x_trunk, y, "M6", "M7") + wire("M6", (min(x, x_trunk), y), (max(x, x_trunk), y))
        trunk += climb(x, y, "M4", "M6")
    case.net("clock_trunk", [("buffer_0", "Y"), ("u_bank0", "clk"), ("u_bank1", "clk"), ("u_bank2", "clk")],
             trunk, use="CLOCK")

    # Register-port clock through a clock gate to one flop
    case.net("rp_clk", [("PIN", "rp_clk"), ("gate_0", "CLK")],
             wire("M4", (50, 1212), (300, 1212)) + climb(300, 1212, "M4", "M6") + wire("M6", (300, 1212), (4752, 1212))
             + climb(4752, 1233, "M2", "M6"), use="CLOCK")
    case.net("rp_gated", [("gate_0", "GCLK"), ("flop_0", "CLK")],
             climb(5265, 1215, "M1", "M2") + wire("M2", (5265, 1215), (6588, 1215)) + climb(6588, 1215, "M1", "M2"),
             use="CLOCK")

    # A bus on a free M7 track over the banks
    bus = (climb(7767, 1215, "M1", "M6") + wire("M6", (7767, 1215), (m7_track(200), 1215))
           + climb(m7_track(200), 1215, "M6", "M7") + wire("M7", (m7_track(200), 1215), (m7_track(200), 36000)))
    case.net("bus_0", [("flop_0", "QN")], bus)
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=HERE, help="folder for the DEF files")
    arguments = parser.parse_args()
    cases = {}

    bank = bank_case()
    cases["bank_clean"] = bank

    # Planted: a plain inverter abuts the right edge of flop_0 in place of the filler
    planted = bank_case()
    planted.remove("fill_0")
    planted.remove("inverter_0")
    planted.place("inverter_0", "INVx1_ASAP7_75t_L", 2430, 1080)
    cases["bank_padding"] = planted

    # Planted: the data stretch runs on reserved M6 track 42 (42 mod 5 = 2)
    planted = bank_case()
    data = (climb(2403, 1215, "M1", "M5") + wire("M5", (2403, 1215), (2403, m6_track(42)))
            + climb(2403, m6_track(42), "M5", "M6") + wire("M6", (2403, m6_track(42)), (3324, m6_track(42)))
            + climb(3324, m6_track(42), "M5", "M6") + wire("M5", (3324, m6_track(42)), (3324, 1755))
            + climb(3324, 1755, "M1", "M5"))
    planted.replace_route("data_0", data)
    cases["bank_reserved_signal"] = planted

    # Planted: a kit-width (0.288 um) power strap, which no gap between reserved tracks can hold
    planted = bank_case()
    planted.special[0] = ("VDD", "POWER", rails(10800, 8100)[0::2] + [("M6", 288, (0, 6000), (10800, 6000))])
    cases["bank_reserved_power"] = planted

    # Planted: the trunk crosses on M2, far from any pin
    planted = bank_case()
    trunk = (climb(5748, m6_track(36), "M1", "M2")
             + wire("M2", (2604, m6_track(36)), (6492, m6_track(36)))
             + climb(2604, m6_track(36), "M2", "M5") + wire("M5", (2604, m6_track(36)), (2604, 1773))
             + climb(2604, 1773, "M2", "M5")
             + climb(6492, m6_track(36), "M2", "M5") + wire("M5", (6492, m6_track(36)), (6492, 3375))
             + climb(6492, 3375, "M1", "M5"))
    planted.replace_route("clock_trunk", trunk)
    cases["bank_clock_low"] = planted

    # Planted: the root climbs to M7, above the bank's clock layers
    planted = bank_case()
    root = (wire("M4", (50, 2172), (300, 2172)) + climb(300, 2172, "M4", "M5")
            + wire("M5", (300, 2172), (300, m6_track(35))) + climb(300, m6_track(35), "M5", "M7")
            + wire("M7", (m7_track(4), m6_track(35)), (m7_track(4), m6_track(37)))
            + wire("M6", (300, m6_track(35)), (5436, m6_track(35))) + climb(5436, m6_track(35), "M5", "M6")
            + wire("M5", (5436, m6_track(35)), (5436, 2295)) + climb(5436, 2295, "M1", "M5"))
    planted.replace_route("clk", root)
    cases["bank_clock_high"] = planted

    cases["top_clean"] = top_case()

    # Planted: u_bank1 one M6 pitch higher, so its reserved tracks leave the global phase
    planted = top_case()
    planted.remove("u_bank1")
    planted.place("u_bank1", "stq_bank", 21600, 8704, "FN", "FIXED")
    cases["top_bank_offset"] = planted

    # Planted: the bus on reserved M7 track 202 (202 mod 5 = 2)
    planted = top_case()
    bus = (climb(7767, 1215, "M1", "M6") + wire("M6", (7767, 1215), (m7_track(202), 1215))
           + climb(m7_track(202), 1215, "M6", "M7") + wire("M7", (m7_track(202), 1215), (m7_track(202), 36000)))
    planted.replace_route("bus_0", bus)
    cases["top_reserved_signal"] = planted

    # Planted: a VDD strap of the top's grid on reserved M7 track 207 (207 mod 5 = 2)
    planted = top_case()
    planted.special[0] = ("VDD", "POWER", rails(60480, 40500)[0::2] + [("M7", 32, (m7_track(207), 0), (m7_track(207), 40500))])
    cases["top_reserved_power"] = planted

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, case in cases.items():
        (arguments.out / f"{name}.def").write_text(case.text())
    print(f"wrote {len(cases)} cases to {arguments.out}")


if __name__ == "__main__":
    main()
