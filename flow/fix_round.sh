#!/bin/sh
# Closing ECO round with retries
# Usage: flow/fix_round.sh ROUND LOG_PREFIX OUTPUT_ODB
# Exit status 3 from fix.tcl means the router met a pin without an access
# point: the round runs again, up to three times in all, with the cells of
# such pins added to the touched ones, and then once dropping every wire.
# Exit status 4 means the repair stopped on a net whose routed tree it could
# not read: the round runs again, up to five times, holding the nets named
# so far untouched.
round=$1
prefix=$2
output=$3
start=$(date +%s)
pin_logs=""
keep_logs=""
routes=0
repairs=0
attempt=0
while :; do
    attempt=$((attempt + 1))
    log=${prefix}_$attempt.log
    FIX_ROUND=$round FIX_ROUTE=touched FIX_PINS_FROM="$pin_logs" FIX_KEEP_FROM="$keep_logs" \
        $FLOW_OPENROAD flow/fix.tcl > $log 2>&1
    status=$?
    grep "^fix:\|ERROR" $log | tail -40
    if [ $status -eq 4 ] && [ $repairs -lt 5 ]; then
        repairs=$((repairs + 1))
        keep_logs="$keep_logs $log"
        echo "flow: closing round $round again, the nets that stopped the repair held"
        continue
    fi
    if [ $status -ne 3 ]; then
        break
    fi
    routes=$((routes + 1))
    if [ $routes -ge 3 ]; then
        break
    fi
    pin_logs="$pin_logs $log"
    echo "flow: closing round $round again, cells of pins without access added"
done
if [ $status -eq 3 ]; then
    echo "flow: closing round $round again, every wire routed"
    FIX_ROUND=$round FIX_ROUTE=all FIX_KEEP_FROM="$keep_logs" \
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
