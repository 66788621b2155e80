#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/demodulator"
cases="$root/tests/cases/demodulator"
build="$root/build/unit/demodulator"
mkdir -p "$build"

sources=(
    "$root/rtl/sincos_table.sv"
    "$root/rtl/timing_interpolator.sv"
    "$root/rtl/timing_loop.sv"
    "$root/rtl/carrier_loop.sv"
    "$root/rtl/symbol_writer.sv"
    "$root/rtl/demodulator.sv"
    "$root/rtl/clock_gate.sv"
    "$root/tests/scan/clock_gate_cells.v"
)

# LINT
verilator --lint-only -Wall "$here/lint.vlt" "${sources[@]}" --top-module demodulator

# BUILD
verilator --binary --timing -Wno-fatal -j 4 --top-module demodulator_tb \
    --Mdir "$build/obj" "${sources[@]}" "$here/demodulator_tb.sv" > "$build/build.log" 2>&1 \
    || { cat "$build/build.log"; exit 1; }

# RUN
"$build/obj/Vdemodulator_tb" +cases="$cases" | tee "$build/run.log"

# BAD VECTOR
# One soft symbol of the expected words is changed, and the bench must reject it.
bad="$build/bad_cases"
rm -rf "$bad"
mkdir -p "$bad"
cp "$cases"/*.txt "$bad/"
python3 - "$cases/writes.txt" "$bad/writes.txt" <<'CORRUPT'
import sys
lines = open(sys.argv[1]).read().splitlines()
fields = lines[1].split()
fields[3] = str(int(fields[3]) ^ 0x10)
lines[1] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
CORRUPT
if "$build/obj/Vdemodulator_tb" +cases="$bad" > "$build/bad_run.log" 2>&1; then
    echo "demodulator bench accepted a corrupted vector"
    exit 1
fi
grep -m 1 "^FAIL" "$build/bad_run.log"
echo "demodulator bench rejects a corrupted vector"
