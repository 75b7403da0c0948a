#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/xcheck
mkdir -p "$build"
cd "$root"

case "${1:-}" in
  "" | --self-test)
    ;;
  *)
    echo "usage: $0 [--self-test]"
    exit 2
    ;;
esac

# Icarus approximates the sensitivity of an always_* process that reads a constant part select
# and says so with a sorry. That costs run time only, so it is let through. Any other sorry or
# error means a construct is not simulated as written, and the check fails.
compile() {
  local name=$1
  shift
  if ! iverilog -g2012 -o "$build/$name.vvp" -s xcheck_tb \
      tests/xcheck/xcheck_tb.sv "$@" tb/models/ICGx1_ASAP7_75t_R.sv > "$build/$name.build.log" 2>&1; then
    grep -Ei "error|sorry" "$build/$name.build.log" | head -n 20 || true
    echo "xcheck: compile failed, see $build/$name.build.log"
    return 1
  fi
  if grep -Ei "error|sorry" "$build/$name.build.log" | grep -v "constant selects in always_\* processes"; then
    echo "xcheck: Icarus does not support the construct above"
    return 1
  fi
}

simulate() {
  local name=$1
  local limit=300
  local status=0
  timeout "$limit" vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1 || status=$?
  grep "^xcheck: " "$build/$name.log" || true
  if [ "$status" -eq 124 ]; then
    echo "xcheck: vvp timed out after $limit s"
  fi
  return "$status"
}

sources=()
for file in rtl/*.sv; do
  sources+=("$file")
done

# CHECK
if [ -z "${1:-}" ]; then
  compile xcheck "${sources[@]}"
  simulate xcheck
  if ! grep -q "^xcheck: [0-9]* cycles checked, 0 unknown control outputs$" "$build/xcheck.log"; then
    echo "xcheck: no passing count line in $build/xcheck.log"
    exit 1
  fi
  exit
fi

# SELF-TEST
# The copy holds pin_valid through reset in place of clearing it. Deleting the reset branch
# outright would not be caught and need not be, because pin_valid then follows the spine's
# res_valid, which has its own reset.
broken=$build/self_test
mkdir -p "$broken"
sed "s/pin_valid <= 1'b0;/pin_valid <= pin_valid;/" rtl/cre_egress_port.sv > "$broken/cre_egress_port.sv"
if cmp -s rtl/cre_egress_port.sv "$broken/cre_egress_port.sv"; then
  echo "self-test: the reset of pin_valid was not found in rtl/cre_egress_port.sv"
  exit 1
fi

broken_sources=("$broken/cre_egress_port.sv")
for file in "${sources[@]}"; do
  if [ "$file" != rtl/cre_egress_port.sv ]; then
    broken_sources+=("$file")
  fi
done

compile self_test "${broken_sources[@]}"
if simulate self_test; then
  echo "self-test: res_valid without a reset was not detected"
  exit 1
fi
if ! grep -q "^xcheck: res_valid unknown in" "$build/self_test.log"; then
  echo "self-test: the run failed for another reason"
  exit 1
fi
echo "self-test: res_valid without a reset was detected"
