#!/usr/bin/env python3
"""Run the Murphi models of the store queue's protocol with rumur.

Each run sets some of a model's constants, generates the verifier, compiles it and runs it under a
time limit. A main run must end with no error. A variant run breaks one rule of the protocol and
must end with the error named for it, which shows that the model catches that fault and gives the
counterexample trace (kept in the output folder).
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODEL_DIR = ROOT / "model"

THREADS = 2
TIME_LIMIT = 300

# link model sizes; deadlock runs leave reset out, because a reset always empties the queue
LINK_RING = {"MASKS": "1", "TAINT": "false", "RESET": "false", "TAGS": "1"}
LINK_FORWARD = {"ENTRIES": "2", "SEQ_MOD": "4", "CREDIT_LIMIT": "1", "RESET": "false"}
LINK_SMALL = {"ENTRIES": "2", "SEQ_MOD": "4"}

# pipeline model input groups
PIPE_KILL = {"LATE": "false"}
PIPE_LATE = {"COMMITS": "0"}
PIPE_STD = {"KILLS": "false", "LATE": "false", "STD_PAIRS": "true", "PAIRS": "2", "COMMIT_SENT": "false"}
# a store in a killed entry committed as early as allowed, against the killed store's hub ready bit;
# one input a cycle and one-store commits keep it within the limit (pipe_kill has the pairs)
PIPE_COMMIT_EARLY = {"LATE": "false", "COMMIT_SENT": "false", "PAIRS": "0", "COMMITS": "1"}
PIPE_FORWARD = {"KILLS": "false", "LATE": "false", "LOADS": "true", "PAIRS": "3"}

# (model, run name, constants, expected error or None)
RUNS = [
    ("stq_link", "link_ring", LINK_RING, None),
    ("stq_link", "link_forward", LINK_FORWARD, None),
    ("stq_link", "link_reset", LINK_SMALL, None),
    ("stq_link", "link_kill_limit_3", {**LINK_FORWARD, "KILL_LIMIT": "3"}, None),
    ("stq_link", "link_no_kill_limit", {**LINK_SMALL, "KILL_LIMIT": "4"},
     "late write lands on another store"),
    ("stq_link", "link_no_alloc_limit", {**LINK_SMALL, "ALLOC_LIMIT": "false"},
     "late write lands on another store"),
    ("stq_link", "link_reset_keeps_writes",
     {**LINK_SMALL, "RESET_DROPS_WRITES": "false", "NORMALIZE": "false"},
     "late write lands on another store"),
    ("stq_link", "link_reset_keeps_credits", {**LINK_SMALL, "RESET_CANCELS_CREDITS": "false"},
     "drain credit with no store outstanding"),
    ("stq_link", "link_credits_out_of_order", {**LINK_SMALL, "CREDITS_IN_ORDER": "false", "MASKS": "3"},
     "store released before the cache wrote it"),
    ("stq_link", "link_unknown_address_passed", {**LINK_SMALL, "UNKNOWN_ADDR_BLOCKS": "false"},
     "data: every search answers as program order demands"),
    ("stq_link", "link_untaint_not_sticky", {**LINK_FORWARD, "STICKY_UNTAINT": "false"},
     "deadlock: the queue can always empty"),

    ("stq_pipe", "pipe_kill", PIPE_KILL, None),
    ("stq_pipe", "pipe_late", PIPE_LATE, None),
    ("stq_pipe", "pipe_std", PIPE_STD, None),
    ("stq_pipe", "pipe_forward", PIPE_FORWARD, None),
    ("stq_pipe", "pipe_kill_commit_early", PIPE_COMMIT_EARLY, None),
    ("stq_pipe", "pipe_no_alloc_bubble", {**PIPE_KILL, "ALLOC_BUBBLE": "false"},
     "allocation while alloc_idx shows a stale tail"),
    ("stq_pipe", "pipe_br_misses_alloc_stages", {**PIPE_KILL, "BR_ON_ALLOC_STAGES": "false"},
     "ownership: entries match dispatch"),
    ("stq_pipe", "pipe_no_kill_limit", {**PIPE_LATE, "KILL_LIMIT": "4"},
     "late store-address write lands on another store"),
    ("stq_pipe", "pipe_no_std_bubble", {**PIPE_STD, "STD_BUBBLE": "false"},
     "store-data write overruns a held port-1 write"),
    ("stq_pipe", "pipe_write_with_alloc", {**PIPE_STD, "WRITE_GAP": "0"},
     "deadlock: no write or credit is lost"),
    ("stq_pipe", "pipe_search_with_alloc", {**PIPE_FORWARD, "SEARCH_GAP": "0"},
     "MISS while an older store is not yet in the cache"),
    ("stq_pipe", "pipe_read_returns_new_word", {**PIPE_FORWARD, "READ_OLD": "false"},
     "HIT returns data other than the youngest older store's"),
    ("stq_pipe", "pipe_drain_pointer_late", {**PIPE_STD, "DRAIN_NEXT": "false"},
     "drain grant of a store already issued"),
]


def set_constants(text, constants):
    for name, value in constants.items():
        pattern = re.compile(r"^(\s+" + re.escape(name) + r":\s*)[^;]+;", re.M)
        text, count = pattern.subn(r"\g<1>" + value + ";", text, count=1)
        if count != 1:
            raise ValueError(f"constant {name} not found")
    return text


def run(command, log, limit):
    with open(log, "w") as stream:
        process = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=limit)
    return process.returncode


def check(model, name, constants, expected, out_dir, limit):
    source = (MODEL_DIR / f"{model}.m").read_text()
    work = out_dir / name
    work.mkdir(parents=True, exist_ok=True)
    murphi = work / f"{name}.m"
    murphi.write_text(set_constants(source, constants))

    code = run(["rumur", "--threads", str(THREADS), "--output", str(work / f"{name}.c"), str(murphi)],
               work / "rumur.log", limit)
    if code != 0:
        return "FAIL", "-", 0.0, "rumur failed, see " + str(work / "rumur.log")
    code = run(["cc", "-O2", "-mcx16", "-o", str(work / name), str(work / f"{name}.c"), "-lpthread"],
               work / "cc.log", limit)
    if code != 0:
        return "FAIL", "-", 0.0, "compile failed, see " + str(work / "cc.log")

    log = work / "verifier.log"
    start = time.monotonic()
    try:
        run([str(work / name)], log, limit)
    except subprocess.TimeoutExpired:
        return "FAIL", "-", time.monotonic() - start, f"time-out after {limit} s"
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")

    found = re.search(r"(\d+) states, \d+ rules fired", text)
    states = found.group(1) if found else "-"
    clean = "No error found." in text
    failed = re.search(r"(\d+) error\(s\) found", text)
    message = ""
    trace = re.search(r"error trace for the error:\s*\n\s*\n?\s*(.+)", text)
    if trace:
        message = trace.group(1).strip()
    elif failed:
        live = re.search(r"liveness property \"?([^\"\n]+)", text)
        message = live.group(0) if live else "error"

    if expected is None:
        if clean:
            return "PASS", states, seconds, "no error"
        return "FAIL", states, seconds, message or "no verdict in " + str(log)
    if failed and expected in text:
        return "PASS", states, seconds, "counterexample: " + expected
    if clean:
        return "FAIL", states, seconds, "no counterexample found"
    return "FAIL", states, seconds, "other error: " + (message or "no verdict")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "build" / "model"), help="work folder")
    parser.add_argument("--main-only", action="store_true", help="skip the variant runs")
    parser.add_argument("--only", default="", help="run names that contain this text")
    args = parser.parse_args()

    for tool in ("rumur", "cc"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found (rumur comes from the Debian package rumur)")
            return 1

    out_dir = pathlib.Path(args.out)
    failures = 0
    print(f"{'run':32} {'states':>10} {'seconds':>8}  verdict")
    for model, name, constants, expected in RUNS:
        if args.main_only and expected is not None:
            continue
        if args.only and args.only not in name:
            continue
        verdict, states, seconds, note = check(model, name, constants, expected, out_dir, TIME_LIMIT)
        if verdict != "PASS":
            failures += 1
        print(f"{name:32} {states:>10} {seconds:8.1f}  {verdict}: {note}", flush=True)

    print("models: " + ("FAIL" if failures else "PASS") + f" ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
