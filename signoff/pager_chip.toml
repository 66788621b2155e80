include = "signoff/pager_chip.limits.toml"
design = "design.json"
# At patience 10 the mutant proofs kept their CPU limits and reached the same frames as at 3,
# so a larger value gains nothing (runs mutants-p3 and mutants-p10).
patience = 3

[vars]
layout = "build/flow/results/ihp-sg13g2/pager_chip/base"

[files]
synth = "build/synth/pager_chip.v"
def = "$layout/6_final.def"
gds = "$layout/6_filled.gds"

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

# GOALS
# Release 1.1 recovers a fifth of release 1.0's 62.96 mW at the same workload window.
[[goal]]
figure = "power_mw"
max = 50.0

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The pad ring: the kit's I/O cells, whose one LEF also holds the corners and fillers.
[[macro]]
name = "sg13g2_IOPadIn"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/sg13g2_iopadin_model.sv"]

# The project's bond pad: metal, passivation and dfpad, with no device.
[[macro]]
name = "pager_bondpad"
lef = "build/pad/pager_bondpad.lef"
gds = "build/pad/pager_bondpad.gds"
netlist = "build/pad/pager_bondpad.sp"
lib = { slow = "build/pad/pager_bondpad.lib", typical = "build/pad/pager_bondpad.lib", fast = "build/pad/pager_bondpad.lib" }
model = ["build/pad/pager_bondpad_model.sv"]

# DECKS
# The kit's extra rules run on one core and take over an hour on this die; a release of
# over 10,000 cells leaves them out too.
[decks]
extra_rules = false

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

# CROSSINGS
# The boundary-scan capture takes pins and core outputs at a TCK edge for board test.
[[crossing]]
scheme = "other"
from = ["spi_cs_n", "spi_mosi", "spi_sck", "rst_n",
        "core.u_hop_controller.fe_gain", "core.u_hop_controller.fe_hop", "core.u_hop_controller.fe_rx_en",
        "core.u_hop_controller.u_synth_serial.syn_clk", "core.u_hop_controller.u_synth_serial.syn_data",
        "core.u_hop_controller.u_synth_serial.syn_le", "core.u_host_interface.u_host_registers.irq",
        "core.u_host_interface.u_spi_slave.transmit", "core.u_input_stage.u_adc_capture.capture_data"]
to = ["core.u_boundary_scan.shift_register"]
reason = "SAMPLE/PRELOAD and EXTEST capture each pin or core output once at a TCK edge while the board test holds it; a value that changes at that edge may be captured either way, as IEEE 1149.1 allows."

[[crossing]]
scheme = "synchroniser"
from = ["core.u_input_stage.u_async_fifo.rd_gray", "core.u_input_stage.u_async_fifo.wr_gray",
        "core.u_jtag_tap.mbist_run", "core.u_mbist_controller.status_done",
        "core.u_mbist_controller.status_fail", "core.u_mbist_controller.status_running",
        "spi_cs_n", "spi_mosi", "spi_sck"]
reason = "Gray pointers of the ADC FIFO in both directions, the MBIST run level into clk and its status back into tck, and the SPI pins, each through sync_2ff."

[[crossing]]
scheme = "qualified"
from = ["core.u_input_stage.u_async_fifo.storage"]
to = ["core.u_input_stage.u_async_fifo.rd_data"]
reason = "A FIFO word is read only after the synchronized write pointer shows it written, and it is held until the read pointer passes it."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "The chip reset asserts asynchronously and is released through reset_sync in clk and in adc_clk."

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TRST* clears the TAP asynchronously as IEEE 1149.1 defines it; the TAP leaves Test-Logic-Reset only on TMS low at a TCK edge, so the release needs no synchronizer."

# POWER
# The grid is judged at the peak workload: the search of one slot while the previous slot
# replays, a window that the workload run prints.
[power]
workload = "test=workload"
mode = "func"
from_ns = "search_start_ns"
to_ns = "search_end_ns"
