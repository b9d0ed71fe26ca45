#!/bin/bash
# Four-state simulation in Icarus: no control output may be unknown after reset.
set -euo pipefail
out=${1:-build/xcheck}
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# DESIGN AND CELL MODELS
# A netlist in XCHECK_NETLIST (routed and scan-stitched) is simulated in place
# of the RTL. Fill, decap and antenna cells may stay in it, as the kit models
# them as empty modules.
if [ -n "${XCHECK_NETLIST:-}" ]; then
  design=$(realpath "$XCHECK_NETLIST")
  cell_models=$out/sg13g2_stdcell_q_delay.v
  # Flip-flop outputs get 50 ps because with zero-delay Q a flop behind fewer clock buffers changes before a later leaf samples it and bits are lost.
  sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' \
    "$cells/sg13g2_stdcell.v" > "$cell_models"
  grep -q '^\s*buf #0.05 (Q, int_fwire_IQ);' "$cell_models" \
    || { echo "XCHECK FAIL no flip-flop output to delay in $cells/sg13g2_stdcell.v"; exit 1; }
else
  design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  cell_models=$cells/sg13g2_stdcell.v
fi

iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s acq_engine_xcheck_tb \
  $design tests/xcheck/acq_engine_xcheck_tb.sv \
  $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$cell_models" $cells/sg13g2_udp.v 2>&1 | tee "$out/compile.log"
vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
