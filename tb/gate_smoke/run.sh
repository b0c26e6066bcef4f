#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?usage: run.sh OUTPUT_FOLDER NETLIST_JSON MODEL_BINARY}
netlist=${2:?usage: run.sh OUTPUT_FOLDER NETLIST_JSON MODEL_BINARY}
model=${3:?usage: run.sh OUTPUT_FOLDER NETLIST_JSON MODEL_BINARY}
jobs=${GATE_JOBS:-8}
mkdir -p "$build"
build=$(cd "$build" && pwd)

for tool in yosys yosys-config verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
for file in "$netlist" "$model"; do
  test -f "$file" || { echo "FAIL: $file not found"; exit 1; }
done
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
model=$(cd "$(dirname "$model")" && pwd)/$(basename "$model")

# Yosys models of the fabric cells. cells_sim.v includes these two and adds
# only black boxes, one of which (DP16KD) the testbench models itself.
cells=$(yosys-config --datdir)/ecp5
for file in common_sim.vh ccu2c_sim.vh; do
  test -f "$cells/$file" || { echo "FAIL: $cells/$file not found"; exit 1; }
done

cd "$root"

# CASE AND MODEL
python3 tb/gate_smoke/make_case.py --case tests/cases/gate/smoke.txt --out "$build/case"
frames=$(cat "$build/case/frames.txt")
for camera in front rear; do
  "$model" --settings "$build/case/settings.txt" --frames "$build/case/$camera.bin" \
    > "$build/model_$camera.txt" 2> "$build/model_$camera.log" || { cat "$build/model_$camera.log"; echo "FAIL: model"; exit 1; }
done

# NETLIST
yosys -q -l "$build/write_verilog.log" -p "read_json $netlist; write_verilog -noattr $build/ldw_top_netlist.v"

# SIMULATOR
# NO_INCLUDES keeps common_sim.vh from pulling in the flip-flop and I/O
# wrappers, which the netlist does not use.
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps --top-module tb_gate_smoke -DNO_INCLUDES \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -j "$jobs" -Mdir "$build/obj" \
  tb/gate_smoke/tb_gate_smoke.sv tb/gate_smoke/ecp5_models.sv rtl/platform/ecp5_pll.sv \
  "$build/ldw_top_netlist.v" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" \
  > "$build/verilator.log" 2>&1 || { grep -E '%Error' "$build/verilator.log" | head -20; echo "FAIL: netlist build"; exit 1; }
built=$(date +%s)
echo "netlist simulator built in $((built - start)) s"

# RUN
status=0
timeout 1800 "$build/obj/Vtb_gate_smoke" +case="$build/case" +frames="$frames" > "$build/sim.log" 2>&1 || status=$?
echo "netlist simulation ran $(($(date +%s) - built)) s, exit $status"
grep -v '^result' "$build/sim.log" | grep -v '^- ' || true
test "$status" -eq 0 || { echo "FAIL: netlist simulation"; exit 1; }

python3 tb/gate_smoke/compare.py --front "$build/model_front.txt" --rear "$build/model_rear.txt" \
  --frames "$frames" "$build/sim.log"
