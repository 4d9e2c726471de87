#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NET_START = re.compile(r"^\s*- (\S+)", re.M)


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


def components(lines):
    start = next(i for i, line in enumerate(lines) if re.match(r"^COMPONENTS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END COMPONENTS"))
    return start, end


def placements(lines):
    text = "".join(lines)
    return sorted(re.sub(r"^\s*- \S+", "-", entry.strip()) for entry in text.split(";") if entry.strip())


def entries_by_name(lines):
    text = "".join(lines)
    found = {}
    for entry in text.split(";"):
        name = NET_START.search(entry)
        if name:
            found[name.group(1)] = re.sub(r"^\s*- \S+", "-", entry.strip())
    return found


def swap_components(head, routed):
    routed_lines = routed.read_text().splitlines(keepends=True)
    start, end = components(head)
    routed_start, routed_end = components(routed_lines)
    if placements(head[start + 1:end]) != placements(routed_lines[routed_start + 1:routed_end]):
        raise SystemExit(f"{routed}: the components differ from the base's in more than their names")
    base = entries_by_name(head[start + 1:end])
    after = entries_by_name(routed_lines[routed_start + 1:routed_end])
    gone = {base[name]: name for name in base if name not in after}
    renames = {gone[after[name]]: name for name in after if name not in base}
    for old, new in renames.items():
        print(f"component {old} renamed {new}")
    return head[:start] + routed_lines[routed_start:routed_end] + head[end:], renames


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

    # The components come from the routed DEF, which may rename a spare that the change uses. Names
    # aside, they must be the base's cells in the base's places.
    head, renames = swap_components(head, args.routed)
    for name, entry in spliced.items():
        if name not in touched and renames:
            text = "".join(entry)
            for old, new in renames.items():
                text = text.replace(f"( {old} ", f"( {new} ")
            spliced[name] = text.splitlines(keepends=True)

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
