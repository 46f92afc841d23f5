#!/usr/bin/env python3
"""Static IR drop of the levels of a hierarchy, added per rail against one limit."""
import argparse
import json
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")

# Requirements, section 4 (timing and power): static IR drop 3% per rail.
# Their drops add through the hierarchy, so the sum of the levels is held to it.
DROP = re.compile(r"^\s*([0-9.]+)\s*%")


def level_drops(path):
    """Name of the report's level and its drop per rail in percent, or an error text."""
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        return None, f"{path}: {error}"
    name = report.get("name", path)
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
    return (name, drops), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="sign-off report.json of each level")
    parser.add_argument("--limits", help="limits file whose [limits] ir_drop_pct is the limit")
    parser.add_argument("--limit", type=float, help="limit in percent, in place of the limits file")
    args = parser.parse_args()

    if args.limit is not None:
        limit = args.limit
    elif args.limits:
        try:
            with open(args.limits, "rb") as source:
                limit = float(tomllib.load(source)["limits"]["ir_drop_pct"])
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"IR SUM FAIL: no ir_drop_pct in {args.limits}: {error}")
            return 1
    else:
        print("IR SUM FAIL: give --limits or --limit")
        return 1

    levels = []
    errors = []
    for path in args.reports:
        level, error = level_drops(path)
        if error:
            errors.append(error)
        else:
            levels.append(level)
    if errors:
        for error in errors:
            print(f"cannot read: {error}")
        print("IR SUM FAIL: a report or an item is missing")
        return 1

    names = [name for name, _ in levels]
    print(f"{'rail':<6}" + "".join(f"{name:>12}" for name in names) + f"{'sum':>10}{'limit':>8}")
    failed = []
    for rail in RAILS:
        total = sum(drops[rail] for _, drops in levels)
        row = "".join(f"{drops[rail]:>11.3f}%" for _, drops in levels)
        verdict = "over" if total > limit else "ok"
        print(f"{rail:<6}{row}{total:>9.3f}%{limit:>7.1f}%  {verdict}")
        if total > limit:
            failed.append(f"{rail} {total:.3f}%")

    if failed:
        print(f"IR SUM FAIL: {', '.join(failed)} over {limit:g}%")
        return 1
    print(f"IR SUM PASS: every rail within {limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
