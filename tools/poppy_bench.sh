#!/usr/bin/env bash
set -uo pipefail

out_dir=$1
top=$2
runs=$3
period_ns=$4
shift 5

mkdir -p "$out_dir"
printf '%s\n' "$@" > "$out_dir/files.f"

# The first run compiles into the cache and the others reuse it.
failed=0
for run in $runs; do
  log=$out_dir/$run.log
  start=$(date +%s.%N)
  poppy sim -f "$out_dir/files.f" --top "$top" --seed 1 --cache "$out_dir/cache" \
    +test="$run" +period_ns="$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|: warning: ' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-14s pass %6.2f s\n' "$run" "$seconds"
  else
    printf '%-14s FAIL %6.2f s  %s\n' "$run" "$seconds" "$(grep -m1 'BENCH FAIL' "$log")"
    failed=1
  fi
  grep '^FIGURE' "$log" || true
done
exit $failed
