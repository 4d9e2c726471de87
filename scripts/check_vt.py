#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 35.0
CELL_PATTERN = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_components(path):
    masters = []
    in_components = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            return masters
        elif in_components and words[0] == "-" and len(words) >= 3:
            masters.append(words[2])
    raise ValueError("no complete COMPONENTS section")


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    args = parser.parse_args()

    if not args.def_file.is_file():
        print(f"VT SHARE FAIL: {args.def_file} is missing")
        return 1
    try:
        masters = read_components(args.def_file)
    except ValueError as error:
        print(f"VT SHARE FAIL: {args.def_file}: {error}")
        return 1

    cells = [master for master in masters if CELL_PATTERN.search(master)]
    logic = [master for master in cells if not PHYSICAL_PATTERN.match(master)]
    physical = len(cells) - len(logic)
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    logic_slvt = sum(1 for master in logic if master.endswith("_SL"))
    if not logic:
        print(f"VT SHARE FAIL: {args.def_file} holds no standard cells")
        return 1

    # Taps, fill and decap carry no logic and outnumber the logic cells about three to one after
    # routing, so counting them would dilute the share. The verdict is taken on the logic cells alone.
    logic_share = share(logic_slvt, len(logic))
    print(f"macros and other instances: {len(masters) - len(cells)}")
    print(f"SLVT among logic cells: {logic_slvt} of {len(logic)} ({logic_share:.2f}%)")
    print(f"SLVT among all standard cells, with {physical} tap, fill and decap cells: "
          f"{slvt} of {len(cells)} ({share(slvt, len(cells)):.2f}%)")
    if logic_share > SLVT_LIMIT_PCT:
        print(f"VT SHARE FAIL: {logic_share:.2f}% SLVT among logic cells, limit {SLVT_LIMIT_PCT:g}%")
        return 1
    print(f"VT SHARE PASS: {logic_share:.2f}% SLVT among logic cells, limit {SLVT_LIMIT_PCT:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
