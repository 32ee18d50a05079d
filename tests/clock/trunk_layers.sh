#!/bin/bash
# ------------------------------------------------------------------------------
# trunk_layers.sh  Trunk report failing on a narrowed layer list
# ------------------------------------------------------------------------------

# Run from the project root on a routed database. Metal4 is taken out of the
# trunk layers, so every climbing trunk segment must fail the report.
set -u
export ODB=${ODB:-build/flow/5_route.odb}
export TRUNK_LAYERS=Metal5
export REPORT=build/flow/reports/clock_trunk_layers.txt

if openroad -no_init -exit scripts/clock_trunk_report.tcl; then
  echo "TEST FAIL: clock_trunk_report.tcl passed with Metal5 as the only trunk layer"
  exit 1
fi
grep -q "^FAIL .*segment on Metal4" "$REPORT" || { echo "TEST FAIL: no Metal4 FAIL line"; exit 1; }
echo "TEST PASS: clock_trunk_report.tcl failed on the narrowed layer list"
