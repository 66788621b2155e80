#!/bin/bash
# Usage: run.sh [+corrupt | +plain_tree]
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/unit/checkers"
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module checker_tb -Mdir "$build/obj" -o checker_tb \
    "$root/rtl/two_rail_cell.sv" "$root/rtl/parity_two_rail.sv" \
    "$root/rtl/two_rail_tree.sv" "$root/rtl/checker_monitor.sv" \
    "$here/checker_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

log="$build/run.log"
"$build/obj/checker_tb" "$@" | tee "$log"
grep -q '^PASS checkers' "$log"
