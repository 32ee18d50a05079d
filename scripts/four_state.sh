#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# four_state.sh  Icarus four-state run of the synthesized netlist
# ----------------------------------------------------------------------------
set -euo pipefail

netlist="${1:-build/flow/1_synth.v}"
work=build/four_state
mkdir -p "$work"
[ -f "$netlist" ] || { echo "FOUR-STATE FAIL: no netlist $netlist"; exit 1; }

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
chains=$(sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in;.*/\1/p' "$netlist" | head -1)
[ -n "$chains" ] || { echo "FOUR-STATE FAIL: no scan_in port in $netlist"; exit 1; }

# Cells become their Liberty functions, so flops and gates keep X; the clock
# gate and the SRAMs keep their own models.
yosys -q -p "read_liberty -ignore_miss_func $cells; delete sg13g2_slgcp_1; \
  write_verilog -noattr $work/cells.v" > "$work/yosys.log" 2>&1

iverilog -g2012 -DFUNCTIONAL -DSCAN_CHAINS=$((chains + 1)) -o "$work/sim" \
  tests/four_state/four_state_tb.v tests/models/sg13g2_slgcp_1.v "$work/cells.v" "$netlist" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$work/iverilog.log" 2>&1 || { tail -20 "$work/iverilog.log"; echo "FOUR-STATE FAIL: build"; exit 1; }

vvp -n "$work/sim" | tee "$work/run.log"
grep -q "^FOUR-STATE PASS" "$work/run.log"
