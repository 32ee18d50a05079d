#!/bin/bash
# ------------------------------------------------------------------------------
# slew_limit.sh  Clock slew check failing on a lowered limit
# ------------------------------------------------------------------------------

# Run from the project root. The clock slew limit is lowered to 0.05 ns, which
# no leaf net meets, so clock_slew.tcl must print FAIL lines and exit nonzero.
set -u
export ODB=${ODB:-build/flow/5_cts.odb}
export CORNERS=slow MODES=func MAX_CLOCK_SLEW=0.05
export REPORT=build/flow/reports/clock_slew_limit.txt

if openroad -no_init -exit scripts/clock_slew.tcl; then
  echo "TEST FAIL: clock_slew.tcl passed with a 0.05 ns slew limit"
  exit 1
fi
grep -q "^FAIL .*slew .* exceeds" "$REPORT" || { echo "TEST FAIL: no slew FAIL line"; exit 1; }
echo "TEST PASS: clock_slew.tcl failed on the lowered limit"
