#!/bin/sh
# Closing ECO round with retries
# Usage: flow/fix_round.sh ROUND LOG_PREFIX OUTPUT_ODB
# Exit status 3 from fix.tcl means the router met a pin without an access
# point: the round runs again, up to three times in all, with the cells of
# such pins added to the touched ones, and then once dropping every wire.
# Exit status 4 means the setup repair stopped: the round runs again, once,
# without buffering.
round=$1
prefix=$2
output=$3
start=$(date +%s)
logs=""
skip=0
attempt=0
while :; do
    attempt=$((attempt + 1))
    log=${prefix}_$attempt.log
    FIX_ROUND=$round FIX_ROUTE=touched FIX_PINS_FROM="$logs" FIX_SKIP_BUFFERING=$skip \
        $FLOW_OPENROAD flow/fix.tcl > $log 2>&1
    status=$?
    grep "^fix:\|ERROR" $log | tail -40
    if [ $status -eq 4 ] && [ $skip -eq 0 ]; then
        echo "flow: closing round $round again, setup repair without buffering"
        skip=1
        continue
    fi
    if [ $status -ne 3 ] || [ $attempt -ge 3 ]; then
        break
    fi
    echo "flow: closing round $round again, cells of pins without access added"
    logs="$logs $log"
done
if [ $status -eq 3 ]; then
    echo "flow: closing round $round again, every wire routed"
    FIX_ROUND=$round FIX_ROUTE=all FIX_SKIP_BUFFERING=$skip \
        $FLOW_OPENROAD flow/fix.tcl > ${prefix}_all.log 2>&1
    status=$?
    grep "^fix:\|ERROR" ${prefix}_all.log | tail -40
fi

# Check that the round wrote its database
if [ $status -eq 0 ] && { [ ! -f "$output" ] || [ $(stat -c %Y "$output") -lt $start ]; }; then
    echo "flow: closing round $round wrote no $output"
    status=1
fi
exit $status
