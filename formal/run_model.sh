#!/usr/bin/env bash
# ============================================================================
# run_model.sh
# Build and run one Murphi model with rumur
# ============================================================================
#
# usage: run_model.sh NAME MODEL.m BUILD_DIR [EXPECTED_ERROR]
# With EXPECTED_ERROR the run passes only when the model fails with it.

set -u

name=$1
model=$2
build=$3
expected=${4:-}
threads=${MODEL_THREADS:-8}
limit=${MODEL_LIMIT:-300}

fail() {
  echo "FAIL $name: $*"
  exit 1
}

command -v rumur > /dev/null || fail "rumur not installed (apt-get install rumur)"
command -v cc > /dev/null || fail "no C compiler"
[ -f "$model" ] || fail "missing $model"
mkdir -p "$build"

# verifier
rumur --threads "$threads" --pack-state off "$model" -o "$build/$name.c" \
  > "$build/$name.rumur.log" 2>&1 || fail "rumur rejected $model (see $build/$name.rumur.log)"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  > "$build/$name.cc.log" 2>&1 || fail "verifier did not compile (see $build/$name.cc.log)"

# run
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ "$status" -eq 124 ] && fail "ran past ${limit} s"
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)
[ -n "$states" ] || fail "no state count in $build/$name.log"

# verdict
if [ -z "$expected" ]; then
  [ "$status" -eq 0 ] || fail "exit $status (see $build/$name.log)"
  grep -q "No error found" "$build/$name.log" || fail "no pass line in $build/$name.log"
  echo "PASS $name: $states states, $seconds s"
else
  [ "$status" -ne 0 ] || fail "expected failure '$expected' was not found"
  grep -q "error(s) found" "$build/$name.log" || fail "exit $status without an error report"
  grep -qF "$expected" "$build/$name.log" || fail "failed, but not with '$expected'"
  echo "PASS $name: fails as expected with '$expected', $states states, $seconds s"
fi
