// Replays the previous slot locked to the sample writer and demodulates its payload.
module demodulator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               srst,
    input  logic               scan_enable,
    input  logic               scan_in,
    output logic               scan_out,

    // SAMPLE WRITER
    input  logic               slot_start,
    input  logic               write_strobe,
    input  logic [8:0]         write_index,
    input  logic               write_bank,
    input  logic               slip_applied,

    // SEARCH RESULT
    input  logic               result_valid,
    input  logic [3:0]         b_best,
    input  logic signed [3:0]  t_best,
    input  logic signed [1:0]  dq,
    input  logic signed [7:0]  mu_new,
    input  logic               detected,
    input  logic [15:0]        slot_number,
    input  logic [7:0]         freq_index,
    input  logic               state_reset_flag,
    input  logic               slot_void,

    // HOST REGISTERS
    input  logic [127:0]       uw,
    input  logic [15:0]        bin_step,
    input  logic [11:0]        loop_gain,
    input  logic               symbol_ack,
    input  logic               symbol_ack_bank,

    // SAMPLE RAM PORT B
    output logic [1:0]         sample_read_enable,
    output logic [8:0]         sample_read_address,
    input  logic [31:0]        sample_read_data_0,
    input  logic [31:0]        sample_read_data_1,

    // SYMBOL RAM WRITE PORTS
    output logic               symbol_ram0_men,
    output logic               symbol_ram0_wen,
    output logic [8:0]         symbol_ram0_addr,
    output logic [31:0]        symbol_ram0_din,
    output logic               symbol_ram1_men,
    output logic               symbol_ram1_wen,
    output logic [8:0]         symbol_ram1_addr,
    output logic [31:0]        symbol_ram1_din,

    // STATUS AND EVENTS
    output logic               demod_active,
    output logic               fill_bank,
    output logic [1:0]         bank_ready,
    output logic               overflow,
    output logic               carrier_error_valid,
    output logic               carrier_phase_update
);

    localparam logic [8:0] FIRST_READ = 9'd24;
    localparam logic [8:0] LAST_READ = 9'd500;
    localparam logic [8:0] LAST_SAMPLE = 9'd511;
    localparam logic [8:0] FIRST_TRIGGER = 9'd33;    // sample p+1 of symbol 0 at t = 0
    localparam logic [6:0] SYMBOLS = 7'd116;

    // Search result held from result_valid until the next slot starts
    logic               result_pending;
    logic [3:0]         held_b_best;
    logic signed [3:0]  held_t_best;
    logic signed [1:0]  held_dq;
    logic signed [7:0]  held_mu;
    logic               held_detected;
    logic [15:0]        held_slot_number;
    logic [7:0]         held_freq_index;
    logic               held_state_reset;
    logic               held_void;
    logic               slot_slip;

    logic               replay_armed;
    logic               replay_start;
    logic               slot_begin;
    logic [31:0]        header_word;
    logic               read_request;
    logic               first_read;
    logic               symbol_trigger;
    logic [8:0]         trigger_index;
    logic [6:0]         symbol_index;
    logic               symbols_done;

    logic               read_bank_1;
    logic               read_bank_2;
    logic               read_bank_3;
    logic               read_valid_2;
    logic               read_valid_3;
    logic               read_trigger_1;
    logic               read_trigger_2;
    logic               read_trigger_3;
    logic [31:0]        sample_word;

    logic               result_clk;
    logic               read_position_enable;
    logic               read_position_clk;
    logic               gated_clk;
    logic               interpolation_valid;
    logic signed [10:0] symbol_i;
    logic signed [10:0] symbol_q;
    logic signed [10:0] middle_i;
    logic signed [10:0] middle_q;
    logic signed [7:0]  mu;
    logic               soft_valid;
    logic [3:0]         soft_i;
    logic [3:0]         soft_q;
    logic               srst_held;
    logic               clear_start;

    logic [13:0]        scan_link;

    // SCAN CHAIN
    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[13];

    // RESULT CAPTURE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_pending <= 1'b0;
        end else if (scan_enable) begin
            result_pending <= scan_link[0];
        end else if (srst) begin
            result_pending <= 1'b0;
        end else if (result_valid) begin
            result_pending <= 1'b1;
        end else if (slot_start) begin
            result_pending <= 1'b0;
        end
    end

    assign scan_link[1] = result_pending;

    clock_gate u_result_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (result_valid),
        .scan_enable (scan_enable),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_b_best <= '0;
            held_t_best <= '0;
            held_dq <= '0;
            held_mu <= '0;
            held_detected <= 1'b0;
            held_slot_number <= '0;
            held_freq_index <= '0;
            held_state_reset <= 1'b0;
            held_void <= 1'b0;
        end else if (scan_enable) begin
            {held_b_best, held_t_best, held_dq, held_mu, held_detected, held_slot_number, held_freq_index,
             held_state_reset, held_void}
                <= {held_b_best[2:0], held_t_best, held_dq, held_mu, held_detected, held_slot_number,
                    held_freq_index, held_state_reset, held_void, scan_link[1]};
        end else begin
            held_b_best <= b_best;
            held_t_best <= t_best;
            held_dq <= dq;
            held_mu <= mu_new;
            held_detected <= detected;
            held_slot_number <= slot_number;
            held_freq_index <= freq_index;
            held_state_reset <= state_reset_flag;
            held_void <= slot_void;
        end
    end

    assign scan_link[2] = held_b_best[3];

    // The slip flag is a level for the slot being written, so it is taken with that
    // slot's last sample.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_slip <= 1'b0;
        end else if (scan_enable) begin
            slot_slip <= scan_link[2];
        end else if (srst) begin
            slot_slip <= 1'b0;
        end else if (write_strobe && (write_index == LAST_SAMPLE)) begin
            slot_slip <= slip_applied;
        end
    end

    assign scan_link[3] = slot_slip;

    // REPLAY CONTROL
    assign slot_begin = slot_start && result_pending && !held_void;
    assign header_word = {held_slot_number, held_freq_index, 5'b0, slot_slip, held_state_reset, held_detected};
    assign first_read = replay_armed && write_strobe && (write_index == FIRST_READ);
    assign read_request = first_read || (demod_active && write_strobe && (write_index <= LAST_READ));
    assign symbols_done = (symbol_index == SYMBOLS);
    assign symbol_trigger = read_request && (write_index == trigger_index) && !symbols_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_armed <= 1'b0;
            replay_start <= 1'b0;
            demod_active <= 1'b0;
        end else if (scan_enable) begin
            {replay_armed, replay_start, demod_active} <= {replay_start, demod_active, scan_link[3]};
        end else if (srst) begin
            replay_armed <= 1'b0;
            replay_start <= 1'b0;
            demod_active <= 1'b0;
        end else begin
            replay_start <= first_read;
            if (slot_start) begin
                replay_armed <= slot_begin;
                demod_active <= 1'b0;
            end else if (first_read) begin
                replay_armed <= 1'b0;
                demod_active <= 1'b1;
            end else if (demod_active && symbols_done && !write_strobe && (write_index >= LAST_READ)) begin
                demod_active <= 1'b0;
            end
        end
    end

    assign scan_link[4] = replay_armed;

    // CLEAR START
    // A gate opens for the first cycle of srst only, since its registers then hold their clear values, so
    // the gates stay closed through an MBIST run, which holds srst.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            srst_held <= 1'b0;
        end else if (scan_enable) begin
            srst_held <= scan_link[4];
        end else begin
            srst_held <= srst;
        end
    end

    assign scan_link[5] = srst_held;

    assign clear_start = srst && !srst_held;

    // READ POSITION
    // Reads and symbol triggers come only with a sample write, and symbol steps with a
    // carrier phase update, so the read position is clocked only in those cycles.
    assign read_position_enable = clear_start || slot_start || write_strobe || carrier_phase_update;

    clock_gate u_read_position_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (read_position_enable),
        .scan_enable (scan_enable),
        .gated_clk   (read_position_clk)
    );

    always_ff @(posedge read_position_clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_index <= '0;
            symbol_index <= '0;
        end else if (scan_enable) begin
            {trigger_index, symbol_index} <= {trigger_index[7:0], symbol_index, scan_link[5]};
        end else if (srst) begin
            trigger_index <= '0;
            symbol_index <= '0;
        end else if (slot_start) begin
            trigger_index <= FIRST_TRIGGER + 9'($signed(held_t_best));
            symbol_index <= '0;
        end else begin
            if (symbol_trigger) begin
                trigger_index <= trigger_index + 9'd4;
            end
            if (carrier_phase_update) begin
                symbol_index <= symbol_index + 7'd1;
            end
        end
    end

    assign scan_link[6] = trigger_index[8];

    // SAMPLE READ
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_read_enable <= '0;
            read_trigger_1 <= 1'b0;
        end else if (scan_enable) begin
            {sample_read_enable, read_trigger_1} <= {sample_read_enable[0], read_trigger_1, scan_link[6]};
        end else if (srst) begin
            sample_read_enable <= '0;
            read_trigger_1 <= 1'b0;
        end else begin
            sample_read_enable[0] <= read_request && write_bank;
            sample_read_enable[1] <= read_request && !write_bank;
            read_trigger_1 <= symbol_trigger;
        end
    end

    assign scan_link[7] = sample_read_enable[1];

    // The write position moves only at a write strobe, so the address and bank take the
    // read position clock. Under srst they follow the cleared write position, which no
    // read uses.
    always_ff @(posedge read_position_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_read_address <= '0;
            read_bank_1 <= 1'b0;
        end else if (scan_enable) begin
            {sample_read_address, read_bank_1} <= {sample_read_address[7:0], read_bank_1, scan_link[7]};
        end else begin
            sample_read_address <= write_index;
            read_bank_1 <= !write_bank;
        end
    end

    assign scan_link[8] = sample_read_address[8];

    // The RAM wrapper returns data two cycles after the address register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_2 <= 1'b0;
            read_valid_3 <= 1'b0;
            read_trigger_2 <= 1'b0;
            read_trigger_3 <= 1'b0;
            read_bank_2 <= 1'b0;
            read_bank_3 <= 1'b0;
        end else if (scan_enable) begin
            {read_valid_2, read_valid_3, read_trigger_2, read_trigger_3, read_bank_2, read_bank_3}
                <= {read_valid_3, read_trigger_2, read_trigger_3, read_bank_2, read_bank_3, scan_link[8]};
        end else if (srst) begin
            read_valid_2 <= 1'b0;
            read_valid_3 <= 1'b0;
            read_trigger_2 <= 1'b0;
            read_trigger_3 <= 1'b0;
        end else begin
            read_valid_2 <= |sample_read_enable;
            read_valid_3 <= read_valid_2;
            read_trigger_2 <= read_trigger_1;
            read_trigger_3 <= read_trigger_2;
            read_bank_2 <= read_bank_1;
            read_bank_3 <= read_bank_2;
        end
    end

    assign scan_link[9] = read_valid_2;

    assign sample_word = read_bank_3 ? sample_read_data_1 : sample_read_data_0;

    // CLOCK GATE
    clock_gate u_clock_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (demod_active || clear_start),
        .scan_enable (scan_enable),
        .gated_clk   (gated_clk)
    );

    // DATAPATH
    timing_interpolator u_timing_interpolator (
        .clk                 (gated_clk),
        .rst_n               (rst_n),
        .srst                (srst),
        .scan_enable         (scan_enable),
        .scan_in             (scan_link[9]),
        .scan_out            (scan_link[10]),
        .replay_start        (replay_start),
        .sample_valid        (read_valid_3),
        .symbol_trigger      (read_trigger_3),
        .sample_i            (sample_word[24:16]),
        .sample_q            (sample_word[8:0]),
        .mu                  (mu),
        .interpolation_valid (interpolation_valid),
        .symbol_i            (symbol_i),
        .symbol_q            (symbol_q),
        .middle_i            (middle_i),
        .middle_q            (middle_q)
    );

    timing_loop u_timing_loop (
        .clk                 (gated_clk),
        .rst_n               (rst_n),
        .srst                (srst),
        .scan_enable         (scan_enable),
        .scan_in             (scan_link[10]),
        .scan_out            (scan_link[11]),
        .replay_start        (replay_start),
        .mu_initial          (held_mu),
        .interpolation_valid (interpolation_valid),
        .first_symbol        (symbol_index == 7'd0),
        .symbol_i            (symbol_i),
        .symbol_q            (symbol_q),
        .middle_i            (middle_i),
        .middle_q            (middle_q),
        .mu                  (mu)
    );

    carrier_loop u_carrier_loop (
        .clk                  (gated_clk),
        .rst_n                (rst_n),
        .srst                 (srst),
        .scan_enable          (scan_enable),
        .scan_in              (scan_link[11]),
        .scan_out             (scan_link[12]),
        .replay_start         (replay_start),
        .b_best               (held_b_best),
        .dq                   (held_dq),
        .bin_step             (bin_step),
        .kp_shift             (loop_gain[3:0]),
        .ki_shift             (loop_gain[7:4]),
        .soft_shift           (loop_gain[11:8]),
        .interpolation_valid  (interpolation_valid),
        .symbol_i             (symbol_i),
        .symbol_q             (symbol_q),
        .training             (!symbol_index[6]),
        .reference_symbol     ({uw[{symbol_index[5:0], 1'b1}], uw[{symbol_index[5:0], 1'b0}]}),
        .carrier_error_valid  (carrier_error_valid),
        .carrier_phase_update (carrier_phase_update),
        .soft_valid           (soft_valid),
        .soft_i               (soft_i),
        .soft_q               (soft_q)
    );

    // SYMBOL OUTPUT
    symbol_writer u_symbol_writer (
        .clk              (clk),
        .rst_n            (rst_n),
        .srst             (srst),
        .scan_enable      (scan_enable),
        .scan_in          (scan_link[12]),
        .scan_out         (scan_link[13]),
        .slot_begin       (slot_begin),
        .header_word      (header_word),
        .soft_valid       (soft_valid),
        .soft_i           (soft_i),
        .soft_q           (soft_q),
        .symbol_index     (symbol_index),
        .symbol_ack       (symbol_ack),
        .symbol_ack_bank  (symbol_ack_bank),
        .symbol_ram0_men  (symbol_ram0_men),
        .symbol_ram0_wen  (symbol_ram0_wen),
        .symbol_ram0_addr (symbol_ram0_addr),
        .symbol_ram0_din  (symbol_ram0_din),
        .symbol_ram1_men  (symbol_ram1_men),
        .symbol_ram1_wen  (symbol_ram1_wen),
        .symbol_ram1_addr (symbol_ram1_addr),
        .symbol_ram1_din  (symbol_ram1_din),
        .fill_bank        (fill_bank),
        .bank_ready       (bank_ready),
        .overflow         (overflow)
    );

endmodule
