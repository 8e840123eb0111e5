#!/bin/bash
# Unit benches

scripts=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$scripts")
out=${UNIT_OUT:-$root/build/unit}
rtl=${UNIT_RTL:-$root/rtl}
bench_dir=${UNIT_BENCH_DIR:-$root/tests/unit}
seconds=${UNIT_SECONDS:-600}
benches=${*:-$(cd "$bench_dir" && ls *.v | sed 's/\.v$//')}

fail() {
    echo "unit: FAIL, $1"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is missing"
done
mkdir -p "$out" || fail "cannot make $out"

failed=""
for bench in $benches; do
    source=$bench_dir/$bench.v
    build_log=$out/$bench.build.log
    log=$out/$bench.log
    start=$(date +%s)
    rm -f "$out/$bench.vvp" "$log"
    state=FAIL

    # Build with the RTL, the SRAM models and the clock gate model
    # Icarus leaves an unconnected input floating at z and still builds, so
    # its warning for one fails the bench. A clock gate fed z clocks on every
    # x edge, which hides the gate from the bench.
    if [ ! -f "$source" ]; then
        detail="no bench $source"
    elif ! timeout "$seconds" iverilog -g2012 -Wportbind -o "$out/$bench.vvp" -s "$bench" "$source" \
            "$rtl"/*.v "$rtl"/macros/*.v "$root"/tb/cells/*.v > "$build_log" 2>&1; then
        detail="iverilog stopped or ran over $seconds s, log $build_log"
    elif grep -q "dangling input port" "$build_log"; then
        detail="input left open: $(grep -o "module [a-z_0-9]* with dangling input port [0-9]* ([a-z_0-9]*)" "$build_log" \
            | sed 's/module \([a-z_0-9]*\) .*(\(.*\))/\1.\2/' | tr '\n' ' ')"
    else
        # Run to the bench's own verdict
        timeout "$seconds" vvp -n "$out/$bench.vvp" > "$log" 2>&1
        status=$?
        if [ $status -eq 124 ]; then
            detail="no verdict within $seconds s"
        elif grep -q "^ERROR\|^FAIL" "$log"; then
            detail="$(grep -m 1 "^FAIL" "$log" || grep -m 1 "^ERROR" "$log"), log $log"
        elif [ $status -ne 0 ]; then
            detail="vvp exit $status, log $log"
        elif ! grep -q "^PASS" "$log"; then
            detail="the bench gave no verdict, log $log"
        else
            state=PASS
            detail=$(grep -m 1 "^PASS" "$log" | sed "s/^PASS *//; s/^$bench *//")
        fi
    fi

    # Name the verdict and the first errors
    echo "unit: $bench $state in $(( $(date +%s) - start )) s${detail:+, $detail}"
    if [ $state != PASS ]; then
        failed="$failed $bench"
        [ -f "$log" ] && grep -m 5 "^ERROR" "$log" | sed 's/^/unit:   /'
    fi
done

if [ -n "$failed" ]; then
    echo "unit: FAIL:$failed"
    exit 1
fi
count=$(echo $benches | wc -w)
echo "unit: PASS, $count bench$([ "$count" -eq 1 ] || echo es)"
