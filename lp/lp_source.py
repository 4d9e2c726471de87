#!/usr/bin/env python3
"""Write the design JSON of the release 1.3 copy.

The copy is the metal version's sources (the grade's chain of patches, the tenant guard's RTL and bench
patches and the vector files that the copy's own model wrote) with the gating patch and the APB side's
patch applied. Its bench and vectors are used as they are; only the design JSON's paths and flow
settings are written here.
"""
import argparse
import importlib.util
import sys
from pathlib import Path

FLOW = {"config": "flow/config_1g2lp.mk", "sdc": ["constraints/ct_slice_1g2.func.sdc"]}


def load_metal_source():
    path = Path(__file__).resolve().parent.parent / "metal" / "metal_source.py"
    spec = importlib.util.spec_from_file_location("metal_source", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description="Write the design JSON of the release 1.3 copy.")
    parser.add_argument("source", type=Path, help="the sources, relative to the project root")
    parser.add_argument("design", type=Path, help="the design JSON to write")
    args = parser.parse_args()

    metal_source = load_metal_source()
    metal_source.FLOW = FLOW
    metal_source.write_design(args.source, args.design)
    return 0


if __name__ == "__main__":
    sys.exit(main())
