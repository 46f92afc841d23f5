#!/usr/bin/env python3
"""Content signature of a stage's inputs: stamp.py SIGNATURE FILE.. [-- WORD..]

The signature file is rewritten only when the content of an input or a
setting word changes, so make, which compares dates, redoes the stage only then.
"""

import hashlib
import os
import sys


def main(argv):
    if len(argv) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    target = argv[1]
    rest = argv[2:]
    words = []
    if "--" in rest:
        cut = rest.index("--")
        words = rest[cut + 1:]
        rest = rest[:cut]

    digest = hashlib.sha256()
    for path in rest:
        digest.update(path.encode() + b"\0")
        if not os.path.isfile(path):
            print(f"stamp.py: missing input {path}", file=sys.stderr)
            return 1
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        digest.update(b"\0")
    for word in words:
        digest.update(b"word\0" + word.encode() + b"\0")
    line = digest.hexdigest() + "\n"

    old = None
    if os.path.isfile(target):
        with open(target) as handle:
            old = handle.read()
    if old != line:
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        with open(target, "w") as handle:
            handle.write(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
