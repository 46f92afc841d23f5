#!/usr/bin/env python3
"""Run the floorplan checker on its clean and planted cases, and on faults planted in the placed bank."""

import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECKER = ROOT / "scripts" / "check_floorplan.py"
GENERATOR = ROOT / "tests" / "cases" / "floorplan" / "make_cases.py"

# Case, exit code and the targets it must miss (no others)
EXPECTED = [
    ("bank_clean", 0, set()),
    ("bank_aspect", 1, {"core aspect"}),
    ("bank_utilisation", 1, {"starting utilisation"}),
    ("bank_sram_flipped", 1, {"SRAM orientation"}),
    ("bank_sram_off_edge", 1, {"SRAM column"}),
    ("bank_strip_narrow", 1, {"SRAM keep-out strip"}),
    ("bank_strip_missing", 1, {"SRAM keep-out strip"}),
    ("bank_pin_edge", 1, {"pin edge and layers"}),
    ("bank_pin_layer", 1, {"pin edge and layers"}),
    ("bank_layers_settings", 1, {"routing layers"}),
    ("bank_layers_supply", 1, {"routing layers"}),
    ("bank_chain_broken", 1, {"scan chains", "chain lengths", "flops on chains"}),
    ("bank_chain_unbalanced", 1, {"chain lengths"}),
    ("bank_chain_long", 1, {"chain lengths"}),
    ("bank_chain_count", 1, {"scan chains"}),
    ("bank_stray_flop", 1, {"flops on chains"}),
    ("bank_loose_gate", 1, {"scan enable"}),
    # T1 88.128 um wide in row r0 and 52.272 um north of the spine, notch 29.7%; u_bank1 reaches under the notch
    ("top_clean", 0, set()),
    # T1 of one width, small banks, notch 29.7%
    ("top_uniform_clean", 0, set()),
    # release 1.1's outline: 486.00 x 438.48 um, notch 228.10 x 239.76 um from (257.904, 198.72), 25.7%
    ("top_release_1_1", 1, {"L outline"}),
    ("top_rectangle", 1, {"L outline", "plain channels", "pin edges"}),
    ("top_notch_small", 1, {"L outline", "plain channels"}),
    ("top_notch_channel_wide", 1, {"L outline", "plain channels"}),
    ("top_bank_in_notch", 1, {"bank instances", "plain channels"}),
    ("top_bank_flipped", 1, {"banks face trunks", "plain channels"}),
    ("top_channel_wide", 1, {"plain channels"}),
    ("top_pin_edge", 1, {"pin edges"}),
    ("top_pin_unknown", 1, {"pin edges"}),
    ("top_pin_layer", 1, {"routing layers"}),
    ("top_layers_settings", 1, {"routing layers"}),
    ("top_bank_chain_swapped", 1, {"bank chains through the top"}),
    ("top_sync_apart", 1, {"synchronisers"}),
    ("top_sync_last", 1, {"synchronisers"}),
    ("top_chain_mixed", 1, {"chain clocks"}),
]

VERDICT = re.compile(r"^(PASS|MISS|ERROR) +(.+?)  ", re.MULTILINE)


def run_checker(level, build, *extra):
    command = [sys.executable, str(CHECKER), "--level", level, "--build", str(build), *map(str, extra)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return None, "timed out", {}
    verdicts = {name: verdict for verdict, name in VERDICT.findall(result.stdout)}
    return result.returncode, result.stdout + result.stderr, verdicts


def case_run(folder, name):
    case = folder / name
    level = "stq_bank" if name.startswith("bank") else "stq_top"
    extra = ["--settings", case / "setup.tcl"]
    if level == "stq_top":
        extra += ["--lef", case / "stq_bank.lef"]
    return run_checker(level, case, *extra)


def judge(label, outcome, code, missed, exact):
    returned, output, verdicts = outcome
    found = {name for name, verdict in verdicts.items() if verdict == "MISS"}
    errors = {name for name, verdict in verdicts.items() if verdict == "ERROR"}
    problems = []
    if returned != code:
        problems.append(f"exit {returned}, expected {code}")
    if code != 2:
        if errors:
            problems.append(f"not measured: {', '.join(sorted(errors))}")
        if exact and found != missed:
            problems.append(f"missed {sorted(found)}, expected {sorted(missed)}")
        if not exact and not missed <= found:
            problems.append(f"missed {sorted(found)}, expected at least {sorted(missed)}")
    if problems:
        print(f"FAIL {label}: {'; '.join(problems)}")
        print("\n".join("    " + line for line in output.splitlines()))
        return False
    print(f"ok   {label}: exit {returned}" + (f", missed {', '.join(sorted(found))}" if found else ""))
    return True


# Faults planted in a copy of the placed bank: a flipped SRAM, a pin on the far edge, a broken chain, wider rows
def real_mutants(definition):
    text = definition.read_text()
    mutants = {}

    match = re.search(r"^(\s*- \S+ fakeregfile_32x46 \+ FIXED \( -?\d+ -?\d+ \) )N( ;)", text, re.MULTILINE)
    if match:
        mutants["sram_flipped"] = (text[:match.start()] + match.group(1) + "FN" + match.group(2)
                                   + text[match.end():], {"SRAM orientation"})

    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    match = re.search(r"^(\s*- scan_in\[0\] \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \w+ ;)", text,
                      re.MULTILINE)
    if die and match:
        far = int(die.group(3)) - int(match.group(2))
        mutants["pin_far_edge"] = (text[:match.start()] + match.group(1) + str(far) + match.group(3)
                                   + text[match.end():], {"pin edge and layers"})

    nets = text.index("\nNETS ")
    match = re.compile(r" \( (\S+) SI \)").search(text, nets)
    if match:
        mutants["chain_broken"] = (text[:match.start()] + text[match.end():], {"scan chains", "flops on chains"})

    rows = re.findall(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO (\d+) BY", text, re.MULTILINE)
    if rows:
        widest = max(int(count) for count in rows)
        wider = re.sub(rf"( DO ){widest}( BY)", lambda found: f"{found.group(1)}{widest * 11 // 10}{found.group(2)}", text)
        mutants["rows_wider"] = (wider, {"core aspect", "starting utilisation"})
    return mutants


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "fpcheck", help="folder for the cases")
    parser.add_argument("--real", type=Path, help="also plant faults in this placed bank build, e.g. build/stq_bank")
    arguments = parser.parse_args()

    cases = arguments.work / "cases"
    if cases.exists():
        shutil.rmtree(cases)
    generated = subprocess.run([sys.executable, str(GENERATOR), "--out", str(cases)], capture_output=True, text=True)
    if generated.returncode != 0:
        print(generated.stdout + generated.stderr)
        print("FAIL: the case generator exited", generated.returncode)
        return 1

    passed = True
    with ThreadPoolExecutor(max_workers=2) as pool:
        outcomes = [(name, code, missed, pool.submit(case_run, cases, name)) for name, code, missed in EXPECTED]
        for name, code, missed, future in outcomes:
            passed &= judge(name, future.result(), code, missed, exact=True)

    # inputs that cannot be read
    clean = cases / "bank_clean"
    truncated = cases / "bank_no_nets"
    truncated.mkdir()
    text = (clean / "3_place.def").read_text()
    (truncated / "3_place.def").write_text(text[:text.index("\nNETS ")] + "\nEND DESIGN\n")
    netlist = (clean / "synth" / "synth.v").read_text()
    extra = "".join(f"  INVx1_ASAP7_75t_L _other_{index}_ ( );\n" for index in range(200))
    (truncated / "other_run.v").write_text(netlist.replace("endmodule", extra + "endmodule"))
    settings = ["--settings", clean / "setup.tcl"]
    top = cases / "top_clean"
    unreadable = [
        ("bank without a DEF", "cannot read DEF",
         run_checker("stq_bank", clean, *settings, "--def", clean / "missing.def")),
        ("bank DEF without nets", "no NETS section",
         run_checker("stq_bank", clean, *settings, "--def", truncated / "3_place.def")),
        ("bank netlist of another run", "another synthesis run",
         run_checker("stq_bank", clean, *settings, "--netlist", truncated / "other_run.v")),
        ("bank without rules", "no padded masters",
         run_checker("stq_bank", clean, *settings, "--rules", clean / "missing.json")),
        ("top without the bank LEF", "cannot read LEF",
         run_checker("stq_top", top, "--settings", top / "setup.tcl", "--lef", clean / "missing.lef")),
        ("bank without settings", "cannot read the settings",
         run_checker("stq_bank", clean, "--settings", clean / "missing.tcl")),
    ]
    for label, reason, outcome in unreadable:
        if reason not in outcome[1]:
            print(f"FAIL {label}: no '{reason}' in the output")
            passed = False
        passed &= judge(label, outcome, 2, set(), exact=True)

    if arguments.real:
        definition = arguments.real / "3_place.def"
        if not definition.exists():
            print(f"FAIL: no placed DEF at {definition}")
            return 1
        folder = arguments.work / "real"
        folder.mkdir(parents=True, exist_ok=True)
        mutants = real_mutants(definition)
        if len(mutants) != 4:
            print(f"FAIL: planted {len(mutants)} of 4 faults in {definition}")
            return 1
        jobs = []
        with ThreadPoolExecutor(max_workers=2) as pool:
            for name, (text, missed) in mutants.items():
                path = folder / f"{name}.def"
                path.write_text(text)
                jobs.append((name, missed, pool.submit(run_checker, "stq_bank", arguments.real, "--def", path)))
            for name, missed, future in jobs:
                passed &= judge(f"placed bank, {name.replace('_', ' ')}", future.result(), 1, missed, exact=False)

    print("floorplan checker cases:", "PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
