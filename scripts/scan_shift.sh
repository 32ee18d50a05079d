#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation of a netlist in Icarus
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -ms "${1:-$root/build/flow/6_final.v}")
work=$(realpath -ms "${2:-$root/build/scan_shift}")
python=${PYTHON:-python3}
mkdir -p "$work"
cd "$root"

fail() {
  echo "SCAN-SHIFT FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"

# ----------------------------------------------------------------------------
# Chains traced in the netlist
# ----------------------------------------------------------------------------

rm -f "$work/chains.txt"
"$python" tests/scan_shift/trace_chains.py "$netlist" "$work/chains.txt" > "$work/trace.log" 2>&1 || true
cat "$work/trace.log"
[ -s "$work/chains.txt" ] || fail "chain trace gave no chain table"
chains=$(wc -l < "$work/chains.txt")
unchained=$(sed -n 's/^scan flops: [0-9]*, on no chain: \([0-9]*\)$/\1/p' "$work/trace.log")
[ -n "$unchained" ] || fail "chain trace gave no flop count"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Cells become their Liberty functions. Fill, decap and antenna cells have no
# function there and come out as empty modules. The clock gate and the SRAMs
# keep their own models.
yosys -q -p "read_liberty -ignore_miss_func $cells; delete sg13g2_slgcp_1; \
  write_verilog -noattr $work/cells_zero_delay.v" > "$work/yosys.log" 2>&1 ||
  fail "cell models (see $work/yosys.log)"

# Every flop output changes 100 ps after its clock edge. The clock tree is made
# of zero-delay buffers, and the delay keeps each capture independent of the
# order in which the simulator updates the leaves of that tree.
sed 's/ <= / <= #0.1 /' "$work/cells_zero_delay.v" > "$work/cells.v"
delayed=$(grep -c ' <= #0.1 ' "$work/cells.v" || true)
[ "$delayed" -gt 0 ] || fail "no flop assignment found in the cell models"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -DFUNCTIONAL -DSCAN_CHAINS="$chains" -o "$work/sim" \
  tests/scan_shift/scan_shift_tb.sv tests/models/sg13g2_slgcp_1.v "$work/cells.v" "$netlist" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$work/iverilog.log" 2>&1 || { tail -20 "$work/iverilog.log"; fail "simulation build"; }

timeout 600 vvp -n "$work/sim" +chains="$work/chains.txt" +unchained="$unchained" \
  > "$work/run.log" 2>&1 || { tail -20 "$work/run.log"; fail "simulation stopped"; }
grep -v 'finish called' "$work/run.log" || true
result=$(grep '^SCAN-SHIFT ' "$work/run.log" | tail -1 || true)
[ -n "$result" ] || fail "no result line in $work/run.log"
[[ "$result" == "SCAN-SHIFT PASS"* ]]
