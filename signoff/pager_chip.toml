include = "signoff/pager_chip.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/pager_chip.v"
def = "build/flow/results/ihp-sg13g2/pager_chip/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/pager_chip/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pager_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pager_chip.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pager_chip.mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The pad ring: the kit's I/O cells, whose one LEF also holds the corners and fillers,
# and the platform's bond pad, a cover cell with a metal stack only.
[[macro]]
name = "sg13g2_IOPadIn"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"

# CORNERS
# The pad cells' timing comes from the I/O library at the matching core corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# TIMING CASES
[[timing.offset]]
name = ["core.u_jtag_tap.tdo$_DFF_NN0_"]
reason = "The TDO flop takes its own short tck branch off the tck pad, beside the tck and tdo pads, because the 10 ns that the board leaves after the falling TCK edge cannot hold a flop on the balanced tck tree."

[[timing.macro_pin]]
name = [
    "pad_spi_miso/pad", "pad_irq/pad",
    "pad_syn_clk/pad", "pad_syn_data/pad", "pad_syn_le/pad",
    "pad_fe_rx_en/pad", "pad_fe_hop/pad", "pad_fe_gain_0/pad", "pad_fe_gain_1/pad",
    "pad_scan_out_0/pad", "pad_scan_out_1/pad", "pad_scan_out_2/pad",
    "pad_tdo/pad",
]
reason = "The board loads every output with 10 pF, above the output pads' own 2.1 pF limit, which no pad of the kit meets; the pads' Liberty tables reach 10 to 30 pF, so the pin is held to their range."
