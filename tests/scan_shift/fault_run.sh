#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fault_run.sh  Scan shift check run on faulty netlist copies
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -ms "${1:-$root/build/flow/6_final.v}")
work=$(realpath -ms "${2:-$root/build/scan_shift_fault}")
python=${PYTHON:-python3}
cd "$root"

# A cut link is found by the trace, a flop held out of shift only by the
# simulation. Each copy must end in one failed chain.
status=0
for fault in cut enable; do
  "$python" tests/scan_shift/break_chain.py "$netlist" "$work/$fault/netlist.v" "$fault"
  scripts/scan_shift.sh "$work/$fault/netlist.v" "$work/$fault" > "$work/$fault/check.log" 2>&1 || true
  result=$(grep '^SCAN-SHIFT ' "$work/$fault/check.log" | tail -1)
  echo "$fault: $result"
  if [[ ! "$result" =~ ^SCAN-SHIFT\ FAIL:\ 1\ of\ [0-9]+\ chains\ failed ]]; then
    echo "fault $fault: the expected FAIL of one chain was not seen"
    status=1
  fi
done
exit $status
