#!/bin/bash
# ------------------------------------------------------------------------------
# bad_input.sh  GDS stream and view checks refuse bad layouts
# ------------------------------------------------------------------------------

set -u -o pipefail

openroad=${OPENROAD:-openroad}
klayout=${KLAYOUT:-klayout}
root=$(pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Runs a command in its own folder and passes when it stops with the error
expect_error() {
  local name=$1 pattern=$2
  shift 2
  if (cd "$work/$name" && "$@") > "$work/$name.log" 2>&1; then
    echo "$name: passed a bad input"
    failures=$((failures + 1))
  elif grep -q "$pattern" "$work/$name.log"; then
    echo "$name: refused as expected: $(grep -m 1 "$pattern" "$work/$name.log")"
  else
    echo "$name: stopped without the expected error"
    tail -n 5 "$work/$name.log"
    failures=$((failures + 1))
  fi
}

# A folder with the flow scripts and a copy of the final database that the
# given Tcl lines have changed
make_case() {
  local name=$1 edit=$2
  mkdir -p "$work/$name/build/flow"
  ln -s "$root/flow" "$work/$name/flow"
  cat > "$work/$name/edit.tcl" <<TCL
read_db $root/build/flow/6_final.odb
set block [ord::get_db_block]
$edit
write_db $work/$name/build/flow/6_final.odb
TCL
  "$openroad" -no_init -exit "$work/$name/edit.tcl" > "$work/$name/edit.log" 2>&1 ||
    { cat "$work/$name/edit.log"; exit 1; }
}

# ------------------------------------------------------------------------------
# GDS stream
# ------------------------------------------------------------------------------

# Vias that no LEF or VIAS section defines, as when a LEF is not found
mkdir -p "$work/vias"
sed '/^SPECIALNETS/,/^END SPECIALNETS/ s/ via4_5_[0-9_]*/ missing_via/' \
  build/flow/6_final.def > "$work/vias/bad.def"
expect_error vias "^error: .* vias in the DEF" \
  "$klayout" -zz -r "$root/flow/gds.py" -rd design_def=bad.def -rd design_gds=bad.gds

# One filler cell swapped for a master that has no layout
mkdir -p "$work/cell"
awk '/^COMPONENTS/ { inside = 1 }
     inside && !done && / sg13g2_fill_1 / { sub(/ sg13g2_fill_1 /, " sg13g2_fill_missing "); done = 1 }
     { print }' build/flow/6_final.def > "$work/cell/bad.def"
expect_error cell "^error: 1 cells without a layout" \
  "$klayout" -zz -r "$root/flow/gds.py" -rd design_def=bad.def -rd design_gds=bad.gds

# ------------------------------------------------------------------------------
# Abstract and parasitics
# ------------------------------------------------------------------------------

make_case topmetal2 'odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal2] 0 0 10000 10000'
expect_error topmetal2 "abstract: TopMetal2 is used" "$openroad" -no_init -exit flow/views.tcl

make_case supply 'foreach bpin [[$block findBTerm VDD] getBPins] { odb::dbBPin_destroy $bpin }'
expect_error supply "abstract: no TopMetal1 shape on pin VDD" "$openroad" -no_init -exit flow/views.tcl

make_case unrouted 'foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }'
expect_error unrouted "parasitics nom: 0 nets extracted of 0 routed" "$openroad" -no_init -exit flow/views.tcl

test "$failures" -eq 0 && echo "every check refused its bad input"
