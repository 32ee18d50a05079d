#!/bin/bash
# ----------------------------------------------------------------------------
# fault_run.sh  Multicycle check on an msa_capture without resync clear
# ----------------------------------------------------------------------------
# Usage: tests/multicycle/fault_run.sh [build folder]   (from the root)

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -ms "${1:-$root/build/multicycle/fault}")

# RTL copy
rm -rf "$work/rtl"
mkdir -p "$work/rtl"
cp "$root"/rtl/*.sv "$work/rtl/"

# A resync no longer clears packing_state, so the frame decision stays live in
# the first cycle with the new lane count. The check must then fail.
sed -i 's/assign packing_next = hold ? 1'"'"'b0 :/assign packing_next = peer_in_reset ? 1'"'"'b0 :/' \
  "$work/rtl/msa_capture.sv"
changed=$(diff "$root/rtl/msa_capture.sv" "$work/rtl/msa_capture.sv" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "MULTICYCLE FAULT FAIL: the patch changed $changed lines, not 1"
  exit 1
fi
diff "$root/rtl/msa_capture.sv" "$work/rtl/msa_capture.sv" | grep '^[<>]'

# check on the copy
"$root/tests/multicycle/run.sh" "$work" "$work/rtl" > "$work/check.log" 2>&1
status=$?
grep -E "^ERROR [0-9.]+ ns: lane change" "$work/check.log" | head -4
grep -E "^(bench build|[a-z_]+: BENCH)" "$work/check.log"
result=$(grep '^MULTICYCLE ' "$work/check.log" | tail -1)
echo "fault: $result"
if [ "$status" -ne 0 ] && [[ "$result" =~ ^MULTICYCLE\ FAIL:.*\ ([0-9]+)\ violations$ ]] &&
   [ "${BASH_REMATCH[1]}" -gt 0 ]; then
  echo "MULTICYCLE FAULT PASS: the check failed with ${BASH_REMATCH[1]} violations"
  exit 0
fi
echo "MULTICYCLE FAULT FAIL: the check did not fail with violations"
exit 1
