// Test-mode gating of the scan enable and the scan chain ends.
module test_control (
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [2:0] scan_in,
    input  logic [2:0] chain_tail,
    output logic       scan_enable,
    output logic [2:0] chain_head,
    output logic [2:0] scan_out
);

    // SCAN ENABLE
    scan_gate scan_enable_gate (
        .a(scan_en),
        .b(test_mode),
        .y(scan_enable)
    );

    // CHAIN INPUTS
    scan_gate scan_in_gate_0 (
        .a(scan_in[0]),
        .b(test_mode),
        .y(chain_head[0])
    );

    scan_gate scan_in_gate_1 (
        .a(scan_in[1]),
        .b(test_mode),
        .y(chain_head[1])
    );

    scan_gate scan_in_gate_2 (
        .a(scan_in[2]),
        .b(test_mode),
        .y(chain_head[2])
    );

    // CHAIN OUTPUTS
    scan_gate scan_out_gate_0 (
        .a(chain_tail[0]),
        .b(test_mode),
        .y(scan_out[0])
    );

    scan_gate scan_out_gate_1 (
        .a(chain_tail[1]),
        .b(test_mode),
        .y(scan_out[1])
    );

    scan_gate scan_out_gate_2 (
        .a(chain_tail[2]),
        .b(test_mode),
        .y(scan_out[2])
    );

endmodule
