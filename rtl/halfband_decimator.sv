// Halfband decimation by two of a complex stream, I and Q sharing one datapath.
module halfband_decimator (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              srst,
    input  logic              scan_enable,
    input  logic              scan_in,
    output logic              scan_out,
    input  logic              in_valid,     // at most every second cycle
    input  logic signed [8:0] in_i,
    input  logic signed [8:0] in_q,
    output logic              out_valid,
    output logic signed [8:0] out_i,
    output logic signed [8:0] out_q
);

    localparam int ODD_TAPS = 6;
    localparam int EVEN_TAPS = 3;

    logic                input_odd;                 // parity of the input number n
    logic signed [8:0]   odd_i [ODD_TAPS];          // x[n], x[n-2], ... x[n-10] for n odd
    logic signed [8:0]   odd_q [ODD_TAPS];
    logic signed [8:0]   even_i [EVEN_TAPS];        // x[n-1], x[n-3], x[n-5]
    logic signed [8:0]   even_q [EVEN_TAPS];

    logic                pass_i;
    logic                pass_q;
    logic signed [8:0]   tap [ODD_TAPS];
    logic signed [8:0]   centre_tap;

    logic                folded_valid;
    logic                folded_q;
    logic signed [9:0]   outer_pair;                // taps 0 and 10, weight 3
    logic signed [9:0]   middle_pair;               // taps 2 and 8, weight -25
    logic signed [9:0]   inner_pair;                // taps 4 and 6, weight 150
    logic signed [8:0]   centre;                    // tap 5, weight 256

    logic signed [15:0]  outer_terms;               // within +-14336
    logic signed [18:0]  inner_terms;               // within +-142336
    logic                partial_valid;
    logic                partial_q;
    logic signed [15:0]  partial_outer;
    logic signed [18:0]  partial_inner;

    logic signed [9:0]   scaled;
    logic [8:0]          unused_fraction;
    logic signed [8:0]   clamped;

    logic                odd_enable;
    logic                odd_clk;
    logic                even_enable;
    logic                even_clk;
    logic                fold_enable;
    logic                fold_clk;
    logic                partial_clk;
    logic                out_enable;
    logic                out_clk;
    logic                srst_held;
    logic                clear_start;
    logic [11:0]         scan_link;

    // SCAN
    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[11];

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

    assign scan_link[1] = srst_held;

    assign clear_start = srst && !srst_held;

    // CLOCK GATES
    // Each register bank is clocked only in the cycles that load it. The fold and
    // partial registers then hold between passes, so the shift-add tree and the
    // rounding do not switch while no pass runs.
    assign odd_enable = clear_start | (in_valid & input_odd);
    assign even_enable = clear_start | (in_valid & ~input_odd);
    assign fold_enable = pass_i | pass_q;
    assign out_enable = clear_start | partial_valid;

    clock_gate u_odd_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (odd_enable),
        .scan_enable (scan_enable),
        .gated_clk   (odd_clk)
    );

    clock_gate u_even_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (even_enable),
        .scan_enable (scan_enable),
        .gated_clk   (even_clk)
    );

    clock_gate u_fold_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (fold_enable),
        .scan_enable (scan_enable),
        .gated_clk   (fold_clk)
    );

    clock_gate u_partial_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (folded_valid),
        .scan_enable (scan_enable),
        .gated_clk   (partial_clk)
    );

    clock_gate u_out_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (out_enable),
        .scan_enable (scan_enable),
        .gated_clk   (out_clk)
    );

    // INPUT PARITY
    // Input counting runs from rst_n only, so srst leaves the output phase alone.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_odd <= 1'b0;
        end else if (scan_enable) begin
            input_odd <= scan_link[1];
        end else if (in_valid) begin
            input_odd <= ~input_odd;
        end
    end

    assign scan_link[2] = input_odd;

    // POLYPHASE DELAY LINES
    always_ff @(posedge odd_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < ODD_TAPS; k++) begin
                odd_i[k] <= '0;
                odd_q[k] <= '0;
            end
        end else if (scan_enable) begin
            odd_i[0] <= {odd_i[0][7:0], scan_link[2]};
            odd_q[0] <= {odd_q[0][7:0], odd_i[0][8]};
            for (int k = 1; k < ODD_TAPS; k++) begin
                odd_i[k] <= {odd_i[k][7:0], odd_q[k-1][8]};
                odd_q[k] <= {odd_q[k][7:0], odd_i[k][8]};
            end
        end else if (srst) begin
            for (int k = 0; k < ODD_TAPS; k++) begin
                odd_i[k] <= '0;
                odd_q[k] <= '0;
            end
        end else begin
            odd_i[0] <= in_i;
            odd_q[0] <= in_q;
            for (int k = 1; k < ODD_TAPS; k++) begin
                odd_i[k] <= odd_i[k-1];
                odd_q[k] <= odd_q[k-1];
            end
        end
    end

    assign scan_link[3] = odd_q[ODD_TAPS-1][8];

    always_ff @(posedge even_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < EVEN_TAPS; k++) begin
                even_i[k] <= '0;
                even_q[k] <= '0;
            end
        end else if (scan_enable) begin
            even_i[0] <= {even_i[0][7:0], scan_link[3]};
            even_q[0] <= {even_q[0][7:0], even_i[0][8]};
            for (int k = 1; k < EVEN_TAPS; k++) begin
                even_i[k] <= {even_i[k][7:0], even_q[k-1][8]};
                even_q[k] <= {even_q[k][7:0], even_i[k][8]};
            end
        end else if (srst) begin
            for (int k = 0; k < EVEN_TAPS; k++) begin
                even_i[k] <= '0;
                even_q[k] <= '0;
            end
        end else begin
            even_i[0] <= in_i;
            even_q[0] <= in_q;
            for (int k = 1; k < EVEN_TAPS; k++) begin
                even_i[k] <= even_i[k-1];
                even_q[k] <= even_q[k-1];
            end
        end
    end

    assign scan_link[4] = even_q[EVEN_TAPS-1][8];

    // PASS SEQUENCE
    // An odd input starts two passes, I in the next cycle and Q in the one after.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_i <= 1'b0;
            pass_q <= 1'b0;
        end else if (scan_enable) begin
            {pass_i, pass_q} <= {pass_q, scan_link[4]};
        end else begin
            pass_i <= in_valid & input_odd;
            pass_q <= pass_i;
        end
    end

    assign scan_link[5] = pass_i;

    always_comb begin
        for (int k = 0; k < ODD_TAPS; k++) begin
            tap[k] = pass_q ? odd_q[k] : odd_i[k];
        end
        centre_tap = pass_q ? even_q[EVEN_TAPS-1] : even_i[EVEN_TAPS-1];
    end

    // FOLD SYMMETRIC TAPS
    // The fold and product registers carry no srst, since each pass loads them from
    // the cleared delay lines before its result is taken.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            folded_valid <= 1'b0;
            folded_q <= 1'b0;
        end else if (scan_enable) begin
            {folded_valid, folded_q} <= {folded_q, scan_link[5]};
        end else begin
            folded_valid <= pass_i | pass_q;
            folded_q <= pass_q;
        end
    end

    assign scan_link[6] = folded_valid;

    always_ff @(posedge fold_clk or negedge rst_n) begin
        if (!rst_n) begin
            outer_pair <= '0;
            middle_pair <= '0;
            inner_pair <= '0;
            centre <= '0;
        end else if (scan_enable) begin
            {outer_pair, middle_pair, inner_pair, centre} <= {outer_pair[8:0], middle_pair, inner_pair, centre, scan_link[6]};
        end else begin
            outer_pair <= 10'(tap[0]) + 10'(tap[5]);
            middle_pair <= 10'(tap[1]) + 10'(tap[4]);
            inner_pair <= 10'(tap[2]) + 10'(tap[3]);
            centre <= centre_tap;
        end
    end

    assign scan_link[7] = outer_pair[9];

    // SHIFT-ADD PRODUCTS
    // 3 = 2 + 1, 25 = 16 + 8 + 1, 150 = 128 + 16 + 4 + 2, 256 = shift.
    assign outer_terms = (16'(outer_pair) <<< 1) + 16'(outer_pair) - (16'(middle_pair) <<< 4) - (16'(middle_pair) <<< 3) - 16'(middle_pair);
    assign inner_terms = (19'(inner_pair) <<< 7) + (19'(inner_pair) <<< 4) + (19'(inner_pair) <<< 2) + (19'(inner_pair) <<< 1) + (19'(centre) <<< 8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            partial_q <= 1'b0;
        end else if (scan_enable) begin
            {partial_valid, partial_q} <= {partial_q, scan_link[7]};
        end else begin
            partial_valid <= folded_valid;
            partial_q <= folded_q;
        end
    end

    assign scan_link[8] = partial_valid;

    always_ff @(posedge partial_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_outer <= '0;
            partial_inner <= '0;
        end else if (scan_enable) begin
            {partial_outer, partial_inner} <= {partial_outer[14:0], partial_inner, scan_link[8]};
        end else begin
            partial_outer <= outer_terms;
            partial_inner <= inner_terms;
        end
    end

    assign scan_link[9] = partial_outer[15];

    // ROUND, SCALE AND SATURATE
    assign {scaled, unused_fraction} = 19'(partial_outer) + partial_inner + 19'sd256;
    assign clamped = (scaled > 10'sd255) ? 9'sd255 : (scaled < -10'sd256) ? -9'sd256 : scaled[8:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (scan_enable) begin
            out_valid <= scan_link[9];
        end else begin
            out_valid <= partial_valid & partial_q;
        end
    end

    assign scan_link[10] = out_valid;

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_i <= '0;
            out_q <= '0;
        end else if (scan_enable) begin
            {out_i, out_q} <= {out_i[7:0], out_q, scan_link[10]};
        end else if (srst) begin
            out_i <= '0;
            out_q <= '0;
        end else if (partial_q) begin
            out_q <= clamped;
        end else begin
            out_i <= clamped;
        end
    end

    assign scan_link[11] = out_i[8];

endmodule
