#!/usr/bin/env python3
"""Run the SymbiYosys proofs in tests/formal and print one line each.

A proof passes only when sby ends with PASS; a missing tool, an error or a time-out fails it.
With --bad, each proof runs instead on a copy of its RTL with one line changed (MUTATIONS) and must
end with FAIL; a proof that still passes, a run without a verdict, or a change whose original text
is not found exactly once in the file is an error.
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

# The base case of a proof covers only its own depth from the reset, so a changed copy is run deeper
# to find its failing trace, and goes on after a failure to show every assertion that fails.
BAD_DEPTH = 12

# proof, file, original text, replacement; each row is one run on a changed copy
MUTATIONS = [
    ("alloc_seq_bank", "rtl/top_alloc.sv",
     "lane_seq[lane] <= (lane == 0) ? alloc_seq : tail_seq_one;",
     "lane_seq[lane] <= alloc_seq;"),
    ("bank_age_order", "rtl/bank_cam.sv",
     "assign younger[i][j] = ~age[pair_index(j, i)];",
     "assign younger[i][j] = age[pair_index(j, i)];"),
    ("bank_candidate_seq", "rtl/bank_entries.sv",
     "assign alloc_take_seq = alloc_we0 ? alloc0_seq : alloc1_seq;",
     "assign alloc_take_seq = alloc0_seq;"),
    ("bank_reset_grant", "rtl/top_rst.sv",
     "bank_rst_n <= {NUM_BANKS{core_rst_n}};",
     "bank_rst_n <= {NUM_BANKS{u_core_sync.stage1}};"),
    ("bank_reset_grant", "rtl/top_sel.sv",
     "rd_owner[bank] <= {drain_bank_grant[bank], lane_grant[1][bank]};",
     "rd_owner[bank] <= {drain_req[bank], lane_grant[1][bank]};"),
    ("bank_reset_grant", "rtl/top_drain.sv",
     "committed <= '0;",
     "committed <= committed;"),
    ("drain_after_grant", "rtl/top_drain.sv",
     "current_bank_hot <= next_bank_hot;",
     "current_bank_hot <= current_bank_hot;"),
    ("hub_age_pairs", "rtl/top_sel.sv",
     "equal[bit_index] = a[bit_index] == b[bit_index];",
     "equal[bit_index] = (a[bit_index] == b[bit_index]) ^ (bit_index == 3);"),
    ("reset_after_grant", "rtl/top_drain.sv",
     "assign current_ready = (committed != '0) && (outstanding < credit_limit);",
     "assign current_ready = outstanding < credit_limit;"),
]


def run_sby(sby, work, log, cwd):
    """Run one proof and return its verdict word, or a reason why there is none."""
    try:
        with open(log, "w") as stream:
            subprocess.run(["sby", "-f", str(sby), "-d", str(work)], cwd=cwd, stdout=stream,
                           stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
        text = log.read_text(errors="replace")
        found = re.search(r"DONE \((\w+), rc=\d+\)", text)
        return found.group(1) if found else "no verdict"
    except subprocess.TimeoutExpired:
        return f"time-out after {TIME_LIMIT} s"


def sby_files(sby):
    """Paths in the [files] section, relative to the repository."""
    files = []
    section = ""
    for line in sby.read_text().splitlines():
        line = line.strip()
        if line.startswith("["):
            section = line
        elif section == "[files]" and line and not line.startswith("#"):
            files.append(line)
    return files


def failed_asserts(log):
    """Each assertion that the base case reports failing, as file:line@step of its first failure."""
    first = {}
    step = "?"
    for line in log.read_text(errors="replace").splitlines():
        if "basecase:" not in line:
            continue
        checking = re.search(r"Checking assertions in step (\d+)\.\.", line)
        if checking:
            step = checking.group(1)
        failed = re.search(r"Assert failed in \S+: (\S+?):(\d+)\.", line)
        if failed:
            place = f"{pathlib.Path(failed.group(1)).name}:{failed.group(2)}"
            first.setdefault(place, step)
    return [f"{place}@{step}" for place, step in first.items()]


def run_bad(out_dir, only):
    """Run each proof on its changed copy; each must fail."""
    errors = 0
    runs = 0
    bad_dir = out_dir / "bad"
    count = {}
    print(f"{'proof':20} {'changed line':24} {'seconds':>8}  result")

    # every proof needs a change that it must catch
    listed = {row[0] for row in MUTATIONS}
    for sby in sorted(PROOF_DIR.glob("*.sby")):
        if sby.stem not in listed and (not only or only in sby.stem):
            errors += 1
            print(f"{sby.stem:20} {'-':24} {0.0:8.1f}  ERROR: no change listed", flush=True)

    for proof, path, original, replacement in MUTATIONS:
        if only and only not in proof:
            continue
        count[proof] = count.get(proof, 0) + 1
        label = f"{proof}_{count[proof]}"
        sby = PROOF_DIR / f"{proof}.sby"
        source = ROOT / path
        error = ""
        place = path
        if not sby.exists():
            error = f"no proof {sby.name}"
        elif path not in sby_files(sby):
            error = f"{path} is not read by {sby.name}"
        elif not source.exists():
            error = f"no file {path}"
        else:
            text = source.read_text()
            found = text.count(original)
            if found != 1:
                error = f"original text found {found} times in {path}"
            else:
                place = f"{path}:{text[:text.index(original)].count(chr(10)) + 1}"
        if error:
            errors += 1
            print(f"{proof:20} {place:24} {0.0:8.1f}  ERROR: {error}", flush=True)
            continue

        # scratch copy of every file that the proof reads, with the one change
        run_dir = bad_dir / label
        if run_dir.exists():
            shutil.rmtree(run_dir)
        tree = run_dir / "tree"
        for name in sby_files(sby) + [f"tests/formal/{sby.name}"]:
            target = tree / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(ROOT / name, target)
        changed = text.replace(original, replacement)
        (tree / path).write_text(changed)
        sby_copy = tree / "tests" / "formal" / sby.name
        options = sby_copy.read_text()
        options, depths = re.subn(r"^depth \d+$", f"depth {BAD_DEPTH}", options, count=1,
                                  flags=re.MULTILINE)
        options, engines = re.subn(r"^smtbmc ", "smtbmc --keep-going ", options, count=1,
                                   flags=re.MULTILINE)
        if depths != 1 or engines != 1:
            errors += 1
            print(f"{proof:20} {place:24} {0.0:8.1f}  ERROR: no depth or smtbmc line in {sby.name}",
                  flush=True)
            continue
        sby_copy.write_text(options)
        runs += 1

        work = run_dir / "work"
        log = run_dir / "sby.log"
        start = time.monotonic()
        verdict = run_sby(pathlib.Path("tests/formal") / sby.name, work.resolve(), log, tree)
        seconds = time.monotonic() - start
        read = work / "src" / pathlib.Path(path).name
        if verdict == "FAIL" and not (read.exists() and read.read_text() == changed):
            verdict = "FAIL on a copy without the change"
        if verdict == "FAIL":
            result = "FAIL as required: " + (" ".join(failed_asserts(log)) or "no assertion named")
        else:
            errors += 1
            shown = "proof still passes" if verdict == "PASS" else verdict
            result = f"ERROR ({shown}), see {log}"
        print(f"{proof:20} {place:24} {seconds:8.1f}  {result}", flush=True)

    if runs == 0:
        errors += 1
        print("ERROR: no change was run")
    print("bad inputs: " + ("FAIL" if errors else "PASS") + f" ({runs} runs, {errors} errors)")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"), help="work folder")
    parser.add_argument("--only", default="", help="proof names that contain this text")
    parser.add_argument("--bad", action="store_true",
                        help="run each proof on a copy with one line changed; it must fail")
    args = parser.parse_args()

    for tool in ("sby", "yosys", "yices-smt2"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found")
            return 1

    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    if args.bad:
        return run_bad(out_dir, args.only)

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
        verdict = run_sby(sby, work, log, ROOT)
        seconds = time.monotonic() - start
        if verdict != "PASS":
            failures += 1
            verdict = f"FAIL ({verdict}), see {log}"
        print(f"{name:24} {seconds:8.1f}  {verdict}", flush=True)

    print("proofs: " + ("FAIL" if failures else "PASS") + f" ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
