#!/bin/bash
# ------------------------------------------------------------------------------
# eco_close.sh  Closing round, routed again past pins without access
# ------------------------------------------------------------------------------

# A route on the kept wires can stop in its first iteration with DRT-1231 (a
# pin without an access point) on a net that the round did not change. Each
# such start adds the pins to a list whose nets lose their wires in the next
# start, from the same global-route checkpoint, in a new session, since a
# second route after a failed one reads the failed one's state.

set -uo pipefail

flow=build/flow
logs=$flow/logs
access=$flow/eco_close_access.txt
attempts=4

${OPENROAD:-openroad} -no_init -exit flow/eco_close.tcl > $logs/5_eco_close_prepare.log 2>&1 || {
  tail -n 30 $logs/5_eco_close_prepare.log
  exit 1
}
grep "^ECO close" $logs/5_eco_close_prepare.log

: > $access
for attempt in $(seq 1 $attempts); do
  log=$logs/5_eco_close_route_$attempt.log
  if ${OPENROAD:-openroad} -no_init -exit flow/eco_close_route.tcl > $log 2>&1; then
    grep "^ECO close" $log
    echo "ECO close: routed in start $attempt"
    exit 0
  fi
  pins=$(sed -n 's/.*DRT-1231\] Pin \(\S*\) does not have access point.*/\1/p' $log | sort -u)
  if [ -z "$pins" ]; then
    tail -n 30 $log
    echo "ECO close: route start $attempt failed"
    exit 1
  fi
  echo "ECO close: route start $attempt, DRT-1231 at $(echo $pins | wc -w) pins: $(echo $pins)"
  echo "$pins" >> $access
done
echo "ECO close: no route after $attempts starts"
exit 1
