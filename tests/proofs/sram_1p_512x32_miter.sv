// Proves that sram_1p_512x32 with its read register's gate stuck open gives the same dout as the original
// from the first read after reset on.
module sram_1p_512x32_miter #(
    parameter bit COMPARE_FROM_RESET = 1'b0,
    parameter bit REGISTER_INVARIANTS = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        scan_in,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [8:0]  addr,
    input  logic [31:0] din,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic [31:0] bist_din
);

    logic [31:0] original_dout;
    logic [31:0] mutant_dout;

    sram_1p_512x32 original (
        .*,
        .dout    (original_dout),
        .scan_out()
    );

    sram_1p_512x32_mutant mutant (
        .*,
        .dout    (mutant_dout),
        .scan_out()
    );

    // CONDITIONS
    // The proof starts in reset, and rst_n is free after the first step. Both macros see the same pins in
    // every cycle, so they start from one word and read the same words.
    logic first_step;

    proof_first_step u_first_step (.first(first_step));

    proof_assume start_in_reset (.condition(!first_step || !rst_n));
    proof_assume same_start_word (.condition(!first_step || original.macro.data_out == mutant.macro.data_out));
    proof_assume same_read_words (.condition(original.macro.read_word == mutant.macro.read_word));

    // FIRST READ
    // Until the edge after the first read since reset, the original holds zero and the mutant the word
    // that the macro held through the reset. The macro has no reset, so that word is its start value or
    // the last word read before the reset, and the two copies are compared only from that edge on.
    logic read_edge;
    logic read_pending;     // a read at the last edge
    logic read_loaded;      // a read's word has reached dout since reset

    assign read_edge = bist_en ? (bist_men && bist_ren) : (men && ren);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_loaded <= 1'b0;
        end else begin
            read_pending <= read_edge;
            read_loaded <= read_loaded || read_pending;
        end
    end

    // SCAN
    // A shift loads the read enable from the chain, after which the gate of the original may stay closed
    // where the mutant's is open. The copies are compared in functional use, from the reset after a shift.
    logic scanned;          // a shift since reset

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scanned <= 1'b0;
        end else if (scan_enable) begin
            scanned <= 1'b1;
        end
    end

    // OUTPUTS
    proof_assert outputs_equal (.condition(scanned || !(COMPARE_FROM_RESET || read_loaded) || original_dout == mutant_dout));

    // INVARIANTS
    // Outside the cycle after a read the macro output still holds the word that the original loaded last.
    logic state_equal;
    logic held_word_loaded;

    assign state_equal = original.macro.data_out == mutant.macro.data_out
                      && (scanned || original.dout_enable == read_pending)
                      && (scanned || mutant.dout_enable == read_pending);
    assign held_word_loaded = !read_loaded || read_pending || original_dout == original.macro_dout;

    proof_assert registers_equal (.condition(!REGISTER_INVARIANTS || state_equal));
    proof_assert held_word (.condition(scanned || !REGISTER_INVARIANTS || held_word_loaded));

endmodule
