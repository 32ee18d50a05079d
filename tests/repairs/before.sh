#!/bin/bash
# ----------------------------------------------------------------------------
# before.sh  Repair runs on the RTL before the repairs
# ----------------------------------------------------------------------------
# Usage: tests/repairs/before.sh [build folder]   (from the root)

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -ms "${1:-$root/build/repairs_before}")
commit=4b1c2d7

# RTL of the commit before the repairs, taken from the history
rm -rf "$work/rtl_before"
mkdir -p "$work/rtl_before"
git -C "$root" archive "$commit" rtl | tar -x -C "$work/rtl_before" || {
  echo "REPAIRS FAIL: no RTL of commit $commit in this clone"
  exit 1
}
exec "$root/tests/repairs/run.sh" "$work" "$work/rtl_before/rtl" fail
