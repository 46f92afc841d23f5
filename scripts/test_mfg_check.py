#!/usr/bin/env python3
"""Run the manufacturability checker on the clean and planted cases of tests/cases/mfg."""

import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "mfg"
RULES_SCRIPT = ROOT / "scripts" / "mfg_rules.py"
CHECK_SCRIPT = ROOT / "scripts" / "mfg_check.py"
ABSTRACT = CASES / "stq_bank_abstract.lef"

# Case, level, expected exit code and counts of padding, reserved-track and clock-layer
EXPECTED = [
    ("bank_clean", "stq_bank", 0, (0, 0, 0)),
    ("bank_padding", "stq_bank", 1, (1, 0, 0)),
    ("bank_reserved_signal", "stq_bank", 1, (0, 3, 0)),
    ("bank_reserved_power", "stq_bank", 1, (0, 2, 0)),
    ("bank_clock_low", "stq_bank", 1, (0, 0, 3)),
    ("bank_clock_high", "stq_bank", 1, (0, 0, 2)),
    ("top_clean", "stq_top", 0, (0, 0, 0)),
    ("top_bank_offset", "stq_top", 1, (0, 1, 0)),
    ("top_reserved_signal", "stq_top", 1, (0, 2, 0)),
    ("top_reserved_power", "stq_top", 1, (0, 1, 0)),
]

COUNT = re.compile(r"^(padding|reserved-track|clock-layer)\s+(\d+)$", re.MULTILINE)


def run(command):
    result = subprocess.run([sys.executable, *map(str, command)], capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def check(rules, definition, *extra):
    command = [CHECK_SCRIPT, "--rules", rules, "--def", definition]
    for lef in extra:
        command += ["--lef", lef]
    return run(command)


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)

        # Rules from the installed kit
        rules = {}
        jobs = {}
        for level in ("stq_bank", "stq_top"):
            jobs[level] = subprocess.Popen([sys.executable, RULES_SCRIPT, "--level", level, "--out", work / level],
                                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for level, job in jobs.items():
            output, _ = job.communicate(timeout=120)
            if job.returncode != 0:
                print(output)
                print(f"FAIL: rule generation for {level} exited {job.returncode}")
                return 1
            rules[level] = work / level / "rules.json"

        # The committed cases are what their generator writes
        code, output = run([CASES / "make_cases.py", "--out", work / "cases"])
        if code != 0:
            failures.append(f"case generator exited {code}: {output}")
        for name, level, _, _ in EXPECTED:
            written = work / "cases" / f"{name}.def"
            if not written.is_file() or written.read_text() != (CASES / f"{name}.def").read_text():
                failures.append(f"{name}.def differs from what make_cases.py writes")

        for name, level, expected_code, expected_counts in EXPECTED:
            extra = [ABSTRACT] if level == "stq_top" else []
            code, output = check(rules[level], CASES / f"{name}.def", *extra)
            counts = {rule: int(value) for rule, value in COUNT.findall(output)}
            found = tuple(counts.get(rule, -1) for rule in ("padding", "reserved-track", "clock-layer"))
            status = "ok" if (code, found) == (expected_code, expected_counts) else "FAIL"
            print(f"{status:5s}{name:32s}exit {code}, counts {found}")
            if status != "ok":
                failures.append(f"{name}: expected exit {expected_code} and {expected_counts}\n{output}")

        # Before routing, the placement rules alone
        for name, expected_code in (("top_clean", 0), ("top_bank_offset", 1), ("bank_padding", 1)):
            extra = ["--lef", ABSTRACT] if name.startswith("top") else []
            level = "stq_top" if name.startswith("top") else "stq_bank"
            code, output = run([CHECK_SCRIPT, "--rules", rules[level], "--def", CASES / f"{name}.def", "--placed", *extra])
            skipped = "clock-layer     not checked before routing" in output
            status = "ok" if code == expected_code and skipped else "FAIL"
            print(f"{status:5s}{name + ' placed':32s}exit {code}")
            if status != "ok":
                failures.append(f"{name} --placed: expected exit {expected_code}\n{output}")

        # Inputs that cannot be read must fail, never pass with zero counts
        clean = (CASES / "bank_clean.def").read_text()
        truncated = work / "truncated.def"
        truncated.write_text(clean[: len(clean) // 2])
        unknown = work / "unknown_master.def"
        unknown.write_text(clean.replace("INVx1_ASAP7_75t_L", "INVx1_MISSING"))
        unrouted = work / "unrouted.def"
        unrouted.write_text(re.sub(r"\n  (\+ ROUTED|NEW) [^\n]*", "", clean))
        unreadable = [
            ("truncated DEF", rules["stq_bank"], truncated, []),
            ("unknown master", rules["stq_bank"], unknown, []),
            ("no routing", rules["stq_bank"], unrouted, []),
            ("missing DEF", rules["stq_bank"], work / "absent.def", []),
            ("missing rules", work / "absent.json", CASES / "bank_clean.def", []),
            ("rules of another level", rules["stq_top"], CASES / "bank_clean.def", []),
            ("top without the bank abstract", rules["stq_top"], CASES / "top_clean.def", []),
        ]
        for label, rules_path, definition, extra in unreadable:
            code, output = check(rules_path, definition, *extra)
            status = "ok" if code == 2 and "MFG FAIL" in output else "FAIL"
            print(f"{status:5s}{label:32s}exit {code}")
            if status != "ok":
                failures.append(f"{label}: expected exit 2\n{output}")

    for failure in failures:
        print(failure)
    print("MFG TESTS FAIL" if failures else "MFG TESTS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
