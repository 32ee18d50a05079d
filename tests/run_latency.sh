#!/bin/bash
# ----------------------------------------------------------------------------
# run_latency.sh  Build and run the link latency testbench
# ----------------------------------------------------------------------------
# Usage: tests/run_latency.sh [build folder]   (from the repository root)
# The kit's clock gate cell has a gate-level model only, so the build takes
# the behavioural one beside this script; the SRAMs use the kit's models.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/latency}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$work"
cd "$work"

verilator --binary --timing -O2 --build-jobs 4 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module latency_tb -Mdir obj_dir -o latency_tb \
  "$root/tests/models/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$root"/rtl/*.sv \
  "$root/tb/dp_source_pkg.sv" "$root/tests/latency_tb.sv" > build.log 2>&1 || {
    grep -E "%Error|error:" build.log | head -20
    echo "LATENCY FAIL (build)"
    exit 1
  }

cd "$root"
"$work/obj_dir/latency_tb" "${@:2}" | tee "$work/latency.log"
grep -q "^LATENCY PASS" "$work/latency.log"
