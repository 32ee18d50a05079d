#!/bin/bash
# ------------------------------------------------------------------------------
# bad_input.sh  Target check fails each target on a bad input
# ------------------------------------------------------------------------------

set -u -o pipefail

openroad=${OPENROAD:-openroad}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Constraint views with a weaker derate and looser transition limits
cp build/views/edp_unpacker_func.sdc "$work/func.sdc"
cat >> "$work/func.sdc" <<'SDC'
set_timing_derate -cell_delay -late 1.0500
set_max_transition 0.8000 [current_design]
SDC
cp build/views/edp_unpacker_shift.sdc "$work/shift.sdc"
cat >> "$work/shift.sdc" <<'SDC'
set_timing_derate -cell_delay -early 0.9700
set_max_transition -clock_path 0.5000 [get_clocks {pclk}]
SDC

# Parasitics with every resistance a thousand times too high
sed 's/^\*R_UNIT .*/*R_UNIT 1000 KOHM/' build/views/edp_unpacker_max.spef > "$work/bad.spef"
if ! grep -q '^\*R_UNIT 1000 KOHM' "$work/bad.spef"; then
  echo "no R_UNIT line to change in the SPEF"
  exit 1
fi

# A TopMetal2 box in the top cell of the GDS
"$PYTHON_EXE" - build/flow/6_final.gds "$work/bad.gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 10000, 10000))
layout.write(sys.argv[2])
PYTHON

# A database with a TopMetal2 obstruction, a square die and core, and the
# rows of its upper half removed, which doubles its utilization
cat > "$work/bad_db.tcl" <<TCL
read_db build/flow/6_final.odb
set block [ord::get_db_block]
set die   [\$block getDieArea]
set core  [\$block getCoreArea]
odb::dbObstruction_create \$block [[ord::get_db_tech] findLayer TopMetal2] 0 0 10000 10000
foreach row [\$block getRows] {
  if {[[\$row getBBox] yMin] > [\$die dy] / 2} {
    odb::dbRow_destroy \$row
  }
}
\$block setDieArea [odb::new_Rect 0 0 [\$die dx] [\$die dx]]
\$block setCoreArea [odb::new_Rect [\$core xMin] [\$core yMin] [\$core xMax] [expr {[\$core yMin] + [\$core dx]}]]
write_db $work/bad.odb
TCL
"$openroad" -no_init -exit "$work/bad_db.tcl" > "$work/bad_db.log" 2>&1 || { cat "$work/bad_db.log"; exit 1; }

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

TARGETS_FUNC_SDC="$work/func.sdc" TARGETS_SHIFT_SDC="$work/shift.sdc" \
TARGETS_SPEF="$work/bad.spef" TARGETS_GDS="$work/bad.gds" \
TARGETS_FINAL_DB="$work/bad.odb" TARGETS_START_DB="$work/bad.odb" \
  "$openroad" -no_init -exit scripts/check_targets.tcl > "$work/check.log" 2>&1
status=$?
grep -E ' (PASS|FAIL|INFO)$|^TARGETS ' "$work/check.log"

failures=0
for name in "aging derate, func" "transition limits, func" "aging derate, shift" \
            "transition limits, shift" "data slew, slow corner" "TopMetal2 unused, GDS" \
            "TopMetal2 unused, database" "starting utilization" "outline, die" "outline, core"; do
  if ! grep -q "^$name .* FAIL$" "$work/check.log"; then
    echo "expected FAIL: $name"
    failures=$((failures + 1))
  fi
done
if [ "$status" -eq 0 ] || [ "$(tail -n 1 "$work/check.log")" != "TARGETS FAIL" ]; then
  echo "expected TARGETS FAIL and exit 1, got exit $status"
  failures=$((failures + 1))
fi
test "$failures" -eq 0 && echo "every target failed on its bad input"
