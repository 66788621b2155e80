#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/unit/input_stage
CASES=${CASES:-$ROOT/tests/cases/input_stage}
SEED=${SEED:-1}
RTL=(
    "$ROOT/rtl/sync_2ff.sv"
    "$ROOT/rtl/adc_capture.sv"
    "$ROOT/rtl/async_fifo.sv"
    "$ROOT/rtl/carrier_nco.sv"
    "$ROOT/rtl/sincos_table.sv"
    "$ROOT/rtl/derotator.sv"
    "$ROOT/rtl/halfband_decimator.sv"
    "$ROOT/rtl/sample_writer.sv"
    "$ROOT/rtl/input_stage.sv"
    "$ROOT/rtl/clock_gate.sv"
)
GATE_MODEL=$ROOT/tests/scan/clock_gate_cells.v
WAIVERS=$ROOT/tests/unit/input_stage/waivers.vlt

for file in adc.txt decimated.txt writes.txt nco_events.txt slip_events.txt halfband_in.txt halfband_out.txt; do
    if [ ! -s "$CASES/$file" ]; then
        echo "missing vector file $CASES/$file" >&2
        exit 1
    fi
done

mkdir -p "$BUILD"

# LINT
verilator --lint-only -Wall "$WAIVERS" --top-module input_stage "${RTL[@]}" "$GATE_MODEL"
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
verilator --lint-only -Wall --timescale 1ns/1ps -DFUNCTIONAL "$ROOT/tests/unit/test_logic/waivers.vlt" \
    --top-module reset_sync "$ROOT/rtl/reset_sync.sv" \
    -v "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -v "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"

# HALFBAND DECIMATOR ALONE
verilator --binary --timing --timescale 1ps/1ps -Wno-ZERODLY -j 4 --top-module halfband_decimator_tb \
    --Mdir "$BUILD/halfband" -o halfband_sim "$WAIVERS" \
    "$ROOT/rtl/halfband_decimator.sv" "$ROOT/rtl/clock_gate.sv" "$GATE_MODEL" \
    "$ROOT/tests/unit/input_stage/halfband_decimator_tb.sv" >/dev/null
"$BUILD/halfband/halfband_sim" +cases="$CASES" +verilator+seed+"$SEED"

# WHOLE INPUT STAGE
verilator --binary --timing --timescale 1ps/1ps -Wno-ZERODLY -j 4 --top-module input_stage_tb \
    --Mdir "$BUILD/input_stage" -o input_stage_sim "$WAIVERS" \
    "${RTL[@]}" "$GATE_MODEL" "$ROOT/tests/unit/input_stage/input_stage_tb.sv" >/dev/null
"$BUILD/input_stage/input_stage_sim" +cases="$CASES" +verilator+seed+"$SEED"

# BAD VECTOR
# One carrier load is moved to the next multiple of 4, and the bench must reject it.
BAD=$BUILD/bad_cases
rm -rf "$BAD"
mkdir -p "$BAD"
cp "$CASES"/*.txt "$BAD/"
awk '$1 == 1 && !moved { $2 += 4; moved = 1 } { print }' "$CASES/nco_events.txt" > "$BAD/nco_events.txt"
if "$BUILD/input_stage/input_stage_sim" +cases="$BAD" +verilator+seed+"$SEED" > "$BUILD/bad_run.log" 2>&1; then
    echo "input stage bench accepted a moved carrier load" >&2
    exit 1
fi
grep -m 1 "^ERROR" "$BUILD/bad_run.log"
echo "input stage bench rejects a moved carrier load"
