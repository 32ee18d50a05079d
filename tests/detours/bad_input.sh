#!/bin/bash
# ------------------------------------------------------------------------------
# bad_input.sh  Detour count refuses a database without a global route
# ------------------------------------------------------------------------------

set -u -o pipefail

openroad=${OPENROAD:-openroad}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Each bad input must stop the script with an error
expect_failure() {
  local name=$1 database=$2
  if GRT_DB=$database "$openroad" -threads 1 -no_init -exit scripts/route_detours.tcl \
       > "$work/$name.log" 2>&1; then
    echo "$name: FAIL, the count ran"
    failed=1
  elif grep -q "$3" "$work/$name.log"; then
    echo "$name: refused ($3)"
  else
    echo "$name: FAIL, stopped for another reason"
    tail -n 5 "$work/$name.log"
    failed=1
  fi
}

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The clock tree database has no guides yet
expect_failure no_guides build/flow/5_cts.odb "holds no route guides"
expect_failure no_file "$work/missing.odb" "no database"

# The global route itself must count
if ! GRT_DB=build/flow/5_grt.odb "$openroad" -threads 1 -no_init -exit scripts/route_detours.tcl \
     > "$work/good.log" 2>&1 || ! grep -q "^detoured nets" "$work/good.log"; then
  echo "global route: FAIL, no count"
  tail -n 5 "$work/good.log"
  failed=1
else
  grep "^detoured nets" "$work/good.log"
fi

exit $failed
