#!/bin/bash
# Usage: run.sh [+corrupt]
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/unit/host"
mkdir -p "$build"

rtl=(sync_2ff host_interface spi_slave host_registers hop_controller synth_serial state_arbiter state_init
     two_rail_tree two_rail_cell parity_two_rail checker_monitor clock_gate)
sources=()
for name in "${rtl[@]}"; do
    sources+=("$root/rtl/$name.sv")
done
sources+=("$root/tests/scan/clock_gate_cells.v")

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module host_tb -Mdir "$build/obj" -o host_tb \
    "${sources[@]}" "$root/tests/unit/hop/ram_model.sv" "$here/host_tb.sv" \
    > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

log="$build/run.log"
"$build/obj/host_tb" "$@" | tee "$log"
grep -q '^PASS host' "$log"
