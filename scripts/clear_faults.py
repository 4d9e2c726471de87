#!/usr/bin/env python3
"""Plant over-quota clear faults in a copy of a version's sources and run its quota bench run."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# FAULTS
# The clear fault is the mutant that the sign-off draw names "u_quota.clear stuck at 0" for one
# tenant's over_q. The lost-clear fault also drops the recompute that the credit starts at the next
# edge, so the tenant's over-quota bit never falls after a credit.
CLEAR_LINE = "end else if (clear && (credit_tenant == 8'(32 * g + t))) begin"
RECOMPUTE_LINE = "end else if (recompute && (recompute_tenant == 8'(32 * g + t))) begin"


def plant(text, kind, tenant):
    tenant_term = f"(8'(32 * g + t) == 8'd{tenant})"
    edits = [(CLEAR_LINE, CLEAR_LINE.replace("(clear &&", f"((clear && !{tenant_term}) &&"))]
    if kind == "lost_clear":
        edits.append((RECOMPUTE_LINE, RECOMPUTE_LINE.replace(
            "(recompute &&", f"((recompute && !(credit_read && {tenant_term})) &&")))
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"ct_quota.sv: expected one line '{old}', found {text.count(old)}")
        text = text.replace(old, new)
    return text


def run_one(design_file, fault, out, period_ns, timeout):
    design = json.loads(design_file.read_text())
    source = Path(design["bench"]["data"][0]).parent.parent
    folder = out / fault
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, folder / "src")

    quota_file = folder / "src" / "rtl" / "ct_quota.sv"
    if fault != "none":
        kind, tenant = re.fullmatch(r"(clear|lost_clear)_(\d+)", fault).groups()
        quota_file.write_text(plant(quota_file.read_text(), kind, int(tenant)))

    def moved(name):
        return str((folder / "src" / Path(name).relative_to(source)).resolve())

    bench = design["bench"]
    arguments = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", bench["top"],
                 "-Mdir", str(folder / "obj"), "-o", "Vbench", "-j", "2"]
    arguments += ["-I" + moved(path) for path in bench["inc"]]
    arguments += [moved(name) for name in design["files"] + bench["files"]]
    build = subprocess.run(arguments, capture_output=True, text=True)
    (folder / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        return fault, "error", "bench build failed"

    plusarg = next((arg for arg in bench["plusargs"] if arg.startswith("+test=quota")), None)
    if plusarg is None:
        return fault, "error", "no quota run in the design's plusargs"
    start = time.time()
    try:
        run = subprocess.run([str(folder / "obj" / "Vbench"), plusarg, f"+period_ns={period_ns}"],
                             cwd=folder / "src", capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return fault, "caught", f"hung past {timeout} s"
    (folder / "run.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if not line.startswith("- ")]
    failure = next((line for line in lines if "BENCH FAIL" in line), None)
    seconds = time.time() - start
    if run.returncode == 0 and lines and lines[-1] == "BENCH PASS" and failure is None:
        return fault, "passed", f"{seconds:.1f} s"
    return fault, "caught", failure or f"exit {run.returncode}, last line {lines[-1] if lines else 'none'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="the version's design.json")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--tenants", type=int, nargs="+", default=[130, 71, 255])
    parser.add_argument("--period-ns", default="1.0")
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--planted-only", action="store_true",
                        help="write each fault's ct_quota.sv into --out and run nothing")
    args = parser.parse_args()

    # EXPECTED OUTCOMES
    # The clear faults are expected to pass, because no port can show them (see the verification
    # notes). A lost clear must be caught, and the sources as they are must pass.
    expected = {"none": "passed"}
    for tenant in args.tenants:
        expected[f"clear_{tenant}"] = "passed"
        expected[f"lost_clear_{tenant}"] = "caught"

    args.out.mkdir(parents=True, exist_ok=True)
    if args.planted_only:
        design = json.loads(args.design.read_text())
        quota_file = Path(design["bench"]["data"][0]).parent.parent / "rtl" / "ct_quota.sv"
        for fault in expected:
            if fault != "none":
                kind, tenant = re.fullmatch(r"(clear|lost_clear)_(\d+)", fault).groups()
                (args.out / f"{fault}.sv").write_text(plant(quota_file.read_text(), kind, int(tenant)))
        return

    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda fault: run_one(args.design, fault, args.out.resolve(),
                                                      args.period_ns, args.timeout), expected))

    failed = False
    for fault, outcome, detail in results:
        verdict = "as expected" if outcome == expected[fault] else "NOT AS EXPECTED"
        failed |= outcome != expected[fault]
        print(f"{fault:16s} {outcome:7s} {verdict:16s} {detail}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
