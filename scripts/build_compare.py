#!/usr/bin/env python3
"""Compare the final databases of two builds of one commit, level by level, byte for byte.

It stands in for the sign-off's frozen check, which refuses a start that equals the final layout (README,
"Open items"). Each level's final database, DEF, GDS, netlist and parasitics, and the placed database, must be
the same file in both builds. A file missing from either build fails.
"""

import argparse
import hashlib
import sys
from pathlib import Path

FILES = ["3_place.def", "6_final.odb", "final/final.def", "final/final.gds", "final/final.v", "final/final.spef"]


def digest(path: Path) -> str:
    sha = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="this build's root")
    parser.add_argument("--other", required=True, help="the other build's root")
    parser.add_argument("--level", action="append", required=True, help="level to compare (repeatable)")
    args = parser.parse_args()

    failed = 0
    for level in args.level:
        for name in FILES:
            here = Path(args.build) / level / name
            there = Path(args.other) / level / name
            missing = [str(path) for path in (here, there) if not path.is_file()]
            if missing:
                print(f"FAIL {level} {name}: missing {', '.join(missing)}")
                failed += 1
                continue
            ours, theirs = digest(here), digest(there)
            if ours != theirs:
                print(f"FAIL {level} {name}: sha256 {ours[:16]} against {theirs[:16]}")
                failed += 1
            else:
                print(f"same {level} {name}: sha256 {ours[:16]}, {here.stat().st_size} bytes")
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"BUILD COMPARE {verdict} ({len(args.level)} levels, {len(FILES)} files each, {failed} differ or are missing)")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
