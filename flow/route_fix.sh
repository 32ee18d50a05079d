#!/bin/bash
# ------------------------------------------------------------------------------
# route_fix.sh  Route fix stage, in as many sessions as its guides need
# ------------------------------------------------------------------------------

# flow/route_fix.tcl ends a session with status 3 when a pass leaves shorts
# that need new guides, which the router reads only at a session's first
# route. The next session starts from the database and the marker report that
# it left. Three sessions at most.

set -uo pipefail

flow=build/flow
logs=$flow/logs
rm -f $flow/5_route_fix_session.odb $flow/route_fix_session.txt

for session in 1 2 3; do
  log=$logs/5_route_fix_s$session.log
  if [ $session -eq 1 ]; then
    ${OPENROAD:-openroad} -no_init -exit flow/route_fix.tcl > $log 2>&1
  else
    cp $flow/5_route_fix_session.odb $flow/5_route_fix_session_in.odb
    ROUTE_FIX_SESSION=$session ROUTE_FIX_FROM=$flow/5_route_fix_session_in.odb \
      ROUTE_FIX_REPORT=$(cat $flow/route_fix_session.txt) \
      ${OPENROAD:-openroad} -no_init -exit flow/route_fix.tcl > $log 2>&1
  fi
  status=$?
  grep "^route fix" $log
  if [ $status -eq 0 ]; then
    rm -f $flow/5_route_fix_session.odb $flow/5_route_fix_session_in.odb $flow/route_fix_session.txt
    echo "route fix: done in session $session"
    exit 0
  fi
  if [ $status -ne 3 ]; then
    tail -n 30 $log
    echo "route fix: session $session failed with status $status"
    exit 1
  fi
done
echo "route fix: no result after 3 sessions"
exit 1
