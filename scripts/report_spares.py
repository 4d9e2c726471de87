#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.S)
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Report the spare cells of a final DEF.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    # About 25 um, with a tenth more for the buffers that the tree and repairs add after the spares.
    parser.add_argument("--reach", type=float, default=27.5, help="largest distance to a cluster, in um")
    parser.add_argument("--patch", type=Path, help="a metal change's patch report, which names renamed spares")
    args = parser.parse_args()

    spare_names = {}
    if args.patch:
        for line in args.patch.read_text().splitlines():
            found = re.match(r"^owner register (\S+) renamed (\S+)$", line)
            if found:
                spare_names[found.group(2)] = found.group(1)

    text = args.def_file.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    sizes = read_sizes(args.lef)

    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for entry in section.split(";")[1:]:
        found = COMPONENT.search(entry)
        if not found:
            if entry.strip():
                raise SystemExit(f"{args.def_file}: component not read: {entry.strip()[:80]}")
            continue
        name, master, x, y = found.groups()
        components.append((name, master, int(x) / units, int(y) / units))
    if not components:
        raise SystemExit(f"{args.def_file}: no placed components")

    # Spare pins that the nets still tie low, and spare outputs that drive a net
    tied = set()
    driving = set()
    for entry in text[text.index("\nNETS"):text.index("\nEND NETS")].split(";"):
        pins = re.findall(r"\( (spare_\S+) (\w+) \)", entry)
        is_tie = re.search(r"^\s*- spare_\d+_tie_low\b", entry, re.M)
        for inst, pin in pins:
            if is_tie:
                tied.add(inst)
            elif pin in ("Y", "QN") and not inst.endswith("_tie"):
                driving.add(inst)

    spare_types = Counter()
    used_types = Counter()
    clusters = defaultdict(list)
    logic = []
    areas = Counter()
    for name, master, x, y in components:
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        renamed = name in spare_names
        found = SPARE.match(spare_names.get(name, name))
        if found:
            cluster, role = found.groups()
            clusters[cluster].append(centre)
            areas["spare"] += width * height
            if role == "tie":
                areas["tie"] += width * height
                continue
            cell = master.replace("_ASAP7_75t_L", "")
            spare_types[cell] += 1
            gate_used = not cell.startswith("SDFH") and name in driving
            flop_used = cell.startswith("SDFH") and (renamed or name not in tied)
            if gate_used or flop_used:
                used_types[cell] += 1
        elif master.startswith("fake"):
            areas["macro"] += width * height
        elif PHYSICAL.match(master):
            if master.startswith("TAPCELL"):
                areas["tap"] += width * height
        else:
            logic.append((centre, name, master))
            areas["logic"] += width * height

    centres = {c: (sum(p[0] for p in cells) / len(cells), sum(p[1] for p in cells) / len(cells))
               for c, cells in clusters.items()}
    farthest = 0.0
    farthest_cell = ""
    for (x, y), name, master in logic:
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
        if nearest > farthest:
            farthest, farthest_cell = nearest, f"{name} ({master})"

    # The core is the box around the rows, which reach every edge of it.
    rows = [[int(v) for v in m.groups()] for m in
            re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)]
    if not rows:
        raise SystemExit(f"{args.def_file}: no rows")
    pitch = min(b - a for a, b in zip(sorted({r[1] for r in rows}), sorted({r[1] for r in rows})[1:]))
    core_width = (max(r[0] + r[2] * r[3] for r in rows) - min(r[0] for r in rows)) / units
    core_height = (max(r[1] for r in rows) + pitch - min(r[1] for r in rows)) / units
    core_area = core_width * core_height
    placed = areas["logic"] + areas["tap"] + areas["macro"]
    spares = areas["spare"]
    spare_count = sum(spare_types.values())

    print(f"spare cells in {args.def_file}")
    print(f"{'cell':<10} {'spares':>7} {'in use':>7}")
    for cell in sorted(spare_types):
        print(f"{cell:<10} {spare_types[cell]:>7} {used_types[cell]:>7}")
    print(f"{'all':<10} {spare_count:>7} {sum(used_types.values()):>7}   (and {len(clusters)} tie cells)")
    print(f"clusters: {len(clusters)}, {spare_count / len(clusters):.1f} spares each")
    print(f"placed logic cells: {len(logic)}; spares are {100 * spare_count / len(logic):.2f}% of them")
    print(f"largest distance from a placed logic cell to a cluster: {farthest:.1f} um, at {farthest_cell}")
    print(f"core {core_width:.2f} x {core_height:.2f} um, {core_area:.0f} um2")
    print(f"utilization with spares {100 * (placed + spares) / core_area:.1f}%, without {100 * placed / core_area:.1f}% "
          f"(cells, taps and macros; spares {spares:.1f} um2 with their tie cells)")
    return 1 if farthest > args.reach else 0


if __name__ == "__main__":
    sys.exit(main())
