#!/usr/bin/env python3
"""Run named check commands in order and print one summary line per check."""

import subprocess
import sys
import time


def main(argv):
    results = []
    for item in argv:
        name, _, command = item.partition("=")
        if not command:
            print(f"bad check argument: {item}", file=sys.stderr)
            return 2
        print(f"=== {name}: {command}", flush=True)
        start = time.time()
        code = subprocess.call(command, shell=True)
        results.append((name, code, time.time() - start))
        print(f"=== {name}: exit {code} after {time.time() - start:.0f} s", flush=True)

    failed = [name for name, code, _ in results if code != 0]
    for name, code, seconds in results:
        verdict = "passed" if code == 0 else "FAILED"
        print(f"{name:12s} {verdict:7s} {seconds:6.0f} s")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
