#!/usr/bin/env python3
"""Run CI's reading of the sign-off's verdict on planted logs, and require each to pass or fail as it should."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ci  # noqa: E402

SIGNOFF_COMMAND = "signoff run signoff/stq_bank.toml --only lock,design,bench --out build/ci/bank_function"
CHAINED_COMMAND = "make stq_top-synth && signoff run signoff/stq_top.toml --early build/ci/top/synth.v"
OTHER_COMMAND = "python3 scripts/test_mfg_check.py"

PARTIAL = "SIGNOFF PARTIAL stq_bank (not signed off): 3 passed; not run: coverage, mutants"
FAILED = "SIGNOFF FAIL stq_bank (not signed off): 24 passed; failed: mutants, rtl, ir"

# case, command, exit code, log, expected outcome
CASES = [
    ("partial verdict", SIGNOFF_COMMAND, 0, f"check lock\n{PARTIAL}\n", True),
    ("pass verdict", SIGNOFF_COMMAND, 0, "SIGNOFF PASS stq_bank (signed off): 33 passed\n", True),
    ("open verdict", SIGNOFF_COMMAND, 0, "SIGNOFF OPEN stq_bank (not signed off): 30 passed; open: slack\n", True),
    ("verdict after a chained build", CHAINED_COMMAND, 0, f"[stq_top] synth\n{PARTIAL}\n", True),
    ("other check, no verdict line", OTHER_COMMAND, 0, "PASS 12 cases\n", True),
    ("no verdict line", SIGNOFF_COMMAND, 0, "check lock\ncheck design\n", False),
    ("empty log", SIGNOFF_COMMAND, 0, "", False),
    ("chained build, no verdict line", CHAINED_COMMAND, 0, "[stq_top] synth\n", False),
    ("fail verdict with exit 0", SIGNOFF_COMMAND, 0, f"{FAILED}\n", False),
    ("error verdict with exit 0", SIGNOFF_COMMAND, 0, "SIGNOFF ERROR: --early: there is no file x.def\n", False),
    ("unknown verdict word", SIGNOFF_COMMAND, 0, "SIGNOFF DONE stq_bank\n", False),
    ("verdict word run on", SIGNOFF_COMMAND, 0, "SIGNOFF PASSED stq_bank\n", False),
    ("bare verdict line", SIGNOFF_COMMAND, 0, "SIGNOFF\n", False),
    ("last verdict fails", SIGNOFF_COMMAND, 0, f"{PARTIAL}\n{FAILED}\n", False),
    ("partial verdict, exit 1", SIGNOFF_COMMAND, 1, f"{PARTIAL}\n", False),
    ("other check, exit 1", OTHER_COMMAND, 1, "", False),
]


def main():
    results = []
    for name, command, code, log, expected in CASES:
        got = ci.check_ok(command, code, log)
        outcome = "passes" if got else "fails"
        wanted = "passes" if expected else "fails"
        results.append((got == expected, f"{name}: {outcome}, expected {wanted}"))

    # every check of CI that runs the sign-off is read for its verdict
    for name, command in ci.CHECKS:
        if "signoff run" in command:
            results.append((ci.runs_signoff(command), f"check '{name}' read as a sign-off run"))

    for passed, text in results:
        print(("PASS " if passed else "FAIL ") + text)
    failed = sum(1 for passed, _ in results if not passed)
    print(f"verdict reading tests: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
