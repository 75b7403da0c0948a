#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="${BENCH_BUILD:-$root/build/bench}"
all_runs="workload idle_latency masks errors stall ahb reset_core reset_fab reset_both mask_race model_cases result_backlog"
runs="${*:-$all_runs}"

cd "$root"
mkdir -p "$build"

# BUILD
if ! verilator --binary --timing -O3 --x-assign fast -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module cre_tb -Mdir "$build/obj" -o cre_tb \
    tb/cre_tb_fp.sv tb/cre_tb.sv rtl/*.sv tb/models/ICGx1_ASAP7_75t_R.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "BENCH FAIL"
  exit 1
fi

# RUNS
failed=0
total_start=$(date +%s.%N)
for run in $runs; do
  start=$(date +%s.%N)
  "$build/obj/cre_tb" "+test=$run" +period_ns=1 > "$build/$run.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$build/$run.log" | tail -n 1 || true)
  grep -E '^(FIGURE|ERROR|NOTE|run )' "$build/$run.log" | head -n 12 | sed "s/^/  /"
  printf '%-15s %-11s %6.2f s\n' "$run" "${verdict:-no verdict}" "$seconds"
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=1
  fi
done
printf 'all runs %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

if [ "$failed" -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
  exit 1
fi
