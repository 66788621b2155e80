`verilator_config
// The behavioural model of the library clock gate is a bench file, not design code.
lint_off -file "*tests/scan/clock_gate_cells.v"
