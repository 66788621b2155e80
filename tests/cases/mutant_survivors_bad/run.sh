#!/bin/bash
set -uo pipefail
here=$(dirname "$0")
check="python3 $here/../../../checks/mutant_survivors.py"
failed=0

if ! $check "$here/good.csv" > /dev/null; then
    echo "mutant_survivors_bad: the five proved survivors fail the check"; failed=1
fi
for case in extra_survivor unread_verdict missing; do
    if $check "$here/$case.csv" > /dev/null; then
        echo "mutant_survivors_bad: $case passed the check"; failed=1
    else
        echo "mutant_survivors_bad: $case fails as it must"
    fi
done
[ $failed -eq 0 ] && echo "mutant_survivors_bad: PASS" || echo "mutant_survivors_bad: FAIL"
exit $failed
