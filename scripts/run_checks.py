#!/usr/bin/env python3
"""Run named check commands and print one summary line per check.

Each argument is NAME=COMMAND. With --lanes, each is LANE.NAME=COMMAND: the checks of one lane run in
the order given, the lane named 'first' runs alone before the others, and the other lanes run side
by side. Each check's output is printed whole when it ends. Every check runs, and any failure fails.
"""

import argparse
import subprocess
import sys
import threading
import time

LOCK = threading.Lock()


def run_check(name, command, results, capture):
    with LOCK:
        print(f"=== {name}: {command}", flush=True)
    start = time.time()
    if capture:
        done = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        code, output = done.returncode, done.stdout.decode(errors="replace")
    else:
        code, output = subprocess.call(command, shell=True), ""
    seconds = time.time() - start
    with LOCK:
        if output:
            print(f"=== {name}: output", flush=True)
            sys.stdout.write(output if output.endswith("\n") else output + "\n")
        print(f"=== {name}: exit {code} after {seconds:.0f} s", flush=True)
        results.append((name, code, seconds))


def run_lane(checks, results, capture):
    for name, command in checks:
        run_check(name, command, results, capture)


def parse(items, lanes):
    parsed = []
    for item in items:
        label, _, command = item.partition("=")
        lane, _, name = label.partition(".") if lanes else ("", "", label)
        if not command or not name:
            raise SystemExit(f"bad check argument: {item}")
        parsed.append((lane, name, command))
    return parsed


def main(argv):
    parser = argparse.ArgumentParser(description="Run named checks and summarize them.")
    parser.add_argument("--lanes", action="store_true", help="arguments are LANE.NAME=COMMAND; lanes run side by side")
    parser.add_argument("checks", nargs="+", metavar="CHECK")
    args = parser.parse_args(argv)
    checks = parse(args.checks, args.lanes)

    start = time.time()
    results = []
    if args.lanes:
        order = []
        lanes = {}
        for lane, name, command in checks:
            if lane not in lanes:
                order.append(lane)
                lanes[lane] = []
            lanes[lane].append((name, command))
        if "first" in lanes:
            run_lane(lanes["first"], results, capture=True)
        threads = [threading.Thread(target=run_lane, args=(lanes[lane], results, True))
                   for lane in order if lane != "first"]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
        ranks = {name: index for index, (_, name, _) in enumerate(checks)}
        results.sort(key=lambda result: ranks[result[0]])
    else:
        run_lane([(name, command) for _, name, command in checks], results, capture=False)

    failed = [name for name, code, _ in results if code != 0]
    if len(results) != len(checks):
        failed.append("(checks that did not report)")
    for name, code, seconds in results:
        verdict = "passed" if code == 0 else "FAILED"
        print(f"{name:18s} {verdict:7s} {seconds:6.0f} s")
    print(f"{len(results) - len([r for r in results if r[1] != 0])} passed, "
          f"{len([r for r in results if r[1] != 0])} failed, {time.time() - start:.0f} s in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
