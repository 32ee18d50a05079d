#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Bench runs against the lane_used multicycle path
# ----------------------------------------------------------------------------
# Usage: tests/multicycle/run.sh [build folder] [rtl folder]   (from the root)

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -ms "${1:-$root/build/multicycle}")
rtl=$(realpath -ms "${2:-$root/rtl}")

fail() {
  echo "MULTICYCLE FAIL: $1"
  exit 1
}

# ============================================================================
# Tools and models
# ============================================================================

command -v verilator > /dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$root/tests/models/sg13g2_slgcp_1.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v")
for model in "${models[@]}" "$rtl/msa_capture.sv"; do
  [ -f "$model" ] || fail "missing $model"
done

# ============================================================================
# Bench build
# ============================================================================

# Same build as the recovery check, with the checker bound into msa_capture
mkdir -p "$work"
cd "$work"
rm -f obj_dir/tb_edp_unpacker
start=$(date +%s)
verilator --binary --timing -O2 --build-jobs 3 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module tb_edp_unpacker -Mdir obj_dir -o tb_edp_unpacker \
  "${models[@]}" \
  "$rtl"/*.sv \
  "$root/tb/dp_source_pkg.sv" "$root/tb/tb_edp_unpacker.sv" \
  "$root/tests/multicycle/lane_change_checker.sv" > build.log 2>&1 || {
    grep -E "%Error|error:" build.log | head -20
    fail "bench did not build (log $work/build.log)"
  }
[ -x obj_dir/tb_edp_unpacker ] || fail "no bench binary"
echo "bench build: $(( $(date +%s) - start )) s"

# ============================================================================
# Runs
# ============================================================================

# Every run that writes CTRL with a new lane count, with the fewest changes
# it must show. Each also counts the load of the first CTRL (see the checker).
#        run          changes  between  lane 3  packing
runs=(  "lanes        7        6        4       3"
        "directed     5        4        4       3"
        "attributes   4        3        4       2"
        "extra_units  1        0        0       0" )

cd "$root"
for entry in "${runs[@]}"; do
  read -r run _ <<< "$entry"
  rm -f "$work/$run.log" "$work/$run.seconds"
  (
    begin=$(date +%s.%N)
    "$work/obj_dir/tb_edp_unpacker" +test="$run" > "$work/$run.log" 2>&1
    echo "$(date +%s.%N) $begin" | awk '{printf "%.1f\n", $1 - $2}' > "$work/$run.seconds"
  ) &
done
wait

# ============================================================================
# Verdict
# ============================================================================

failed=0
total_changes=0
total_between=0
total_top=0
total_packing=0
total_violations=0
pattern='^LANE CHANGE CHECK [^:]*: ([0-9]+) changes, ([0-9]+) between lane counts, ([0-9]+) of lane 3, ([0-9]+) while packing, ([0-9]+) violations$'

for entry in "${runs[@]}"; do
  read -r run least_changes least_between least_top least_packing <<< "$entry"
  log=$work/$run.log
  grep -E "^ERROR" "$log" | head -8
  summary=$(grep -E "$pattern" "$log")
  bench="BENCH FAIL"
  if grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    bench="BENCH PASS"
  fi
  if [ "$(grep -cE "$pattern" "$log")" -ne 1 ]; then
    echo "$run: $bench, no checker summary (log $log)"
    failed=1
    continue
  fi
  [[ "$summary" =~ $pattern ]]
  changes=${BASH_REMATCH[1]}
  between=${BASH_REMATCH[2]}
  top=${BASH_REMATCH[3]}
  packing=${BASH_REMATCH[4]}
  violations=${BASH_REMATCH[5]}
  echo "$run: $bench, $changes changes (at least $least_changes), $between between lane counts" \
       "(at least $least_between), $top of lane 3 (at least $least_top), $packing while packing" \
       "(at least $least_packing), $violations violations, $(cat "$work/$run.seconds" 2> /dev/null || echo '?') s"
  if [ "$bench" != "BENCH PASS" ] || [ "$violations" -ne 0 ] || [ "$changes" -lt "$least_changes" ] ||
     [ "$between" -lt "$least_between" ] || [ "$top" -lt "$least_top" ] || [ "$packing" -lt "$least_packing" ]; then
    failed=1
  fi
  total_changes=$((total_changes + changes))
  total_between=$((total_between + between))
  total_top=$((total_top + top))
  total_packing=$((total_packing + packing))
  total_violations=$((total_violations + violations))
done

result="${#runs[@]} runs, $total_changes changes, $total_between between lane counts, $total_top of lane 3"
result="$result, $total_packing while packing, $total_violations violations"
if [ "$failed" -ne 0 ]; then
  fail "$result"
fi
echo "MULTICYCLE PASS: $result"
