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

# ----------------------------------------------------------------------------
# Release database
# ----------------------------------------------------------------------------
checks=(cells-routed xcheck formal unit check-floorplan-final check-ndr-spacing scan-shift)
own_checks "$logs/own_checks.txt" "${checks[@]}" &
own=$!

# The metal revision is built beside the release's sign-off
make --no-print-directory revision > "$logs/revision.log" 2>&1 &
revision=$!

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

# ----------------------------------------------------------------------------
# Metal revision
# ----------------------------------------------------------------------------
if wait "$revision"; then
  echo "own: revision PASS" >> "$summary"
else
  echo "own: revision FAIL (see $logs/revision.log)" >> "$summary"
  status=1
fi
tail -20 "$logs/revision.log"

revision_checks=(revision-cells revision-xcheck revision-floorplan revision-ndr-spacing revision-scan-shift)
own_checks "$logs/own_revision_checks.txt" "${revision_checks[@]}" &
own=$!

revision_args=${REVISION_ARGS:-}
signoff run signoff/hawkbit_pqe_eco.toml -D eco=release_1_2 -j "$jobs" \
  --out build/signoff/hawkbit_pqe_eco-release_1_2 $revision_args 2>&1 | tee "$logs/signoff_revision.log"
wait "$own"

cat "$logs/own_revision_checks.txt" >> "$summary"
if [ "$(grep -c ' PASS$' "$logs/own_revision_checks.txt")" -ne "${#revision_checks[@]}" ]; then
  status=1
fi
verdict hawkbit_pqe_eco-release_1_2 "$logs/signoff_revision.log"

cat "$summary"
exit $status
