// Proves that peak_search with the slot bank's gate stuck open gives the same outputs as the original, given
// scan_enable low and slot inputs held while a search runs.
module peak_search_miter #(
    parameter bit ASSUME_SLOT_HELD = 1'b1,
    parameter bit REGISTER_INVARIANTS = 1'b1
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               srst,
    input  logic               scan_enable,
    input  logic               scan_in,
    input  logic               search_begin,
    input  logic               magnitude_valid,
    input  logic [8*17-1:0]    lane_magnitudes,
    input  logic [15:0]        bin_step,
    input  logic [15:0]        detect_threshold,
    input  logic [23:0]        state_freq,
    input  logic signed [7:0]  state_mu,
    input  logic [7:0]         slot_index,
    input  logic [15:0]        slot_number,
    input  logic               slot_void,
    input  logic               state_reset_flag,
    input  logic               wb_done
);

    // OUTPUT BUNDLES
    // Every output of each copy, in port order.
    localparam int OUTPUT_WIDTH = 1 + 1 + 1 + 8 + 56 + 56 + 1 + 12 + 1 + 1 + 4 + 4 + 2 + 8 + 1 + 8 + 16 + 1;

    logic [OUTPUT_WIDTH-1:0] original_outputs;
    logic [OUTPUT_WIDTH-1:0] mutant_outputs;

    peak_search original (
        .*,
        .search_active     (original_outputs[0]),
        .search_done       (original_outputs[1]),
        .wb_req            (original_outputs[2]),
        .wb_index          (original_outputs[10:3]),
        .wb_carrier        (original_outputs[66:11]),
        .wb_timing         (original_outputs[122:67]),
        .search_writeback  (original_outputs[123]),
        .search_cycles     (original_outputs[135:124]),
        .slip_drop         (original_outputs[136]),
        .slip_repeat       (original_outputs[137]),
        .result_b_best     (original_outputs[141:138]),
        .result_t_best     (original_outputs[145:142]),
        .result_dq         (original_outputs[147:146]),
        .result_mu_new     (original_outputs[155:148]),
        .result_detected   (original_outputs[156]),
        .result_index      (original_outputs[164:157]),
        .result_slot_number(original_outputs[180:165]),
        .result_state_reset(original_outputs[181]),
        .scan_out          ()
    );

    peak_search_mutant mutant (
        .*,
        .search_active     (mutant_outputs[0]),
        .search_done       (mutant_outputs[1]),
        .wb_req            (mutant_outputs[2]),
        .wb_index          (mutant_outputs[10:3]),
        .wb_carrier        (mutant_outputs[66:11]),
        .wb_timing         (mutant_outputs[122:67]),
        .search_writeback  (mutant_outputs[123]),
        .search_cycles     (mutant_outputs[135:124]),
        .slip_drop         (mutant_outputs[136]),
        .slip_repeat       (mutant_outputs[137]),
        .result_b_best     (mutant_outputs[141:138]),
        .result_t_best     (mutant_outputs[145:142]),
        .result_dq         (mutant_outputs[147:146]),
        .result_mu_new     (mutant_outputs[155:148]),
        .result_detected   (mutant_outputs[156]),
        .result_index      (mutant_outputs[164:157]),
        .result_slot_number(mutant_outputs[180:165]),
        .result_state_reset(mutant_outputs[181]),
        .scan_out          ()
    );

    // CONDITIONS
    // The proof starts in reset, and rst_n is free after the first step.
    logic first_step;

    proof_first_step u_first_step (.first(first_step));

    proof_assume start_in_reset (.condition(!first_step || !rst_n));
    proof_assume functional_mode (.condition(!scan_enable));

    // SLOT INPUTS HELD
    // The slot inputs keep the value of the last edge in every cycle with search_active high, except the
    // cycle of search_begin and a cycle of srst, which both load the bank in the original too. Since
    // search_active is search_begin or active, these are exactly the cycles in which the unit clock runs
    // and only the mutant loads the bank.
    logic [57:0] slot_inputs;
    logic [57:0] previous_slot_inputs;
    logic        extra_load;

    assign slot_inputs = {state_freq, state_mu, slot_index, slot_number, slot_void, state_reset_flag};
    assign extra_load = original_outputs[0] && !search_begin && !srst;

    always_ff @(posedge clk) begin
        previous_slot_inputs <= slot_inputs;
    end

    proof_assume slot_held (.condition(!ASSUME_SLOT_HELD || !extra_load || slot_inputs == previous_slot_inputs));

    // OUTPUTS
    proof_assert outputs_equal (.condition(original_outputs == mutant_outputs));

    // INVARIANTS
    // Every register but the bank is the same in both copies. While active the original's bank still holds
    // the slot inputs of the last edge, so the mutant's extra load takes the same word.
    logic [57:0] original_bank;
    logic [57:0] mutant_bank;
    logic        state_equal;
    logic        bank_current;

    assign original_bank = {original.old_freq, original.old_mu, original.result_index, original.result_slot_number,
                            original.void_slot, original.result_state_reset};
    assign mutant_bank = {mutant.old_freq, mutant.old_mu, mutant.result_index, mutant.result_slot_number,
                          mutant.void_slot, mutant.result_state_reset};

    assign state_equal = original_bank == mutant_bank
                      && original.srst_held == mutant.srst_held
                      && original.active == mutant.active
                      && original.search_count == mutant.search_count
                      && original.search_cycles == mutant.search_cycles
                      && original.scan_run == mutant.scan_run
                      && original.scan_lane == mutant.scan_lane
                      && original.scan_bin == mutant.scan_bin
                      && original.scan_offset == mutant.scan_offset
                      && original.visit_valid == mutant.visit_valid
                      && original.visit_last == mutant.visit_last
                      && original.visit_magnitude == mutant.visit_magnitude
                      && original.visit_bin == mutant.visit_bin
                      && original.visit_offset == mutant.visit_offset
                      && original.row == mutant.row
                      && original.best_magnitude == mutant.best_magnitude
                      && original.best_bin == mutant.best_bin
                      && original.best_offset == mutant.best_offset
                      && original.neighbour_up == mutant.neighbour_up
                      && original.neighbour_down == mutant.neighbour_down
                      && original.neighbour_left == mutant.neighbour_left
                      && original.neighbour_right == mutant.neighbour_right
                      && original.settled == mutant.settled
                      && original.decided == mutant.decided
                      && original.mu_increase == mutant.mu_increase
                      && original.mu_decrease == mutant.mu_decrease
                      && original.dq_plus == mutant.dq_plus
                      && original.dq_minus == mutant.dq_minus
                      && original.result_detected == mutant.result_detected
                      && original.bin_product == mutant.bin_product
                      && original.new_freq == mutant.new_freq
                      && original.result_mu_new == mutant.result_mu_new
                      && original.wb_req == mutant.wb_req
                      && original.search_done == mutant.search_done
                      && original.slip_drop == mutant.slip_drop
                      && original.slip_repeat == mutant.slip_repeat;
    assign bank_current = !original.active || original_bank == previous_slot_inputs;

    proof_assert registers_equal (.condition(!REGISTER_INVARIANTS || state_equal));
    proof_assert bank_holds_inputs (.condition(!ASSUME_SLOT_HELD || !REGISTER_INVARIANTS || bank_current));

endmodule
