// Latch-based clock gate from the library cell, opened by scan enable in shift.
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_enable,
    output logic gated_clk
);

    sg13g2_slgcp_1 icg (
        .GCLK(gated_clk),
        .GATE(enable),
        .CLK (clk),
        .SCE (scan_enable)
    );

endmodule
