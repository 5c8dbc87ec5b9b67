#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration checks of hawkbit_pqe
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
function_jobs=${CI_FUNCTION_JOBS:-7}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Count one ended step by its exit status
count() {
  local name=$1 start=$2 status=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
  fi
}

# Run one named step, keep its log, count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name"
  "$@" > "$out/$name.log" 2>&1
  count "$name" "$start" $?
}

# A signoff run counts as passed only on its own verdict line
signoff_step() {
  local config=$1 log=$2
  shift 2
  signoff run "$config" "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# A step started earlier in the background, counted when it has ended
finish() {
  local name=$1 pid=$2 start=$3
  echo "ci: $name"
  wait "$pid"
  count "$name" "$start" $?
}

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------
step model_tests python3 model/test_model.py
step vectors_current python3 model/gen_vectors.py --check
step tables_current python3 model/gen_tables.py --check

# ----------------------------------------------------------------------------
# Sign-off function groups
# ----------------------------------------------------------------------------
# The function group runs beside the flow, counted when it has ended
function_start=$SECONDS
signoff_step signoff/hawkbit_pqe.toml "$out/signoff_function.txt" \
  --only lock,design,bench,mutants,coverage -j "$function_jobs" --out build/signoff/ci_function \
  > "$out/signoff_function.log" 2>&1 &
function_pid=$!
step xcheck scripts/xcheck/run.sh
step formal scripts/formal/run.sh
step unit scripts/unit/run.sh

# ----------------------------------------------------------------------------
# Flow through global placement
# ----------------------------------------------------------------------------
step flow make ci-flow
step signoff_early signoff_step signoff/hawkbit_pqe.toml "$out/signoff_early.txt" \
  --early build/flow/global_place.odb -j "$jobs" --out build/signoff/ci_early
finish signoff_function "$function_pid" "$function_start"

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
  exit 1
fi
