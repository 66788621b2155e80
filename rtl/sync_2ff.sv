// Two-flop synchronizer for signals entering this clock domain.
module sync_2ff #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_enable,
    input  logic             scan_in,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q,
    output logic             scan_out
);

    logic [WIDTH-1:0] meta;    // first stage, may go metastable
    logic [WIDTH-1:0] stable;
    logic [2*WIDTH-1:0] chain;

    // The chain passes the first stage before the second, so it never ends on a first stage.
    assign chain = {stable, meta};
    assign scan_out = chain[2*WIDTH-1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= '0;
            stable <= '0;
        end else if (scan_enable) begin
            {stable, meta} <= {chain[2*WIDTH-2:0], scan_in};
        end else begin
            meta <= d;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule
