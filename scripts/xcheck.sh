#!/bin/bash
# Four-state simulation in Icarus: no control output may be unknown after reset.
set -euo pipefail
out=${1:-build/xcheck}
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s acq_engine_xcheck_tb \
  $rtl tests/xcheck/acq_engine_xcheck_tb.sv \
  $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v 2>&1 | tee "$out/compile.log"
vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
