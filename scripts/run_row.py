#!/usr/bin/env python3
"""Add or replace one row of the run table from a level's stage reports."""

import argparse
import csv
import re
from pathlib import Path

COLUMNS = ["run", "level", "stage", "wns_ns", "tns_ns", "hold_ns", "overflow", "drc", "cells", "area_um2", "util_pct"]
STAGE_ORDER = ["floorplan", "place", "cts", "route", "final"]
LOGS = {"place": "place.log", "cts": "cts.log", "route": "route.log", "final": "final.log"}


def read_metrics(path):
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value.strip()
    return figures


# total overflow of the last global route's congestion table
def last_overflow(log):
    overflow = None
    for line in log.read_text(errors="replace").splitlines():
        found = re.match(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", line)
        if found:
            overflow = int(found.group(1))
    return overflow


def drc_count(report):
    if not report.is_file():
        return None
    return sum(1 for line in report.read_text(errors="replace").splitlines() if line.startswith("violation type"))


def nanoseconds(figures, key):
    if key not in figures:
        return ""
    return f"{float(figures[key]) / 1000.0:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--stage", required=True, choices=STAGE_ORDER)
    parser.add_argument("--run", required=True)
    parser.add_argument("--table", required=True, type=Path)
    args = parser.parse_args()

    metrics = args.build / "reports" / f"{args.stage}.metrics"
    if not metrics.is_file():
        raise SystemExit(f"run_row.py: no {metrics}")
    figures = read_metrics(metrics)

    overflow = None
    log = args.build / "logs" / LOGS.get(args.stage, "")
    if args.stage in LOGS and log.is_file():
        overflow = last_overflow(log)
    drc = None
    if args.stage == "route":
        drc = drc_count(args.build / "reports" / "route.drc.rpt")
    elif args.stage == "final":
        # the last router report of the final stage's ECO steps (marker rounds, tree spans, clock layers),
        # else the route stage's
        reports = sorted(args.build.glob("reports/*.drc.rpt"), key=lambda path: path.stat().st_mtime)
        drc = drc_count(reports[-1]) if reports else None

    row = {
        "run": args.run,
        "level": args.build.name,
        "stage": args.stage,
        "wns_ns": nanoseconds(figures, "setup_wns_ps"),
        "tns_ns": nanoseconds(figures, "setup_tns_ps"),
        "hold_ns": nanoseconds(figures, "hold_wns_ps"),
        "overflow": "" if overflow is None else overflow,
        "drc": "" if drc is None else drc,
        "cells": figures.get("cells", ""),
        "area_um2": f"{float(figures['cell_area_um2']):.1f}" if "cell_area_um2" in figures else "",
        "util_pct": f"{float(figures['utilisation_pct']):.1f}" if "utilisation_pct" in figures else "",
    }

    rows = []
    if args.table.is_file():
        with args.table.open(newline="") as handle:
            rows = [line for line in csv.DictReader(handle) if line["run"] != args.run]
    rows.append(row)
    args.table.parent.mkdir(parents=True, exist_ok=True)
    with args.table.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(",".join(str(row[column]) for column in COLUMNS))


if __name__ == "__main__":
    main()
