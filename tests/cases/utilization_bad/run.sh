#!/bin/bash
set -uo pipefail
placed=$1 final=$2 work=$3
lefs=("${@:4}")
here=$(dirname "$0")
root=$here/../../..

rm -rf "$work"
python3 "$here/make_cases.py" "$placed" "$final" "$work" || exit 1
failed=0

# The good layouts must not show any of the faults that the bad copies carry.
python3 "$root/checks/utilization.py" --placed "$placed" --final "$final" --lef "${lefs[@]}" --report "$work/good.txt" \
    > "$work/good.log" 2>&1
if ! grep -q '^UTILIZATION ' "$work/good.log"; then
    echo "utilization_bad: the good layouts were not read"; tail -5 "$work/good.log"; failed=1
fi
while IFS=$'\t' read -r name layout message; do
    if grep -qF "$message" "$work/good.log"; then
        echo "utilization_bad: the good layouts already show '$message'"; failed=1
    fi
done < "$work/expect.txt"

# The bad copies at once, one process each
pids=""
while IFS=$'\t' read -r name layout message; do
    if [ "$layout" = placed ]; then
        python3 "$root/checks/utilization.py" --placed "$work/$name.def" --final "$final" --lef "${lefs[@]}" \
            --report "$work/$name.txt" > "$work/$name.log" 2>&1 &
    else
        python3 "$root/checks/utilization.py" --placed "$placed" --final "$work/$name.def" --lef "${lefs[@]}" \
            --report "$work/$name.txt" > "$work/$name.log" 2>&1 &
    fi
    pids="$pids $!"
done < "$work/expect.txt"
statuses=()
for pid in $pids; do
    wait "$pid"
    statuses+=($?)
done

index=0
while IFS=$'\t' read -r name layout message; do
    status=${statuses[$index]}
    index=$((index + 1))
    if [ "$status" -eq 0 ]; then
        echo "utilization_bad: $name passed the check"; failed=1
    elif ! grep -qF "$message" "$work/$name.log"; then
        echo "utilization_bad: $name failed, but without '$message'"; tail -5 "$work/$name.log"; failed=1
    else
        echo "utilization_bad: $name fails as it must: $(grep -F "$message" "$work/$name.log" | head -1)"
    fi
done < "$work/expect.txt"
[ $failed -eq 0 ] && echo "utilization_bad: PASS" || echo "utilization_bad: FAIL"
exit $failed
