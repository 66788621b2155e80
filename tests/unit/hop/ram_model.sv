// Behavioural single-port RAM with the wrappers' timing: address in cycle c, read data in c+2.
module ram_model #(
    parameter int WORDS = 256,
    parameter int WIDTH = 64,
    parameter int ABITS = 8
) (
    input  logic             clk,
    input  logic             men,
    input  logic             wen,
    input  logic             ren,
    input  logic [ABITS-1:0] addr,
    input  logic [WIDTH-1:0] din,
    input  logic [WIDTH-1:0] bm,
    output logic [WIDTH-1:0] dout
);

    logic [WIDTH-1:0] memory [WORDS];
    logic [WIDTH-1:0] macro_out;

    always_ff @(posedge clk) begin
        if (men && wen)
            memory[addr] <= (memory[addr] & ~bm) | (din & bm);
        if (men && ren)
            macro_out <= memory[addr];
        dout <= macro_out;
    end

endmodule
