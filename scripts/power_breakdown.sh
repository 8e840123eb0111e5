#!/bin/bash
# Power breakdown of a signed-off release

scripts=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$scripts")
out=${POWER_OUT:-$root/build/power}
flow=${POWER_FLOW:?set POWER_FLOW to the flow build folder holding 6_final.odb}
signoff=${POWER_SIGNOFF:?set POWER_SIGNOFF to the sign-off output folder of the same release}
threads=${POWER_THREADS:-3}

fail() {
    echo "power breakdown: FAIL, $1"
    exit 1
}

# Check the tools and the inputs
for tool in openroad yosys verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$flow/6_final.odb" "$flow/6_final.spef" "$signoff/power/instances.tsv" "$signoff/activity/activity.tcl" \
            "$signoff/report.json" "$root/signoff/adec.limits.toml" "$root/tb/adec_tb.v"; do
    [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$out/banks" || fail "cannot make $out"

# Dump the routed netlist
echo "power breakdown: netlist from $flow/6_final.odb"
POWER_ODB=$flow/6_final.odb POWER_NETLIST=$out/netlist.tsv \
    openroad -threads 1 -no_init -exit "$scripts/power_netlist.tcl" > "$out/netlist.log" 2>&1 \
    || fail "netlist dump, see $out/netlist.log"
grep -q "pins written" "$out/netlist.log" || fail "netlist dump did not finish, see $out/netlist.log"

# Group, unit and gate tables
echo "power breakdown: tables 1 to 3"
python3 "$scripts/power_breakdown.py" --netlist "$out/netlist.tsv" --instances "$signoff/power/instances.tsv" \
    --activity "$signoff/activity/activity.tcl" --limits "$root/signoff/adec.limits.toml" \
    --report "$signoff/report.json" --spef "$flow/6_final.spef" --out "$out" | tee "$out/breakdown.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "tables 1 to 3"

# Find the enabled banks and write the RTL flat with counters
echo "power breakdown: register banks of the RTL"
(cd "$out/banks" && POWER_ROOT=$root POWER_OUT=. yosys -q -c "$scripts/power_banks.tcl") > "$out/banks/yosys.log" 2>&1 \
    || fail "bank search, see $out/banks/yosys.log"
python3 "$scripts/power_banks.py" probe "$out/banks/flat.json" "$out/banks/probed.json" "$out/banks/banks.json" \
    || fail "bank probes"
yosys -q -p "read_json $out/banks/probed.json; write_verilog -noattr $out/banks/flat.v" > "$out/banks/write.log" 2>&1 \
    || fail "flat netlist, see $out/banks/write.log"
python3 "$scripts/power_banks.py" counters "$out/banks/flat.v" "$out/banks/banks.json" "$out/banks/counted.v" \
    || fail "bank counters"

# Build the unchanged bench around the counted netlist
echo "power breakdown: building the bench"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --top-module adec_tb \
    -Mdir "$out/banks/obj" -o bench "$root/tb/adec_tb.v" "$out/banks/counted.v" "$root"/rtl/macros/*.v \
    "$root/tb/cells/ICGx2_ASAP7_75t_R.v" > "$out/banks/build.log" 2>&1 || fail "bench build, see $out/banks/build.log"

# Run the workload as sign-off does for power
echo "power breakdown: running the workload"
(cd "$root" && "$out/banks/obj/bench" +verilator+seed+1 +test=workload +period_ns=1.111) > "$out/banks/run.log" 2>&1 \
    || fail "workload run, see $out/banks/run.log"
grep "^run workload" "$out/banks/run.log"

# Bank table
echo "power breakdown: table 4"
python3 "$scripts/power_bank_table.py" --banks "$out/banks/banks.json" --run "$out/banks/run.log" \
    --breakdown "$out/breakdown.json" --csv "$out/banks.csv" --table "$out/banks.rst" \
    || fail "table 4"
echo "power breakdown: done, tables in $out/tables.rst and $out/banks.rst"
