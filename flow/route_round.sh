#!/bin/sh
# Routed repair round with routing retries
# Usage: flow/route_round.sh SCRIPT ROUND LOG_PREFIX OUTPUT_ODB
# SCRIPT is eco or fix. Exit status 3 means the router met a pin without an
# access point. The round runs again, up to three times in all, with the
# cells of such pins added to the changed ones and the nets around them
# dropped, and then once dropping every wire; an attempt that meets only
# pins named before goes to that last one at once. The log of that last
# attempt ends in _all.log.
script=$1
round=$2
prefix=$3
output=$4
start=$(date +%s)
logs=""
status=3
attempt=0

# Route the touched nets
while [ $status -eq 3 ] && [ $attempt -lt 3 ]; do
    attempt=$((attempt + 1))
    log=${prefix}_$attempt.log
    if [ $attempt -gt 1 ]; then
        echo "flow: $script round $round again, attempt $attempt, cells of pins without access added"
    fi
    ECO_ROUND=$round FIX_ROUND=$round ROUTE_MODE=touched ROUTE_PINS_FROM="$logs" $FLOW_OPENROAD flow/$script.tcl > $log 2>&1
    status=$?
    grep "^$script:\|ERROR" $log | grep -v "clock buffer for" | tail -40
    # An attempt that meets only pins named before gives up the touched mode
    if [ $status -eq 3 ] && [ -n "$logs" ]; then
        new_pins=$(grep -o "Pin [^ ]* does not have access point" $log | sort -u | while read -r line; do
            grep -qF "$line" $logs || echo "$line"; done)
        if [ -z "$new_pins" ]; then
            echo "flow: $script round $round met no new pin without access in attempt $attempt"
            logs="$logs $log"
            break
        fi
    fi
    logs="$logs $log"
done

# Fall back on routing every net
if [ $status -eq 3 ]; then
    echo "flow: $script round $round again, every wire routed"
    ECO_ROUND=$round FIX_ROUND=$round ROUTE_MODE=all $FLOW_OPENROAD flow/$script.tcl > ${prefix}_all.log 2>&1
    status=$?
    grep "^$script:\|ERROR" ${prefix}_all.log | grep -v "clock buffer for" | tail -40
fi

# Check that the round wrote its database
if [ $status -eq 0 ] && { [ ! -f "$output" ] || [ $(stat -c %Y "$output") -lt $start ]; }; then
    echo "flow: $script round $round wrote no $output"
    status=1
fi
exit $status
