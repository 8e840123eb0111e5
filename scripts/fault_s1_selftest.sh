#!/bin/bash
# S1 fault check on patches that plant no fault

scripts=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$scripts")
mkdir -p "${FAULT_OUT:-$root/build/fault_s1}"
work=$(mktemp -d "${FAULT_OUT:-$root/build/fault_s1}/selftest.XXXXXX") || { echo "fault s1 selftest: FAIL, no scratch folder"; exit 1; }

# Run the check on an empty patch, which plants nothing
echo "fault s1 selftest: running the check on /dev/null"
FAULT_OUT=$work/empty "$scripts/fault_s1.sh" --patch /dev/null > "$work/empty.log" 2>&1
status=$?
tail -1 "$work/empty.log"
if [ $status -eq 0 ] || ! grep -q "^fault s1: FAIL, the patch leaves the RTL as it is" "$work/empty.log"; then
    echo "fault s1 selftest: FAIL, exit $status on an empty patch"
    exit 1
fi

# Write a patch that changes only the parser's title
mkdir -p "$work/source/a/rtl" "$work/source/b/rtl"
cp "$root/rtl/adec_parser.v" "$work/source/a/rtl/"
sed '1s/.*/\/\/ Frame header and section parser, unchanged/' "$root/rtl/adec_parser.v" > "$work/source/b/rtl/adec_parser.v"
(cd "$work/source" && diff -u a/rtl/adec_parser.v b/rtl/adec_parser.v) > "$work/inert.patch"
if [ ! -s "$work/inert.patch" ]; then
    echo "fault s1 selftest: FAIL, the title of adec_parser.v was not changed"
    exit 1
fi

# Run the check on it, which must fail because the bench passes
echo "fault s1 selftest: running the check on a patch that changes a comment"
FAULT_OUT=$work/inert "$scripts/fault_s1.sh" --patch "$work/inert.patch" > "$work/inert.log" 2>&1
status=$?
grep "bench built\|exit [0-9]* after\|BENCH" "$work/inert.log"
tail -1 "$work/inert.log"
if [ $status -eq 0 ] || ! grep -q "^fault s1: FAIL, the faulted bench passed" "$work/inert.log"; then
    echo "fault s1 selftest: FAIL, exit $status on a patch without a fault"
    exit 1
fi
echo "fault s1 selftest: PASS, the check failed on an empty patch and on one that plants no fault"
