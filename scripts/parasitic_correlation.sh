#!/bin/bash
# Parasitic correlation at SS

build=${CORR_BUILD:?set CORR_BUILD to the build folder}
out=${CORR_OUT:-$build/correlation}
script_dir=$(dirname "$0")
mkdir -p "$out" || { echo "correlation: FAIL, cannot make $out"; exit 1; }

# Run the routed phase, then the global one on the paths it chose
for phase in routed global; do
    echo "correlation: $phase phase"
    log=$out/$phase.log
    BUILD_DIR=$build CORR_OUT=$out CORR_PHASE=$phase timeout 7200 \
        openroad -no_init -exit "$script_dir/parasitic_correlation.tcl" > "$log" 2>&1
    status=$?
    grep "^correlation:" "$log"
    if [ $status -ne 0 ] || ! grep -q "^correlation: done" "$log"; then
        grep -m 5 -i "error" "$log"
        echo "correlation: FAIL in the $phase phase, see $log"
        exit 1
    fi
done

# Sum the routed wires on each layer
echo "correlation: routed layers"
timeout 1800 openroad -python -no_init "$script_dir/routed_layers.py" "$build/5_2_route.odb" "$out/routed_layers.csv" \
    > "$out/layers.log" 2>&1
status=$?
grep "^routed layers:" "$out/layers.log"
if [ $status -ne 0 ] || ! grep -q "^routed layers: [0-9]* nets" "$out/layers.log"; then
    echo "correlation: FAIL in the routed layers, see $out/layers.log"
    exit 1
fi

# Compare the parasitics
python3 "$script_dir/parasitic_correlation.py" "$out" "$build/5_3_route.spef" \
    "$FLOW_HOME/platforms/asap7/setRC.tcl" || exit 1
echo "correlation: PASS"
