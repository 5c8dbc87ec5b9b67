#!/usr/bin/env bash
# ============================================================================
# run.sh : score FIFO unit test and its planted fault
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${UNIT_DIR:-build/unit}
mkdir -p "$out"
seeds="1 2 3"

# Build the bench on one copy of the unit
build() {
  local name=$1 rtl=$2
  rm -rf "$out/$name"
  verilator --binary --timing -j 2 -Wno-fatal --top-module pqe_score_out_tb -Mdir "$out/$name" \
    tb/unit/pqe_score_out_tb.sv "$rtl" > "$out/$name.build.log" 2>&1 \
    || { tail -20 "$out/$name.build.log"; echo "UNIT FAIL: $name does not build"; return 1; }
}

# Run one seed, leaving the verdict line in its log
simulate() {
  local name=$1 seed=$2
  local log=$out/${name}_seed$seed.log
  timeout 300 "$out/$name/Vpqe_score_out_tb" +seed="$seed" > "$log" 2>&1 || true
  echo "$name seed $seed: $(grep -E '^(UNIT|ERROR)' "$log" | head -1)"
  grep -q '^UNIT PASS' "$log"
}

# ----------------------------------------------------------------------------
# Unit as written
# ----------------------------------------------------------------------------
build rtl rtl/pqe_score_out.sv
status=0
for seed in $seeds; do
  simulate rtl "$seed" || status=1
done

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# Both indices wrap to 1 instead of 0. The copy must differ from the unit in
# that one line, or the run proves nothing.
fault=$out/pqe_score_out_wrap1.sv
sed "s/advance = (index == 4'(DEPTH - 2)) ? 4'd0 :/advance = (index == 4'(DEPTH - 2)) ? 4'd1 :/" \
  rtl/pqe_score_out.sv > "$fault"
changed=$(diff rtl/pqe_score_out.sv "$fault" | grep -c '^[<>]' || true)
if [ "$changed" -ne 2 ]; then
  echo "UNIT FAIL: the planted fault did not apply ($changed lines changed)"
  exit 1
fi

build wrap1 "$fault"
for seed in $seeds; do
  if simulate wrap1 "$seed"; then
    echo "UNIT FAIL: the planted fault passed seed $seed"
    status=1
  elif ! grep -q '^ERROR.*record .*: got' "$out/wrap1_seed$seed.log"; then
    echo "UNIT FAIL: the planted fault failed seed $seed without a record mismatch"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "UNIT PASS: unit passes, planted fault caught"
fi
exit "$status"
