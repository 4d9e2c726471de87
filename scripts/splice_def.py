#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NET_START = re.compile(r"^\s*- (\S+)")


# NETS SECTION
# Returns the lines before the section, its entries by name in order, and the lines after it.
def read_nets(path):
    lines = path.read_text().splitlines(keepends=True)
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    name = None
    for line in lines[start + 1:end]:
        found = NET_START.match(line)
        if found and name is None:
            name = found.group(1)
            entries[name] = []
        if name is None:
            raise SystemExit(f"{path}: text outside a net entry in NETS: {line.strip()}")
        entries[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    if name is not None:
        raise SystemExit(f"{path}: net {name} does not end")
    return lines[:start], entries, lines[end:]


def main():
    parser = argparse.ArgumentParser(description="Put the rerouted nets of a metal-only change into the base's DEF.")
    parser.add_argument("base", type=Path, help="the base's final DEF")
    parser.add_argument("routed", type=Path, help="the DEF in which only the touched nets were routed")
    parser.add_argument("touched", type=Path, help="names of the touched nets, one a line")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    touched = [line.strip() for line in args.touched.read_text().splitlines() if line.strip()]
    head, base, tail = read_nets(args.base)
    _, routed, _ = read_nets(args.routed)

    missing = [name for name in touched if name not in routed]
    if missing:
        raise SystemExit(f"{len(missing)} touched nets are not regular nets of {args.routed}: {missing[:5]}")
    unrouted = [name for name in touched if not any("ROUTED" in line for line in routed[name])]
    if unrouted:
        raise SystemExit(f"{len(unrouted)} touched nets have no wiring in {args.routed}: {unrouted[:5]}")

    spliced = dict(base)
    added = 0
    for name in touched:
        if name not in spliced:
            added += 1
        spliced[name] = routed[name]
    # Nets that the routed DEF made special keep the base's entries, so every net is either there or
    # touched.
    stray = [name for name in routed if name not in touched and name not in base]
    if stray:
        raise SystemExit(f"nets in {args.routed} that are neither touched nor in the base: {stray[:5]}")

    with args.out.open("w") as out:
        out.writelines(head)
        out.write(f"NETS {len(spliced)} ;\n")
        for name, entry in spliced.items():
            out.writelines(entry)
        out.writelines(tail)
    print(f"{args.out}: {len(touched)} nets from {args.routed.name} ({added} new), {len(spliced) - len(touched)} as in the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
