#!/bin/bash
set -uo pipefail
good=$1 settings=$2 netlist=$3 lengths=$4 work=$5 lef=$6
here=$(dirname "$0")
root=$here/../../..

python3 "$here/make_cases.py" "$good" "$work" || exit 1
failed=0

# The good layout must not show any of the faults that the bad copies carry.
python3 "$root/checks/floorplan_check.py" --def "$good" --settings "$settings" --netlist "$netlist" --chain-lengths "$lengths" --lef "$lef" --legal \
    > "$work/good.log" 2>&1
while IFS=$'\t' read -r name message; do
    if grep -qF "$message" "$work/good.log"; then
        echo "floorplan_bad: the good layout already shows '$message'"; failed=1
    fi
done < "$work/expect.txt"

while IFS=$'\t' read -r name message; do
    python3 "$root/checks/floorplan_check.py" --def "$work/$name.def" --settings "$settings" \
        --netlist "$netlist" --chain-lengths "$lengths" --lef "$lef" --legal > "$work/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        echo "floorplan_bad: $name passed the check"; failed=1
    elif ! grep -qF "$message" "$work/$name.log"; then
        echo "floorplan_bad: $name failed, but without '$message'"; tail -5 "$work/$name.log"; failed=1
    else
        echo "floorplan_bad: $name fails as it must: $message"
    fi
done < "$work/expect.txt"

# A netlist with two registers of chain 1 exchanged cuts that chain.
python3 "$root/tests/cases/scan_bad/swap_links.py" "$netlist" "$work/broken_chain.v" > "$work/broken_chain_make.log" 2>&1 \
    || { echo "floorplan_bad: could not break the chain"; cat "$work/broken_chain_make.log"; failed=1; }
python3 "$root/checks/floorplan_check.py" --def "$good" --settings "$settings" --netlist "$work/broken_chain.v" \
    --chain-lengths "$lengths" --lef "$lef" --legal > "$work/broken_chain.log" 2>&1
if [ $? -eq 0 ]; then
    echo "floorplan_bad: broken_chain passed the check"; failed=1
elif ! grep -q "^FAIL chains: .*in no chain" "$work/broken_chain.log"; then
    echo "floorplan_bad: broken_chain failed, but not on its chains"; tail -5 "$work/broken_chain.log"; failed=1
else
    echo "floorplan_bad: broken_chain fails as it must: $(grep -m1 '^FAIL chains' "$work/broken_chain.log")"
fi
[ $failed -eq 0 ] && echo "floorplan_bad: PASS" || echo "floorplan_bad: FAIL"
exit $failed
