#!/usr/bin/env python3
"""Write a level's sign-off configuration with a [frozen] table, for the sign-off's frozen check.

The configuration is the level's own (signoff/LEVEL.toml), followed by a [frozen] table whose start is
another build's final DEF and which keeps everything the check can keep: two builds of one commit must give
the same final database. The output is written under build/ and never committed.
"""

import argparse
import sys
from pathlib import Path

KEEP = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--start", required=True, help="the other build's final DEF")
    parser.add_argument("--out", required=True, help="configuration to write")
    args = parser.parse_args()

    config = Path(args.config)
    start = Path(args.start)
    if not config.is_file():
        print(f"FAIL no configuration {config}")
        return 1
    if not start.is_file():
        print(f"FAIL no start database {start}")
        return 1
    text = config.read_text()
    if "[frozen]" in text:
        print(f"FAIL {config} has a [frozen] table already")
        return 1
    quoted = lambda items: ", ".join(f'"{item}"' for item in items)
    text += (
        "\n[frozen]\n"
        f'start = "{start}"\n'
        f"keep = [{quoted(KEEP)}]\n"
        f"layers = [{quoted(LAYERS)}]\n"
        'reason = "a second build of the same commit must give the same final database"\n'
    )
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"wrote {out}, start {start}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
