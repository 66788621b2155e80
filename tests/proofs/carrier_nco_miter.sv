// Proves that carrier_nco with srst setting load_pending gives the same outputs as the original, given
// scan_enable low.
module carrier_nco_miter #(
    parameter bit REGISTER_INVARIANTS = 1'b1
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              srst,
    input  logic              scan_enable,
    input  logic              load,
    input  logic [23:0]       load_frequency,
    input  logic              in_valid,
    input  logic signed [7:0] in_i,
    input  logic signed [7:0] in_q
);

    logic              original_out_valid;
    logic [7:0]        original_out_index;
    logic signed [7:0] original_out_i;
    logic signed [7:0] original_out_q;
    logic              mutant_out_valid;
    logic [7:0]        mutant_out_index;
    logic signed [7:0] mutant_out_i;
    logic signed [7:0] mutant_out_q;

    carrier_nco original (
        .*,
        .scan_in  (1'b0),
        .scan_out (),
        .out_valid(original_out_valid),
        .out_index(original_out_index),
        .out_i    (original_out_i),
        .out_q    (original_out_q)
    );

    carrier_nco_mutant mutant (
        .*,
        .scan_in  (1'b0),
        .scan_out (),
        .out_valid(mutant_out_valid),
        .out_index(mutant_out_index),
        .out_i    (mutant_out_i),
        .out_q    (mutant_out_q)
    );

    // CONDITIONS
    // The proof starts in reset, and rst_n is free after the first step.
    logic first_step;

    proof_first_step u_first_step (.first(first_step));

    proof_assume start_in_reset (.condition(!first_step || !rst_n));
    proof_assume functional_mode (.condition(!scan_enable));

    // OUTPUTS
    proof_assert outputs_equal (.condition({original_out_valid, original_out_index, original_out_i, original_out_q}
                                           == {mutant_out_valid, mutant_out_index, mutant_out_i, mutant_out_q}));

    // INVARIANTS
    // After srst the mutant holds a load that the original does not. It applies the cleared word, which
    // leaves phase and frequency at zero as the original's accumulator does. srst_held high means that
    // the first srst edge has already cleared the gated registers.
    logic state_equal;
    logic accumulator_clear;
    logic extra_load_harmless;
    logic cleared_under_srst;

    assign state_equal = original.srst_held == mutant.srst_held
                      && original.input_count == mutant.input_count
                      && original.pending_frequency == mutant.pending_frequency
                      && original.phase == mutant.phase
                      && original.frequency == mutant.frequency;
    assign accumulator_clear = original.pending_frequency == '0 && original.phase == '0 && original.frequency == '0;
    assign extra_load_harmless = original.load_pending == mutant.load_pending
                              || (!original.load_pending && accumulator_clear);
    assign cleared_under_srst = !original.srst_held || (accumulator_clear && !original.load_pending);

    proof_assert registers_equal (.condition(!REGISTER_INVARIANTS || state_equal));
    proof_assert load_pending_harmless (.condition(!REGISTER_INVARIANTS || extra_load_harmless));
    proof_assert srst_cleared (.condition(!REGISTER_INVARIANTS || cleared_under_srst));

endmodule
