#!/usr/bin/env bash
# ============================================================================
# signoff.sh : full sign-off run and the project's own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
logs=build/flow/logs
summary=build/flow/reports/signoff_summary.txt
mkdir -p "$logs" "$(dirname "$summary")"
: > "$summary"
status=0

# Own checks, each a make target. They run beside the sign-off command,
# since the scan shift simulation alone takes half an hour in Icarus.
own_checks() {
  local result=$1
  shift
  for check in "$@"; do
    if make --no-print-directory "$check" > "$logs/own_$check.log" 2>&1; then
      echo "own: $check PASS"
    else
      echo "own: $check FAIL (see $logs/own_$check.log)"
    fi
  done > "$result"
}

# The verdict line of one sign-off log must be SIGNOFF PASS
verdict() {
  local name=$1 log=$2
  local line
  line=$(grep -E '^SIGNOFF ' "$log" | tail -1)
  echo "signoff $name: ${line:-no verdict line}" >> "$summary"
  case "$line" in
    "SIGNOFF PASS"*) ;;
    *) status=1 ;;
  esac
}

checks=(cells-routed xcheck formal unit check-floorplan-final check-ndr-spacing scan-shift)
own_checks "$logs/own_checks.txt" "${checks[@]}" &
own=$!

# The first run records the main figures in runs/signoff.csv. SIGNOFF_ARGS
# may add --record, to renew them after a change.
args=${SIGNOFF_ARGS:-}
if [ ! -f runs/signoff.csv ]; then
  args="$args --record"
fi
signoff run signoff/hawkbit_pqe.toml -j "$jobs" --out build/signoff/hawkbit_pqe $args 2>&1 \
  | tee "$logs/signoff.log"
wait "$own"

cat "$logs/own_checks.txt" >> "$summary"
if [ "$(grep -c ' PASS$' "$logs/own_checks.txt")" -ne "${#checks[@]}" ]; then
  status=1
fi
verdict hawkbit_pqe "$logs/signoff.log"

cat "$summary"
exit $status
