// Code-word test and sticky history of the registered final rails of one checker tree.
module checker_monitor (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_enable,
    input  logic scan_in,
    output logic scan_out,
    input  logic srst,
    input  logic rail0,
    input  logic rail1,
    input  logic check,          // rails hold a new result
    input  logic clear_seen01,
    input  logic clear_seen10,
    output logic code_valid,
    output logic seen01,
    output logic seen10
);

    assign code_valid = rail0 ^ rail1;

    // STICKY HISTORY
    // A new observation wins over a clear in the same cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen01 <= 1'b0;
            seen10 <= 1'b0;
        end else if (scan_enable) begin
            {seen01, seen10} <= {seen10, scan_in};
        end else if (srst) begin
            seen01 <= 1'b0;
            seen10 <= 1'b0;
        end else begin
            if (check && !rail0 && rail1)
                seen01 <= 1'b1;
            else if (clear_seen01)
                seen01 <= 1'b0;

            if (check && rail0 && !rail1)
                seen10 <= 1'b1;
            else if (clear_seen10)
                seen10 <= 1'b0;
        end
    end

    assign scan_out = seen01;

endmodule
