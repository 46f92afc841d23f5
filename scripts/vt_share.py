#!/usr/bin/env python3
"""SLVT share of the cells of final netlists, per level and over the whole block."""
import argparse
import re
import sys

# Requirements, section 4 (timing and power): SLVT at most 28% of cells.
SLVT_LIMIT = 0.28

CELL = re.compile(r"^\s*(\w+?)_ASAP7_75t_([A-Z]+)\s+(?:\\\S+|[\w$]+)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|[\w$]+)\s*\(", re.M)

# cells with no logic, which the count leaves out
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def count_cells(path):
    with open(path) as source:
        text = source.read()
    counts = {}
    for name, tag in CELL.findall(text):
        if name.startswith(PHYSICAL_ONLY):
            continue
        vt = VT_NAMES.get(tag, tag)
        counts[vt] = counts.get(vt, 0) + 1
    masters = {}
    for master in INSTANCE.findall(text):
        masters[master] = masters.get(master, 0) + 1
    return counts, masters


def share(counts):
    total = sum(counts.values())
    return (counts.get("SLVT", 0) / total if total else 0.0), total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", metavar="LEVEL=NETLIST",
                        help="each level's final netlist, lower levels first")
    args = parser.parse_args()

    levels = {}
    for item in args.levels:
        level, _, path = item.partition("=")
        try:
            levels[level] = count_cells(path)
        except OSError as error:
            print(f"vt share: FAIL {level}: {error}")
            return 1

    failed = False
    print(f"{'level':<12}{'cells':>9}{'SLVT':>9}{'share':>9}")
    for level, (counts, _) in levels.items():
        fraction, total = share(counts)
        if total == 0:
            print(f"vt share: FAIL {level}: no cells in the netlist")
            return 1
        print(f"{level:<12}{total:>9}{counts.get('SLVT', 0):>9}{100 * fraction:>8.1f}%")
        failed |= fraction > SLVT_LIMIT

    # The whole block: each level's own cells once for every copy of it, the
    # copies counted in the netlists of the levels above.
    if len(levels) > 1:
        names = list(levels)
        copies = {names[-1]: 1}
        for upper in reversed(names):
            for lower in names:
                placed = levels[upper][1].get(lower, 0)
                if placed:
                    copies[lower] = copies.get(lower, 0) + placed * copies.get(upper, 0)
        unplaced = [name for name in names if copies.get(name, 0) == 0]
        if unplaced:
            print(f"vt share: FAIL no copy of {', '.join(unplaced)} in the levels above")
            return 1
        whole = {}
        for level, (counts, _) in levels.items():
            for vt, count in counts.items():
                whole[vt] = whole.get(vt, 0) + count * copies[level]
        fraction, total = share(whole)
        print(f"{'all':<12}{total:>9}{whole.get('SLVT', 0):>9}{100 * fraction:>8.1f}%   "
              + ", ".join(f"{level} x{copies[level]}" for level in names))
        failed |= fraction > SLVT_LIMIT

    print(f"vt share: {'FAIL' if failed else 'PASS'}, limit {100 * SLVT_LIMIT:.0f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
