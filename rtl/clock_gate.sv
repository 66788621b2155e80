// Latch-based clock gate from the library cell, opened by scan enable in shift.
module clock_gate (
    input  logic clk,
    input  logic reset_n,
    input  logic enable,
    input  logic scan_enable,
    output logic gated_clk
);

    logic open_enable;

    // The gate stays open while its domain is in reset. A simulation that starts with the reset already
    // low sees no falling edge, so the registers behind a closed gate would keep their start values.
    assign open_enable = enable || !reset_n;

    sg13g2_slgcp_1 icg (
        .GCLK(gated_clk),
        .GATE(open_enable),
        .CLK (clk),
        .SCE (scan_enable)
    );

endmodule
