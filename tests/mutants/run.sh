#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Formal checks of the surviving mutants
# ----------------------------------------------------------------------------
# Usage: tests/mutants/run.sh   (from the root; MUTANT_JOBS sets the parallel
# proofs, 3 by default, each on one core, and MUTANT_ONLY=mutant_12 keeps the
# tasks of one file)

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
work=$root/build/mutants
jobs=${MUTANT_JOBS:-3}
mkdir -p "$work/src"

# The mutated register of mutant 18 must feed lane 2's gearbox alone
if [ -z "${RTL_FILES:-}" ]; then
  RTL_FILES=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
export RTL_FILES MUTANT_WORK=$work
(cd "$root" && yosys -q -c "$here/fanout.tcl") > "$work/fanout.log" 2>&1
fanout_status=$?
grep -E "^(PASS|FAIL)" "$work/fanout.log"
if [ "$fanout_status" -ne 0 ] || ! grep -q "^FANOUT PASS" "$work/fanout.log"; then
  echo "MUTANT PROOFS FAIL: fan-out check (log $work/fanout.log)"
  exit 1
fi

# Mutant 30 drops !cut_two from the single-cut term, which only the 32-bit
# unit reaches
expression='(size_hot[i] & cut_one & !cut_two & !line_end)'
found=$(grep -cF "$expression" "$root/rtl/lane_gearbox.sv" || true)
if [ "$found" != 1 ]; then
  echo "MUTANT PROOFS FAIL: mutant 30's expression found $found times in rtl/lane_gearbox.sv"
  exit 1
fi
sed 's/(size_hot\[i\] & cut_one & !cut_two & !line_end)/(size_hot[i] \& cut_one \& !(cut_two \&\& UNIT_SIZE[i] != 32) \& !line_end)/' \
  "$root/rtl/lane_gearbox.sv" > "$work/src/lane_gearbox_30.sv"

# Mutant 10 takes the macro's sideband after every pop with the entries
# apart, also when no word arrives
expression='(read_pending & (fill_select != drain_select))'
found=$(grep -cF "$expression" "$root/rtl/fifo_read.sv" || true)
if [ "$found" != 1 ]; then
  echo "MUTANT PROOFS FAIL: mutant 10's expression found $found times in rtl/fifo_read.sv"
  exit 1
fi
sed "s/(read_pending & (fill_select != drain_select))/(1'b1 \& (fill_select != drain_select))/" \
  "$root/rtl/fifo_read.sv" > "$work/src/fifo_read_10.sv"
if [ "$(grep -cF "(1'b1 & (fill_select != drain_select))" "$work/src/fifo_read_10.sv")" != 1 ]; then
  echo "MUTANT PROOFS FAIL: mutant 10 not made from rtl/fifo_read.sv"
  exit 1
fi

# Mutant 12 outside the proof's stream rule: a lower line longer than its
# upper line must show the stray words, and a full pair must not
sed -e 's/^module line_store (/module line_store_12 (/' \
    -e "s/    assign select = (store & (write_address\[9:8\] == 2'(m)))/    assign select = (m == 3) | (store \& (write_address[9:8] == 2'(m)))/" \
  "$root/rtl/line_store.sv" > "$work/src/line_store_12.sv"
if cmp -s "$root/rtl/line_store.sv" "$work/src/line_store_12.sv" \
   || [ "$(grep -c '(m == 3) |' "$work/src/line_store_12.sv")" != 1 ]; then
  echo "MUTANT PROOFS FAIL: mutant 12's select not found in rtl/line_store.sv"
  exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing -O1 --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module line_store_stray_tb -Mdir "$work/stray" -o stray \
  "$root/tests/models/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$root/rtl/clock_gate.sv" "$root/rtl/sram_sp_256x64.sv" "$root/rtl/line_store.sv" \
  "$work/src/line_store_12.sv" "$here/line_store_stray_tb.sv" > "$work/stray_build.log" 2>&1
(cd "$root" && timeout 60 "$work/stray/stray") > "$work/stray.log" 2>&1
grep "^STRAY" "$work/stray.log"
full=$(sed -n 's/^STRAY full pair: \([0-9]*\) of [0-9]* beats differ, 0 cycles.*/\1/p' "$work/stray.log")
short=$(sed -n 's/^STRAY short upper line: \([0-9]*\) of [0-9]* beats differ, 0 cycles.*/\1/p' "$work/stray.log")
if [ "$full" != 0 ] || [ -z "$short" ] || [ "$short" -eq 0 ]; then
  echo "MUTANT PROOFS FAIL: mutant 12's long lower line run (log $work/stray.log)"
  exit 1
fi

# Proofs must pass, and each bad input must give a counterexample
tasks=(
  "mutant_18 pdr             proved"
  "mutant_18 scan_reset      counterexample"
  "mutant_30 pdr             proved"
  "mutant_30 any_load        counterexample"
  "mutant_12 prove           proved"
  "mutant_12 write_fault     counterexample"
  "mutant_20_write prove     proved"
  "mutant_20_write any_write counterexample"
  "mutant_20_read prove      proved"
  "mutant_20_read wide_window counterexample"
  "mutant_10_read prove      proved"
  "mutant_10_read any_cycle  counterexample"
  "mutant_10_unpack prove    proved"
  "mutant_10_unpack scan_side counterexample"
)

if [ -n "${MUTANT_ONLY:-}" ]; then
  kept=()
  for entry in "${tasks[@]}"; do
    case "$entry" in "$MUTANT_ONLY "*) kept+=("$entry") ;; esac
  done
  tasks=("${kept[@]}")
fi

cd "$here"
for entry in "${tasks[@]}"; do
  read -r file task expected <<< "$entry"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  sby -f -d "$work/${file}_$task" "$file.sby" "$task" > "$work/${file}_$task.log" 2>&1 &
done
wait

failed=0
for entry in "${tasks[@]}"; do
  read -r file task expected <<< "$entry"
  log=$work/${file}_$task.log
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -1)
  seconds=$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$log" | tail -1)
  case "$expected:$status" in
    proved:PASS)
      echo "PASS  $file $task: proved in ${seconds} s" ;;
    counterexample:FAIL)
      step=$(sed -n 's/.*failed assertion.* step \([0-9]*\).*/\1/p' "$log" | tail -1)
      echo "PASS  $file $task: counterexample at step ${step:-?} as expected, ${seconds} s" ;;
    *)
      echo "FAIL  $file $task: ${status:-no status} where $expected was expected (log $log)"
      failed=$((failed + 1)) ;;
  esac
done

if [ "$failed" -ne 0 ]; then
  echo "MUTANT PROOFS FAIL: $failed of ${#tasks[@]} tasks"
  exit 1
fi
echo "MUTANT PROOFS PASS: ${#tasks[@]} tasks"
