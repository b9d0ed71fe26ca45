#!/bin/bash
set -euo pipefail

usage="usage: scan_flush.sh RESULTS_DIR WORK_DIR (RESULTS_DIR holds the placed database and chains.txt)"
results=$(realpath "${1:?$usage}")
work=$(realpath -m "${2:?$usage}")
database="$results/${SCAN_ODB:-3_place.odb}"
chains="$results/chains.txt"
bench=$(realpath "$(dirname "$0")/../tests/scan")
liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

for file in "$database" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FLUSH FAIL missing $file"
    exit 1
  fi
done
mkdir -p "$work"
start=$(date +%s)

# NETLIST FROM THE DATABASE
cat > "$work/write_netlist.tcl" <<EOF
read_db $database
write_verilog $work/netlist.v
EOF
openroad -exit -no_splash -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || { echo "SCAN FLUSH FAIL no netlist from $database"; exit 1; }

# CELL MODELS
# read_liberty leaves out the clock gate, whose model is in the bench.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || { echo "SCAN FLUSH FAIL no cell models from $liberty"; exit 1; }

# CHAIN LENGTHS AND MACRO PORTS
lengths=$(awk '{count[$1]++} END {for (k = 0; k < 8; k++) printf "%s+length%d=%d", (k ? " " : ""), k, count[k]}' "$chains")
single=$(grep -c '^ *RM_IHPSG13_1P_' "$work/netlist.v" || true)
dual=$(grep -c '^ *RM_IHPSG13_2P_' "$work/netlist.v" || true)
ports=$((single + 2 * dual))
echo "SCAN FLUSH $lengths, $single single-port and $dual dual-port macros"

# BUILD
verilator --binary --timing -j 4 --top-module scan_flush_tb -Mdir "$work/obj" \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  "$bench/scan_flush_pkg.sv" "$bench/macro_enable_monitor.sv" \
  "$bench/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv" "$bench/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv" \
  "$bench/sg13g2_slgcp_1.v" "$work/cells.v" "$work/netlist.v" "$bench/scan_flush_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "SCAN FLUSH FAIL the bench does not build"; exit 1; }
built=$(date +%s)

# SHIFT
status=0
"$work/obj/Vscan_flush_tb" +verilator+rand+reset+2 +verilator+seed+7 $lengths +macro_ports=$ports \
  > "$work/run.log" 2>&1 || status=$?
grep '^SCAN FLUSH' "$work/run.log"
echo "SCAN FLUSH build $((built - start)) s, run $(($(date +%s) - built)) s"
if [ $status -ne 0 ] || ! grep -q '^SCAN FLUSH PASS' "$work/run.log"; then
  tail -3 "$work/run.log" | grep -v '^SCAN FLUSH' || true
  exit 1
fi
