#!/usr/bin/env python3
"""Short excerpt of the worst path (its launch side up to the data arrival) in a sign-off timing report (setup.rpt or hold.rpt of one mode and corner).

Prints the path with the least slack: its start and end points, group and slack, and its lines from the
startpoint's clock pin to the endpoint, cut to --lines lines. Exits 1 when the report holds no path whose
slack it can read, so that a missing or changed report never gives an empty excerpt.
"""
import argparse
import re
import sys


def paths(text):
    """Yield (slack, block) for each path of an OpenSTA report."""
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.lstrip().startswith("Startpoint:"):
            continue
        found = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not found:
            raise ValueError("a path without a slack line: " + block.splitlines()[0])
        yield float(found.group(1)), block


def excerpt(block, lines):
    head = []
    body = []
    arrived = False
    for line in block.splitlines():
        if line.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:")) or \
                (line.startswith(" ") and not body and ("clocked by" in line or "input port" in line)):
            head.append(line.rstrip())
        elif "slack (" in line:
            body.append(line.rstrip())
        elif arrived:
            continue
        elif "data arrival time" in line:
            arrived = True
            body.append(line.rstrip())
        elif re.search(r"\s[v^]\s", line):
            body.append(line.rstrip())
    path_lines = [line for line in body if re.search(r"\s[v^]\s", line)]
    if len(path_lines) > lines:
        cut = len(path_lines) - lines
        kept = path_lines[: lines // 2] + [f"    ... {cut} lines left out ..."] + path_lines[-(lines - lines // 2):]
    else:
        kept = path_lines
    tail = [line for line in body if "slack (" in line or "data arrival time" in line]
    return head + kept + tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--lines", type=int, default=12, help="path lines kept (default 12)")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            found = list(paths(handle.read()))
    except (OSError, ValueError) as error:
        print(f"path_excerpt: {error}", file=sys.stderr)
        return 1
    if not found:
        print(f"path_excerpt: no path in {args.report}", file=sys.stderr)
        return 1
    slack, block = min(found, key=lambda item: item[0])
    print("\n".join(excerpt(block, args.lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
