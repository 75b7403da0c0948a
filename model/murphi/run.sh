#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
models=$root/model/murphi
build=$root/build/model
mkdir -p "$build"

# GENERATE, COMPILE AND RUN
run_model() {
  local name=$1
  local source=$2
  rumur --quiet --threads 4 --output "$build/$name.c" "$source"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
  local status=0
  local start=$SECONDS
  timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  local states
  states=$(grep -A2 '^State Space Explored' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "$name: TIMEOUT after 300 s"
    return 1
  fi
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "$name: FAIL ($((SECONDS - start)) s) $states"
    grep -E 'failed|deadlock|not hit|undefined value' "$build/$name.log" | sort -u | head -n 5
    return 1
  fi
  echo "$name: PASS ($((SECONDS - start)) s) $states"
}

# SELF-TEST
# A leaf that forwards without setting its forwarded flag must give a
# counterexample.
if [ "${1:-}" = "--self-test" ]; then
  sed '/^procedure leaf_forward/,/^end;/{/forwarded := true;/d}' \
    "$models/cre_protocol.m" > "$build/broken_forward_flag.m"
  if cmp -s "$models/cre_protocol.m" "$build/broken_forward_flag.m"; then
    echo "self-test: the broken copy equals the model"
    exit 1
  fi
  if run_model broken_forward_flag "$build/broken_forward_flag.m"; then
    echo "self-test: FAIL, the broken model passed"
    exit 1
  fi
  grep -E '^(Startstate|Rule)' "$build/broken_forward_flag.log"
  echo "self-test: PASS, the broken model was rejected"
  exit 0
fi

# PROTOCOL
# The second size trades the two-port leaves for two tags, one ingress entry
# and one result slot, so that credits run out and a result waits for the
# consumer while the other tag goes on.
failed=0
run_model protocol_one_tag "$models/cre_protocol.m" || failed=1

sed -e 's/^  TAG_COUNT: 1;/  TAG_COUNT: 2;/' \
    -e 's/^  LOCAL_PORTS: 2;/  LOCAL_PORTS: 1;/' \
    -e 's/^  PORT_COUNT: 4; /  PORT_COUNT: 2; /' \
    -e 's/^  MASK_VALUES: 16; /  MASK_VALUES: 4; /' \
    -e 's/^  ING_DEPTH: 2; /  ING_DEPTH: 1; /' \
    "$models/cre_protocol.m" > "$build/protocol_two_tags.m"
if cmp -s "$models/cre_protocol.m" "$build/protocol_two_tags.m"; then
  echo "protocol_two_tags: the size edit matched nothing"
  failed=1
else
  run_model protocol_two_tags "$build/protocol_two_tags.m" || failed=1
fi

# LEAF PIPELINE
run_model leaf_pipeline "$models/cre_leaf_pipeline.m" || failed=1

exit $failed
