#!/bin/bash
set -uo pipefail
good=$1 placed=$2 work=$3
here=$(dirname "$0")
root=$here/../../..

python3 "$here/make_cases.py" "$good" "$work" || exit 1
failed=0

python3 "$root/checks/spare_check.py" --def "$good" --placed "$placed" > "$work/good.log" 2>&1
if [ $? -ne 0 ]; then
    echo "spare_bad: the good layout fails the check"; tail -5 "$work/good.log"; failed=1
fi

while IFS=$'\t' read -r name message; do
    python3 "$root/checks/spare_check.py" --def "$work/$name.def" --placed "$placed" > "$work/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        echo "spare_bad: $name passed the check"; failed=1
    elif ! grep -qF "$message" "$work/$name.log"; then
        echo "spare_bad: $name failed, but without '$message'"; tail -5 "$work/$name.log"; failed=1
    else
        echo "spare_bad: $name fails as it must: $message"
    fi
done < "$work/expect.txt"
[ $failed -eq 0 ] && echo "spare_bad: PASS" || echo "spare_bad: FAIL"
exit $failed
