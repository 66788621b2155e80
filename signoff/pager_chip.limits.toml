kind = "block"
kit = "ihp-sg13g2"

cells = 62000                  # twice the planned 31,000

[limits]
# A 2% static drop at 1.25 times peak power is 1.6% at the workload's peak.
ir_drop_pct = 1.6

[routing]
# TopMetal1 and TopMetal2 carry only the grid and pad connections.
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# CLOCKS
[timing]
max_delay_ns = 8.5

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.2553]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "shift", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# PORTS
# ADC data, 45% of the forwarded clock and 2 ns hold
[[timing.port]]
name = ["adc_i*", "adc_q*"]
modes = ["func", "shift", "mbist"]
input_ns = [2.0, 22.5]
against = "pin"

# Pad-registered outputs change at most once in 8 core cycles.
# They are timed over that 68.085 ns window with 45% of it as output delay.
[[timing.port]]
name = ["syn_*", "fe_*", "spi_miso", "irq"]
modes = ["func", "mbist"]
output_ns = [0.0, 30.638]
against = "pin"

[[timing.port]]
name = ["syn_*", "fe_*", "spi_miso", "irq"]
modes = ["shift"]
output_ns = [0.0, 22.5]
against = "pin"

# JTAG at 40% of TCK
[[timing.port]]
name = ["tdi", "tms"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["tdo"]
modes = ["func", "shift", "mbist"]
output_ns = [0.0, 40.0]
against = "pin"

# Scan data at 45% of the shift clock
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 22.5]
against = "pin"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 22.5]
against = "pin"

# Board drivers and 10 pF loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "mbist"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# GOALS
# Search of 144 hypotheses with 8 lanes, from first sample read to state write-back
[[goal]]
figure = "bench_search_cycles"
max = 1200

# Die outline fixed at RTL freeze: a 1,610 um square core at 56% utilization with the
# 60-pad ring, bond pads and seal ring around it, 2,330 um on a side
[[goal]]
figure = "die_area_um2"
max = 5428900
