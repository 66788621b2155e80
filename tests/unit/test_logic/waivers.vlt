`verilator_config

// Kit models are read as libraries and are not ours to lint.
lint_off -file "*/ihp-sg13g2/libs.ref/*"
lint_off -rule SPECIFYIGN -file "*/ihp-sg13g2/libs.ref/*"

// The TAP's synchronizer is clocked by tck and stays off the chains, so its scan output is open.
lint_off -rule PINCONNECTEMPTY -file "*rtl/jtag_tap.sv" -match "*'scan_out'*"

// Pad supply pins are joined by the flow's global connections, not in RTL.
lint_off -rule PINMISSING -file "*rtl/pager_chip.sv"

// The kit's pad models declare the pad pin inout, so chip inputs look driven and unread.
lint_off -rule ASSIGNIN -file "*rtl/pager_chip.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pager_chip.sv"

// Unit outputs kept for bench monitors are left open in the core.
lint_off -rule PINCONNECTEMPTY -file "*rtl/pager_core.sv"
