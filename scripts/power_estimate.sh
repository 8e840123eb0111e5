#!/bin/bash
# Power estimate at a flow stage

set -o pipefail
scripts=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$scripts")
database=${1:?usage: power_estimate.sh DB [OUT]}
build=$(cd "$(dirname "$database")" && pwd)
database=$build/$(basename "$database")
stage=$(basename "$database" .odb)
out=${2:-$root/build/power_estimate/$stage}
spef=${POWER_SPEF:-}
threads=${POWER_THREADS:-3}

fail() {
    echo "power estimate: FAIL, $1"
    exit 1
}

# Check the tools and the inputs
for tool in openroad yosys verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$database" "$root/tb/adec_tb.v" "$root/signoff/adec.limits.toml" $spef; do
    [ -r "$file" ] || fail "cannot read $file"
done
libraries=$(ls "$build"/lib/*_TT_nldm_*.lib 2>/dev/null)
[ -n "$libraries" ] || fail "no TT Liberty files in $build/lib"
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/{activity.saif,activity.tsv,instances.tsv,unannotated.txt,report_power.txt,estimate.txt}
start=$(date +%s)

# Write the netlist and its pin table
echo "power estimate: netlist of $database"
CHECK_DB=$database CHECK_NETLIST=$out/netlist.v openroad -no_init -exit "$scripts/write_netlist.tcl" > "$out/netlist.log" 2>&1 \
    || fail "write_verilog stopped, see $out/netlist.log"
POWER_ODB=$database POWER_NETLIST=$out/pins.tsv openroad -threads 1 -no_init -exit "$scripts/power_netlist.tcl" \
    > "$out/pins.log" 2>&1 || fail "pin table stopped, see $out/pins.log"
grep -q "pins written" "$out/pins.log" || fail "pin table did not finish, see $out/pins.log"

# Start the activity trace inside the netlist
python3 "$scripts/power_estimate.py" trace "$out/netlist.v" "$out/traced.v" "$out/probes.tsv" \
    || fail "no nets to probe in $out/netlist.v"

# Make cell models from the kit's Liberty
# read_liberty leaves the clock gate out, so the bench's own model stands for it.
echo "power estimate: cell models from $(echo "$libraries" | wc -l) Liberty files"
for library in $libraries; do
    echo "read_liberty -ignore_miss_func $library"
done > "$out/cells.ys"
echo "write_verilog -noattr $out/cells.v" >> "$out/cells.ys"
yosys -q -s "$out/cells.ys" > "$out/cells.log" 2>&1 || fail "yosys stopped, see $out/cells.log"
python3 "$scripts/scan_flush.py" stubs "$out/netlist.v" "$out/stubs.v" > "$out/flops.txt" \
    || fail "no scan flops found in $out/netlist.v"

# Build the unchanged bench around the netlist
# The C++ is compiled at -O0. The default -Os took 12.5 minutes to build on
# release 1.1's netlist, and -O0 builds in 6.5 and runs the workload in 2.
echo "power estimate: building the bench on $threads threads"
rm -rf "$out/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --trace-saif --trace-underscore \
    --x-assign unique --x-initial unique -j "$threads" --output-groups $(( 2 * threads )) \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module adec_tb -Mdir "$out/obj" -o bench \
    "$out/traced.v" "$root/tb/adec_tb.v" "$out/cells.v" "$out/stubs.v" "$root"/tb/cells/*.v "$root"/rtl/macros/*.v \
    > "$out/build.log" 2>&1 \
    || { grep -m 10 "%Error" "$out/build.log"; fail "Verilator stopped, see $out/build.log"; }
echo "power estimate: bench built after $(( $(date +%s) - start )) s"

# Run the workload as sign-off does for power
echo "power estimate: running the workload"
(cd "$root" && "$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=1.111 +saif="$out/activity.saif") \
    > "$out/run.log" 2>&1
status=$?
grep "^run workload\|^BENCH" "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log" || fail "the bench did not print BENCH PASS, see $out/run.log"
[ $status -eq 0 ] || fail "the bench stopped with status $status, see $out/run.log"
[ -s "$out/activity.saif" ] || fail "the bench wrote no $out/activity.saif"
echo "power estimate: workload done after $(( $(date +%s) - start )) s"

# Turn the trace into toggles per second and duty per net
python3 "$scripts/power_estimate.py" activity "$out/activity.saif" "$out/probes.tsv" "$out/activity.tsv" || fail "activity from $out/activity.saif"

# Annotate the pins and report the power at TT
echo "power estimate: power at TT"
POWER_ODB=$database POWER_OUT=$out POWER_SPEF=$spef openroad -threads "$threads" -no_init -exit "$scripts/power_estimate.tcl" \
    > "$out/power.log" 2>&1 || { grep "FAIL\|Error" "$out/power.log"; fail "power run stopped, see $out/power.log"; }
grep "^power estimate:" "$out/power.log"
pins=$(sed -n 's/^power estimate: pins \([0-9][0-9]*\)$/\1/p' "$out/power.log")
[ -n "$pins" ] || fail "no pin count in $out/power.log"

# Sum the groups
title="Power estimate of $database at TT, parasitics from $(sed -n 's/^power estimate: parasitics from //p' "$out/power.log")"
python3 "$scripts/power_estimate.py" groups --netlist "$out/pins.tsv" --instances "$out/instances.tsv" \
    --report "$out/report_power.txt" --unannotated "$out/unannotated.txt" --pins "$pins" \
    --limits "$root/signoff/adec.limits.toml" --out "$out/estimate.txt" --title "$title" || fail "groups"
echo "power estimate: done after $(( $(date +%s) - start )) s, table in $out/estimate.txt"
