#!/usr/bin/env python3
"""Static IR drop of both levels, added per rail, at every phase of the chip's bump grid over the top.

The chip's bumps lie on a square grid (flow/blocks/stq_top/bumps.tcl: pitch, pad and the VSS origin; VDD half a
pitch further both ways). Where a copy of the block falls under that grid is the chip's choice, so the phase of
the grid over the block is swept over one pitch in x and y. For each phase:

1. flow/lib/sources.tcl turns the bumps into feed points on the top's M9 straps (BUMP_ORIGIN gives the phase),
2. the top's sign-off configuration is written again with those feed points under [power], and
3. the sign-off's own ir check runs on the final top with it (signoff run --only ir, a folder of its own).

The top's drop at each phase is added to the bank's drop from the bank's sign-off report, rail by rail. The table
gives every phase; the worst phase of each rail is judged against the limit. A phase whose sign-off run gives no
drop fails the sweep: nothing unread counts as a pass.

    scripts/ir_phase.py --build build --bank-report build/signoff/stq_bank/report.json --steps 5 --jobs 4
    scripts/ir_phase.py --summarise DIR --bank-report R   (only the table, from the runs already in DIR)
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^\s*([0-9.]+)\s*%")
BUMPS = re.compile(r"sources: (\w+) fed at (\d+) points under (\d+) bumps")


def bump_settings(path):
    """Pitch and VSS origin of the bump grid from the level's bumps.tcl."""
    text = Path(path).read_text()
    pitch = re.search(r"^set bump_pitch ([0-9.]+)", text, re.M)
    origin = re.search(r"^set bump_origin \{([0-9.]+) ([0-9.]+)\}", text, re.M)
    if not pitch or not origin:
        raise ValueError(f"{path}: no bump_pitch or bump_origin")
    return float(pitch.group(1)), (float(origin.group(1)), float(origin.group(2)))


def report_drops(path):
    """Drop per rail in percent from a sign-off report.json, or an error text."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        return None, f"{path}: {error}"
    check = report.get("checks", {}).get("ir")
    if not check:
        return None, f"{path}: no ir check in the report"
    items = {item.get("name"): item for item in check.get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            return None, f"{path}: no item drop/{rail}"
        match = DROP.match(item.get("text", ""))
        if not match:
            return None, f"{path}: drop/{rail} gives no percentage: {item.get('text')!r}"
        drops[rail] = float(match.group(1))
    return drops, None


def config_with_sources(config_text, sources_text):
    """The configuration with its [power] table replaced by the given one."""
    start = config_text.find("\n[power]\n")
    if start < 0:
        raise ValueError("the configuration has no [power] table")
    end = config_text.find("\n[", start + len("\n[power]\n"))
    while end >= 0 and config_text.startswith("\n[\"", end):
        end = config_text.find("\n[", end + 1)
    if end < 0:
        end = len(config_text)
    if not sources_text.startswith("[power]"):
        raise ValueError("the feed points have no [power] table")
    return config_text[: start + 1] + sources_text.rstrip() + "\n" + config_text[end:]


def phase_name(origin):
    return f"x{origin[0]:05.1f}_y{origin[1]:05.1f}"


def run_phase(args, origin, config_text):
    folder = Path(args.out) / phase_name(origin)
    folder.mkdir(parents=True, exist_ok=True)
    sources = folder / "power_sources.toml"
    env = dict(os.environ, FLOW_LEVEL="stq_top", FLOW_BUILD=str(Path(args.build) / "stq_top"), FLOW_OUT=str(sources),
               BUMP_ORIGIN=f"{origin[0]} {origin[1]}")
    log = folder / "sources.log"
    with open(log, "w") as out:
        code = subprocess.call(["laypnr", "-exit", "-no_init", "-no_splash", "-threads", "1", "flow/lib/sources.tcl"],
                               env=env, stdout=out, stderr=subprocess.STDOUT)
    if code != 0 or not sources.is_file():
        return f"{phase_name(origin)}: the feed points were not written ({log})"
    config = folder / "stq_top.toml"
    config.write_text(config_with_sources(config_text, sources.read_text()))
    with open(folder / "signoff.log", "w") as out:
        subprocess.call(["signoff", "run", str(config), "--only", "ir", "--out", str(folder / "signoff")],
                        stdout=out, stderr=subprocess.STDOUT)
    return None


def summarise(out_dir, bank_drops, limit, origins=None):
    """Table of every phase; returns (lines, failures)."""
    out_dir = Path(out_dir)
    folders = sorted(p for p in out_dir.iterdir() if p.is_dir()) if origins is None \
        else [out_dir / phase_name(o) for o in origins]
    if not folders:
        return [], ["no phase was run"]
    lines = [f"{'phase (VSS origin, um)':<24}{'bumps VDD/VSS':>15}{'top VDD':>10}{'top VSS':>10}"
             f"{'sum VDD':>10}{'sum VSS':>10}"]
    failures = []
    worst = {rail: None for rail in RAILS}
    for folder in folders:
        drops, error = report_drops(folder / "signoff" / "report.json")
        if error:
            failures.append(f"{folder.name}: {error}")
            continue
        bumps = {}
        log = folder / "sources.log"
        if log.is_file():
            for match in BUMPS.finditer(log.read_text()):
                bumps[match.group(1)] = int(match.group(3))
        if set(bumps) != set(RAILS):
            failures.append(f"{folder.name}: no bump counts in {log}")
            continue
        sums = {rail: drops[rail] + bank_drops[rail] for rail in RAILS}
        for rail in RAILS:
            if worst[rail] is None or sums[rail] > worst[rail][1]:
                worst[rail] = (folder.name, sums[rail], drops[rail], bumps)
        lines.append(f"{folder.name:<24}{bumps['VDD']:>8}/{bumps['VSS']:<6}{drops['VDD']:>9.3f}%{drops['VSS']:>9.3f}%"
                     f"{sums['VDD']:>9.3f}%{sums['VSS']:>9.3f}%")
    lines.append(f"bank (added to each phase): VDD {bank_drops['VDD']:.3f}%, VSS {bank_drops['VSS']:.3f}%")
    for rail in RAILS:
        if worst[rail] is None:
            continue
        name, total, top, _ = worst[rail]
        verdict = "over" if total > limit else "within"
        lines.append(f"worst {rail}: {total:.3f}% at {name} (top {top:.3f}%), {verdict} the {limit:g}% limit, "
                     f"margin {limit - total:+.3f}%")
        if total > limit:
            failures.append(f"{rail} {total:.3f}% at {name} over {limit:g}%")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", default="build", help="build root with stq_top/2_floorplan.odb and the final top")
    parser.add_argument("--config", default="signoff/stq_top.toml", help="the top's sign-off configuration")
    parser.add_argument("--bumps", default="flow/blocks/stq_top/bumps.tcl")
    parser.add_argument("--bank-report", required=True, help="the bank's sign-off report.json, with its ir check")
    parser.add_argument("--limits", default="signoff/stq_top.limits.toml", help="[limits] ir_drop_pct")
    parser.add_argument("--limit", type=float, help="limit in percent, in place of the limits file")
    parser.add_argument("--steps", type=int, default=5, help="phases a pitch in x and in y")
    parser.add_argument("--jobs", type=int, default=4, help="sign-off runs side by side")
    parser.add_argument("--out", default=None, help="folder of the runs (default BUILD/ir_phase)")
    parser.add_argument("--origins", nargs="+", metavar="X,Y",
                        help="only these VSS origins (um), in place of the grid of --steps")
    parser.add_argument("--summarise", metavar="DIR", help="only the table, from the runs already in DIR")
    parser.add_argument("--table", help="write the table to this file as well")
    args = parser.parse_args()

    if args.limit is not None:
        limit = args.limit
    else:
        try:
            with open(args.limits, "rb") as source:
                limit = float(tomllib.load(source)["limits"]["ir_drop_pct"])
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"IR PHASE FAIL: no ir_drop_pct in {args.limits}: {error}")
            return 1
    bank_drops, error = report_drops(args.bank_report)
    if error:
        print(f"IR PHASE FAIL: the bank's drop: {error}")
        return 1

    origins = None
    if args.summarise:
        out_dir = args.summarise
    else:
        out_dir = args.out or str(Path(args.build) / "ir_phase")
        try:
            pitch, (x0, y0) = bump_settings(args.bumps)
        except (OSError, ValueError) as error:
            print(f"IR PHASE FAIL: {error}")
            return 1
        step = pitch / args.steps
        origins = [(round((x0 + i * step) % pitch, 3), round((y0 + j * step) % pitch, 3))
                   for i in range(args.steps) for j in range(args.steps)]
        if args.origins:
            origins = [tuple(round(float(v), 3) for v in text.split(",")) for text in args.origins]
        config_text = Path(args.config).read_text()
        Path(out_dir).mkdir(parents=True, exist_ok=True)
        args.out = out_dir
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            errors = [e for e in pool.map(lambda o: run_phase(args, o, config_text), origins) if e]
        for error in errors:
            print(f"cannot run: {error}")
        if errors:
            print("IR PHASE FAIL: a phase could not run")
            return 1

    lines, failures = summarise(out_dir, bank_drops, limit, origins)
    text = "\n".join(lines)
    print(text)
    if args.table:
        Path(args.table).write_text(text + "\n")
    for failure in failures:
        print(f"fail: {failure}")
    if failures:
        print(f"IR PHASE FAIL: {len(failures)} finding(s)")
        return 1
    print(f"IR PHASE PASS: every rail within {limit:g}% at every phase")
    return 0


if __name__ == "__main__":
    sys.exit(main())
