#!/usr/bin/env bash
set -uo pipefail

work_dir=$1
seed=$2
shift 3

printf '%s\n' "$@" > "$work_dir/files.f"
log=$work_dir/scan_shift.log

# Kit cell models run without their specify blocks, so the netlist shifts with zero delays.
poppy sim -f "$work_dir/files.f" --top scan_shift_tb --seed "$seed" -nospecify --threads 3 \
  +incdir+"$work_dir" +chains="$work_dir/chains.txt" > "$log" 2>&1
code=$?

grep -E '^chain [0-9]+:' "$log"
last=$(grep -E 'SCAN SHIFT (PASS|FAIL)' "$log" | tail -1)
if [ $code -eq 0 ] && [ "$last" = "SCAN SHIFT PASS" ]; then
  echo "SCAN SHIFT PASS (seed $seed, log $log)"
  exit 0
fi
grep -m20 'SCAN SHIFT FAIL\|rror' "$log"
echo "SCAN SHIFT FAIL (simulator exit $code, log $log)"
exit 1
