#!/usr/bin/env python3
"""Run the build comparison on two planted builds: equal ones pass, and a changed or missing file fails."""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "build_compare.py"
FILES = ["3_place.def", "6_final.odb", "final/final.def", "final/final.gds", "final/final.v", "final/final.spef"]


def plant(root: Path, level: str, changed: str = "", missing: str = "") -> None:
    for name in FILES:
        path = root / level / name
        path.parent.mkdir(parents=True, exist_ok=True)
        if name == missing:
            continue
        path.write_text(f"{level} {name}\n" + ("changed\n" if name == changed else ""))


def run(build: Path, other: Path) -> int:
    return subprocess.run([sys.executable, str(SCRIPT), "--build", str(build), "--other", str(other),
                           "--level", "stq_bank", "--level", "stq_top"], capture_output=True, text=True).returncode


def main() -> int:
    cases = [("equal builds", {}, 0), ("one DEF changed", {"changed": "final/final.def"}, 1),
             ("GDS missing", {"missing": "final/final.gds"}, 1)]
    failed = 0
    for label, change, expected in cases:
        with tempfile.TemporaryDirectory() as folder:
            build, other = Path(folder) / "a", Path(folder) / "b"
            for level in ("stq_bank", "stq_top"):
                plant(build, level)
                plant(other, level, **(change if level == "stq_top" else {}))
            code = run(build, other)
        status = "ok  " if code == expected else "FAIL"
        failed += code != expected
        print(f"{status} {label}: exit {code}, expected {expected}")
    print(f"build comparison cases: {'PASS' if not failed else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
