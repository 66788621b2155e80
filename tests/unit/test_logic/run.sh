#!/usr/bin/env bash
# Extra arguments go to both benches as plusargs (for example +expect_idcode=15047000).
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/test_logic
build=$root/build/unit/test_logic
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
rtl=$root/rtl
mkdir -p "$build"

cells=(-v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
pads=(-v "$kit/sg13g2_io/verilog/sg13g2_io.v")
macros=(
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
common=(--timescale 1ns/1ps -DFUNCTIONAL "$here/waivers.vlt")

# LINT
# The clock gates take the library cell from the kit's own models.
for module in jtag_tap boundary_scan mbist_controller; do
    verilator --lint-only -Wall "${common[@]}" --top-module $module "$rtl/$module.sv" "$rtl/sync_2ff.sv" \
        "$rtl/clock_gate.sv" "${cells[@]}"
done
for module in clock_gate scan_gate; do
    verilator --lint-only -Wall "${common[@]}" --top-module $module "$rtl/$module.sv" "${cells[@]}"
done
verilator --lint-only -Wall "${common[@]}" --top-module test_control "$rtl/test_control.sv" "$rtl/scan_gate.sv" "${cells[@]}"
for module in sram_2p_512x32 sram_1p_256x64 sram_1p_512x16 sram_1p_512x32; do
    verilator --lint-only -Wall "${common[@]}" --top-module $module "$rtl/$module.sv" "$rtl/clock_gate.sv" \
        "${cells[@]}" "${macros[@]}"
done
echo "lint clean"

# TAP BENCH
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style "${common[@]}" \
    --top-module tap_tb -Mdir "$build/tap" \
    "$here/tap_tb.sv" "$rtl/jtag_tap.sv" "$rtl/boundary_scan.sv" "$rtl/test_control.sv" \
    "$rtl/scan_gate.sv" "$rtl/sync_2ff.sv" "${cells[@]}" > "$build/tap_build.log"
timeout 300 "$build/tap/Vtap_tb" "$@" | tee "$build/tap.log"
grep -q "^PASS tap_tb" "$build/tap.log"

# MBIST BENCH
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style "${common[@]}" \
    --top-module mbist_tb -Mdir "$build/mbist" \
    "$here/mbist_tb.sv" "$rtl/jtag_tap.sv" "$rtl/mbist_controller.sv" "$rtl/sync_2ff.sv" \
    "$rtl/sram_2p_512x32.sv" "$rtl/sram_1p_256x64.sv" "$rtl/sram_1p_512x16.sv" "$rtl/sram_1p_512x32.sv" \
    "$rtl/clock_gate.sv" "${cells[@]}" "${macros[@]}" > "$build/mbist_build.log"
timeout 600 "$build/mbist/Vmbist_tb" "$@" | tee "$build/mbist.log"
grep -q "^PASS mbist_tb" "$build/mbist.log"

# CHIP BENCH
# The kit's pad models drive their pad pin as an inout, which the chip's input ports would flag.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN "${common[@]}" \
    --top-module chip_tb -Mdir "$build/chip" \
    "$here/chip_tb.sv" "$rtl"/*.sv "${cells[@]}" "${pads[@]}" "${macros[@]}" > "$build/chip_build.log"
timeout 600 "$build/chip/Vchip_tb" "$@" | tee "$build/chip.log"
grep -q "^PASS chip_tb" "$build/chip.log"
