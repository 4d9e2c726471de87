#!/usr/bin/env python3
"""Hand-off views: each named view must be in the folder and hold at least one byte.

Usage: check_handoff.py FOLDER VIEW [VIEW ...]
Prints one line per view and exits 1 if any is missing or empty.
"""

import sys
from pathlib import Path


def main(argv):
    if len(argv) < 3:
        print("usage: check_handoff.py FOLDER VIEW [VIEW ...]", file=sys.stderr)
        return 2
    folder = Path(argv[1])
    if not folder.is_dir():
        print(f"hand-off: {folder} is not a folder")
        return 1
    failed = 0
    for name in argv[2:]:
        path = folder / name
        if not path.is_file():
            print(f"hand-off: {path} missing")
            failed += 1
        elif path.stat().st_size == 0:
            print(f"hand-off: {path} empty")
            failed += 1
        else:
            print(f"hand-off: {path} {path.stat().st_size} bytes")
    print(f"hand-off: {len(argv) - 2 - failed} of {len(argv) - 2} views present and non-empty in {folder}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
