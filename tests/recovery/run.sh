#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Output realignment after a slow frame and an overflow
# ----------------------------------------------------------------------------
# Usage: tests/recovery/run.sh [rate divisor] [build folder]   (from the root)
# The divisor sets the slow frame's rate as a fraction of its stated one.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
divisor=${1:-2}
work=${2:-$root/build/recovery}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# bench build
mkdir -p "$work"
cd "$work"
verilator --binary --timing -O2 --build-jobs 3 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module tb_edp_unpacker -Mdir obj_dir -o tb_edp_unpacker \
  "$root/tests/models/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$root"/rtl/*.sv \
  "$root/tb/dp_source_pkg.sv" "$root/tb/tb_edp_unpacker.sv" > build.log 2>&1 || {
    grep -E "%Error|error:" build.log | head -20
    echo "RECOVERY FAIL: bench did not build"
    exit 1
  }

# errors run with the late-line slow frame
cd "$root"
log=$work/recovery_$divisor.log
"$work/obj_dir/tb_edp_unpacker" +test=errors +late_line="$divisor" > "$log" 2>&1 || true
grep -E "^(ERROR|FIGURE|NOTE late|COVER late|RUN|BENCH)" "$log" || true

figure() {
  sed -n "s/^FIGURE $1 //p" "$log" | tail -1
}
late=$(figure late_line_frames)
measured=$(figure late_line_measured)
lines=$(figure late_line_lines)
vsync=$(figure late_line_vsync)
events=$(figure late_line_events)
reset_late=$(figure late_line_reset_frames)
reset_measured=$(figure late_line_reset_measured)

# verdict
if [ -z "$late" ] || [ "${measured:-0}" -eq 0 ]; then
  echo "RECOVERY FAIL: no line open measured after the slow frame"
  exit 1
fi
rate="at 1/$divisor of its stated rate"
if [ "$divisor" -eq 1 ]; then
  rate="at its stated rate"
fi
unit="line events"
if [ "$lines" -eq 1 ]; then
  unit="line event"
fi
summary="slow frame $rate; after it $late of $measured frames late by up to $lines $unit, $vsync opened before vsync ended, $events counter events; after a pixel reset ${reset_late:-?} of ${reset_measured:-?} frames late"
failed=0
if [ "$late" -gt 0 ] || [ "$vsync" -gt 0 ]; then
  echo "RECOVERY FAIL: $summary"
  failed=1
elif ! grep -q "^BENCH PASS" "$log"; then
  echo "RECOVERY FAIL: $summary, but the bench failed"
  failed=1
else
  echo "RECOVERY PASS: $summary"
fi

# header_drop run: FIFO overflow that drops a frame's header pair
log=$work/header_drop.log
"$work/obj_dir/tb_edp_unpacker" +test=header_drop +period_ns=7.407 > "$log" 2>&1 || true
grep -E "^(ERROR|COVER|RUN|BENCH)" "$log" || true
if grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
  echo "RECOVERY PASS: header_drop run"
else
  echo "RECOVERY FAIL: header_drop run"
  failed=1
fi
exit $failed
