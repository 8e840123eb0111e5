#!/bin/bash
# Unit equivalence check on a broken netlist

scripts=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$scripts")
mkdir -p "${CHECK_OUT:-$root/build/checks}"
work=$(mktemp -d "${CHECK_OUT:-$root/build/checks}/rtl_units_selftest.XXXXXX") || { echo "rtl units selftest: FAIL, no scratch folder"; exit 1; }

# Move the codebook tables one word down in a copy of adec_config
# Only the synthesized side reads the copy, so the netlist no longer matches the RTL.
sed 's/table_base  <= (8.d1 << packet_index) - 8.d2;/table_base  <= (8'"'"'d1 << packet_index) - 8'"'"'d1;/' \
    "$root/rtl/adec_config.v" > "$work/adec_config.v"
if cmp -s "$root/rtl/adec_config.v" "$work/adec_config.v"; then
    echo "rtl units selftest: FAIL, the table_base assignment was not found"
    exit 1
fi
rtl=$(cd "$root" && python3 -c 'import json; print(" ".join("'"$root"'/" + name for name in json.load(open("design.json"))["files"]))')
gate_rtl=$(for file in $rtl; do case $file in */adec_config.v) echo "$work/adec_config.v" ;; *) echo "$file" ;; esac; done)

# Run the check, which must fail on table_base
echo "rtl units selftest: running the check on adec_config with the tables moved"
RTL_UNITS="adec_config:2" CHECK_RTL="$rtl" CHECK_GATE_RTL="$(echo $gate_rtl)" CHECK_OUT=$work \
    "$scripts/rtl_units.sh" > "$work/check.log" 2>&1
status=$?
grep "^rtl units: adec_config: unproven" "$work/check.log" | sed 3q
grep "^rtl units: adec_config: \(FAIL\|PASS\)\|^rtl units: \(FAIL\|PASS\)" "$work/check.log"
grep "Unproven .*table_base" "$work/rtl_units/adec_config/status.txt" | sed "s/^ */rtl units selftest: /"
if [ $status -eq 0 ] || ! grep -q "Unproven .*table_base" "$work/rtl_units/adec_config/status.txt"; then
    echo "rtl units selftest: FAIL, exit $status, table_base not reported"
    exit 1
fi
echo "rtl units selftest: PASS, the check failed on table_base"
