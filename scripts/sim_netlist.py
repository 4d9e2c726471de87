#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# The kit ships behavioural models for its RVT cells only. LVT and SLVT cells have the same function
# and pins, so the simulation copy names the RVT twin of each.
MASTER_PATTERN = re.compile(r"^(\s*\w+_ASAP7_75t_)(L|SL)(\s)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"SIM NETLIST FAIL: {args.netlist} is missing")
        return 1

    text, renamed = MASTER_PATTERN.subn(r"\1R\3", args.netlist.read_text())
    if not renamed:
        print(f"SIM NETLIST FAIL: {args.netlist} instantiates no ASAP7 LVT or SLVT cell")
        return 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"simulation netlist {args.output}: {renamed} cells on their RVT models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
