#!/usr/bin/env python3
"""Run the bump-phase IR table on planted sign-off reports: drops within the limit pass, and a phase over it, a
phase without a report, a report without a rail and a bank report without an ir check each fail."""

import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "ir_phase.py"


def report(path: Path, drops: dict) -> None:
    path.parent.mkdir(parents=True, exist_ok=True)
    items = [{"name": f"drop/{rail}", "text": f"{value:.3f}% of 0.7 V"} for rail, value in drops.items()]
    path.write_text(json.dumps({"name": "planted", "checks": {"ir": {"items": items}}}))


def plant(folder: Path, phases: dict) -> None:
    for name, drops in phases.items():
        phase = folder / "runs" / name
        phase.mkdir(parents=True, exist_ok=True)
        (phase / "sources.log").write_text("sources: VDD fed at 464 points under 56 bumps\n"
                                           "sources: VSS fed at 540 points under 62 bumps\n")
        if drops is not None:
            report(phase / "signoff" / "report.json", drops)


def run(folder: Path, bank: Path) -> int:
    return subprocess.run([sys.executable, str(SCRIPT), "--summarise", str(folder / "runs"), "--bank-report", str(bank),
                           "--limit", "3.0"], capture_output=True, text=True).returncode


def main() -> int:
    good = {"x17.0_y09.0": {"VDD": 2.7, "VSS": 2.0}, "x27.0_y09.0": {"VDD": 2.8, "VSS": 2.1}}
    cases = [
        ("every phase within the limit", good, {"VDD": 0.17, "VSS": 0.15}, 0),
        ("one phase over the limit", dict(good, **{"x37.0_y19.0": {"VDD": 2.9, "VSS": 2.0}}), {"VDD": 0.17, "VSS": 0.15}, 1),
        ("one phase without a report", dict(good, **{"x37.0_y19.0": None}), {"VDD": 0.17, "VSS": 0.15}, 1),
        ("one phase without VSS", dict(good, **{"x37.0_y19.0": {"VDD": 2.0}}), {"VDD": 0.17, "VSS": 0.15}, 1),
        ("bank report without an ir check", good, None, 1),
    ]
    failed = 0
    for label, phases, bank, expected in cases:
        with tempfile.TemporaryDirectory() as name:
            folder = Path(name)
            plant(folder, phases)
            bank_path = folder / "bank.json"
            if bank is None:
                bank_path.write_text(json.dumps({"name": "bank", "checks": {}}))
            else:
                report(bank_path, bank)
            code = run(folder, bank_path)
        status = "ok  " if code == expected else "FAIL"
        failed += code != expected
        print(f"{status} {label}: exit {code}, expected {expected}")
    print("IR PHASE TESTS " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
