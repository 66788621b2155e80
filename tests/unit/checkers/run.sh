#!/bin/bash
# Usage: run.sh [+corrupt | +plain_tree]
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/unit/checkers"
mkdir -p "$build"

sources=(
    "$root/rtl/two_rail_cell.sv" "$root/rtl/parity_two_rail.sv"
    "$root/rtl/two_rail_tree.sv" "$root/rtl/checker_monitor.sv"
)

for bench in checker_tb pattern_tb; do
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
        "${sources[@]}" "$here/$bench.sv" > "$build/$bench.log" 2>&1 || { cat "$build/$bench.log"; exit 1; }
done

log="$build/run.log"
"$build/checker_tb/checker_tb" "$@" | tee "$log"
"$build/pattern_tb/pattern_tb" | tee -a "$log"
grep -q '^PASS checkers' "$log"
grep -q '^PASS patterns' "$log"
