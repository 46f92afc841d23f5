#!/usr/bin/env python3
"""Run the hand-off check's corner order and the shift views' scan arcs on clean Liberty views and on planted faults."""

import argparse
import contextlib
import io
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import handoff_check  # noqa: E402

CORNERS = ["slow", "typical", "fast"]

ARC = """      pin(q{index}) {{
        direction : output;
        timing() {{
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {{
 values("{rise}, {rise_late}");
          }}
          cell_fall(template_1) {{
 values("{fall}, {fall_late}");
          }}
        }}
      }}
"""


CHECK = """        timing() {{
          related_pin : "{clock}";
          timing_type : {kind};
          rise_constraint(template_2) {{
 values("40, 45");
          }}
        }}
"""

SCAN_OUT = """        timing() {{
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {{
 values("{rise}, {rise_late}");
          }}
          cell_fall(template_1) {{
 values("{fall}, {fall_late}");
          }}
        }}
"""


def checks(clocks=("clk",)):
    return "".join(CHECK.format(clock=clock, kind=kind) for clock in clocks for kind in ("setup_rising", "hold_rising"))


def scan_ports(delay, scan_en=True, scan_in=(0, 1), scan_out=(0, 1), bits=2, bus_scan_in=False):
    """scan_en, and buses scan_in and scan_out of two bits; the arguments name what gets arcs"""
    rise, fall = delay
    output = SCAN_OUT.format(rise=rise, rise_late=rise + 20, fall=fall, fall_late=fall + 20)
    text = '      pin("scan_en") {\n        direction : input;\n'
    text += (checks(("clk", "rp_clk")) if scan_en else "") + "      }\n"
    text += '      bus("scan_in") {\n        bus_type : scan_in;\n' + (checks() if bus_scan_in else "")
    for bit in range(bits):
        text += f'        pin("scan_in[{bit}]") {{\n          direction : input;\n'
        text += (checks() if bit in scan_in else "") + "        }\n"
    text += '      }\n      bus("scan_out") {\n        bus_type : scan_out;\n'
    for bit in range(bits):
        text += f'        pin("scan_out[{bit}]") {{\n          direction : output;\n'
        text += (output if bit in scan_out else "") + "        }\n"
    return text + "      }\n"


def library(delays, scan=None):
    arcs = "".join(ARC.format(index=index, rise=rise, rise_late=rise + 20, fall=fall, fall_late=fall + 20)
                   for index, (rise, fall) in enumerate(delays))
    if scan is not None:
        arcs += scan_ports(delays[0], **scan)
    return f"library(case) {{\n  /* {{ a comment's brace */\n  cell(case) {{\n{arcs}  }}\n}}\n"


def write_case(folder, views):
    folder.mkdir(parents=True)
    for corner, text in views.items():
        (folder / f"stq_case_{corner}.lib").write_text(text)


CLEAN = {"slow": [(280, 290), (300, 310)], "typical": [(205, 210), (220, 225)], "fast": [(160, 165), (170, 175)]}


def scan_cases():
    """One shift view each, judged by the scan-arc check alone"""
    delays = CLEAN["slow"]
    return [
        ("shift_clean", library(delays, {}), "PASS"),
        ("shift_bus_level_scan_in", library(delays, {"scan_in": (), "bus_scan_in": True}), "PASS"),
        # a shift view with no scan arcs at all
        ("shift_without_scan_arcs", library(delays, {"scan_en": False, "scan_in": (), "scan_out": ()}), "FAIL"),
        # a shift view written from the functional mode, where scan_en is held at 0: its scan_in and scan_out
        # arcs are there, scan_en's are not
        ("shift_scan_en_without_arc", library(delays, {"scan_en": False}), "FAIL"),
        ("shift_one_scan_in_bit_without_arc", library(delays, {"scan_in": (0,)}), "FAIL"),
        ("shift_scan_out_without_arc", library(delays, {"scan_out": ()}), "FAIL"),
        ("shift_no_scan_ports", library(delays, {"bits": 0}), "FAIL"),
        ("shift_not_parsed", library(delays, {})[:-3], "FAIL"),
    ]


def whole_check(folder, views):
    """The check command on a folder of functional and shift views, each read back with PASS"""
    folder.mkdir(parents=True, exist_ok=True)
    expect = []
    lines = []
    for name, text in views.items():
        (folder / name).write_text(text)
        expect.append(name)
        lines.append(f"{name}\tPASS\tcell stq_case, 5 pins, 0 LEF pins missing ")
    results = folder / "abstract.txt"
    results.write_text("\n".join(lines) + "\n")
    arguments = argparse.Namespace(dir=folder, expect=expect, results=[str(results)], report=folder / "check.txt")
    with contextlib.redirect_stdout(io.StringIO()):
        status = handoff_check.check(arguments)
    lines = arguments.report.read_text().splitlines()
    rows = [line.split("\t") for line in lines]
    return status, {row[1]: row[0] for row in rows if len(row) > 2}, lines[-1] if lines else ""


def main():
    clean = CLEAN
    cases = [
        ("clean", {corner: library(delays) for corner, delays in clean.items()}, "PASS"),
        # the fast view written with the slow corner's delays loaded
        ("fast_with_slow_delays", {"slow": library(clean["slow"]), "typical": library(clean["typical"]),
                                   "fast": library(clean["slow"])}, "FAIL"),
        # one arc of the typical view above the slow one
        ("one_arc_out_of_order", {"slow": library(clean["slow"]), "typical": library([(205, 210), (320, 225)]),
                                  "fast": library(clean["fast"])}, "FAIL"),
        ("arc_missing", {"slow": library(clean["slow"]), "typical": library(clean["typical"][:1]),
                         "fast": library(clean["fast"])}, "FAIL"),
        ("no_tables", {"slow": library(clean["slow"]), "typical": "library(case) {\n}\n",
                       "fast": library(clean["fast"])}, "FAIL"),
        ("view_missing", {"slow": library(clean["slow"]), "typical": library(clean["typical"])}, "FAIL"),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name, views, expected in cases:
            folder = Path(scratch) / name
            write_case(folder, views)
            verdict, detail = handoff_check.corner_order(folder, "stq_case", CORNERS)
            good = verdict == expected
            failures += not good
            print(f"{'PASS' if good else 'FAIL'} {name}: {verdict} as {expected} expected ({detail})")
    print(f"corner order tests: {len(cases) - failures} passed, {failures} failed")
    total = len(cases)

    # the shift views' scan arcs, one view a case
    scan_failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name, text, expected in scan_cases():
            path = Path(scratch) / f"stq_case_shift_{name}.lib"
            path.write_text(text)
            verdict, detail = handoff_check.scan_arcs(path)
            good = verdict == expected
            scan_failures += not good
            print(f"{'PASS' if good else 'FAIL'} {name}: {verdict} as {expected} expected ({detail})")
    print(f"scan arc tests: {len(scan_cases()) - scan_failures} passed, {scan_failures} failed")
    failures += scan_failures
    total += len(scan_cases())

    # The whole check on functional and shift views: the corner order holds for the shift views too, and a shift
    # view without scan arcs fails the hand-off. Each case names the row that must carry the verdict.
    def views(shift_fast=None, shift_scan=None):
        found = {f"stq_case_{corner}.lib": library(CLEAN[corner]) for corner in CORNERS}
        for corner in CORNERS:
            delays = CLEAN["slow"] if corner == "fast" and shift_fast == "slow" else CLEAN[corner]
            found[f"stq_case_shift_{corner}.lib"] = library(delays, shift_scan if shift_scan is not None else {})
        return found

    no_scan = {"scan_en": False, "scan_in": (), "scan_out": ()}
    whole = [
        ("check_clean", views(), {"stq_case corner order": "PASS", "stq_case_shift corner order": "PASS",
                                  "stq_case_shift_fast.lib scan arcs": "PASS"}, "PASS"),
        ("check_shift_fast_with_slow_delays", views(shift_fast="slow"),
         {"stq_case corner order": "PASS", "stq_case_shift corner order": "FAIL"}, "FAIL"),
        ("check_shift_without_scan_arcs", views(shift_scan=no_scan),
         {"stq_case_shift corner order": "PASS", "stq_case_shift_slow.lib scan arcs": "FAIL"}, "FAIL"),
    ]
    whole_failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name, found, expected_rows, expected in whole:
            status, rows, last = whole_check(Path(scratch) / name, found)
            wrong = [f"{row} {rows.get(row, 'missing')}" for row, verdict in expected_rows.items()
                     if rows.get(row) != verdict]
            closing = re.match(r"HANDOFF (PASS|FAIL) ", last)
            verdict = closing.group(1) if closing else f"no closing line: {last}"
            good = not wrong and verdict == expected and status == (verdict != "PASS")
            whole_failures += not good
            print(f"{'PASS' if good else 'FAIL'} {name}: HANDOFF {verdict} as {expected} expected"
                  + (f"; rows not as expected: {', '.join(wrong)}" if wrong else ""))
    print(f"whole check tests: {len(whole) - whole_failures} passed, {whole_failures} failed")
    failures += whole_failures
    total += len(whole)

    print(f"hand-off check tests: {total - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
