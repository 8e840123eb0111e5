#!/bin/bash
# Unpacker field rate

set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: tb/field_rate.sh rtl|selftest|NETLIST OUT [TEST ...]"
design=${1:?$usage}
out=${2:?$usage}
shift 2
tests=${*:-workload plain aht}
threads=${FIELD_THREADS:-3}
stall_field=1000

fail() {
    echo "field rate: FAIL, $1"
    exit 1
}

mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
cd "$root" || fail "no $root"

# Pick the probe and the design sources
if [ "$design" = rtl ] || [ "$design" = selftest ]; then
    echo "field rate: RTL with tb/adec_field_probe.v"
    sources="tb/adec_field_probe.v $(ls rtl/*.v | tr '\n' ' ') rtl/macros/*.v tb/cells/ICGx2_ASAP7_75t_R.v"
else
    [ -f "$design" ] || fail "no netlist $design"
    design=$(cd "$(dirname "$design")" && pwd)/$(basename "$design")
    libraries=$(ls "${FIELD_LIB:-$(dirname "$design")/lib}"/*_TT_nldm_*.lib 2>/dev/null)
    [ -n "$libraries" ] || fail "no typical Liberty files beside $design (set FIELD_LIB)"

    # Make cell models from the kit's Liberty
    # read_liberty leaves the clock gate out, so the model in tb/cells stands for it.
    echo "field rate: netlist $design, cell models from $(echo "$libraries" | wc -l) Liberty files"
    for library in $libraries; do
        echo "read_liberty -ignore_miss_func $library"
    done > "$out/cells.ys"
    echo "write_verilog -noattr $out/cells.v" >> "$out/cells.ys"
    yosys -q -s "$out/cells.ys" > "$out/cells.log" 2>&1 || { tail -5 "$out/cells.log"; fail "yosys stopped"; }

    # Read the unpacker's registers through the flops that keep their names
    python3 tb/field_probe.py "$design" "$out/probe.v" "$out/stubs.v" > "$out/probe.log" \
        || { tail -3 "$out/probe.log"; fail "no probe for $design"; }
    echo "field rate: probe of $(grep -c 'from' "$out/probe.log") flops in $out/probe.v"
    sources="$out/probe.v $design $out/cells.v $out/stubs.v tb/cells/*.v rtl/macros/*.v"
fi

# Build the bench with the probe
echo "field rate: building with Verilator on $threads threads"
rm -rf "$out/verilator"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --top-module adec_tb -Mdir "$out/verilator" \
    +define+ADEC_FIELD_PROBE tb/adec_tb.v $sources > "$out/build.log" 2>&1 \
    || { grep -m 10 "%Error" "$out/build.log"; fail "Verilator stopped"; }

# Self test: a stall held into a plain run must fail the run
# The design's own stalls fail the workload too, so the held cycle must also
# be the one stall that the monitor finds with chunks and field_ready.
if [ "$design" = selftest ]; then
    echo "field rate: workload with the take held low after $stall_field plain and GAQ fields"
    "$out/verilator/Vadec_tb" +test=workload +field_stall=$stall_field +period_ns=1.111 > "$out/selftest.log" 2>&1
    grep "^field stall:\|^fields: [0-9]\|^fields: stall\|^ERROR\|^BENCH" "$out/selftest.log" | sed 's/^/field rate: /'
    held=$(sed -n 's/^field stall: holding the unpacker.s take low in cycle \([0-9]*\)$/\1/p' "$out/selftest.log")
    [ -n "$held" ] || fail "the bench held no take"
    grep -q "^BENCH FAIL" "$out/selftest.log" || fail "the run with a held take did not fail"
    grep -q "^ERROR.*unpacker stalls inside a plain or GAQ run" "$out/selftest.log" || fail "the run failed for another reason"
    [ "$(grep -c '^ERROR' "$out/selftest.log")" = 1 ] || fail "the run reports more than the one stall error"
    grep -q "^fields: stall with chunks and field_ready, first in cycle $held, 1 in all$" "$out/selftest.log" \
        || fail "the monitor did not find the held take in cycle $held as a stall of its own"
    echo "field rate: PASS, the take held in cycle $held fails the run as a stall"
    exit 0
fi

# Run each test and show its field figures
failed=""
for test in $tests; do
    echo "field rate: running $test"
    "$out/verilator/Vadec_tb" +test=$test +seed=1 +period_ns=1.111 > "$out/$test.log" 2>&1
    grep "^FIGURE\|^fields: [0-9]\|^fields: channel [0-9],\|^fields: stall\|^ERROR\|^note: this build" "$out/$test.log" | sed "s/^/field rate: $test | /"
    if grep -q "^BENCH FAIL" "$out/$test.log" || [ "$(grep "^BENCH" "$out/$test.log" | tail -n 1)" != "BENCH PASS" ]; then
        echo "field rate: $test failed, log $out/$test.log"
        failed="$failed $test"
    fi
done
[ -z "$failed" ] || fail "failed:$failed"
echo "field rate: PASS ($tests)"
