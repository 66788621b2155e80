module sg13g2_lgcp_1 (
    input  GATE,
    input  CLK,
    output GCLK
);

    reg enable_latched;

    always @(*)
        if (!CLK)
            enable_latched = GATE;

    assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_slgcp_1 (
    input  GATE,
    input  SCE,
    input  CLK,
    output GCLK
);

    reg enable_latched;

    always @(*)
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule
