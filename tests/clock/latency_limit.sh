#!/bin/bash
# ------------------------------------------------------------------------------
# latency_limit.sh  Insertion check failing on a lowered limit
# ------------------------------------------------------------------------------

# Run from the project root. The insertion limit is lowered to 1.0 ns, below
# any tree this floorplan can hold, so clock_latency.tcl must print a FAIL
# line and exit nonzero. The test passes only if it does.
set -u
export ODB=${ODB:-build/flow/5_cts.odb}
export CORNERS=slow MODES=func MAX_INSERTION=1.0
export REPORT=build/flow/reports/clock_latency_limit.txt

if openroad -no_init -exit scripts/clock_latency.tcl; then
  echo "TEST FAIL: clock_latency.tcl passed with a 1.0 ns insertion limit"
  exit 1
fi
grep -q "^FAIL .*insertion delay" "$REPORT" || { echo "TEST FAIL: no insertion FAIL line"; exit 1; }
echo "TEST PASS: clock_latency.tcl failed on the lowered limit"
