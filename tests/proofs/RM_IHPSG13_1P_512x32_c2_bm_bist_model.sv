// Proof model of the kit's 512 x 32 single-port macro, whose output register takes a free word at each read.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM
);

    logic        clock_mux;
    logic        enable_mux;
    logic        read_mux;
    logic [31:0] read_word;
    logic [31:0] data_out;

    // BIST MUX
    assign clock_mux = A_BIST_EN ? A_BIST_CLK : A_CLK;
    assign enable_mux = A_BIST_EN ? A_BIST_MEN : A_MEN;
    assign read_mux = A_BIST_EN ? A_BIST_REN : A_REN;

    // OUTPUT REGISTER
    // The kit's behavioral model writes its output register only at a rising edge of the muxed clock with
    // MEN and REN high, with the stored word or, when WEN is also high, the word written through. Every
    // other edge, a write without REN included, leaves it as it is. The array is left out: a free word at
    // exactly those edges covers every value that the kit can give there, and the miter ties the words of
    // its two macros together, which see the same pins in every cycle.
    proof_free_word u_read_word (.value(read_word));

    always_ff @(posedge clock_mux) begin
        if (enable_mux && read_mux) begin
            data_out <= read_word;
        end
    end

    assign A_DOUT = data_out;

endmodule
