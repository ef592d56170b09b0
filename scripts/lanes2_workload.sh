#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/lanes2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
jobs=${JOBS:-4}

mkdir -p "$build"
cd "$root"

# top at two lanes
# The default is edited in a copy because the bench may not override the parameter.
sed -E 's/^(\s*parameter int\s+LANES\s*=\s*)4,/\12,/' rtl/pandeirox_mbd.sv > "$build/pandeirox_mbd.sv"
if ! grep -Eq '^\s*parameter int\s+LANES\s*=\s*2,' "$build/pandeirox_mbd.sv"; then
  echo "lanes2: the LANES default was not found in rtl/pandeirox_mbd.sv" >&2
  exit 1
fi

# clock gate cell, compiled ahead of the kit library so that it replaces the kit model
# The kit model runs its inputs through specify-block delayed nets, which Verilator leaves undriven.
cat > "$build/clock_gate_cell.sv" <<'EOF'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
EOF

files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/pandeirox_mbd.sv"))')

# build with every assertion live, the bank conflict check among them
verilator --binary --timing --assert --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -DFUNCTIONAL \
  -j "$jobs" --Mdir "$build/obj" -o bench --top-module pandeirox_tb \
  "$build/clock_gate_cell.sv" \
  "$cells/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  $files "$build/pandeirox_mbd.sv" tb/pandeirox_tb.sv > "$build/build.log" 2>&1

# workload run
"$build/obj/bench" +test=workload +lanes=2 +period_ns=8 > "$build/workload.log" 2>&1 || true
grep -v '^- ' "$build/workload.log" | tail -n 20

if ! grep -q '^BENCH PASS' "$build/workload.log"; then
  echo "lanes2: the workload run failed, see $build/workload.log" >&2
  exit 1
fi

search=$(awk '$1 == "FIGURE" && $2 == "search_cycles" {print $3}' "$build/workload.log")
lanes=$(awk '$1 == "FIGURE" && $2 == "lanes" {print $3}' "$build/workload.log")
echo "FIGURE search_lane_cycles $((search * lanes))"
