#!/bin/bash
# ------------------------------------------------------------------------------
# handoff.sh  Hand-off set with its notes and manifest
# ------------------------------------------------------------------------------

set -euo pipefail

run=${RUN:?name the run that built the layout, as in RUN=r6}
flow=build/flow
views=build/views
handoff=build/handoff

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

rm -rf "$handoff"
mkdir -p "$handoff"

cp "$flow/6_final.gds" "$handoff/edp_unpacker.gds"
for view in edp_unpacker.lef edp_unpacker.v \
            edp_unpacker_nom.spef edp_unpacker_max.spef edp_unpacker_min.spef \
            edp_unpacker_func.sdc edp_unpacker_shift.sdc clock_trunk_report.txt; do
  cp "$views/$view" "$handoff/"
done
for corner in slow typ fast; do
  for mode in func shift; do
    cp "$views/edp_unpacker_${corner}_$mode.lib" "$handoff/"
  done
done
cp constraints/grade.tcl "$handoff/"

# ------------------------------------------------------------------------------
# Run and commit
# ------------------------------------------------------------------------------

# A checkout with changes is marked, since the commit alone does not rebuild it
commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain)" ]; then
  commit="$commit-dirty"
fi
layout=$(sha256sum "$flow/6_final.odb" | cut -d ' ' -f 1)
trunk=$(tail -n 1 "$handoff/clock_trunk_report.txt")

# ------------------------------------------------------------------------------
# Notes
# ------------------------------------------------------------------------------

cat > "$handoff/NOTES.txt" <<NOTES
edp_unpacker hand-off set of run $run, commit $commit
Written by flow/handoff.sh from build/flow/6_final.odb (sha256 $layout).

File                               Content
edp_unpacker.gds                   layout, top cell edp_unpacker
edp_unpacker.lef                   abstract: pins, TopMetal1 supply pins, obstructions
edp_unpacker.v                     final netlist, without filler cells
edp_unpacker_max.spef              parasitics for the slow corner
edp_unpacker_nom.spef              parasitics for the typical corner
edp_unpacker_min.spef              parasitics for the fast corner
edp_unpacker_CORNER_MODE.lib       timing model for corners slow, typ, fast and modes func, shift
edp_unpacker_func.sdc              constraints of the functional mode, standalone
edp_unpacker_shift.sdc             constraints of the scan shift mode, standalone
grade.tcl                          automotive grade: derates, transition limits, trunk rule
clock_trunk_report.txt             clock trunk segments of the final layout
MANIFEST                           sha256 of every file, with run and commit

The kit's extraction rules (IHP_rcx_patterns.rules) hold one nominal RC corner.
The max and min SPEF files are that extraction with every capacitance scaled by
1.12 and 0.88, the corners with which sign-off times the slow and fast corners.
Resistance is not scaled. Each Liberty view was written from its corner's SPEF.
The Liberty views carry no timing derate, so the chip's timing must source
grade.tcl to derate them as the block's own cells are.

The SDC files were written at the slow corner. Their port delays refer to the
register whose clock arrival is the mean of the clock's registers there.

Every view and the trunk report carry the layout's checksum in their first
lines. The GDS and the grade script are tied to the layout by the manifest only.

Trunk report verdict: $trunk
NOTES

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

{
  echo "# Written by flow/handoff.sh: sha256, file, run, commit"
  echo "layout sha256 $layout"
  (cd "$handoff" && for file in $(ls | grep -v '^MANIFEST$'); do
    echo "$(sha256sum "$file" | cut -d ' ' -f 1)  $file  $run  $commit"
  done)
} > "$handoff/MANIFEST"

echo "hand-off set of run $run in $handoff: $(($(wc -l < "$handoff/MANIFEST") - 2)) files"
echo "trunk report: $trunk"
