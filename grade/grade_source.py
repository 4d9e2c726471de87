#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

# Design JSON keys that hold paths into the sources, as (table, key)
PATH_KEYS = (
    (None, "files"), (None, "inc"), (None, "spec"), (None, "model"),
    ("bench", "files"), ("bench", "inc"), ("bench", "data"),
)
CLOCK_PERIOD_NS = {"clk": 0.833, "pclk": 10.0}
FLOW = {"config": "flow/config_1g2.mk", "sdc": ["constraints/ct_slice_1g2.func.sdc"]}


def moved(path, source):
    return str(source / path) if (source / path).exists() else path


def main():
    parser = argparse.ArgumentParser(description="Write the design JSON of the 1.2 GHz grade's copy.")
    parser.add_argument("source", type=Path, help="the patched copy, relative to the project root")
    parser.add_argument("design", type=Path, help="the design JSON to write")
    args = parser.parse_args()

    design = json.loads((args.source / "design.json").read_text())
    for table, key in PATH_KEYS:
        holder = design.get(table) if table else design
        if not isinstance(holder, dict) or holder.get(key) is None:
            continue
        value = holder[key]
        holder[key] = [moved(path, args.source) for path in value] if isinstance(value, list) else moved(value, args.source)

    clocks = {clock["port"]: clock for clock in design["clocks"]}
    if set(clocks) != set(CLOCK_PERIOD_NS):
        sys.exit(f"expected clocks {sorted(CLOCK_PERIOD_NS)}, found {sorted(clocks)}")
    for port, period in CLOCK_PERIOD_NS.items():
        clocks[port]["period_ns"] = period
        clocks[port]["target_ns"] = period
    design["flow"] = FLOW

    args.design.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.design}: paths into {args.source}, clk at {CLOCK_PERIOD_NS['clk']} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
