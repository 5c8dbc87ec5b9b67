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

# Own checks, each a make target
for check in cells-routed scan-shift xcheck check-floorplan-final; do
  if make --no-print-directory "$check" > "$logs/own_$check.log" 2>&1; then
    echo "own: $check PASS" | tee -a "$summary"
  else
    echo "own: $check FAIL (see $logs/own_$check.log)" | tee -a "$summary"
    status=1
  fi
done

# Sign-off command, every check in both modes and every corner
# SIGNOFF_ARGS may add --record, to renew runs/signoff.csv after a change
signoff run signoff/hawkbit_pqe.toml -j "$jobs" --out build/signoff/hawkbit_pqe ${SIGNOFF_ARGS:-} 2>&1 | tee "$logs/signoff.log"
verdict=$(grep -E '^SIGNOFF ' "$logs/signoff.log" | tail -1)
echo "signoff: ${verdict:-no verdict line}" | tee -a "$summary"
case "$verdict" in
  "SIGNOFF PASS"*) ;;
  "SIGNOFF OPEN"*) status=1 ;;
  *) status=1 ;;
esac
exit $status
