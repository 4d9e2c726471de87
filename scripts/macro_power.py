#!/usr/bin/env python3
"""Macro clock activity and power by class from sign-off power runs.

Reads a sign-off run folder: its activity (toggle rate and share of time high for each net of the
workload), its power report's instance list and its figures. For each macro class it gives the
enabled share of cycles of each clock pin's own enable, the clock pin's edges per clk edge and the
macros' Liberty power. With two runs it gives both and the difference.
"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_PINS = {
    "fakeram_256x128": [("clk", "ce_in")],
    "fakeram_256x64": [("clk", "ce_in")],
    "fakeram7_256x32": [("clk", "ce_in")],
    "fakeregfile_128x64": [("rclk", "ren_in"), ("wclk", "wen_in")],
}
FIGURES = ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for line in path.read_text().splitlines():
        found = ACTIVITY.match(line)
        if found:
            name, rate, high = found.groups()
            activity[name.replace("\\", "")] = (float(rate), float(high))
    if "clk" not in activity:
        raise SystemExit(f"{path}: no activity for clk")
    return activity


def read_run(folder):
    folder = Path(folder)
    activity = read_activity(folder / "activity" / "activity.tcl")
    figures = json.loads((folder / "report.json").read_text())["figures"]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise SystemExit(f"{folder}: report.json has no {', '.join(missing)}")
    classes = defaultdict(lambda: {"count": 0, "internal_mw": 0.0, "pins": defaultdict(list)})
    with open(folder / "power" / "instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            cell = row["cell"]
            if cell not in CLOCK_PINS:
                continue
            entry = classes[cell]
            entry["count"] += 1
            entry["internal_mw"] += float(row["internal_w"]) * 1e3
            for clock_pin, enable_pin in CLOCK_PINS[cell]:
                clock = activity.get(f"{row['instance']}.{clock_pin}")
                enable = activity.get(f"{row['instance']}.{enable_pin}")
                if clock is None or enable is None:
                    raise SystemExit(f"{folder}: no activity for {row['instance']} {clock_pin} or {enable_pin}")
                entry["pins"][clock_pin].append((enable[1], clock[0] / activity["clk"][0]))
    if set(classes) != set(CLOCK_PINS):
        raise SystemExit(f"{folder}: macro classes {sorted(classes)} in the instance list")
    return figures, classes


def mean(values):
    return sum(values) / len(values)


def main(argv):
    parser = argparse.ArgumentParser(description="Macro clock activity and power by class.")
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off run folders, before and after")
    args = parser.parse_args(argv)
    if len(args.runs) > 2:
        raise SystemExit("give one run, or two (before and after)")
    runs = [read_run(folder) for folder in args.runs]

    print("macro class            pin   macros  " + "  ".join(
        f"{'enabled':>8} {'edges':>6} {'mW':>7}" for _ in runs))
    for cell, pins in CLOCK_PINS.items():
        for index, (clock_pin, enable_pin) in enumerate(pins):
            line = f"{cell:22s} {clock_pin:5s} {runs[0][1][cell]['count']:6d}  "
            parts = []
            for figures, classes in runs:
                entry = classes[cell]
                shares = entry["pins"][clock_pin]
                power = f"{entry['internal_mw']:7.2f}" if index == 0 else f"{'':7s}"
                parts.append(f"{mean([s[0] for s in shares]):8.3f} {mean([s[1] for s in shares]):6.3f} {power}")
            print(line + "  ".join(parts))
    print()
    print("figure                   " + "  ".join(f"{str(folder.name)[-20:]:>20s}" for folder in args.runs)
          + ("  difference" if len(runs) == 2 else ""))
    for name in FIGURES:
        values = [figures[name] for figures, _ in runs]
        text = f"{name:24s} " + "  ".join(f"{value:20.2f}" for value in values)
        if len(values) == 2:
            text += f"  {values[1] - values[0]:10.2f}"
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
