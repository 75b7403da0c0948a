#!/usr/bin/env bash
# The production revision: the production ECO on each level's routed first revision (which
# make builds first where it is missing), the sign-off command on each with its production
# configuration, and the project's own checks on the production layouts. Closes with one
# count line. Only SIGNOFF PASS counts as passed.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff-run-production
mkdir -p "$logs"
rm -f "$logs"/*.status
prod=build/production

# STEPS
# As in scripts/signoff.sh: a log and a status file for each step, steps in the background
# where nothing waits for them, and a step that left no status counts as failed.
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

verdict() {
  signoff run "signoff/${1}_production.toml"
  tail -n 1 "$logs/signoff-${1}_production.log" | grep -q '^SIGNOFF PASS'
}

# Clock-pin slew reads the first revision's constraints, whose clocks and clock limit the
# production's keep, and at the top the first revision's partition views.
level_checks() {
  local level=$1
  local extra=()
  if [ "$level" = cre_top ]; then
    extra=(--partition-build "cre_leaf=$prod/cre_leaf" --partition-build "cre_spine=$prod/cre_spine")
  fi
  run_step "scan-$level" python3 scripts/scan_shift.py --level "$level" --build "$prod/$level" "${extra[@]}"
  run_step "clock-slew-$level" python3 scripts/check_clock_slew.py --level "$level" --build "$prod/$level" \
    --out "build/layoutcheck/production/$level"
  run_step "layout-$level" python3 scripts/check_layout.py --level "$level" --build "$prod/$level" \
    --floorplan "$(pwd)/build/$level/2_floorplan.odb"
}

# PARTITIONS
step production-partitions make -j2 production-views-cre_leaf production-views-cre_spine

# Judged and checked while the top's ECO runs.
started+=(signoff-cre_leaf_production signoff-cre_spine_production)
started+=(scan-cre_leaf clock-slew-cre_leaf layout-cre_leaf scan-cre_spine clock-slew-cre_spine layout-cre_spine)
{
  run_step signoff-cre_leaf_production verdict cre_leaf &
  run_step signoff-cre_spine_production verdict cre_spine &
  wait
} &
partition_signoff_job=$!
{
  level_checks cre_leaf
  level_checks cre_spine
} &
partition_job=$!

# TOP
started+=(production-views-top)
step production-top make production-cre_top && run_step production-views-top make production-views-cre_top

# The top's power and ir checks read the partitions' sign-off reports, so it waits for their runs.
started+=(signoff-cre_top_production)
wait "$partition_signoff_job"
run_step signoff-cre_top_production verdict cre_top &
top_job=$!

started+=(scan-cre_top clock-slew-cre_top layout-cre_top)
level_checks cre_top
step flat-timing bash scripts/flat_timing.sh --top "$prod/cre_top" --leaf "$prod/cre_leaf" --spine "$prod/cre_spine" \
  --sdc eco/cre_top.sdc --out build/flat_production
wait "$partition_job"
step top-ir python3 scripts/check_top_ir.py --build "$prod/cre_top" --out build/topir_production \
  --report cre_leaf=build/signoff/cre_leaf_production/report.json \
  --report cre_spine=build/signoff/cre_spine_production/report.json \
  --partition-build "cre_leaf=$prod/cre_leaf" --partition-build "cre_spine=$prod/cre_spine"
wait "$top_job"
step ir-split python3 scripts/check_ir_split.py --stand-in cre_top=build/topir_production/report.json \
  --report cre_leaf=build/signoff/cre_leaf_production/report.json \
  --report cre_spine=build/signoff/cre_spine_production/report.json \
  --report cre_top=build/signoff/cre_top_production/report.json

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
