#!/usr/bin/env python3
"""Write the design JSON of the release 1.4 copy.

The copy is the second base's sources with the top's WAYS default set to 8. Its bench is the second
base's, built with the bench's way count at 8, so that the vectors run plays the 8-way vector files.
"""
import argparse
import importlib.util
import json
import re
import sys
from pathlib import Path

WAYS = 8
FLOW = {"config": "flow/config_w8.mk", "sdc": ["constraints/ct_slice_1g2.func.sdc"]}


def load_metal_source():
    path = Path(__file__).resolve().parent.parent / "metal" / "metal_source.py"
    spec = importlib.util.spec_from_file_location("metal_source", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description="Write the design JSON of the release 1.4 copy.")
    parser.add_argument("source", type=Path, help="the sources, relative to the project root")
    parser.add_argument("design", type=Path, help="the design JSON to write")
    args = parser.parse_args()

    top = (args.source / "rtl" / "ct_slice.sv").read_text()
    defaults = re.findall(r"\bparameter int WAYS = (\d+)\b", top)
    if defaults != [str(WAYS)]:
        raise SystemExit(f"{args.source}/rtl/ct_slice.sv: WAYS defaults {defaults}, expected one of {WAYS}")
    vectors = sorted((args.source / "tests" / "cases").glob(f"*_w{WAYS}.vec"))
    if not vectors:
        raise SystemExit(f"{args.source}/tests/cases holds no vector files at {WAYS} ways")

    metal_source = load_metal_source()
    metal_source.FLOW = FLOW
    metal_source.write_design(args.source, args.design)

    design = json.loads(args.design.read_text())
    design["bench"]["defines"] = [f"BENCH_WAYS={WAYS}"]
    args.design.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.design}: bench at {WAYS} ways, vectors {', '.join(path.name for path in vectors)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
