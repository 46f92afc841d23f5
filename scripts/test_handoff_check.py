#!/usr/bin/env python3
"""Run the hand-off check's corner order on a clean set of Liberty views and on planted faults."""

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


def library(delays):
    arcs = "".join(ARC.format(index=index, rise=rise, rise_late=rise + 20, fall=fall, fall_late=fall + 20)
                   for index, (rise, fall) in enumerate(delays))
    return f"library(case) {{\n  cell(case) {{\n{arcs}  }}\n}}\n"


def write_case(folder, views):
    folder.mkdir(parents=True)
    for corner, text in views.items():
        (folder / f"stq_case_{corner}.lib").write_text(text)


def main():
    clean = {"slow": [(280, 290), (300, 310)], "typical": [(205, 210), (220, 225)], "fast": [(160, 165), (170, 175)]}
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
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
