#!/bin/bash
# Planted fault for review finding S1

set -o pipefail
scripts=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$scripts")
usage="usage: scripts/fault_s1.sh [--patch FILE]"
patch_file=$root/tests/cases/faults/s1_coupling_flag.patch
out=${FAULT_OUT:-$root/build/fault_s1}
threads=${FAULT_THREADS:-3}
seed=${FAULT_SEED:-1}
limit=600

fail() {
    echo "fault s1: FAIL, $1"
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --patch) [ $# -ge 2 ] || fail "$usage"; patch_file=$2; shift 2 ;;
        *) fail "$usage" ;;
    esac
done

for tool in verilator patch timeout; do
    command -v $tool > /dev/null || fail "no $tool on the path"
done
[ -r "$patch_file" ] || fail "cannot read the patch $patch_file"
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
cd "$root" || fail "no $root"

# Copy the RTL and plant the fault
echo "fault s1: planting $patch_file in a copy of rtl/"
rm -rf "$out/clean" "$out/fault"
mkdir -p "$out/clean" "$out/fault"
cp -r rtl "$out/fault/rtl" || fail "cannot copy rtl/"
patch -p1 -d "$out/fault" --batch --forward --no-backup-if-mismatch < "$patch_file" > "$out/fault/patch.log" 2>&1 \
    || { sed 's/^/fault s1: /' "$out/fault/patch.log"; fail "the patch does not apply"; }
sed 's/^/fault s1: /' "$out/fault/patch.log"
diff -rq rtl "$out/fault/rtl" > /dev/null && fail "the patch leaves the RTL as it is"

# Build the bench on the RTL as it is and on the faulted copy
build() {
    local name=$1 rtl=$2 start=$SECONDS
    echo "fault s1: building the $name bench with Verilator on $threads threads"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --top-module adec_tb -Mdir "$out/$name/verilator" \
        tb/adec_tb.v $(ls "$rtl"/*.v) "$rtl"/macros/*.v tb/cells/ICGx2_ASAP7_75t_R.v > "$out/$name/build.log" 2>&1 \
        || { grep -m 10 "%Error" "$out/$name/build.log"; fail "Verilator stopped on the $name RTL"; }
    echo "fault s1: $name bench built in $((SECONDS - start)) s"
}

build clean "$root/rtl"
build fault "$out/fault/rtl"

# Run test=coupling and sort each error under the case loaded before it
run() {
    local name=$1 start=$SECONDS status
    echo "fault s1: running test=coupling seed $seed on the $name bench"
    timeout $limit "$out/$name/verilator/Vadec_tb" +test=coupling +seed=$seed +period_ns=1.111 > "$out/$name/run.log" 2>&1
    status=$?
    [ $status -ne 124 ] || fail "the $name bench ran past $limit s"
    awk '/^case [a-z_]+:/ { current = $2; sub(":", "", current); print "case", current }
         /^segment [0-9]+ checked:/ { print "checked", current }
         /^ERROR/ { print "error", (current == "" ? "none" : current), $0 }
         /^BENCH/ { print "verdict", $0 }' "$out/$name/run.log" > "$out/$name/outcome.txt"
    grep "^case \|^segment [0-9]* checked\|^ERROR\|^run \|^BENCH" "$out/$name/run.log" | head -n 20 | sed "s/^/fault s1: $name | /"
    echo "fault s1: $name bench exit $status after $((SECONDS - start)) s"
    verdict=$(sed -n 's/^verdict //p' "$out/$name/outcome.txt" | tail -n 1)
    [ -n "$verdict" ] || fail "the $name bench gave no verdict, exit $status"
    case $verdict in
        "BENCH PASS") [ $status -eq 0 ] || fail "the $name bench passed with exit $status" ;;
        "BENCH FAIL"*) [ $status -ne 0 ] || fail "the $name bench failed with exit 0" ;;
        *) fail "the $name bench ended with the unread verdict '$verdict'" ;;
    esac
}

run clean
[ "$verdict" = "BENCH PASS" ] || fail "the RTL as it is fails test=coupling"
grep -qx "checked coupling" "$out/clean/outcome.txt" && grep -qx "checked coupling_off" "$out/clean/outcome.txt" \
    || fail "the clean bench did not check both cases"

run fault
[ "$verdict" != "BENCH PASS" ] || fail "the faulted bench passed, so the fault went unseen"
first=$(grep -m 1 "^error " "$out/fault/outcome.txt")
[ -n "$first" ] || fail "the faulted bench failed without an error line"
failed_case=$(echo "$first" | cut -d ' ' -f 2)
[ "$failed_case" = coupling_off ] || fail "the first error is in case $failed_case, not coupling_off"
grep -qx "checked coupling" "$out/fault/outcome.txt" || fail "the faulted bench did not finish case coupling"
message=${first#error coupling_off }
echo "$message" | grep -q "expected" || fail "the first error in coupling_off is no data or status mismatch: $message"
echo "fault s1: PASS, the faulted RTL fails test=coupling in case coupling_off, first with: $message"
