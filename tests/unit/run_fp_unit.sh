#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/arith
mkdir -p "$build"
cd "$root"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL \
  --top-module fp_unit_tb --Mdir "$build/fp_unit" -o fp_unit_tb \
  rtl/cre_compound_add.sv rtl/cre_lzc.sv rtl/cre_fp_align.sv rtl/cre_fp32_add.sv rtl/cre_bf16_round.sv \
  tests/unit/fp_unit_tb.sv > "$build/fp_unit_build.log"

case "${1:-}" in
  "")
    "$build/fp_unit/fp_unit_tb"
    exit
    ;;
  --long)
    python3 tests/gen_fp_cases.py --seed "${2:-1}" --random 900000 --out-dir "$build/long"
    "$build/fp_unit/fp_unit_tb" +add_vectors="$build/long/fp32_add.hex" +round_vectors="$build/long/bf16_round.hex"
    exit
    ;;
  --self-test)
    ;;
  *)
    echo "usage: $0 [--long [SEED] | --self-test]"
    exit 2
    ;;
esac

# SELF-TEST
# One expected sum with its low bit flipped must give exactly one failure.
broken=$build/fp32_add_broken.hex
python3 - tests/cases/fp32_add.hex "$broken" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().splitlines()
lines[100] = lines[100][:-1] + format(int(lines[100][-1], 16) ^ 1, "x")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON

if "$build/fp_unit/fp_unit_tb" +add_vectors="$broken" > "$build/fp_unit_self_test.log" 2>&1; then
  cat "$build/fp_unit_self_test.log"
  echo "self-test: the flipped vector was not detected"
  exit 1
fi
cat "$build/fp_unit_self_test.log"
if ! grep -q "^[0-9]* passed, 1 failed$" "$build/fp_unit_self_test.log"; then
  echo "self-test: expected exactly one failure"
  exit 1
fi
echo "self-test: the flipped vector was detected"
