#!/bin/bash
# ----------------------------------------------------------------------------
# before.sh  Repair runs on the RTL before the repairs
# ----------------------------------------------------------------------------
# Usage: tests/repairs/before.sh [build folder]   (from the root)

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -ms "${1:-$root/build/repairs_before}")

# Each set of runs on the RTL of the commit before its repairs, taken from
# the history
failed=0
for set_commit in first:4b1c2d7 second:6414e3c third:f7c297d fourth:c955c17; do
  set=${set_commit%%:*}
  commit=${set_commit##*:}
  rm -rf "$work/$set/rtl_before"
  mkdir -p "$work/$set/rtl_before"
  if ! git -C "$root" archive "$commit" rtl | tar -x -C "$work/$set/rtl_before"; then
    echo "REPAIRS FAIL: no RTL of commit $commit in this clone"
    exit 1
  fi
  echo "repair set $set on the RTL of $commit"
  REPAIR_SET=$set "$root/tests/repairs/run.sh" "$work/$set" "$work/$set/rtl_before/rtl" fail || failed=1
done
exit $failed
