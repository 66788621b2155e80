// Peak search over the correlator magnitudes, with neighbour refinement and the hop-state write-back.
module peak_search #(
    parameter int LANES = 8
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                srst,
    input  logic                scan_enable,
    input  logic                scan_in,
    output logic                scan_out,

    // SEARCH
    input  logic                search_begin,
    input  logic                magnitude_valid,
    input  logic [LANES*17-1:0] lane_magnitudes,
    input  logic [15:0]         bin_step,
    input  logic [15:0]         detect_threshold,
    output logic                search_active,
    output logic                search_done,

    // SLOT STATE
    input  logic [23:0]         state_freq,
    input  logic signed [7:0]   state_mu,
    input  logic [7:0]          slot_index,
    input  logic [15:0]         slot_number,
    input  logic                slot_void,
    input  logic                state_reset_flag,

    // WRITE-BACK
    output logic                wb_req,
    output logic [7:0]          wb_index,
    output logic [55:0]         wb_carrier,
    output logic [55:0]         wb_timing,
    input  logic                wb_done,
    output logic                search_writeback,
    output logic [11:0]         search_cycles,      // length of the last search that wrote back

    // SLIP
    output logic                slip_drop,
    output logic                slip_repeat,

    // RESULT
    output logic [3:0]          result_b_best,
    output logic signed [3:0]   result_t_best,
    output logic signed [1:0]   result_dq,
    output logic signed [7:0]   result_mu_new,
    output logic                result_detected,
    output logic [7:0]          result_index,
    output logic [15:0]         result_slot_number,
    output logic                result_state_reset
);

    localparam logic [3:0] LAST_LANE = 4'(LANES - 1);

    logic               gated_clk;
    logic               clock_enable;
    logic               slot_enable;
    logic               visit_enable;
    logic               row_enable;
    logic               best_enable;
    logic               decision_enable;
    logic               result_enable;
    logic               length_enable;
    logic               slot_clk;
    logic               visit_clk;
    logic               row_clk;
    logic               best_clk;
    logic               decision_clk;
    logic               result_clk;
    logic               length_clk;
    logic               active;
    logic [11:0]        search_count;   // cycles since the first read

    logic [23:0]        old_freq;
    logic signed [7:0]  old_mu;
    logic               void_slot;

    logic               scan_run;
    logic               scan_go;
    logic               scan_end;
    logic [3:0]         scan_lane;
    logic [3:0]         scan_bin;
    logic [3:0]         scan_offset;    // t + 4
    logic [16:0]        scan_magnitude;

    logic               visit_valid;
    logic               visit_last;
    logic [16:0]        visit_magnitude;
    logic [3:0]         visit_bin;
    logic [3:0]         visit_offset;
    logic [16:0]        row [16];       // the last 16 visits, row[15] is one timing offset back

    logic               new_best;
    logic               right_match;
    logic               down_match;
    logic [16:0]        best_magnitude;
    logic [3:0]         best_bin;
    logic [3:0]         best_offset;
    logic [16:0]        neighbour_up;
    logic [16:0]        neighbour_down;
    logic [16:0]        neighbour_left;
    logic [16:0]        neighbour_right;
    logic               settled;

    logic signed [17:0] up_wide;
    logic signed [17:0] down_wide;
    logic signed [17:0] left_wide;
    logic signed [17:0] right_wide;
    logic signed [17:0] quarter_wide;
    logic [19:0]        product_low;
    logic [19:0]        frequency_product;
    logic               decided;
    logic               mu_increase;
    logic               mu_decrease;
    logic               dq_plus;
    logic               dq_minus;
    logic [19:0]        bin_product;    // (b_best - 8) * BIN_STEP

    logic [19:0]        quarter_step;
    logic [19:0]        dq_term;
    logic [19:0]        frequency_offset;
    logic signed [8:0]  mu_step;
    logic signed [8:0]  mu_sum;
    logic signed [7:0]  mu_limited;
    logic               write_back;
    logic [23:0]        new_freq;
    logic               srst_held;
    logic               clear_start;

    logic [14:0]        scan_link;

    // SCAN
    assign scan_link[0] = scan_in;
    assign scan_link[1] = srst_held;
    assign scan_link[2] = active;
    assign scan_link[3] = search_count[11];
    assign scan_link[4] = search_cycles[11];
    assign scan_link[5] = old_freq[23];
    assign scan_link[6] = scan_run;
    assign scan_link[7] = visit_valid;
    assign scan_link[8] = visit_magnitude[16];
    assign scan_link[9] = row[15][16];
    assign scan_link[10] = best_magnitude[16];
    assign scan_link[11] = settled;
    assign scan_link[12] = mu_increase;
    assign scan_link[13] = new_freq[23];
    assign scan_link[14] = wb_req;
    assign scan_out = scan_link[14];

    // CLEAR START
    // A gate opens for the first cycle of srst only, since its registers then hold their clear values, so
    // the gates stay closed through an MBIST run, which holds srst.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            srst_held <= 1'b0;
        end else if (scan_enable) begin
            srst_held <= scan_link[0];
        end else begin
            srst_held <= srst;
        end
    end

    assign clear_start = srst && !srst_held;

    // CLOCK GATE
    assign clock_enable = clear_start || search_begin || active;

    clock_gate u_clock_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (clock_enable),
        .scan_enable(scan_enable),
        .gated_clk  (gated_clk)
    );

    // BANK GATES
    // Each bank loads only on its own event, so it is clocked only then. The gates sit behind the unit gate.
    assign slot_enable = search_begin || srst;
    assign visit_enable = search_begin || scan_go || srst;
    assign row_enable = visit_valid || srst;
    assign best_enable = search_begin || visit_valid || srst;
    assign decision_enable = settled || srst;
    assign result_enable = decided || srst;
    assign length_enable = wb_req || srst;

    clock_gate u_slot_gate (
        .clk        (gated_clk),
        .reset_n    (rst_n),
        .enable     (slot_enable),
        .scan_enable(scan_enable),
        .gated_clk  (slot_clk)
    );

    clock_gate u_visit_gate (
        .clk        (gated_clk),
        .reset_n    (rst_n),
        .enable     (visit_enable),
        .scan_enable(scan_enable),
        .gated_clk  (visit_clk)
    );

    clock_gate u_row_gate (
        .clk        (gated_clk),
        .reset_n    (rst_n),
        .enable     (row_enable),
        .scan_enable(scan_enable),
        .gated_clk  (row_clk)
    );

    clock_gate u_best_gate (
        .clk        (gated_clk),
        .reset_n    (rst_n),
        .enable     (best_enable),
        .scan_enable(scan_enable),
        .gated_clk  (best_clk)
    );

    clock_gate u_decision_gate (
        .clk        (gated_clk),
        .reset_n    (rst_n),
        .enable     (decision_enable),
        .scan_enable(scan_enable),
        .gated_clk  (decision_clk)
    );

    clock_gate u_result_gate (
        .clk        (gated_clk),
        .reset_n    (rst_n),
        .enable     (result_enable),
        .scan_enable(scan_enable),
        .gated_clk  (result_clk)
    );

    clock_gate u_length_gate (
        .clk        (gated_clk),
        .reset_n    (rst_n),
        .enable     (length_enable),
        .scan_enable(scan_enable),
        .gated_clk  (length_clk)
    );

    // SEARCH STATE
    assign search_active = search_begin || active;
    assign search_writeback = wb_req && wb_done;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (scan_enable) begin
            active <= scan_link[1];
        end else if (srst) begin
            active <= 1'b0;
        end else if (search_begin) begin
            active <= 1'b1;
        end else if ((search_done && !wb_req) || search_writeback) begin
            active <= 1'b0;
        end
    end

    // SEARCH LENGTH
    // The count is 1 in the cycle after the first read, so at the write-back it equals the distance to the
    // first read. It stops at its top value.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            search_count <= '0;
        end else if (scan_enable) begin
            search_count <= {search_count[10:0], scan_link[2]};
        end else if (srst) begin
            search_count <= '0;
        end else if (search_begin) begin
            search_count <= 12'd1;
        end else if (search_count != 12'hfff) begin
            search_count <= search_count + 12'd1;
        end
    end

    // The write-back may wait for its grant with wb_req high, so the load keeps its condition.
    always_ff @(posedge length_clk or negedge rst_n) begin
        if (!rst_n) begin
            search_cycles <= '0;
        end else if (scan_enable) begin
            search_cycles <= {search_cycles[10:0], scan_link[3]};
        end else if (srst) begin
            search_cycles <= '0;
        end else if (search_writeback) begin
            search_cycles <= search_count;
        end
    end

    // SLOT STATE
    // The slot's state is held from the first read, because the hop controller loads the next slot's state
    // before the demodulator takes this result.
    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            old_freq <= '0;
            old_mu <= '0;
            void_slot <= 1'b0;
            result_index <= '0;
            result_slot_number <= '0;
            result_state_reset <= 1'b0;
        end else if (scan_enable) begin
            {old_freq, old_mu, void_slot, result_index, result_slot_number, result_state_reset}
                <= {old_freq[22:0], old_mu, void_slot, result_index, result_slot_number, result_state_reset,
                    scan_link[4]};
        end else if (srst) begin
            old_freq <= '0;
            old_mu <= '0;
            void_slot <= 1'b0;
            result_index <= '0;
            result_slot_number <= '0;
            result_state_reset <= 1'b0;
        end else begin
            old_freq <= state_freq;
            old_mu <= state_mu;
            void_slot <= slot_void;
            result_index <= slot_index;
            result_slot_number <= slot_number;
            result_state_reset <= state_reset_flag;
        end
    end

    // LANE SCAN
    // One lane is read a cycle while the lanes hold their magnitudes, and idle lanes past bin 15 are skipped.
    assign scan_go = magnitude_valid || scan_run;
    assign scan_end = (scan_lane == LAST_LANE) || (scan_bin == 4'd15);

    always_comb begin
        scan_magnitude = '0;
        for (int l = 0; l < LANES; l++) begin
            if (scan_lane == 4'(l)) begin
                scan_magnitude = lane_magnitudes[17*l +: 17];
            end
        end
    end

    always_ff @(posedge visit_clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_run <= 1'b0;
            scan_lane <= '0;
            scan_bin <= '0;
            scan_offset <= '0;
        end else if (scan_enable) begin
            {scan_run, scan_lane, scan_bin, scan_offset} <= {scan_lane, scan_bin, scan_offset, scan_link[5]};
        end else if (srst) begin
            scan_run <= 1'b0;
            scan_lane <= '0;
            scan_bin <= '0;
            scan_offset <= '0;
        end else if (search_begin) begin
            scan_run <= 1'b0;
            scan_lane <= '0;
            scan_bin <= '0;
            scan_offset <= '0;
        end else begin
            scan_run <= !scan_end;
            scan_lane <= scan_end ? 4'd0 : scan_lane + 4'd1;
            scan_bin <= scan_bin + 4'd1;
            scan_offset <= (scan_bin == 4'd15) ? scan_offset + 4'd1 : scan_offset;
        end
    end

    // VISIT
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            visit_valid <= 1'b0;
            visit_last <= 1'b0;
        end else if (scan_enable) begin
            {visit_valid, visit_last} <= {visit_last, scan_link[6]};
        end else if (srst) begin
            visit_valid <= 1'b0;
            visit_last <= 1'b0;
        end else begin
            visit_valid <= scan_go;
            visit_last <= scan_go && (scan_bin == 4'd15) && (scan_offset == 4'd8);
        end
    end

    // The visit is read only with visit_valid, so between scans it holds a stale position and magnitude.
    always_ff @(posedge visit_clk or negedge rst_n) begin
        if (!rst_n) begin
            visit_magnitude <= '0;
            visit_bin <= '0;
            visit_offset <= '0;
        end else if (scan_enable) begin
            {visit_magnitude, visit_bin, visit_offset}
                <= {visit_magnitude[15:0], visit_bin, visit_offset, scan_link[7]};
        end else if (srst) begin
            visit_magnitude <= '0;
            visit_bin <= '0;
            visit_offset <= '0;
        end else begin
            visit_magnitude <= scan_magnitude;
            visit_bin <= scan_bin;
            visit_offset <= scan_offset;
        end
    end

    // ROW OF MAGNITUDES
    always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 16; i++) begin
                row[i] <= '0;
            end
        end else if (scan_enable) begin
            row[0] <= {row[0][15:0], scan_link[8]};
            for (int i = 1; i < 16; i++) begin
                row[i] <= {row[i][15:0], row[i-1][16]};
            end
        end else if (srst) begin
            for (int i = 0; i < 16; i++) begin
                row[i] <= '0;
            end
        end else begin
            row[0] <= visit_magnitude;
            for (int i = 1; i < 16; i++) begin
                row[i] <= row[i-1];
            end
        end
    end

    // BEST AND NEIGHBOURS
    // Before the first visit the best is (t = -4, b = 0) at zero, so a grid of zeros keeps the first hypothesis.
    // Right and down arrive after the best and are taken when their position comes by.
    assign new_best = visit_valid && (visit_magnitude > best_magnitude);
    assign right_match = visit_valid && (visit_offset == best_offset) && (visit_bin == best_bin + 4'd1);
    assign down_match = visit_valid && (visit_offset == best_offset + 4'd1) && (visit_bin == best_bin);

    // The best and its neighbours change only on a search start or a visit, but not on every visit, so the
    // loads keep their conditions.
    always_ff @(posedge best_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_magnitude <= '0;
            best_bin <= '0;
            best_offset <= '0;
            neighbour_up <= '0;
            neighbour_down <= '0;
            neighbour_left <= '0;
            neighbour_right <= '0;
        end else if (scan_enable) begin
            {best_magnitude, best_bin, best_offset, neighbour_up, neighbour_down, neighbour_left, neighbour_right}
                <= {best_magnitude[15:0], best_bin, best_offset, neighbour_up, neighbour_down, neighbour_left,
                    neighbour_right, scan_link[9]};
        end else if (srst) begin
            best_magnitude <= '0;
            best_bin <= '0;
            best_offset <= '0;
            neighbour_up <= '0;
            neighbour_down <= '0;
            neighbour_left <= '0;
            neighbour_right <= '0;
        end else if (search_begin) begin
            best_magnitude <= '0;
            best_bin <= '0;
            best_offset <= '0;
            neighbour_up <= '0;
            neighbour_down <= '0;
            neighbour_left <= '0;
            neighbour_right <= '0;
        end else if (new_best) begin
            best_magnitude <= visit_magnitude;
            best_bin <= visit_bin;
            best_offset <= visit_offset;
            neighbour_up <= (visit_offset == 4'd0) ? '0 : row[15];
            neighbour_down <= '0;
            neighbour_left <= (visit_bin == 4'd0) ? '0 : row[0];
            neighbour_right <= '0;
        end else begin
            if (down_match) begin
                neighbour_down <= visit_magnitude;
            end
            if (right_match) begin
                neighbour_right <= visit_magnitude;
            end
        end
    end

    // REFINEMENT DECISIONS
    assign up_wide = {1'b0, neighbour_up};
    assign down_wide = {1'b0, neighbour_down};
    assign left_wide = {1'b0, neighbour_left};
    assign right_wide = {1'b0, neighbour_right};
    assign quarter_wide = {3'b000, best_magnitude[16:2]};

    // (b - 8) is b with its top bit inverted, so the product is b[2:0] * BIN_STEP less 8 * BIN_STEP when b < 8.
    assign product_low = ({20{best_bin[0]}} & {4'b0000, bin_step})
                       + ({20{best_bin[1]}} & {3'b000, bin_step, 1'b0})
                       + ({20{best_bin[2]}} & {2'b00, bin_step, 2'b00});
    assign frequency_product = best_bin[3] ? product_low : product_low - {1'b0, bin_step, 3'b000};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            settled <= 1'b0;
            decided <= 1'b0;
        end else if (scan_enable) begin
            {settled, decided} <= {decided, scan_link[10]};
        end else if (srst) begin
            settled <= 1'b0;
            decided <= 1'b0;
        end else if (settled) begin
            settled <= 1'b0;
            decided <= 1'b1;
        end else begin
            settled <= visit_last;
            decided <= 1'b0;
        end
    end

    always_ff @(posedge decision_clk or negedge rst_n) begin
        if (!rst_n) begin
            mu_increase <= 1'b0;
            mu_decrease <= 1'b0;
            dq_plus <= 1'b0;
            dq_minus <= 1'b0;
            result_detected <= 1'b0;
            bin_product <= '0;
        end else if (scan_enable) begin
            {mu_increase, mu_decrease, dq_plus, dq_minus, result_detected, bin_product}
                <= {mu_decrease, dq_plus, dq_minus, result_detected, bin_product, scan_link[11]};
        end else if (srst) begin
            mu_increase <= 1'b0;
            mu_decrease <= 1'b0;
            dq_plus <= 1'b0;
            dq_minus <= 1'b0;
            result_detected <= 1'b0;
            bin_product <= '0;
        end else begin
            mu_increase <= (down_wide - up_wide) > quarter_wide;
            mu_decrease <= (up_wide - down_wide) > quarter_wide;
            dq_plus <= (right_wide - left_wide) > quarter_wide;
            dq_minus <= (left_wide - right_wide) > quarter_wide;
            result_detected <= best_magnitude[16:1] >= detect_threshold;
            bin_product <= frequency_product;
        end
    end

    // NEW STATE
    assign quarter_step = {6'b000000, bin_step[15:2]};
    assign dq_term = dq_plus ? quarter_step : (dq_minus ? -quarter_step : 20'd0);
    assign frequency_offset = bin_product + dq_term;
    assign mu_step = mu_increase ? 9'sd64 : (mu_decrease ? -9'sd64 : 9'sd0);
    assign mu_sum = 9'(old_mu) + mu_step;
    assign mu_limited = (mu_sum > 9'sd127) ? 8'sd127 : ((mu_sum < -9'sd128) ? -8'sd128 : 8'(mu_sum));
    assign write_back = result_detected && !void_slot;

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            new_freq <= '0;
            result_mu_new <= '0;
        end else if (scan_enable) begin
            {new_freq, result_mu_new} <= {new_freq[22:0], result_mu_new, scan_link[12]};
        end else if (srst) begin
            new_freq <= '0;
            result_mu_new <= '0;
        end else begin
            new_freq <= old_freq + {frequency_offset, 4'b0000};
            result_mu_new <= mu_limited;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            wb_req <= 1'b0;
            search_done <= 1'b0;
            slip_drop <= 1'b0;
            slip_repeat <= 1'b0;
        end else if (scan_enable) begin
            {wb_req, search_done, slip_drop, slip_repeat} <= {search_done, slip_drop, slip_repeat, scan_link[13]};
        end else if (srst) begin
            wb_req <= 1'b0;
            search_done <= 1'b0;
            slip_drop <= 1'b0;
            slip_repeat <= 1'b0;
        end else if (decided) begin
            wb_req <= write_back;
            search_done <= 1'b1;
            slip_drop <= write_back && (best_offset > 4'd4);
            slip_repeat <= write_back && (best_offset < 4'd4);
        end else begin
            wb_req <= wb_req && !wb_done;
            search_done <= 1'b0;
            slip_drop <= 1'b0;
            slip_repeat <= 1'b0;
        end
    end

    // RESULT AND WRITE-BACK WORDS
    // Results hold from search_done until the next search begins.
    assign result_b_best = best_bin;
    assign result_t_best = $signed(best_offset - 4'd4);
    assign result_dq = {dq_minus, dq_plus || dq_minus};
    assign wb_index = result_index;
    assign wb_carrier = {16'd0, result_slot_number, new_freq};
    assign wb_timing = {24'd0, {{4{result_t_best[3]}}, result_t_best}, result_slot_number, result_mu_new};

endmodule
