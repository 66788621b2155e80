// Proves that synth_serial with srst_held stuck at 1 drives the same pins as the original, given scan_enable
// low and start only in a start window.
module synth_serial_miter #(
    parameter bit ASSUME_START_WINDOW = 1'b1,
    parameter bit REGISTER_INVARIANTS = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        srst,
    input  logic        strobe8,
    input  logic        start,
    input  logic        start_window,
    input  logic [23:0] word
);

    logic original_syn_clk;
    logic original_syn_data;
    logic original_syn_le;
    logic mutant_syn_clk;
    logic mutant_syn_data;
    logic mutant_syn_le;

    synth_serial original (
        .*,
        .scan_in (1'b0),
        .scan_out(),
        .syn_clk (original_syn_clk),
        .syn_data(original_syn_data),
        .syn_le  (original_syn_le)
    );

    synth_serial_mutant mutant (
        .*,
        .scan_in (1'b0),
        .scan_out(),
        .syn_clk (mutant_syn_clk),
        .syn_data(mutant_syn_data),
        .syn_le  (mutant_syn_le)
    );

    // CONDITIONS
    // The proof starts in reset, and rst_n is free after the first step.
    logic first_step;

    proof_first_step u_first_step (.first(first_step));

    proof_assume start_in_reset (.condition(!first_step || !rst_n));
    proof_assume functional_mode (.condition(!scan_enable));
    proof_assume start_in_window (.condition(!ASSUME_START_WINDOW || !start || start_window));

    // OUTPUTS
    proof_assert outputs_equal (.condition({original_syn_clk, original_syn_data, original_syn_le}
                                           == {mutant_syn_clk, mutant_syn_data, mutant_syn_le}));

    // INVARIANTS
    // The mutant's shift register keeps its word through srst, so it may differ while the port is
    // idle. Every frame starts by loading the word in both copies.
    logic frame_equal;
    logic shift_equal_or_idle;

    assign frame_equal = original.pending == mutant.pending
                      && original.active == mutant.active
                      && original.step == mutant.step;
    assign shift_equal_or_idle = original.shift == mutant.shift || !(original.pending || original.active);

    proof_assert frame_registers_equal (.condition(!REGISTER_INVARIANTS || frame_equal));
    proof_assert shift_equal_when_busy (.condition(!REGISTER_INVARIANTS || shift_equal_or_idle));

endmodule
