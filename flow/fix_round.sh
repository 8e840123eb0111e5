#!/bin/sh
# Closing ECO round with routing retries
# Usage: flow/fix_round.sh ROUND LOG_PREFIX OUTPUT_ODB
# Exit status 3 from fix.tcl means the router met a pin without an access
# point. The round runs again, up to three times in all, with the cells of
# such pins added to the touched ones, and then once dropping every wire.
round=$1
prefix=$2
output=$3
start=$(date +%s)
logs=""
status=3
attempt=0
while [ $status -eq 3 ] && [ $attempt -lt 3 ]; do
    attempt=$((attempt + 1))
    log=${prefix}_$attempt.log
    if [ $attempt -gt 1 ]; then
        echo "flow: closing round $round again, attempt $attempt, cells of pins without access added"
    fi
    FIX_ROUND=$round FIX_ROUTE=touched FIX_PINS_FROM="$logs" $FLOW_OPENROAD flow/fix.tcl > $log 2>&1
    status=$?
    grep "^fix:\|ERROR" $log | tail -40
    logs="$logs $log"
done
if [ $status -eq 3 ]; then
    echo "flow: closing round $round again, every wire routed"
    FIX_ROUND=$round FIX_ROUTE=all $FLOW_OPENROAD flow/fix.tcl > ${prefix}_all.log 2>&1
    status=$?
    grep "^fix:\|ERROR" ${prefix}_all.log | tail -40
fi

# Check that the round wrote its database
if [ $status -eq 0 ] && { [ ! -f "$output" ] || [ $(stat -c %Y "$output") -lt $start ]; }; then
    echo "flow: closing round $round wrote no $output"
    status=1
fi
exit $status
