#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
top=$root/build/cre_top
leaf=$root/build/cre_leaf
spine=$root/build/cre_spine
out=$root/build/flat
sdc=$root/constraints/cre_top.sdc
modes="func shift capture"
corners="slow fast"
allow_missing_spef=0
self_test=0
threads=4
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

usage() {
  echo "usage: $0 [--top DIR] [--leaf DIR] [--spine DIR] [--out DIR] [--sdc FILE]"
  echo "       [--modes 'func shift capture'] [--corners 'slow fast'] [--allow-missing-spef] [--self-test]"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --leaf) leaf=$2; shift 2 ;;
    --spine) spine=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --allow-missing-spef) allow_missing_spef=1; shift ;;
    --self-test) self_test=1; shift ;;
    *) usage ;;
  esac
done
top=$(realpath -m "$top")
leaf=$(realpath -m "$leaf")
spine=$(realpath -m "$spine")
out=$(realpath -m "$out")
sdc=$(realpath -m "$sdc")
cd "$root"

# SELF-TEST
# Each bad input must make the check fail, with the reason given here.
if [ "$self_test" -eq 1 ]; then
  dir=$out/self_test
  rm -rf "$dir"
  mkdir -p "$dir"
  development=()
  if [ "$allow_missing_spef" -eq 1 ]; then
    development=(--allow-missing-spef)
  fi
  passed=0
  failed=0

  result() {
    if [ "$2" -eq 0 ]; then
      passed=$((passed + 1))
      echo "SELF-TEST $1 PASS: $3"
    else
      failed=$((failed + 1))
      echo "SELF-TEST $1 FAIL: $3"
    fi
  }

  # True when the check fails on the bad input and says why in a line matching the pattern.
  fails_with() {
    local name=$1 pattern=$2
    shift 2
    "$root/scripts/flat_timing.sh" --out "$dir/$name" "$@" > "$dir/$name.log" 2>&1
    local status=$?
    reason=$(grep -E -m1 "$pattern" "$dir/$name.log")
    if [ "$status" -ne 0 ] && [ -n "$reason" ]; then
      return 0
    fi
    reason="exit $status, no line matching '$pattern' in $dir/$name.log"
    return 1
  }

  # core_clk at 500 ps in func
  # Where the design already fails at 1000 ps, the cut must still add violating endpoints
  # to those of the normal run in the same output folder.
  sed '/create_clock -name core_clk -period 1000 /s/-period 1000/-period 500/' "$sdc" > "$dir/short_period.sdc"
  if ! grep -q "core_clk -period 500 " "$dir/short_period.sdc"; then
    result short_period 1 "no core_clk period of 1000 ps in $sdc"
  elif ! fails_with short_period "FAIL setup slack -[0-9]" --top "$top" --leaf "$leaf" --spine "$spine" \
      "${development[@]}" --sdc "$dir/short_period.sdc" --modes func --corners slow; then
    result short_period 1 "$reason"
  elif [ -r "$out/func_slow.rpt" ]; then
    before=$(sed -n 's/.*violating_endpoints \([0-9]*\).*/\1/p' "$out/func_slow.rpt")
    after=$(sed -n 's/.*violating_endpoints \([0-9]*\).*/\1/p' "$dir/short_period/func_slow.rpt")
    [ -n "$before" ] && [ -n "$after" ] && [ "$after" -gt "$before" ]
    result short_period $? "$reason (violating endpoints ${before:-?} at 1000 ps, ${after:-?} at 500 ps)"
  else
    result short_period 0 "$reason"
  fi

  # leaf SPEF cut after half of its nets
  mkdir -p "$dir/partial_leaf"
  ln -sf "$leaf/6_final.v" "$dir/partial_leaf/6_final.v"
  nets=$(grep -c '^\*D_NET' "$leaf/6_final.spef")
  awk -v keep=$((nets / 2)) '/^\*D_NET/ { count++ } count > keep { exit } { print }' \
    "$leaf/6_final.spef" > "$dir/partial_leaf/6_final.spef"
  fails_with partial_spef "FAIL [0-9]+ unannotated and [0-9]+ partially annotated" \
    --top "$top" --leaf "$dir/partial_leaf" --spine "$spine" "${development[@]}" --modes func --corners slow
  result partial_spef $? "$reason"

  # leaf without its SPEF, in a normal run
  mkdir -p "$dir/missing_leaf"
  ln -sf "$leaf/6_final.v" "$dir/missing_leaf/6_final.v"
  fails_with missing_spef "FAIL missing $dir/missing_leaf/6_final.spef" \
    --top "$top" --leaf "$dir/missing_leaf" --spine "$spine" --modes func --corners slow
  result missing_spef $? "$reason"

  # the clock-arrival helper sourced twice, so the reference is not narrowed once
  awk '{ print } /^source .*\/sdc\.tcl$/ { print }' "$sdc" > "$dir/helper_twice.sdc"
  if [ "$(grep -c '^source .*/sdc\.tcl$' "$dir/helper_twice.sdc")" -ne 2 ]; then
    result helper_twice 1 "no line sourcing the clock-arrival helper in $sdc"
  else
    fails_with helper_twice "FAIL the SDC sourced the clock-arrival helper 2 times" --top "$top" --leaf "$leaf" \
      --spine "$spine" "${development[@]}" --sdc "$dir/helper_twice.sdc" --modes func --corners fast
    result helper_twice $? "$reason"
  fi

  echo "SELF-TEST $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# INPUTS
missing=0
missing_spef=()
for level in "$top" "$leaf" "$spine"; do
  if [ ! -r "$level/6_final.v" ]; then
    echo "FLAT FAIL missing $level/6_final.v"
    missing=1
  fi
  if [ ! -r "$level/6_final.spef" ]; then
    if [ "$allow_missing_spef" -eq 1 ]; then
      missing_spef+=("$level/6_final.spef")
    else
      echo "FLAT FAIL missing $level/6_final.spef"
      missing=1
    fi
  fi
done
if [ ! -r "$sdc" ]; then
  echo "FLAT FAIL missing $sdc"
  missing=1
fi
if [ "$missing" -eq 1 ]; then
  exit 1
fi
if [ ${#missing_spef[@]} -gt 0 ]; then
  echo "FLAT DEVELOPMENT RUN: no parasitics for ${missing_spef[*]}"
fi

# LIBRARIES
# The lists come from the flow's own configuration of each level, so the flat run reads
# exactly the threshold voltages that the levels were built with.
orfs_variable() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$1/config.mk" \
    PROJECT_DIR="$root" "print-$2" | sed -n "s/^$2: //p"
}
libraries() {
  for level in cre_leaf cre_spine cre_top; do
    orfs_variable $level "$1"
    orfs_variable $level ADDITIONAL_LIBS
  done | tr ' ' '\n' | awk 'NF && !seen[$0]++' | tr '\n' ' '
}
slow_libs=$(libraries WC_NLDM_LIB_FILES)
fast_libs=$(libraries BC_NLDM_LIB_FILES)
for lib in $slow_libs $fast_libs; do
  if [ ! -r "$lib" ]; then
    echo "FLAT FAIL missing $lib"
    exit 1
  fi
done
if [ -z "$slow_libs" ] || [ -z "$fast_libs" ]; then
  echo "FLAT FAIL no Liberty list from $FLOW_HOME"
  exit 1
fi

# SESSIONS
# Each session holds one mode and one corner, because with both corners loaded the
# delays of the two mix.
mkdir -p "$out"
sessions=0
failed=0
for mode in $modes; do
  for corner in $corners; do
    name=${mode}_${corner}
    libs=$slow_libs
    if [ "$corner" = fast ]; then
      libs=$fast_libs
    fi
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS=$libs FLAT_SDC=$sdc \
      FLAT_TOP=$top FLAT_LEAF=$leaf FLAT_SPINE=$spine \
      FLAT_REPORT=$out/$name.rpt FLAT_ALLOW_MISSING_SPEF=$allow_missing_spef \
      /usr/bin/time -f "%e %M" -o "$out/$name.time" \
      sta -no_splash -no_init -threads $threads -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1
    status=$?
    read -r seconds kilobytes < <(tail -n 1 "$out/$name.time")
    grep -E "^FLAT $mode $corner " "$out/$name.log"
    echo "FLAT $mode $corner run_s $seconds max_rss_mb $((kilobytes / 1024)) report $out/$name.rpt"
    if [ "$status" -ne 0 ] || grep -q "^Error" "$out/$name.log" || ! grep -q "^FLAT $mode $corner .*_wns_ps" "$out/$name.log"; then
      grep -E "^Error" "$out/$name.log" | head -n 5
      echo "FLAT $mode $corner FAILED (exit $status, log $out/$name.log)"
      failed=$((failed + 1))
    fi
    sessions=$((sessions + 1))
  done
done
echo "FLAT $sessions sessions, $failed failed"
[ "$failed" -eq 0 ]
