#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

CHAIN_COUNT = 8
INSTANCE_PATTERN = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
FLOP_PATTERN = re.compile(r"^(DFF|SDF)")
SCAN_FLOP_PATTERN = re.compile(r"^SDF")
SYNCHRONIZER_PATTERN = re.compile(r"_sync\.")


class ReportError(Exception):
    pass


def read_report(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5 or words[3] not in ("direct", "inverted"):
            raise ReportError(f"line {number} is not 'chain position clock stored instance'")
        chain, position, clock, stored, instance = words
        # DEF escapes the brackets of bus bits, the netlist does not.
        chains.setdefault(int(chain), []).append(
            (int(position), clock, stored == "inverted", instance.replace("\\", "")))

    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise ReportError(f"chains {sorted(chains)} instead of 0 to {CHAIN_COUNT - 1}")
    for chain, flops in chains.items():
        flops.sort()
        if [flop[0] for flop in flops] != list(range(len(flops))):
            raise ReportError(f"chain {chain} has gaps or repeats in its positions")
        clocks = {flop[1] for flop in flops}
        if len(clocks) != 1:
            raise ReportError(f"chain {chain} mixes the clocks {sorted(clocks)}")
    return chains


def read_flops(path):
    return {name.lstrip("\\"): master
            for master, name in INSTANCE_PATTERN.findall(path.read_text())
            if FLOP_PATTERN.match(master)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path, help="scan chain report of the layout")
    parser.add_argument("netlist", type=Path, help="final netlist")
    parser.add_argument("out_dir", type=Path)
    args = parser.parse_args()

    for path in (args.report, args.netlist):
        if not path.is_file():
            print(f"SCAN SHIFT FAIL: {path} is missing")
            return 1
    try:
        chains = read_report(args.report)
    except ReportError as error:
        print(f"SCAN SHIFT FAIL: {args.report}: {error}")
        return 1

    # FLOPS AGAINST THE NETLIST
    flops = read_flops(args.netlist)
    listed = {flop[3] for members in chains.values() for flop in members}
    problems = []
    for name in sorted(listed - flops.keys()):
        problems.append(f"{name} is in the report but not in the netlist")
    for name, master in sorted(flops.items()):
        if name in listed:
            if not SCAN_FLOP_PATTERN.match(master):
                problems.append(f"{name} is on a chain but is a {master}")
        elif not SYNCHRONIZER_PATTERN.search(name):
            problems.append(f"{name} ({master}) is on no chain")
    if problems:
        for problem in problems[:20]:
            print(problem)
        print(f"SCAN SHIFT FAIL: {len(problems)} flops differ between the report and the netlist")
        return 1
    off_chain = len(flops) - len(listed)

    # TESTBENCH DATA
    # The scan output is the last flop's QN, so it inverts when that flop stores scan_in directly.
    args.out_dir.mkdir(parents=True, exist_ok=True)
    with open(args.out_dir / "chains.txt", "w") as table:
        for chain, members in sorted(chains.items()):
            last_inverted = members[-1][2]
            table.write(f"{chain} {members[0][1]} {len(members)} {0 if last_inverted else 1}\n")
    with open(args.out_dir / "scan_flops.svh", "w") as checks:
        for chain, members in sorted(chains.items()):
            for position, clock, inverted, instance in members:
                checks.write(f"check_flop({chain}, {position}, {int(inverted)}, dut.\\{instance} .QN);\n")

    lengths = ", ".join(str(len(chains[chain])) for chain in sorted(chains))
    print(f"scan chains: {len(listed)} flops, lengths {lengths}; {off_chain} synchronizer flops off the chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
