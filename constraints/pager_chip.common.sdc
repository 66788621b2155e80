# MODE
# The file that sources this one sets mode to func, shift or mbist, or to impl for the
# implementation flow, which times all three at once.

# CORE CLOCK
# The clock is created on the port, so the input pad counts in its latency and the
# ports below are timed against the pin.
if {$mode eq "shift"} {
    set clk_period 50.0
} else {
    set clk_period 8.5106
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ADC CLOCK
set adc_period 50.0
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]
set_clock_uncertainty -setup [expr {0.03 * $adc_period}] [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# TEST CLOCK
set tck_period 100.0
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * $tck_period}] [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# CLOCK DOMAIN CROSSINGS
# FIFO Gray pointers and their synchronizers: the write pointer enters clk through
# two flops, so its skew across bits is bounded instead of ignored.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
# Hold does not apply across asynchronous clocks; the synchronizer takes either value.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]

# The read pointer goes back to adc_clk through two flops, bounded like the write pointer.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
# Hold does not apply across asynchronous clocks; the synchronizer takes either value.
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]

# MBIST status reaches tck through synchronizers, and the observe cells of the output
# pins capture pad registers that the tester holds still; both are bounded so that they
# settle within one clk period.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Hold does not apply across asynchronous clocks; the synchronizer takes either value.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# The MBIST run level reaches clk through a synchronizer, bounded like the status.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Hold does not apply across asynchronous clocks; the synchronizer takes either value.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The observe cells of the ADC pins capture them on tck, bounded like the others.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks tck]
# Hold does not apply across asynchronous clocks.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks tck]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE PINS
if {$mode eq "shift"} {
    # Scan shift: test mode on and the scan enable asserted.
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift: every register takes the one before it on its chain.
    set_case_analysis 1 [get_ports scan_en]
    # Scan shift: the chip reset is held released, since a chain in reset cannot shift.
    set_case_analysis 1 [get_ports rst_n]
} elseif {$mode eq "impl"} {
    # Layout: test mode stays free, so the pin reset would reach every register through
    # the reset synchronizers' bypass, a path that only a capture in test mode uses and
    # no sign-off mode times. Holding the reset released keeps timing repair off it.
    set_case_analysis 1 [get_ports rst_n]
} else {
    # Functional and MBIST operation: test mode off.
    set_case_analysis 0 [get_ports test_mode]
    # Functional and MBIST operation: scan enable off.
    set_case_analysis 0 [get_ports scan_en]
}

# BOARD DRIVERS AND LOADS
# Every port's net also carries its bond pad. The bond pad is a cover cell with a pin only,
# so the extraction leaves its plates out; its capacitance to the substrate is at most
# 0.16 pF (bottom plate over the Metal1 fill, its fringe and a bound on the upper plates'
# fringe, from the kit's layer capacitance figures; see the specification's section on
# pads and board loads). It adds to the board's 10 pF on outputs and loads the board's
# driver on inputs.
set bondpad_cap 0.16
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load [expr {10.0 + $bondpad_cap}] [all_outputs]
set_load $bondpad_cap [all_inputs]
set_max_fanout 8 [current_design]

# ADC INTERFACE
set adc_inputs [get_ports {adc_i[*] adc_q[*]}]
set_input_delay -clock adc_clk -max [expr {0.45 * $adc_period}] $adc_inputs
set_input_delay -clock adc_clk -min 2.0 $adc_inputs

# SYNTHESIZER, FRONT END AND HOST OUTPUTS
set strobed_outputs [get_ports {syn_clk syn_data syn_le fe_rx_en fe_hop fe_gain[*] spi_miso irq}]
if {$mode eq "shift"} {
    set_output_delay -clock clk -max [expr {0.45 * $clk_period}] $strobed_outputs
    set_output_delay -clock clk -min 0.0 $strobed_outputs
} else {
    set strobe_window [expr {8 * $clk_period}]
    set_output_delay -clock clk -max [expr {0.45 * $strobe_window}] $strobed_outputs
    set_output_delay -clock clk -min 0.0 $strobed_outputs
    # Each of these pad registers changes at most once in 8 clk cycles, which the bench
    # asserts, so the board samples them over that window.
    set_multicycle_path 8 -setup -from [get_clocks clk] -to $strobed_outputs
    # Hold stays at the launching edge of the 8-cycle window.
    set_multicycle_path 7 -hold -from [get_clocks clk] -to $strobed_outputs
}

# ASYNCHRONOUS INPUTS
# SPI pins are oversampled by clk through two-flop synchronizers, and both resets
# assert asynchronously; each path from these pins is bounded, not timed to a clock.
set async_inputs [get_ports {spi_sck spi_cs_n spi_mosi rst_n trst_n}]
set_max_delay 8.5 -ignore_clock_latency -from $async_inputs
# Hold and removal do not apply to pins that have no clock.
set_false_path -hold -from $async_inputs

# TEST ACCESS PORT
# In every mode here the output pins follow their pad registers. EXTEST, which hands
# them to the boundary-scan update register, is a board test with modes of its own.
# Synthesis finds the register inside the kept TAP module, the layout in the flat netlist.
set extest_register [get_cells -quiet {core.u_jtag_tap.extest*}]
if {![llength $extest_register]} {
    set extest_register [get_cells {core.u_jtag_tap/extest*}]
}
set_case_analysis 0 [get_pins -of_objects $extest_register -filter "direction == output"]

set tap_inputs [get_ports {tms tdi}]
set_input_delay -clock tck -max [expr {0.40 * $tck_period}] $tap_inputs
set_input_delay -clock tck -min 0.0 $tap_inputs
set_output_delay -clock tck -max [expr {0.40 * $tck_period}] [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# SCAN PORTS
# Chain 0 shifts on adc_clk, chains 1 and 2 on clk.
set shift_period 50.0
if {$mode in {shift impl}} {
    foreach {clock chains} {adc_clk 0 clk {1 2}} {
        foreach chain $chains {
            set scan_in [get_ports "scan_in\[$chain\]"]
            set scan_out [get_ports "scan_out\[$chain\]"]
            set_input_delay -clock $clock -max [expr {0.45 * $shift_period}] $scan_in
            set_input_delay -clock $clock -min 0.0 $scan_in
            set_output_delay -clock $clock -max [expr {0.45 * $shift_period}] $scan_out
            set_output_delay -clock $clock -min 0.0 $scan_out
        }
    }
} else {
    # Outside test mode the scan inputs are gated off in the core, so they carry no data.
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# IMPLEMENTATION
# The flow times clk at its functional period with test_mode and scan_en free, so that
# hold is repaired on the scan paths too.
if {$mode eq "impl"} {
    # Scan data on the clk chains moves at the 50 ns shift period, which holds five
    # functional clk periods.
    set_multicycle_path 5 -setup -from [get_ports {scan_in[1] scan_in[2]}]
    set_multicycle_path 5 -setup -to [get_ports {scan_out[1] scan_out[2]}]
    # Hold stays at the launching edge.
    set_multicycle_path 4 -hold -from [get_ports {scan_in[1] scan_in[2]}]
    set_multicycle_path 4 -hold -to [get_ports {scan_out[1] scan_out[2]}]
    # The test pins hold one value through a whole mode, and every sign-off mode sets them.
    set_false_path -from [get_ports {test_mode scan_en}]
}
