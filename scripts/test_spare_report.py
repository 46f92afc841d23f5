#!/usr/bin/env python3
"""Run the spare-cell report on the clean and planted cases of tests/cases/spares, and on inputs it cannot read."""

import math
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "spares"
REPORT = ROOT / "scripts" / "spare_report.py"
LEF = CASES / "cells.lef"
PLACE = CASES / "place.def"

# case, expected exit code and the items that fail
EXPECTED = [
    ("clean", 0, set()),
    ("output_connected", 1, {"outputs open"}),
    ("group_removed", 1, {"unchanged", "distance"}),
    ("moved", 1, {"unchanged"}),
    ("resized", 1, {"masters", "unchanged"}),
    ("other_group_tie", 1, {"inputs tied", "outputs open"}),
    ("scan_input", 1, {"inputs tied", "scan"}),
]

FAILED = re.compile(r"^\s+FAIL ([^:]+):", re.MULTILINE)
LAST = re.compile(r"^SPARE REPORT (PASS|FAIL) stq_bank \(.*\)$")


def run(definition, place=PLACE, lefs=(LEF,), extra=()):
    command = [sys.executable, REPORT, "--level", "stq_bank", "--def", definition, "--place-def", place]
    for lef in lefs:
        command += ["--lef", lef]
    command += list(extra)
    result = subprocess.run(list(map(str, command)), capture_output=True, text=True, timeout=120)
    output = result.stdout + result.stderr
    return result.returncode, output, set(FAILED.findall(output))


def last_line_ok(code, output):
    lines = output.rstrip("\n").splitlines()
    if not lines:
        return False
    match = LAST.match(lines[-1])
    return bool(match) and (match.group(1) == "PASS") == (code == 0)


def brute_force(spans, centres):
    worst = -1.0
    for y, points in spans:
        for x in points:
            nearest = min((x - a) ** 2 + (y - b) ** 2 for a, b in centres)
            worst = max(worst, nearest)
    return math.sqrt(worst)


def main():
    failures = []

    def expect(label, outcome, expected_code, expected_failed, words=(), among=False):
        """among: the expected items fail, and others may too"""
        code, output, failed = outcome
        matched = expected_failed <= failed if among else failed == expected_failed
        ok = code == expected_code and matched and last_line_ok(code, output)
        ok = ok and all(word in output for word in words)
        print(f"{'ok' if ok else 'FAIL':5s}{label:36s}exit {code}, failed {sorted(failed) or 'nothing'}")
        if not ok:
            failures.append(f"{label}: expected exit {expected_code}, failed {sorted(expected_failed)}"
                            f"{', with ' + ', '.join(words) if words else ''}\n{output}")

    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)

        # The committed cases are what their generator writes
        result = subprocess.run([sys.executable, str(CASES / "make_cases.py"), "--out", str(work / "cases")],
                                capture_output=True, text=True, timeout=120)
        if result.returncode != 0:
            failures.append(f"case generator exited {result.returncode}: {result.stdout}{result.stderr}")
        for name in ["cells.lef", "place.def"] + [f"{case}.def" for case, _, _ in EXPECTED]:
            written = work / "cases" / name
            if not written.is_file() or written.read_text() != (CASES / name).read_text():
                failures.append(f"{name} differs from what make_cases.py writes")

        for name, expected_code, expected_failed in EXPECTED:
            expect(name, run(CASES / f"{name}.def"), expected_code, expected_failed)

        # The distance is reported when it fails, and the share only warns
        expect("distance limit 10 um", run(CASES / "clean.def", extra=["--max-distance", "10"]), 1, {"distance"},
               ["FAIL distance: over 10 um: inv0 "])
        expect("share outside the plan", run(CASES / "clean.def", extra=["--share-min", "5"]), 0, set(),
               ["WARN share: 1.61% of the placed area, planned 5% to 2%"])
        expect("fewer groups than asked", run(CASES / "clean.def", extra=["--min-groups", "5"]), 1, {"groups"})
        expect("moved before FIXED", run(PLACE), 1, {"unchanged"}, ["PLACED in the final, not FIXED"])

        # Inputs that cannot be read, or hold no spares, fail
        clean = (CASES / "clean.def").read_text()
        no_spares = work / "no_spares.def"
        sys.path.insert(0, str(CASES))
        import make_cases
        case = make_cases.clean_case()
        case.components = {name: value for name, value in case.components.items() if not name.startswith("spare_")}
        case.nets = {name: pins for name, pins in case.nets.items() if not name.startswith("spare_")}
        no_spares.write_text(case.text("no spares"))
        expect("no spares", run(no_spares), 1, {"spares"}, ["no spares"])

        unknown = work / "unknown_kind.def"
        unknown.write_text(clean.replace("spare_000_inv0 ", "spare_000_inv9 "))
        expect("unknown kind", run(unknown), 1, {"names"}, ["unknown kind inv9"], among=True)

        outside = work / "outside_convention.def"
        outside.write_text(clean.replace("spare_000_inv0 ", "spare_inv0 "))
        expect("name outside the convention", run(outside), 1, {"names"}, ["spare_inv0 (not spare_<kkk>_<kind>)"],
               among=True)

        truncated = work / "truncated.def"
        truncated.write_text(clean[: len(clean) // 2])
        expect("truncated DEF", run(truncated), 1, {"inputs"})

        garbled = work / "garbled.def"
        garbled.write_text(re.sub(r"- _5_ GATEx_SYN [^\n]*", "- _5_ ;", clean, count=1))
        expect("component that does not parse", run(garbled), 1, {"inputs"})

        miscounted = work / "miscounted.def"
        miscounted.write_text(re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 1} ;", clean, flags=re.M))
        expect("net count that differs", run(miscounted), 1, {"inputs"})

        no_lef = work / "no_lef.def"
        no_lef.write_text(clean.replace("- _5_ GATEx_SYN", "- _5_ GATEx_NONE"))
        expect("master without a LEF", run(no_lef), 1, {"inputs"}, ["no LEF size for GATEx_NONE"])

        expect("missing DEF", run(work / "absent.def"), 1, {"inputs"})
        expect("missing placement DEF", run(CASES / "clean.def", place=work / "absent.def"), 1, {"inputs"})
        expect("missing LEF", run(CASES / "clean.def", lefs=(work / "absent.lef",)), 1, {"inputs"})
        expect("no LEF", run(CASES / "clean.def", lefs=()), 1, {"inputs"})

    # The envelope of parabolas gives what a search of every centre gives
    sys.path.insert(0, str(ROOT / "scripts"))
    import spare_report
    draw = random.Random(7)
    for trial in range(200):
        centres = [(draw.uniform(0, 60), draw.uniform(0, 40)) for _ in range(draw.randint(1, 12))]
        if trial % 5 == 0:
            centres.append((centres[0][0], draw.uniform(0, 40)))  # two centres at one x
        spans = [(y + 0.5, [x + 0.5 for x in range(60) if draw.random() < 0.8]) for y in range(40)]
        spans = [(y, points) for y, points in spans if points]
        found, _ = spare_report.farthest_point(spans, centres)
        expected = brute_force(spans, centres)
        if abs(found - expected) > 1e-9:
            failures.append(f"distance trial {trial}: {found} against a full search's {expected}")
            break
    print(f"{'ok' if not failures or 'distance trial' not in failures[-1] else 'FAIL':5s}"
          f"{'distance against a full search':36s}200 trials")

    for failure in failures:
        print(failure)
    print("SPARE TESTS FAIL" if failures else "SPARE TESTS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
