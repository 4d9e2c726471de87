#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# Design JSON keys that hold paths into the sources, as (table, key)
PATH_KEYS = (
    (None, "files"), (None, "inc"), (None, "spec"), (None, "model"),
    ("bench", "files"), ("bench", "inc"), ("bench", "data"),
)
CLOCK_PERIOD_NS = {"clk": 0.833, "pclk": 10.0}
FLOW = {"config": "flow/config_1g2s.mk", "sdc": ["constraints/ct_slice_1g2.func.sdc"]}
HEADER = re.compile(r"scenario (\w+), seed (\d+), WAYS (\d+), ")


# VECTORS
# The copy's vector files are written again by its own model, with the ECO's quota rule and the
# tenant guard, since the locked files expect updates of another tenant's key to succeed.
def regenerate_vectors(source):
    sys.path.insert(0, str(source / "model"))
    from make_vectors import generate

    cases = sorted((source / "tests" / "cases").glob("*.vec"))
    if not cases:
        raise SystemExit(f"no vector files in {source / 'tests' / 'cases'}")
    for case in cases:
        found = HEADER.search(case.read_text().split("\n", 1)[0])
        if not found:
            raise SystemExit(f"{case}: the first line does not name scenario, seed and WAYS")
        scenario, seed, ways = found.groups()
        text, summary = generate(scenario, int(seed), int(ways), True, case.name, tenant_guard=True)
        case.write_text(text)
        print(f"{case}: {summary['requests']} requests, ECO policy with the tenant guard")


# DESIGN JSON
def moved(path, source):
    return str(source / path) if (source / path).exists() else path


def write_design(source, out):
    design = json.loads((source / "design.json").read_text())
    for table, key in PATH_KEYS:
        holder = design.get(table) if table else design
        if not isinstance(holder, dict) or holder.get(key) is None:
            continue
        value = holder[key]
        holder[key] = [moved(path, source) for path in value] if isinstance(value, list) else moved(value, source)

    clocks = {clock["port"]: clock for clock in design["clocks"]}
    if set(clocks) != set(CLOCK_PERIOD_NS):
        raise SystemExit(f"expected clocks {sorted(CLOCK_PERIOD_NS)}, found {sorted(clocks)}")
    for port, period in CLOCK_PERIOD_NS.items():
        clocks[port]["period_ns"] = period
        clocks[port]["target_ns"] = period
    design["flow"] = FLOW

    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{out}: paths into {source}, clk at {CLOCK_PERIOD_NS['clk']} ns")


def main():
    parser = argparse.ArgumentParser(description="Write the design JSON of a release 1.2 version.")
    parser.add_argument("source", type=Path, help="the sources, relative to the project root")
    parser.add_argument("design", type=Path, help="the design JSON to write")
    parser.add_argument("--base", action="store_true",
                        help="the spare-cell base, on the grade's own copy: design JSON only")
    args = parser.parse_args()

    if not args.base:
        regenerate_vectors(args.source)
    write_design(args.source, args.design)
    return 0


if __name__ == "__main__":
    sys.exit(main())
