#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Bench runs of the pixel path and front end repairs
# ----------------------------------------------------------------------------
# Usage: [REPAIR_SET=first|second|third|fourth|all] tests/repairs/run.sh [build folder] [rtl folder] [pass|fail]
# With fail, every run must fail: the check on the RTL before the repairs.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -ms "${1:-$root/build/repairs}")
rtl=$(realpath -ms "${2:-$root/rtl}")
expect=${3:-pass}

fail() {
  echo "REPAIRS FAIL: $1"
  exit 1
}

# First repairs (RTL before: 4b1c2d7), the second (RTL before: 6414e3c),
# the third (RTL before: f7c297d) and the fourth (RTL before: c955c17)
first_runs="lower_line_pace lower_line_slots stall_realign reset_frame_number closing_line
            empty_last_line lost_line_end abandoned_msa resync_cut"
second_runs="symbol_rounding msa_behind_discard"
third_runs="blank_line_count"
fourth_runs="status_format"
case "${REPAIR_SET:-all}" in
  first)  runs=($first_runs) ;;
  second) runs=($second_runs) ;;
  third)  runs=($third_runs) ;;
  fourth) runs=($fourth_runs) ;;
  all)    runs=($first_runs $second_runs $third_runs $fourth_runs) ;;
  *)      fail "repair set must be first, second, third, fourth or all, not $REPAIR_SET" ;;
esac

# ============================================================================
# Tools and models
# ============================================================================

command -v verilator > /dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
case "$expect" in pass|fail) ;; *) fail "expectation must be pass or fail, not $expect" ;; esac
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$root/tests/models/sg13g2_slgcp_1.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v")
for model in "${models[@]}" "$rtl/edp_unpacker.sv"; do
  [ -f "$model" ] || fail "missing $model"
done

# ============================================================================
# Bench build
# ============================================================================

mkdir -p "$work"
cd "$work"
rm -f obj_dir/tb_edp_unpacker
start=$(date +%s)
verilator --binary --timing -O2 --build-jobs 3 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module tb_edp_unpacker -Mdir obj_dir -o tb_edp_unpacker \
  "${models[@]}" \
  "$rtl"/*.sv \
  "$root/tb/dp_source_pkg.sv" "$root/tb/tb_edp_unpacker.sv" > build.log 2>&1 || {
    grep -E "%Error|error:" build.log | head -20
    fail "bench did not build (log $work/build.log)"
  }
[ -x obj_dir/tb_edp_unpacker ] || fail "no bench binary"
echo "bench build: $(( $(date +%s) - start )) s"

# ============================================================================
# Runs
# ============================================================================

# A run passes on its last line BENCH PASS alone, Verilator's own closing
# lines aside; a crash or a time-out fails
cd "$root"
failed=0
for run in "${runs[@]}"; do
  log=$work/$run.log
  start=$(date +%s)
  timeout 300 "$work/obj_dir/tb_edp_unpacker" +test="$run" +period_ns=7.407 > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  last=$(grep -v "^- " "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
    verdict=pass
  else
    verdict=fail
  fi
  first_error=$(grep -m1 "^ERROR" "$log" || true)
  if [ "$verdict" = "$expect" ]; then
    echo "ok   $run: $verdict in $seconds s ${first_error:+($first_error)}"
  else
    echo "MISS $run: $verdict in $seconds s, expected $expect (exit $status, last line: $last)"
    grep -m3 "^ERROR" "$log" || true
    failed=$((failed + 1))
  fi
done

if [ $failed -gt 0 ]; then
  fail "$failed of ${#runs[@]} runs did not $expect"
fi
echo "REPAIRS PASS: all ${#runs[@]} runs $expect"
