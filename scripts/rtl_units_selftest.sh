#!/bin/bash
# Unit equivalence check on broken units

scripts=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$scripts")
mkdir -p "${CHECK_OUT:-$root/build/checks}"
work=$(mktemp -d "${CHECK_OUT:-$root/build/checks}/rtl_units_selftest.XXXXXX") || { echo "rtl units selftest: FAIL, no scratch folder"; exit 1; }
rtl=$(cd "$root" && python3 -c 'import json; print(" ".join("'"$root"'/" + name for name in json.load(open("design.json"))["files"]))')
failed=""

# Break one file of a unit on the synthesized side only
# The check reads the copy for the netlist and the original for the RTL, so
# the two no longer match.
run_case() {
    local unit=$1 file=$2 expression=$3 wire=$4
    local folder=$work/$unit
    mkdir -p "$folder"
    sed "$expression" "$root/rtl/$file" > "$folder/$file"
    if cmp -s "$root/rtl/$file" "$folder/$file"; then
        echo "rtl units selftest: $unit: FAIL, the line to break was not found in $file"
        failed="$failed $unit"
        return
    fi
    local gate_rtl
    gate_rtl=$(for name in $rtl; do case $name in */$file) echo "$folder/$file" ;; *) echo "$name" ;; esac; done)

    # Run the check, which must fail on the given wire
    echo "rtl units selftest: running the check on $unit with $file broken"
    RTL_UNITS="$unit:2" CHECK_RTL="$rtl" CHECK_GATE_RTL="$(echo $gate_rtl)" CHECK_OUT=$folder \
        "$scripts/rtl_units.sh" > "$folder/check.log" 2>&1
    local status=$?
    local status_file=$folder/rtl_units/$unit/status.txt
    grep "^rtl units: $unit: unproven" "$folder/check.log" | sed 3q
    grep "^rtl units: $unit: \(FAIL\|PASS\)\|^rtl units: \(FAIL\|PASS\)" "$folder/check.log"
    grep "Unproven .*\\\\${wire}_gold" "$status_file" | sed "s/^ */rtl units selftest: /"
    if [ $status -eq 0 ] || ! grep -q "Unproven .*\\\\${wire}_gold" "$status_file"; then
        echo "rtl units selftest: $unit: FAIL, exit $status, ${wire//\\/} not reported"
        failed="$failed $unit"
        return
    fi
    echo "rtl units selftest: $unit: the check failed on ${wire//\\/}"
}

# Move the codebook tables one word down
run_case adec_config adec_config.v \
    's/table_base  <= (8.d1 << packet_index) - 8.d2;/table_base  <= (8'"'"'d1 << packet_index) - 8'"'"'d1;/' \
    table_base

# Set the low bit of the quantized mask
# Synthesis narrows masking.quantized from 16 to 13 bits, so only the rebuilt
# gate wire pairs it with the RTL.
run_case adec_bit_alloc adec_bit_alloc_mask.v \
    's/{3.d0, s4_mask\[12:5\], 5.d0}/{3'"'"'d0, s4_mask[12:5], 5'"'"'d1}/' \
    'masking\.quantized'

if [ -n "$failed" ]; then
    echo "rtl units selftest: FAIL:$failed"
    exit 1
fi
echo "rtl units selftest: PASS, the check failed on every broken unit"
