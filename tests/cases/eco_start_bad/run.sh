#!/bin/bash
set -uo pipefail
good=$1 gds=$2 record=$3 work=$4
here=$(dirname "$0")
root=$here/../../..

python3 "$here/make_cases.py" "$good" "$work" || exit 1
failed=0

python3 "$root/checks/eco_start.py" --def "$good" --gds "$gds" --record "$record" > "$work/good.log" 2>&1
if [ $? -ne 0 ]; then
    echo "eco_start_bad: the rebuilt layout fails the check"; tail -5 "$work/good.log"; failed=1
fi

python3 "$root/checks/eco_start.py" --def "$work/cell_moved.def" --gds "$gds" --record "$record" \
    > "$work/cell_moved.log" 2>&1
if [ $? -eq 0 ]; then
    echo "eco_start_bad: a layout with one cell moved passed the check"; failed=1
elif ! grep -qF "the routed DEF differs from the recorded one" "$work/cell_moved.log"; then
    echo "eco_start_bad: a layout with one cell moved failed, but not on its hash"; tail -5 "$work/cell_moved.log"; failed=1
else
    echo "eco_start_bad: a layout with one cell moved fails as it must"
fi
[ $failed -eq 0 ] && echo "eco_start_bad: PASS" || echo "eco_start_bad: FAIL"
exit $failed
