#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset simulation in Icarus
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${XCHECK_DIR:-build/xcheck}
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
seq_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# SystemVerilog to plain Verilog, unless a converted design is given
design_v=${XCHECK_DESIGN:-$out/hawkbit_pqe_rtl.v}
if [ -z "${XCHECK_DESIGN:-}" ]; then
  lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
  TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
    read_liberty -lib $(ls $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib | head -1)
    read_liberty -lib $lib_dir/fakeregfile_128x64.lib
    read_slang --top hawkbit_pqe -I rtl $files
    hierarchy -top hawkbit_pqe
    proc
    bwmuxmap
    opt_clean
    write_verilog -noattr $design_v
  " >/dev/null
fi

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  scripts/xcheck/xcheck_tb.v "$design_v" macros/fakeregfile_128x64.sv "$seq_model" \
  > "$out/iverilog.log" 2>&1 || { cat "$out/iverilog.log"; echo "XCHECK FAIL: Icarus could not build the design"; exit 1; }

timeout 600 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
cat "$out/xcheck.log" | tail -15
grep -q "^XCHECK PASS" "$out/xcheck.log"
