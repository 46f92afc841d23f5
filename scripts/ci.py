#!/usr/bin/env python3
"""Continuous-integration checks of Greisen-STQ, run by `make ci`.

Each check is one command; a check passes only when its command exits 0 and,
where it runs the sign-off, the sign-off's last verdict line is a passing one.
A check that cannot start (missing tool or file) fails like any other, and so
does a sign-off run that prints no verdict line.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

# name, command (run from the repository root)
CHECKS = [
    ("lock and design, top",
     "signoff run signoff/stq_top.toml --only lock,design --out build/ci/top_design"),
    ("bench, mutants and coverage, top",
     "signoff run signoff/stq_top.toml --only bench,mutants,coverage --out build/ci/top_function"),
    ("lock, design and bench, bank where it stands",
     "signoff run signoff/stq_bank.toml --only lock,design,bench --out build/ci/bank_function"),
    ("manufacturability checker on planted cases",
     "python3 scripts/test_mfg_check.py"),
    ("floorplan checker on planted cases",
     "python3 scripts/test_check_floorplan.py"),
    ("spare-cell report on planted cases",
     "python3 scripts/test_spare_report.py"),
    ("build comparison on planted builds",
     "python3 scripts/test_build_compare.py"),
    ("bump-phase IR table on planted reports",
     "python3 scripts/test_ir_phase.py"),
    ("sign-off verdict reading on planted logs",
     "python3 scripts/test_ci.py"),
    ("hand-off corner order on planted Liberty views",
     "make test-handoff-check"),
    ("proofs that the surviving mutants cannot change an output",
     "make proofs"),
    ("each proof failing on a changed copy of the RTL",
     "make proofs-bad"),
    ("four-state reset check, bank",
     "make stq_bank-xcheck"),
    ("bank through placement",
     "make stq_bank-place"),
    ("bank placement checks",
     "make stq_bank-place-checks"),
    ("manufacturability rules on the placed bank",
     "python3 scripts/mfg_check.py --placed --rules build/stq_bank/mfg/rules.json "
     "--def build/stq_bank/3_place.def --report build/ci/mfg_bank_place.json"),
    ("floorplan and scan targets, bank",
     "python3 scripts/check_floorplan.py --level stq_bank --build build/stq_bank"),
    ("equivalence of the placed bank netlist with the RTL",
     "make stq_bank-equivalence"),
    ("early sign-off, bank (placed)",
     "signoff run signoff/stq_bank.toml --early build/stq_bank/3_place.def --out build/ci/bank_early"),
    # The top is synthesised with the bank as a black box, since CI builds no bank views.
    ("equivalence of the synthesised top netlist with the RTL, banks as boxes",
     "make stq_top-equivalence BUILD_ROOT=build/ci/top stq_top_HARD=stq_bank: "
     "stq_top_EQ_NETLIST=build/ci/top/stq_top/synth/synth.v"),
    ("early sign-off, top (synthesised)",
     "make stq_top-synth BUILD_ROOT=build/ci/top stq_top_HARD=stq_bank: && mkdir -p build/ci/no_views && "
     "signoff run signoff/stq_top.toml --early build/ci/top/stq_top/synth/synth.v "
     "-D bank_views=build/ci/no_views --out build/ci/top_early"),
]


# verdicts of the sign-off that let a check pass: --only and --early end PARTIAL at best
PASSING_VERDICTS = {"PASS", "OPEN", "PARTIAL"}
VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)(?=[\s:]|$)")

# a command of a check, split where the shell starts another command
COMMAND_BREAK = re.compile(r"&&|\|\||[;|(]")


def runs_signoff(command):
    return any(part.split()[:1] == ["signoff"] for part in COMMAND_BREAK.split(command))


def verdict_ok(log_text):
    """The last verdict line of the sign-off passes; no verdict line, or one that does not parse, fails."""
    for line in reversed(log_text.splitlines()):
        if line.startswith("SIGNOFF"):
            match = VERDICT.match(line)
            return bool(match) and match.group(1) in PASSING_VERDICTS
    return False


def check_ok(command, returncode, log_text):
    if returncode != 0:
        return False
    if runs_signoff(command):
        return verdict_ok(log_text)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="run only checks whose name contains one of these words")
    args = parser.parse_args()

    os.makedirs("build/ci", exist_ok=True)
    passed = 0
    failed = []
    for number, (name, command) in enumerate(CHECKS):
        if args.only and not any(word in name for word in args.only):
            continue
        log_path = f"build/ci/check_{number:02d}.log"
        start = time.time()
        print(f"== {name}: {command}", flush=True)
        with open(log_path, "w") as log:
            result = subprocess.run(["bash", "-o", "pipefail", "-c", command],
                                    stdout=log, stderr=subprocess.STDOUT)
        text = open(log_path, errors="replace").read()
        ok = check_ok(command, result.returncode, text)
        seconds = time.time() - start
        tail = "\n".join(text.splitlines()[-15:])
        print(tail)
        print(f"== {'PASS' if ok else 'FAIL'} {name} ({seconds:.0f} s, exit {result.returncode})", flush=True)
        if ok:
            passed += 1
        else:
            failed.append(name)

    for name in failed:
        print(f"failed: {name}")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
