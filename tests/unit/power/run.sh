#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."

out=build/unit/power
cases=tests/cases/power_bad
python=${PYTHON_EXE:-python3}
tech_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
failures=0

# CASES
rm -rf "$out"
mkdir -p "$out/empty" "$out/garbled"
"$python" "$cases/make_cases.py" "$out" || exit 1
: > "$out/empty/VDD.current.csv"
printf 'TopMetal2,0,10,TopMetal2,20,10,lots\n' > "$out/garbled/VDD.current.csv"

# Each run must end as expected, and a failing one for the reason given, so that
# a crash never counts as a bad input caught.
expect() {
    local want=$1 reason=$2 name=$3
    shift 3
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    local code=0
    [[ $want == fail ]] && code=1
    if ((status == code)) && grep -q -- "$reason" "$out/$name.log"; then
        echo "ok    $name"
    else
        echo "WRONG $name: exit $status, expected to $want ($reason)"
        tail -5 "$out/$name.log"
        failures=$((failures + 1))
    fi
}

# CURRENT DENSITY
em() {
    python3 checks/em_check.py --tech-lef "$tech_lef" --shapes "$cases" "$@"
}
expect pass "EM PASS" em_good em "$cases/em_good/VDD.current.csv"
expect fail "EM FAIL: 1 item over 70%" em_over em "$cases/em_over/VDD.current.csv"
expect fail "cannot read the currents" em_missing em "$out/missing/VDD.current.csv"
expect fail "holds no segment" em_empty em "$out/empty/VDD.current.csv"
expect fail "not a segment of the grid" em_garbled em "$out/garbled/VDD.current.csv"

# TOPMETAL2 SPACING
expect pass "TM2.bR PASS" tm2_good_gds "$python" checks/tm2_spacing.py --gds "$out/tm2_good.gds"
expect fail "TM2.bR FAIL: 1 violation" tm2_bad_gds "$python" checks/tm2_spacing.py --gds "$out/tm2_bad.gds"
expect pass "TM2.bR PASS" tm2_good_def "$python" checks/tm2_spacing.py --def "$out/tm2_good.def" --lef "$tech_lef"
expect fail "TM2.bR FAIL: 1 violation" tm2_bad_def "$python" checks/tm2_spacing.py --def "$out/tm2_bad.def" --lef "$tech_lef"
expect fail "no layout at" tm2_missing "$python" checks/tm2_spacing.py --gds "$out/missing.gds"

if ((failures)); then
    echo "power checks: $failures cases wrong"
    exit 1
fi
echo "power checks: all cases as expected"
