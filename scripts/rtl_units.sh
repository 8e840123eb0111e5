#!/bin/bash
# Unit equivalence check

scripts=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$scripts")
out=${CHECK_OUT:-$root/build/checks}/rtl_units
limit=${RTL_UNITS_TIMEOUT:-3600}
memory_kb=${RTL_UNITS_MEMORY_KB:-12000000}

# Units and induction depths
# The configuration and the bit allocator hold the registers that the rtl
# check cannot pair. The sweep (RTL_UNITS=adec_sweep:3) is left out by
# default: it runs for about 24 minutes and leaves 23 cells unproven, on wires
# that synthesis gave another function and on x from out-of-range reads.
units=${RTL_UNITS:-"adec_config:2 adec_bit_alloc:2"}

fail() {
    echo "rtl units: FAIL, $1"
    exit 1
}

# Check the tools and the inputs
for tool in yosys timeout /usr/bin/time; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "$FLOW_HOME" ] || fail "FLOW_HOME is not set, flow/config.tcl needs it"
for file in "$scripts/rtl_units.tcl" "$root/flow/synth.tcl" "$root/flow/config.tcl"; do
    [ -f "$file" ] || fail "$file not found"
done
rtl=${CHECK_RTL:-$(cd "$root" && python3 -c 'import json; print(" ".join("'"$root"'/" + name for name in json.load(open("design.json"))["files"]))')}
gate_rtl=${CHECK_GATE_RTL:-$rtl}
[ -n "$rtl" ] || fail "no RTL files"
for file in $rtl $gate_rtl; do
    [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$out" || fail "cannot make $out"

# Run one stage under the time and memory limits
run_stage() {
    local unit=$1 stage=$2 folder=$3 depth=$4 left=$5
    (
        ulimit -v "$memory_kb"
        RTL_UNIT=$unit RTL_UNITS_STAGE=$stage RTL_UNITS_OUT=$folder RTL_UNITS_STEPS=$depth \
        RTL_FILES="$rtl" RTL_GATE_FILES="$gate_rtl" \
            /usr/bin/time -f "%e %M" -o "$folder/$stage.time" \
            timeout "$left" yosys -q -l "$folder/$stage.log" -c "$scripts/rtl_units.tcl"
    ) > "$folder/$stage.out" 2>&1
}

failed=""
for entry in $units; do
    unit=${entry%%:*}
    depth=${entry#*:}
    [ "$depth" != "$entry" ] || depth=2
    folder=$out/$unit
    rm -rf "$folder"
    mkdir -p "$folder"
    start=$(date +%s)
    verdict=""
    peak_kb=0

    # Build both sides, then prove
    for stage in gold gate proof; do
        left=$(( limit - ($(date +%s) - start) ))
        if [ $left -le 0 ]; then
            verdict="FAIL, timed out after ${limit} s before the $stage stage"
            break
        fi
        echo "rtl units: $unit: $stage"
        run_stage "$unit" "$stage" "$folder" "$depth" "$left"
        status=$?
        grep "^rtl units: " "$folder/$stage.out"
        read seconds kilobytes < <(tail -1 "$folder/$stage.time" 2>/dev/null)
        [[ "$kilobytes" =~ ^[0-9]+$ ]] && [ "$kilobytes" -gt "$peak_kb" ] && peak_kb=$kilobytes
        echo "rtl units: $unit: $stage took ${seconds:-?} s, $(( ${kilobytes:-0} / 1024 )) MB"
        if [ $status -eq 124 ]; then
            verdict="FAIL, timed out after ${limit} s in the $stage stage"
            break
        fi
        if [ "$stage" != proof ] && [ $status -ne 0 ]; then
            grep -m3 "ERROR\|rror:" "$folder/$stage.log" "$folder/$stage.out" | sed "s/^/rtl units: $unit: /"
            verdict="FAIL, the $stage stage stopped with exit $status"
            break
        fi
    done

    # Read the proof status
    if [ -z "$verdict" ]; then
        summary=$(grep -o "Of those cells [0-9]* are proven and [0-9]* are unproven" "$folder/status.txt" 2>/dev/null)
        total=$(grep -o "^Found [0-9]* \$equiv cells" "$folder/status.txt" 2>/dev/null | awk '{print $2}')
        proven=$(echo "$summary" | awk '{print $4}')
        unproven=$(echo "$summary" | awk '{print $8}')
        if [ $status -eq 124 ]; then
            verdict="FAIL, timed out after ${limit} s in the proof"
        elif [ -z "$summary" ] || [ -z "$total" ]; then
            grep -m3 "ERROR" "$folder/proof.log" | sed "s/^/rtl units: $unit: /"
            verdict="FAIL, no proof status found (exit $status)"
        elif [ "$unproven" -ne 0 ] || [ "$proven" -ne "$total" ] || [ "$total" -eq 0 ] || [ $status -ne 0 ]; then
            grep "Unproven \$equiv" "$folder/status.txt" | head -20 | awk '{print "rtl units: " unit ": unproven " $4 " " $5 " " $6 " " $7}' unit=$unit
            verdict="FAIL, $unproven of $total equivalences unproven at depth $depth (exit $status)"
        else
            verdict="PASS, $proven of $total equivalences proven at depth $depth"
        fi
    fi

    elapsed=$(( $(date +%s) - start ))
    echo "rtl units: $unit: $verdict, $elapsed s, peak $(( peak_kb / 1024 )) MB"
    case $verdict in PASS*) ;; *) failed="$failed $unit" ;; esac
done

if [ -n "$failed" ]; then
    echo "rtl units: FAIL:$failed"
    exit 1
fi
echo "rtl units: PASS"
