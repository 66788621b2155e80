#!/bin/bash
# Usage: run.sh [CASE ...]   (default: every case in tests/cases/correlator, at LANES 6 to 10)
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/unit/correlator"
cases="${CASES:-$root/tests/cases/correlator}"
lanes_list="${LANES_LIST:-8 6 7 9 10}"
mkdir -p "$build"

rtl=(
    "$root/rtl/sincos_table.sv"
    "$root/rtl/correlator_lane.sv"
    "$root/rtl/pass_sequencer.sv"
    "$root/rtl/correlator_bank.sv"
    "$root/rtl/peak_search.sv"
    "$root/rtl/clock_gate.sv"
    "$root/tests/scan/clock_gate_cells.v"
)

# LINT
for top in correlator_bank peak_search; do
    verilator --lint-only -Wall "$here/lint.vlt" --top-module "$top" "${rtl[@]}"
done

# CASES
if [ "$#" -gt 0 ]; then
    names=("$@")
else
    names=()
    for config in "$cases"/*_config.txt; do
        names+=("$(basename "$config" _config.txt)")
    done
fi
if [ "${#names[@]}" -eq 0 ]; then
    echo "no correlator cases in $cases" >&2
    exit 1
fi

passed=0
failed=0
for lanes in $lanes_list; do
    obj="$build/lanes_$lanes"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -GLANES="$lanes" \
        --top-module correlator_tb -Mdir "$obj" -o correlator_tb \
        "${rtl[@]}" "$here/correlator_tb.sv" > "$build/build_$lanes.log" 2>&1 \
        || { cat "$build/build_$lanes.log"; exit 1; }
    for name in "${names[@]}"; do
        log="$build/run_${lanes}_$name.log"
        if "$obj/correlator_tb" +case="$name" +folder="$cases" +verilator+seed+"$lanes" > "$log" 2>&1 \
            && grep -q "^PASS correlator" "$log"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
        grep -E "search_cycles|PASS|FAIL|ERROR" "$log" | head -8
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
