#!/usr/bin/env bash
# Builds every level to GDS, runs the sign-off command on each and the project's own
# checks, and closes with one count line. Only SIGNOFF PASS counts as passed.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff-run
mkdir -p "$logs"
rm -f "$logs"/*.status

# STEPS
# Each step leaves a log and a status file. Steps that need nothing from each other run in
# the background while the next level is laid out, so the count at the end reads the status
# of every step started, and a step that left no status counts as failed.
started=()

run_step() {
  local name=$1
  shift
  echo "=== $name: $*"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  echo "$status" > "$logs/$name.status"
  if [ "$status" -eq 0 ]; then
    echo "PASS $name"
  else
    echo "FAIL $name, last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log"
  fi
  return "$status"
}

step() {
  started+=("$1")
  run_step "$@"
}

# The command's verdict is its last line, and only PASS signs a level off.
verdict() {
  signoff run "signoff/$1.toml"
  tail -n 1 "$logs/signoff-$1.log" | grep -q '^SIGNOFF PASS'
}

# The project's own checks of one level's final layout.
level_checks() {
  local level=$1
  run_step "scan-$level" python3 scripts/scan_shift.py --level "$level" --build "build/$level"
  run_step "clock-slew-$level" python3 scripts/check_clock_slew.py --level "$level" --build "build/$level"
  run_step "layout-$level" python3 scripts/check_layout.py --level "$level" --build "build/$level"
}

# LAYOUT OF THE PARTITIONS
step layout-partitions make -j2 views-cre_leaf views-cre_spine

# The partitions are judged, and their own checks run, while the top is laid out. The top's
# power and IR checks read the partitions' sign-off reports.
started+=(signoff-cre_leaf signoff-cre_spine)
started+=(scan-cre_leaf clock-slew-cre_leaf layout-cre_leaf scan-cre_spine clock-slew-cre_spine layout-cre_spine)
started+=(xcheck self-test-scan self-test-clock-slew self-test-layout self-test-ir-split)
{
  run_step signoff-cre_leaf verdict cre_leaf &
  run_step signoff-cre_spine verdict cre_spine &
  wait
} &
partition_signoff_job=$!
{
  level_checks cre_leaf
  level_checks cre_spine
  run_step xcheck make xcheck
  run_step self-test-scan python3 scripts/scan_shift.py --level cre_leaf --self-test
  run_step self-test-clock-slew python3 scripts/check_clock_slew.py --level cre_leaf --self-test
  run_step self-test-layout python3 scripts/check_layout.py --level cre_leaf --self-test
  run_step self-test-ir-split python3 scripts/check_ir_split.py --self-test
} &
partition_job=$!

# LAYOUT OF THE TOP
# The views wait for a finished layout, so that a failed stage is not run again for them.
started+=(views-top)
step layout-top make final-cre_top && run_step views-top make views-cre_top

# SIGN-OFF OF THE TOP
# Its power and ir checks read the partitions' sign-off reports, so it waits for their runs.
started+=(signoff-cre_top)
wait "$partition_signoff_job"
run_step signoff-cre_top verdict cre_top &
top_job=$!

# OWN CHECKS OF THE TOP
started+=(scan-cre_top clock-slew-cre_top layout-cre_top)
level_checks cre_top
step flat-timing bash scripts/flat_timing.sh --top build/cre_top --leaf build/cre_leaf --spine build/cre_spine
step self-test-flat-timing bash scripts/flat_timing.sh --self-test --top build/cre_top --leaf build/cre_leaf --spine build/cre_spine

# The top's IR drop again, by OpenROAD's analyzer with a second model of the partitions'
# contacts; the split adds the levels' drops from the sign-off reports, and reads the
# stand-in only where the top's sign-off report has no drop.
wait "$partition_job"
step top-ir python3 scripts/check_top_ir.py
step self-test-top-ir python3 scripts/check_top_ir.py --self-test
wait "$top_job"
step ir-split python3 scripts/check_ir_split.py --stand-in cre_top=build/topir/report.json

# COUNT
passed=0
failed=0
failures=()
for name in "${started[@]}"; do
  if [ "$(cat "$logs/$name.status" 2> /dev/null)" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
