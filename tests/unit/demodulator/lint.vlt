`verilator_config
// Sample words carry 9-bit I and Q sign-extended to 16 bits, so the upper bits are not read.
lint_off -rule UNUSEDSIGNAL -file "*rtl/demodulator.sv" -match "*sample_word*"
// The behavioural model of the library clock gate is a bench file, not design code.
lint_off -file "*tests/scan/clock_gate_cells.v"
