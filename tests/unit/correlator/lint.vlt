`verilator_config
// The sample buffer word carries I and Q sign-extended to 16 bits, and only the 9 value bits are read.
lint_off -rule UNUSEDSIGNAL -file "*rtl/correlator_bank.sv" -match "*'sample_word'*"
// Every lane flags its magnitudes, and lane 0 alone is read because it holds a bin in every pass.
lint_off -rule UNUSEDSIGNAL -file "*rtl/correlator_bank.sv" -match "*'lane_valid'*"
// The behavioural model of the library clock gate is a bench file, not design code.
lint_off -file "*tests/scan/clock_gate_cells.v"
