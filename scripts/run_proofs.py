#!/usr/bin/env python3
"""Run the SymbiYosys proofs in tests/formal and print one line each.

A proof passes only when sby ends with PASS; a missing tool, an error or a time-out fails it.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PROOF_DIR = ROOT / "tests" / "formal"
TIME_LIMIT = 600


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"), help="work folder")
    parser.add_argument("--only", default="", help="proof names that contain this text")
    args = parser.parse_args()

    for tool in ("sby", "yosys", "yices-smt2"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found")
            return 1

    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    failures = 0
    print(f"{'proof':24} {'seconds':>8}  verdict")
    for sby in sorted(PROOF_DIR.glob("*.sby")):
        name = sby.stem
        if args.only and args.only not in name:
            continue
        work = out_dir / name
        if work.exists():
            shutil.rmtree(work)
        log = out_dir / f"{name}.log"
        start = time.monotonic()
        try:
            with open(log, "w") as stream:
                subprocess.run(["sby", "-f", str(sby), "-d", str(work)], cwd=ROOT, stdout=stream,
                               stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
            text = log.read_text(errors="replace")
            found = re.search(r"DONE \((\w+), rc=\d+\)", text)
            verdict = found.group(1) if found else "no verdict"
        except subprocess.TimeoutExpired:
            verdict = f"time-out after {TIME_LIMIT} s"
        seconds = time.monotonic() - start
        if verdict != "PASS":
            failures += 1
            verdict = f"FAIL ({verdict}), see {log}"
        print(f"{name:24} {seconds:8.1f}  {verdict}", flush=True)

    print("proofs: " + ("FAIL" if failures else "PASS") + f" ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
