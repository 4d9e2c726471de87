#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# Design JSON keys that hold paths, as (table, key)
PATH_KEYS = (
    (None, "files"), (None, "inc"), (None, "verilog"), (None, "spec"), (None, "model"),
    ("bench", "files"), ("bench", "inc"), ("bench", "data"),
    ("flow", "config"), ("flow", "sdc"),
)
HEADER = re.compile(r"scenario (\w+), seed (\d+), WAYS (\d+), (frozen|ECO) policy")


# VECTORS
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
        scenario, seed, ways, _ = found.groups()
        text, summary = generate(scenario, int(seed), int(ways), True, case.name)
        case.write_text(text)
        print(f"{case}: {summary['requests']} requests, ECO policy")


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
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{out}: paths into {source}")


def main():
    parser = argparse.ArgumentParser(description="Finish the ECO copy: its vectors and its design JSON.")
    parser.add_argument("source", type=Path, help="the patched copy, relative to the project root")
    parser.add_argument("design", type=Path, help="the design JSON to write")
    args = parser.parse_args()

    regenerate_vectors(args.source)
    write_design(args.source, args.design)
    return 0


if __name__ == "__main__":
    sys.exit(main())
