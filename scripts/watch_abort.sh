#!/bin/bash
# watch_abort.sh LOG COMMAND...
#
# Runs COMMAND in a process group of its own and ends with its status. An OpenROAD session that
# aborts (a corrupted heap in the router, top-route-18) can hang in its own signal handler, which
# prints the stack trace with the heap still locked. When LOG shows the handler's first line and
# the session has not ended a minute later, the whole group is stopped and the script fails.
set -u
log=$1
shift
grace=${WATCH_ABORT_GRACE:-60}

# A log left by an earlier session must not count.
rm -f "$log"
setsid "$@" &
pid=$!
seen=0
while kill -0 "$pid" 2> /dev/null; do
  if [ $seen = 0 ] && [ -f "$log" ] && grep -q -E '^Signal [0-9]+ received' "$log"; then
    seen=$(date +%s)
  fi
  if [ $seen != 0 ] && [ $(( $(date +%s) - seen )) -ge "$grace" ]; then
    echo "watch_abort: $log shows an abort and the session did not end within $grace s, so it was stopped"
    kill -KILL -- -"$pid" 2> /dev/null
    wait "$pid" 2> /dev/null
    exit 1
  fi
  sleep 5
done
wait "$pid"
