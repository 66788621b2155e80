// Behavioural model of the clock gate wrapper for the unit bench.
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_enable,
    output logic gated_clk
);

    logic enable_latched;

    always_latch begin
        if (!clk) begin
            enable_latched = enable || scan_enable;
        end
    end

    assign gated_clk = clk && enable_latched;

endmodule
