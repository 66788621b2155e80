#!/bin/bash
set -uo pipefail
good=$1 settings=$2 chains=$3 work=$4
here=$(dirname "$0")
root=$here/../../..

python3 "$here/make_cases.py" "$good" "$work" || exit 1
failed=0

# The good layout must not show any of the faults that the bad copies carry.
python3 "$root/checks/floorplan_check.py" --def "$good" --settings "$settings" --chains "$chains" --legal \
    > "$work/good.log" 2>&1
while IFS=$'\t' read -r name message; do
    if grep -qF "$message" "$work/good.log"; then
        echo "floorplan_bad: the good layout already shows '$message'"; failed=1
    fi
done < "$work/expect.txt"

while IFS=$'\t' read -r name message; do
    python3 "$root/checks/floorplan_check.py" --def "$work/$name.def" --settings "$settings" \
        --chains "$chains" --legal > "$work/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        echo "floorplan_bad: $name passed the check"; failed=1
    elif ! grep -qF "$message" "$work/$name.log"; then
        echo "floorplan_bad: $name failed, but without '$message'"; tail -5 "$work/$name.log"; failed=1
    else
        echo "floorplan_bad: $name fails as it must: $message"
    fi
done < "$work/expect.txt"
[ $failed -eq 0 ] && echo "floorplan_bad: PASS" || echo "floorplan_bad: FAIL"
exit $failed
