#!/bin/bash
# ------------------------------------------------------------------------------
# bad_input.sh  Hand-off check refuses bad sets
# ------------------------------------------------------------------------------

set -u -o pipefail

openroad=${OPENROAD:-openroad}
handoff=${HANDOFF:-build/handoff}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

if [ ! -f "$handoff/MANIFEST" ]; then
  echo "no hand-off set in $handoff (make handoff RUN=...)"
  exit 1
fi

# A copy of the set as links, with one file replaced by the output of a
# command. The manifest is brought up to date unless told otherwise.
make_case() {
  local name=$1 file=$2 manifest=$3
  shift 3
  mkdir -p "$work/$name"
  for path in "$handoff"/*; do
    ln -s "$(realpath "$path")" "$work/$name/$(basename "$path")"
  done
  rm "$work/$name/$file" "$work/$name/MANIFEST"
  "$@" < "$handoff/$file" > "$work/$name/$file"
  if [ "$manifest" = update ]; then
    local sum
    sum=$(sha256sum "$work/$name/$file" | cut -d ' ' -f 1)
    awk -v file="$file" -v sum="$sum" '$2 == file { $1 = sum } { print }' \
      "$handoff/MANIFEST" > "$work/$name/MANIFEST"
  else
    cp "$handoff/MANIFEST" "$work/$name/MANIFEST"
  fi
}

# Passes when the check fails with the expected line
expect_failure() {
  local name=$1 pattern=$2
  if HANDOFF="$work/$name" REPORT="$work/$name.txt" \
       "$openroad" -no_init -exit scripts/check_handoff.tcl > "$work/$name.log" 2>&1; then
    echo "$name: passed a bad set"
    failures=$((failures + 1))
  elif grep -q "$pattern" "$work/$name.txt"; then
    echo "$name: refused as expected: $(grep -m 1 "$pattern" "$work/$name.txt")"
  else
    echo "$name: failed without the expected line"
    tail -n 5 "$work/$name.log"
    failures=$((failures + 1))
  fi
}

# ------------------------------------------------------------------------------
# Sets
# ------------------------------------------------------------------------------

# The set as built must pass, or a refusal below would prove nothing
if HANDOFF="$handoff" REPORT="$work/good.txt" \
     "$openroad" -no_init -exit scripts/check_handoff.tcl > "$work/good.log" 2>&1; then
  echo "good: passed"
else
  echo "good: the set as built fails the check"
  grep '^FAIL' "$work/good.txt" | head -n 5
  failures=$((failures + 1))
fi

# A Liberty view of another layout, here the global route's database, put into
# the set with its own checksum in the manifest
other=$(sha256sum build/flow/5_grt.odb | cut -d ' ' -f 1)
make_case other_layout edp_unpacker_fast_func.lib update \
  sed "s/layout sha256 [0-9a-f]*/layout sha256 $other/"
expect_failure other_layout "edp_unpacker_fast_func.lib comes from another layout"

# An abstract that has lost the pin of vid_valid
make_case missing_pin edp_unpacker.lef update \
  sed '/^  PIN vid_valid$/,/^  END vid_valid$/d'
expect_failure missing_pin "FAIL vid_valid: netlist port without a pin in the abstract"

# A netlist changed after the manifest was written
make_case changed_file edp_unpacker.v keep \
  sed 's/^endmodule$/\/\/ changed\nendmodule/'
expect_failure changed_file "FAIL edp_unpacker.v: checksum"

# A set without the max SPEF, left out of the manifest too
make_case missing_file NOTES.txt update cat
rm "$work/missing_file/edp_unpacker_max.spef"
sed -i '/  edp_unpacker_max\.spef  /d' "$work/missing_file/MANIFEST"
expect_failure missing_file "FAIL edp_unpacker_max.spef is missing from the manifest"

# A manifest whose Liberty line names another run
make_case other_run NOTES.txt update cat
awk '$2 == "edp_unpacker_slow_func.lib" { $3 = "r0" } { print }' "$handoff/MANIFEST" \
  > "$work/other_run/MANIFEST"
expect_failure other_run "FAIL manifest: files from more than one run or commit"

test "$failures" -eq 0 && echo "the hand-off check refused every bad set"
