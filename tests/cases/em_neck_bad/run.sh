#!/usr/bin/env bash
set -u
out=$1 tech_lef=$2
here=$(dirname "$0")
cd "$here/../../.."
cases=tests/cases/em_neck_bad
failures=0

# CASES
rm -rf "$out"
mkdir -p "$out"
stop() {
    echo "em_neck_bad: FAIL, $1"
    exit 1
}
narrow=$(python3 "$cases/make_cases.py" "$out" --tech-lef "$tech_lef") || stop "no cases"
python3 pad/bondpad.py --out "$out/drawn" > /dev/null || stop "no drawn pad"
python3 pad/bondpad.py --out "$out/narrow" --neck-width "$narrow" > /dev/null || stop "no narrow pad"
mkdir -p "$out/pinched"
python3 "$cases/make_cases.py" "$out" --tech-lef "$tech_lef" \
    --pinch "$out/drawn/pager_bondpad.gds" "$out/pinched/pager_bondpad.gds" || stop "no pinched pad"
echo "em_neck_bad: narrow and pinched necks are $narrow um, half the width at which the worst pad reaches 70% of the limit"

# A run must end as expected and say why, so that a crash never counts as a bad input caught.
expect() {
    local want=$1 reason=$2 name=$3
    shift 3
    python3 checks/em_check.py --tech-lef "$tech_lef" --shapes "$out" --supply 1.2 "$@" > "$out/$name.log" 2>&1
    local status=$?
    local code=0
    [[ $want == fail ]] && code=1
    if ((status == code)) && grep -qF -- "$reason" "$out/$name.log"; then
        echo "ok    $name: $(grep -m1 -F -- "$reason" "$out/$name.log" | sed 's/^ *//')"
    else
        echo "WRONG $name: exit $status, expected to $want ($reason)"
        tail -8 "$out/$name.log"
        failures=$((failures + 1))
    fi
}
pads=("$out/at_pads/VDD.current.csv" "$out/at_pads/VSS.current.csv")

# NECK AS DRAWN
expect pass "), bond pad neck " drawn --def "$out/pager.def" --pad-gds "$out/drawn/pager_bondpad.gds" "${pads[@]}"

# TOO NARROW OR PINCHED
# The narrow neck loses its cuts with its metal, and the pinched one keeps every cut.
expect fail "EM FAIL: the bond pad neck has no TopVia2 to carry the current of VDD" narrow \
    --def "$out/pager.def" --pad-gds "$out/narrow/pager_bondpad.gds" "${pads[@]}"
expect fail "(VDD TopMetal2), over 70%" pinched \
    --def "$out/pager.def" --pad-gds "$out/pinched/pager_bondpad.gds" "${pads[@]}"

# PLATFORM PAD
expect pass "Bond pad neck: not applicable, since the layout's supply bond pads are bondpad_70x70" platform \
    --def "$out/platform.def" --pad-gds "$out/narrow/pager_bondpad.gds" "${pads[@]}"
expect fail "EM FAIL: the bond pad neck has no TopVia2" platform_forced \
    --def "$out/platform.def" --pad-gds "$out/narrow/pager_bondpad.gds" --pad-force "${pads[@]}"

# FED BESIDE THE PADS
# The neck is judged at the whole rail's current, so an analysis that feeds the rail at the pad cells
# still gets a verdict, with a note of what the pads' outlines carry.
expect pass "the analysis feeds the rest beside them" fed_at_cells \
    --def "$out/pager.def" --pad-gds "$out/drawn/pager_bondpad.gds" \
    "$out/at_cells/VDD.current.csv" "$out/at_cells/VSS.current.csv"

# NOT MEASURABLE
expect fail "no stream of pager_bondpad at $out/missing.gds" missing_stream \
    --def "$out/pager.def" --pad-gds "$out/missing.gds" "${pads[@]}"
expect fail "not measured: cannot read the rail's total power in $out/unlogged/VDD.log" unlogged \
    --def "$out/pager.def" --pad-gds "$out/drawn/pager_bondpad.gds" "$out/unlogged/VDD.current.csv"
expect fail "cannot read the layout" missing_layout \
    --def "$out/missing.def" --pad-gds "$out/drawn/pager_bondpad.gds" "${pads[@]}"

if ((failures)); then
    echo "em_neck_bad: FAIL, $failures cases wrong"
    exit 1
fi
echo "em_neck_bad: PASS"
