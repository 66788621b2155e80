include = "signoff/pager_chip.limits.toml"
design = "build/eco/irq_polarity/src/design.json"
# At patience 10 the mutant proofs kept their CPU limits and reached the same frames as at 3,
# so a larger value gains nothing (runs mutants-p3 and mutants-p10).
patience = 3

[vars]
layout = "build/flow/results/ihp-sg13g2/pager_chip/bondpad"
start = "build/flow/results/ihp-sg13g2/pager_chip/irq_polarity"

# Release 1.3's netlist, with new bond pads alone, against the patched RTL and its synthesis.
[files]
synth = "build/eco/irq_polarity/synth/pager_chip.v"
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

# FROZEN
# Release 1.4 is release 1.3's routed layout with another bond pad master in the 60 pad positions.
[frozen]
start = "$start/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = [
    "IO_BOND_pad_adc_clk", "IO_BOND_pad_adc_i_0", "IO_BOND_pad_adc_i_1", "IO_BOND_pad_adc_i_2",
    "IO_BOND_pad_adc_i_3", "IO_BOND_pad_adc_i_4", "IO_BOND_pad_adc_i_5", "IO_BOND_pad_adc_i_6",
    "IO_BOND_pad_adc_i_7", "IO_BOND_pad_adc_q_0", "IO_BOND_pad_adc_q_1", "IO_BOND_pad_adc_q_2",
    "IO_BOND_pad_adc_q_3", "IO_BOND_pad_adc_q_4", "IO_BOND_pad_adc_q_5", "IO_BOND_pad_adc_q_6",
    "IO_BOND_pad_adc_q_7", "IO_BOND_pad_clk", "IO_BOND_pad_fe_gain_0", "IO_BOND_pad_fe_gain_1",
    "IO_BOND_pad_fe_hop", "IO_BOND_pad_fe_rx_en", "IO_BOND_pad_iovdd_n", "IO_BOND_pad_iovdd_s",
    "IO_BOND_pad_iovss_n", "IO_BOND_pad_iovss_s", "IO_BOND_pad_irq", "IO_BOND_pad_rst_n",
    "IO_BOND_pad_scan_en", "IO_BOND_pad_scan_in_0", "IO_BOND_pad_scan_in_1", "IO_BOND_pad_scan_in_2",
    "IO_BOND_pad_scan_out_0", "IO_BOND_pad_scan_out_1", "IO_BOND_pad_scan_out_2", "IO_BOND_pad_spi_cs_n",
    "IO_BOND_pad_spi_miso", "IO_BOND_pad_spi_mosi", "IO_BOND_pad_spi_sck", "IO_BOND_pad_syn_clk",
    "IO_BOND_pad_syn_data", "IO_BOND_pad_syn_le", "IO_BOND_pad_tck", "IO_BOND_pad_tdi", "IO_BOND_pad_tdo",
    "IO_BOND_pad_test_mode", "IO_BOND_pad_tms", "IO_BOND_pad_trst_n", "IO_BOND_pad_vdd_e0",
    "IO_BOND_pad_vdd_e1", "IO_BOND_pad_vdd_n0", "IO_BOND_pad_vdd_s0", "IO_BOND_pad_vdd_w0",
    "IO_BOND_pad_vdd_w1", "IO_BOND_pad_vss_e0", "IO_BOND_pad_vss_n0", "IO_BOND_pad_vss_n1",
    "IO_BOND_pad_vss_s0", "IO_BOND_pad_vss_s1", "IO_BOND_pad_vss_w0"
]
reason = "A metal-only revision: the 60 bond pads take pager_bondpad, whose metal, passivation and dfpad differ from the platform pad's and which draws nothing on a device layer. Each pad is named, so that the check's listed item fails unless all 60 changed, and base_layers fails on any other cell."

# GOALS
# Release 1.1 recovers a fifth of release 1.0's 62.96 mW at the same workload window.
[[goal]]
figure = "power_mw"
max = 50.0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The frozen check counts a bond pad's new master as a base-layer change under except, not as
# a resized cell, so the 60 swaps leave every cell figure at 0.
[[goal]]
figure = "cells_resized"
max = 0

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
model = ["build/eco/irq_polarity/src/tb/sg13g2_iopadin_model.sv"]

# The platform's bond pad stands only in the frozen check's start, release 1.3's layout.
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["build/eco/irq_polarity/src/tb/bondpad_70x70_model.sv"]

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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every clk and adc_clk flop for its scan twin after the floorplan and stitches three chains after global placement; the RTL has the scan ports with the chains' ends tied low."
