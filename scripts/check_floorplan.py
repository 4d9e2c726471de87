#!/usr/bin/env python3
"""Hold a placed or routed DEF and the flow settings to the floorplan and scan plan of ct_slice."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
WAY_PATTERN = re.compile(r"g_way\\?\[(\d+)\\?\]")
CHAIN_COUNT = 8
HALO_UM = 1.0
FLUSH_UM = 0.3
PIN_CHANNEL_UM = 12.0

# Utilization is judged over the core: cells, taps and macros, without fill and decap. The outline
# puts the routed design at 54%. From placement to routing the first full pass grew by 1.2 points
# (clock tree, hold buffers on the macro inputs, repairs), so a placed design is held to 52.8%. The
# tolerance is 1.5 points either way, the change that a retimed RTL or a new repair brings before the
# outline is computed again.
UTILIZATION_TARGET = {"placed": 52.8, "routed": 54.0}
UTILIZATION_TOLERANCE = 1.5
ROW_UM = 0.27


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        included = re.match(r"\s*include\s+(\S+)\s*$", line)
        if included:
            settings.update(read_settings(included.group(1)))
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "nets_layers": set(), "units": 1000}
    section = None
    entry = ""
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
            entry = ""
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            if words[0] == "-" and entry:
                store(design, section, entry)
                entry = ""
            entry += " " + line.strip()
            if section == "NETS":
                design["nets_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", line))
            if entry.rstrip().endswith(";"):
                store(design, section, entry)
                entry = ""
    return design


def store(design, section, entry):
    words = entry.split()
    if section == "COMPONENTS":
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
        design["components"].append({
            "name": words[1], "master": words[2],
            "x": int(place.group(1)) if place else None, "y": int(place.group(2)) if place else None,
            "orient": place.group(3) if place else None,
            "halo": [int(value) for value in halo.groups()] if halo else None,
        })
    elif section == "PINS":
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            return
        design["pins"].append({
            "name": words[1],
            "x": int(place.group(1)) if place else None, "y": int(place.group(2)) if place else None,
            "layer": layer.group(1) if layer else None,
        })


def check_utilization(design, settings, sizes, stage, failures):
    units = design["units"]
    width, height = settings["core_size"]
    margin = float(settings["CORE_MARGIN_UM"])
    die = design["die"]
    expected_die = [0, 0, round((width + 2 * margin) * units), round((height + 2 * margin) * units)]
    if die != expected_die:
        failures.append(f"die {die} differs from the outline setting {expected_die}")
    area = 0.0
    for component in design["components"]:
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / (width * height)
    settings["placed_area"] = area
    target = UTILIZATION_TARGET[stage]
    verdict = "ok"
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        verdict = "FAIL"
        failures.append(f"utilization {utilization:.1f}% is off {target}% by more than {UTILIZATION_TOLERANCE} points")
    print(f"utilization {utilization:.1f}% (target {target} +- {UTILIZATION_TOLERANCE} at {stage}) {verdict}")


def outline_at(area, utilization):
    """Core width and height for the area at a utilization, 1.5:1 on the site and row grid.

    The height is an even number of rows, so that 1.5 times it is a whole number of sites.
    """
    rows = 2 * round(math.sqrt(area / (utilization / 100.0) / 1.5) / ROW_UM / 2)
    height = rows * ROW_UM
    return round(1.5 * height, 3), round(height, 3)


def check_macros(design, sizes, settings, ways, failures):
    units = design["units"]
    width, height = settings["core_size"]
    margin = float(settings["CORE_MARGIN_UM"])
    core_top = margin + height
    macros = [item for item in design["components"] if sizes.get(item["master"], (0, 0))[1] > 20]
    key, info, status, quota = {}, {}, None, None
    for macro in macros:
        master = macro["master"]
        macro["left"] = macro["x"] / units
        macro["bottom"] = macro["y"] / units
        macro["right"] = macro["left"] + sizes[master][0]
        macro["top"] = macro["bottom"] + sizes[master][1]
        halo = macro["halo"]
        if not halo or min(abs(value) for value in halo) < HALO_UM * units:
            failures.append(f"macro {macro['name']} has no halo of {HALO_UM} um")
        way = WAY_PATTERN.search(macro["name"])
        if master in ("fakeram_256x128", "fakeram_256x64"):
            if not way:
                failures.append(f"macro {macro['name']} has no way number")
                continue
            (key if master == "fakeram_256x128" else info)[int(way.group(1))] = macro
        elif master == "fakeram7_256x32":
            status = macro
        elif master == "fakeregfile_128x64":
            quota = macro

    if sorted(key) != list(range(ways)) or sorted(info) != list(range(ways)) or not status or not quota:
        failures.append(f"expected {ways} ways of two macros, a 256x32 and a 128x64")
        return

    # Columns: each way's 256x128 flush north, its 256x64 below it, same column and orientation.
    for way in range(ways):
        upper, lower = key[way], info[way]
        orient = "FN" if way % 2 == 0 else "N"
        for macro in (upper, lower):
            if macro["orient"] != orient:
                failures.append(f"way {way}: {macro['name']} is {macro['orient']}, planned {orient}")
        if abs(upper["left"] - lower["left"]) > 0.001:
            failures.append(f"way {way}: its macros are not in one column")
        if core_top - upper["top"] > FLUSH_UM or upper["top"] > core_top:
            failures.append(f"way {way}: column top {upper['top']:.3f} is not flush with the core top {core_top:.3f}")
        if not 0 < upper["bottom"] - lower["top"] < 4:
            failures.append(f"way {way}: 256x64 is not just below its 256x128")
        if way > 0 and key[way - 1]["right"] > upper["left"]:
            failures.append(f"way {way} is not east of way {way - 1}")
        if way % 2 == 1:
            channel = upper["left"] - key[way - 1]["right"]
            if abs(channel - PIN_CHANNEL_UM) > 0.2:
                failures.append(f"ways {way - 1} and {way}: pin channel {channel:.2f} um, planned {PIN_CHANNEL_UM}")

    # CLOCK column: 256x32 at the south end, the quota file above it, between the middle two pairs.
    pairs = (ways + 1) // 2
    west_way = 2 * (pairs // 2) - 1
    for macro in (status, quota):
        if macro["orient"] != "N":
            failures.append(f"{macro['name']} is {macro['orient']}, planned N")
    if abs(status["left"] - quota["left"]) > 0.001 or not 0.5 < quota["bottom"] - status["top"] < 2.5:
        failures.append("the 256x32 and the 128x64 do not form one column with the 256x32 at the south")
    if core_top - quota["top"] > FLUSH_UM:
        failures.append("the CLOCK column is not flush with the core top")
    if not key[west_way]["right"] < status["left"] < key[west_way + 1]["left"]:
        failures.append(f"the CLOCK column is not between ways {west_way} and {west_way + 1}")
    print(f"macros: {len(macros)} checked against the column plan")


def check_macro_places(design, sizes, reference_path, failures):
    reference = {item["name"]: item for item in read_def(reference_path)["components"]
                 if sizes.get(item["master"], (0, 0))[1] > 20}
    macros = {item["name"]: item for item in design["components"] if sizes.get(item["master"], (0, 0))[1] > 20}
    if set(macros) != set(reference):
        failures.append(f"macros differ from {reference_path}: {sorted(set(macros) ^ set(reference))[:4]}")
    moved = [name for name in sorted(set(macros) & set(reference))
             if (macros[name]["x"], macros[name]["y"], macros[name]["orient"])
             != (reference[name]["x"], reference[name]["y"], reference[name]["orient"])]
    for name in moved:
        failures.append(f"macro {name} is not where {reference_path} has it")
    print(f"macro places: {len(macros) - len(moved)} of {len(reference)} as in {reference_path}")


def check_pins(design, pins_path, failures):
    planned = {}
    for line in Path(pins_path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        edge, order, name = line.split()
        planned[name] = (edge, int(order))
    die = design["die"]
    by_edge = defaultdict(list)
    for pin in design["pins"]:
        name = pin["name"].replace("\\", "")
        if pin["x"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        if pin["y"] <= die[1] + 500:
            edge, along = "south", pin["x"]
        elif pin["x"] <= die[0] + 500:
            edge, along = "west", pin["y"]
        elif pin["y"] >= die[3] - 500:
            edge, along = "north", pin["x"]
        else:
            edge, along = "east", pin["y"]
        if name not in planned:
            failures.append(f"pin {name} is not in the pin-order file")
            continue
        if planned[name][0] != edge:
            failures.append(f"pin {name} is on the {edge} edge, planned {planned[name][0]}")
            continue
        by_edge[edge].append((along, planned[name][1], name))
    missing = set(planned) - {pin["name"].replace("\\", "") for pin in design["pins"]}
    for name in sorted(missing):
        failures.append(f"pin {name} of the pin-order file is missing")
    # The west pins face the band: the highest lies below the lowest macro edge.
    macro_bottoms = [item["y"] for item in design["components"]
                     if item["master"].startswith("fake") and item["y"] is not None]
    if by_edge["west"] and macro_bottoms:
        highest = max(along for along, _, _ in by_edge["west"]) / design["units"]
        lowest = min(macro_bottoms) / design["units"]
        verdict = "ok" if highest < lowest else "FAIL"
        if verdict == "FAIL":
            failures.append(f"west pins reach {highest:.3f} um, above the lowest macro edge at {lowest:.3f} um")
        print(f"west pins: highest at {highest:.3f} um, {lowest - highest:.3f} um below the lowest macro edge "
              f"at {lowest:.3f} um {verdict}")
    for edge, pins in by_edge.items():
        pins.sort()
        for (_, before, previous), (_, order, name) in zip(pins, pins[1:]):
            if order < before:
                failures.append(f"{edge} edge: {name} lies after {previous}, planned before it")
                break
    print(f"pins: {len(design['pins'])} checked against the pin-order file")


def check_scan(scan_path, failures):
    chains = defaultdict(list)
    for line in Path(scan_path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, clock, _, _ = line.split()
        chains[int(chain)].append((int(position), clock))
    if len(chains) != CHAIN_COUNT:
        failures.append(f"{len(chains)} scan chains, planned {CHAIN_COUNT}")
    for chain, members in sorted(chains.items()):
        clocks = {clock for _, clock in members}
        if len(clocks) != 1:
            failures.append(f"scan chain {chain} mixes clock domains {sorted(clocks)}")
        if sorted(position for position, _ in members) != list(range(len(members))):
            failures.append(f"scan chain {chain} has gaps in its positions")
    print(f"scan: {len(chains)} chains, " + ", ".join(f"{len(members)}" for _, members in sorted(chains.items())))


def check_layers(settings, design, failures):
    for name, value in settings.items():
        if name.endswith("ROUTING_LAYER") and value not in SIGNAL_LAYERS:
            failures.append(f"setting {name} = {value} is outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    for required in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if required not in settings:
            failures.append(f"setting {required} is missing")
    outside = sorted(design["nets_layers"] - set(SIGNAL_LAYERS))
    if outside:
        failures.append(f"signal wires on {outside}")
    print(f"routing layers: {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="placed or routed DEF")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pins", default="flow/ct_slice.pins")
    parser.add_argument("--scan", help="stitching report; default: scan_chains.txt beside the DEF")
    parser.add_argument("--ways", type=int, default=int(os.environ.get("WAYS", 10)))
    parser.add_argument("--stage", choices=sorted(UTILIZATION_TARGET), default="placed")
    parser.add_argument("--core-size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="outline in um when the run overrode CORE_SIZE")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--macros-from", help="DEF whose macro places and orientations must be kept")
    parser.add_argument("--outline-at", type=float, metavar="PERCENT",
                        help="also print the core that would hold this design's cells, taps and macros at this "
                             "utilization")
    args = parser.parse_args()

    lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = args.lef or [lef_dir / name for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef",
        "fakeram_256x64.lef", "fakeram7_256x32.lef", "fakeregfile_128x64.lef")]
    args.scan = args.scan or str(Path(args.def_path).parent / "scan_chains.txt")
    for path in [args.def_path, args.config, args.pins, args.scan, *lefs, *filter(None, [args.macros_from])]:
        if not Path(path).is_file():
            print(f"FAIL: {path} is missing")
            return 1

    failures = []
    settings = read_settings(args.config)
    settings["core_size"] = args.core_size or [float(value) for value in settings["CORE_SIZE"].split()]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_path)
    check_utilization(design, settings, sizes, args.stage, failures)
    if args.outline_at:
        width, height = outline_at(settings["placed_area"], args.outline_at)
        print(f"outline at {args.outline_at}%: {settings['placed_area']:.1f} um2 of cells, taps and macros, "
              f"core {width:.3f} x {height:.3f} um ({width * height:.1f} um2)")
    check_macros(design, sizes, settings, args.ways, failures)
    if args.macros_from:
        check_macro_places(design, sizes, args.macros_from, failures)
    check_pins(design, args.pins, failures)
    check_scan(args.scan, failures)
    check_layers(settings, design, failures)

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"floorplan check: {'FAILED' if failures else 'passed'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
