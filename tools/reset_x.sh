#!/usr/bin/env bash
set -uo pipefail

work_dir=$1
label=$2
shift 3

mkdir -p "$work_dir"
printf '%s\n' "$@" > "$work_dir/files.f"
log=$work_dir/reset_x.log

# Four states throughout: no two-state start and no register initialisation, so every flop and
# macro word powers up as X.
poppy sim -f "$work_dir/files.f" --top reset_x_tb --seed 1 -nospecify --threads 3 > "$log" 2>&1
code=$?

grep -E '^(unknown at|checked|  [a-z_]+ high|STATUS read)' "$log"
last=$(grep -E 'RESET X (PASS|FAIL)' "$log" | tail -1)
if [ $code -eq 0 ] && [ "$last" = "RESET X PASS" ]; then
  echo "RESET X PASS on the $label (log $log)"
  exit 0
fi
grep -m20 'RESET X FAIL\|rror' "$log"
echo "RESET X FAIL on the $label (simulator exit $code, log $log)"
exit 1
