// Proof model of the kit's scan clock gate: a latch open while CLK is low, and GCLK = CLK & latched (GATE | SCE).
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable_latched;

    always_latch begin
        if (!CLK)
            enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
