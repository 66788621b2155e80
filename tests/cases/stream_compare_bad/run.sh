#!/bin/bash
set -uo pipefail
reference=$1 good=$2 work=$3
here=$(dirname "$0")
compare() {
    python3 "$here/../../../flow/stream_compare.py" "$reference" "$1" --pad-cell pager_bondpad \
        --old-pad-cell bondpad_70x70 --threads 4 --report "$2.txt" > "$2.log" 2>&1
}

rm -rf "$work"
python3 "$here/make_cases.py" "$good" pager_bondpad "$work" || exit 1
failed=0

# GOOD PAIR
compare "$good" "$work/good"
status=$?
verdict=$(grep -h '^STREAM COMPARE' "$work/good.log" | tail -1)
if [ $status -ne 0 ] || ! grep -q '^STREAM COMPARE PASS' "$work/good.txt"; then
    echo "stream_compare_bad: the good pair failed: $verdict"; failed=1
else
    echo "stream_compare_bad: the good pair passes: $verdict"
fi

# BAD COPIES
# Each must fail with its own line and the location of the shape or pad that it changed.
while IFS=$'\t' read -r name pattern location; do
    compare "$work/$name.gds" "$work/$name"
    status=$?
    verdict=$(grep -h '^STREAM COMPARE' "$work/$name.log" | tail -1)
    if [ $status -eq 0 ]; then
        echo "stream_compare_bad: $name passed: $verdict"; failed=1
    elif ! grep -qE "$pattern" "$work/$name.txt"; then
        echo "stream_compare_bad: $name failed, but without a line matching '$pattern': $verdict"; failed=1
    elif ! grep -qF "$location" "$work/$name.txt"; then
        echo "stream_compare_bad: $name failed, but not $location: $verdict"; failed=1
    else
        echo "stream_compare_bad: $name fails as it must: $verdict"
    fi
done < "$work/expect.txt"

# MISSING AND CUT STREAMS
compare "$work/missing.gds" "$work/missing"
if [ $? -eq 0 ] || ! grep -q '^STREAM COMPARE FAIL: no stream' "$work/missing.log"; then
    echo "stream_compare_bad: a missing stream did not fail"; failed=1
fi
head -c 1000000 "$good" > "$work/cut.gds"
compare "$work/cut.gds" "$work/cut"
if [ $? -eq 0 ] || ! grep -q '^STREAM COMPARE FAIL: .*cut.gds' "$work/cut.log"; then
    echo "stream_compare_bad: a stream cut short did not fail"; tail -1 "$work/cut.log"; failed=1
fi

[ $failed -eq 0 ] && echo "stream-compare-selftest: PASS, good pair and $(wc -l < "$work/expect.txt") bad copies" \
    || echo "stream-compare-selftest: FAIL"
exit $failed
