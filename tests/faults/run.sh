#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Bench runs on copies of the RTL with one-line faults
# ----------------------------------------------------------------------------
# Usage: tests/faults/run.sh [build folder] [fault list]   (from the root)
#
# Each entry of the fault list (default tests/faults/faults.txt) names a file of rtl/, a line, the
# line's text, the faulty text and the bench run that must fail on it. The
# script checks that the line holds the text, writes the fault into a copy
# of rtl/, builds the bench on the copy and runs the named run, which must
# fail. A fault whose line no longer holds the text fails the script.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -ms "${1:-$root/build/faults}")
list=$(realpath -ms "${2:-$root/tests/faults/faults.txt}")

fail() {
  echo "FAULTS FAIL: $1"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
[ -f "$list" ] || fail "missing $list"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$root/tests/models/sg13g2_slgcp_1.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing $model"
done

# Entries: name|file|line|old text|new text|run, with # comments
mapfile -t entries < <(grep -v -E '^\s*(#|$)' "$list")
[ ${#entries[@]} -gt 0 ] || fail "no fault in $list"

failed=0
for entry in "${entries[@]}"; do
  IFS='|' read -r name file line old new run <<< "$entry"
  [ -n "$name" ] && [ -n "$file" ] && [ -n "$line" ] && [ -n "$old" ] && [ -n "$new" ] && [ -n "$run" ] ||
    fail "unparsed entry: $entry"
  dir=$work/$name
  rm -rf "$dir/rtl"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"

  # The fault replaces the line's text, indentation kept; the line must hold
  # the old text exactly once
  python3 - "$dir/rtl/$file" "$line" "$old" "$new" << 'EOF' || fail "fault $name not applied"
import sys
path, line, old, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
if line < 1 or line > len(lines) or lines[line - 1].strip() != old.strip():
    sys.exit(f"line {line} of {path} is not '{old.strip()}'")
indent = lines[line - 1][: len(lines[line - 1]) - len(lines[line - 1].lstrip())]
lines[line - 1] = indent + new.strip()
open(path, "w").write("\n".join(lines))
EOF
  if diff -q "$root/rtl/$file" "$dir/rtl/$file" > /dev/null; then
    fail "fault $name left $file unchanged"
  fi

  # The bench is built again when the content of its inputs changed
  cd "$dir"
  sum=$(cat "${models[@]}" "$dir"/rtl/*.sv "$root/tb/dp_source_pkg.sv" "$root/tb/tb_edp_unpacker.sv" | sha256sum)
  if [ -x obj_dir/tb_edp_unpacker ] && [ -f inputs.sum ] && [ "$(cat inputs.sum)" = "$sum" ]; then
    echo "fault $name: bench of the same inputs kept"
  else
  rm -rf obj_dir inputs.sum
  start=$(date +%s)
  verilator --binary --timing -O2 --build-jobs 4 --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module tb_edp_unpacker -Mdir obj_dir -o tb_edp_unpacker \
    "${models[@]}" "$dir"/rtl/*.sv \
    "$root/tb/dp_source_pkg.sv" "$root/tb/tb_edp_unpacker.sv" > build.log 2>&1 || {
      grep -E "%Error|error:" build.log | head -20
      fail "bench did not build on fault $name (log $dir/build.log)"
    }
  [ -x obj_dir/tb_edp_unpacker ] || fail "no bench binary for fault $name"
  echo "$sum" > inputs.sum
  echo "fault $name: bench built in $(( $(date +%s) - start )) s"
  fi

  # A run passes on its last line BENCH PASS alone, Verilator's closing
  # lines aside; a crash or a time-out is a failing run, as in sign-off
  cd "$root"
  log=$dir/$run.log
  timeout 300 "$dir/obj_dir/tb_edp_unpacker" +test="$run" +period_ns=7.407 > "$log" 2>&1
  status=$?
  last=$(grep -v "^- " "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
    echo "MISS $name: run $run passes on the fault ($file line $line)"
    failed=$((failed + 1))
  else
    echo "ok   $name: run $run fails on the fault (exit $status, $(grep -c '^ERROR' "$log") error lines)"
    grep -m3 "^ERROR" "$log" || true
  fi
done

if [ $failed -gt 0 ]; then
  fail "$failed of ${#entries[@]} faults not caught"
fi
echo "FAULTS PASS: all ${#entries[@]} faults caught"
