// Proves that host_registers with serving set on every access_clk edge without access_ack gives the same
// outputs as the original, given scan_enable low.
module host_registers_miter #(
    parameter bit REGISTER_INVARIANTS = 1'b1
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,
    input  logic         strobe8,
    input  logic         access_req,
    input  logic         access_write,
    input  logic [15:0]  access_addr,
    input  logic [15:0]  access_wdata,
    input  logic         mbist_active,
    input  logic         mbist_done,
    input  logic         init_busy,
    input  logic         hopping,
    input  logic         pattern_error,
    input  logic         state_error,
    input  logic [15:0]  slot_number,
    input  logic [11:0]  checker_status,
    input  logic [1:0]   bank_ready,
    input  logic         overflow_event,
    input  logic         symbol_fill_bank,
    input  logic         search_done,
    input  logic [8:0]   search_result,
    input  logic [11:0]  search_cycles,
    input  logic         slip_drop,
    input  logic         slip_repeat,
    input  logic         host_pattern_ack,
    input  logic [15:0]  host_pattern_rdata,
    input  logic         host_state_ack,
    input  logic [15:0]  host_state_rdata,
    input  logic         symbol_ram_ack,
    input  logic [31:0]  symbol_ram_rdata
);

    // OUTPUT BUNDLES
    // Every output of each copy, in port order.
    localparam int OUTPUT_WIDTH = 1 + 16 + 8 + 1 + 1 + 1 + 1 + 1 + 10 + 16 + 16 + 16 + 4 + 4 + 4 + 128 + 2 + 6
                                + 1 + 1 + 9 + 14 + 1 + 1 + 11 + 14 + 1 + 10;

    logic [OUTPUT_WIDTH-1:0] original_outputs;
    logic [OUTPUT_WIDTH-1:0] mutant_outputs;

    host_registers original (
        .*,
        .scan_in           (1'b0),
        .scan_out          (),
        .access_ack        (original_outputs[0]),
        .access_rdata      (original_outputs[16:1]),
        .status_byte       (original_outputs[24:17]),
        .busy              (original_outputs[25]),
        .irq               (original_outputs[26]),
        .enable            (original_outputs[27]),
        .parity_invert     (original_outputs[28]),
        .pattern_valid     (original_outputs[29]),
        .pattern_len       (original_outputs[39:30]),
        .syn_high          (original_outputs[55:40]),
        .bin_step          (original_outputs[71:56]),
        .detect_threshold  (original_outputs[87:72]),
        .kp_shift          (original_outputs[91:88]),
        .ki_shift          (original_outputs[95:92]),
        .soft_shift        (original_outputs[99:96]),
        .uw                (original_outputs[227:100]),
        .bank_release      (original_outputs[229:228]),
        .checker_clear     (original_outputs[235:230]),
        .host_pattern_req  (original_outputs[236]),
        .host_pattern_we   (original_outputs[237]),
        .host_pattern_addr (original_outputs[246:238]),
        .host_pattern_wdata(original_outputs[260:247]),
        .host_state_req    (original_outputs[261]),
        .host_state_we     (original_outputs[262]),
        .host_state_addr   (original_outputs[273:263]),
        .host_state_wdata  (original_outputs[287:274]),
        .symbol_ram_req    (original_outputs[288]),
        .symbol_ram_addr   (original_outputs[298:289])
    );

    host_registers_mutant mutant (
        .*,
        .scan_in           (1'b0),
        .scan_out          (),
        .access_ack        (mutant_outputs[0]),
        .access_rdata      (mutant_outputs[16:1]),
        .status_byte       (mutant_outputs[24:17]),
        .busy              (mutant_outputs[25]),
        .irq               (mutant_outputs[26]),
        .enable            (mutant_outputs[27]),
        .parity_invert     (mutant_outputs[28]),
        .pattern_valid     (mutant_outputs[29]),
        .pattern_len       (mutant_outputs[39:30]),
        .syn_high          (mutant_outputs[55:40]),
        .bin_step          (mutant_outputs[71:56]),
        .detect_threshold  (mutant_outputs[87:72]),
        .kp_shift          (mutant_outputs[91:88]),
        .ki_shift          (mutant_outputs[95:92]),
        .soft_shift        (mutant_outputs[99:96]),
        .uw                (mutant_outputs[227:100]),
        .bank_release      (mutant_outputs[229:228]),
        .checker_clear     (mutant_outputs[235:230]),
        .host_pattern_req  (mutant_outputs[236]),
        .host_pattern_we   (mutant_outputs[237]),
        .host_pattern_addr (mutant_outputs[246:238]),
        .host_pattern_wdata(mutant_outputs[260:247]),
        .host_state_req    (mutant_outputs[261]),
        .host_state_we     (mutant_outputs[262]),
        .host_state_addr   (mutant_outputs[273:263]),
        .host_state_wdata  (mutant_outputs[287:274]),
        .symbol_ram_req    (mutant_outputs[288]),
        .symbol_ram_addr   (mutant_outputs[298:289])
    );

    // CONDITIONS
    // The proof starts in reset, and rst_n is free after the first step.
    logic first_step;

    proof_first_step u_first_step (.first(first_step));

    proof_assume start_in_reset (.condition(!first_step || !rst_n));
    proof_assume functional_mode (.condition(!scan_enable));

    // OUTPUTS
    proof_assert outputs_equal (.condition(original_outputs == mutant_outputs));

    // INVARIANTS
    // The registers that no output shows directly. An access_clk edge needs access_req, which makes
    // start the inverse of serving, so both copies then give serving the same value.
    logic state_equal;

    assign state_equal = original.serving == mutant.serving
                      && original.ram_wait == mutant.ram_wait
                      && original.symbol_half == mutant.symbol_half
                      && original.irq_status == mutant.irq_status
                      && original.irq_mask == mutant.irq_mask
                      && original.irq_active_low == mutant.irq_active_low
                      && original.pattern_error_slot == mutant.pattern_error_slot
                      && original.state_error_slot == mutant.state_error_slot
                      && original.slip_count == mutant.slip_count
                      && original.overflow == mutant.overflow
                      && original.last_result == mutant.last_result;

    proof_assert registers_equal (.condition(!REGISTER_INVARIANTS || state_equal));

endmodule
