`verilator_config
// Sample words carry 9-bit I and Q sign-extended to 16 bits, so the upper bits are not read.
lint_off -rule UNUSEDSIGNAL -file "*rtl/demodulator.sv" -match "*sample_word*"
