// One frequency hypothesis of the unique-word correlator, from the broadcast sample to its magnitude.
module correlator_lane (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              srst,
    input  logic              scan_enable,
    input  logic              scan_in,
    output logic              scan_out,
    input  logic              valid,
    input  logic              first,
    input  logic              last,
    input  logic              flag_window,
    input  logic              active,
    input  logic signed [8:0] sample_i,
    input  logic signed [8:0] sample_q,
    input  logic              symbol_i,
    input  logic              symbol_q,
    input  logic [15:0]       step,
    output logic [16:0]       magnitude,
    output logic              magnitude_valid
);

    logic               flag_enable;
    logic               absolute_enable;
    logic               order_enable;
    logic               magnitude_enable;
    logic               flag_clk;
    logic               absolute_clk;
    logic               order_clk;
    logic               magnitude_clk;

    logic [15:0]        phase;
    logic signed [7:0]  table_cos;
    logic signed [7:0]  table_sin;

    logic signed [8:0]  input_i;
    logic signed [8:0]  input_q;
    logic signed [7:0]  cosine;
    logic signed [7:0]  sine;
    logic               symbol_i_1;
    logic               symbol_q_1;
    logic               first_1;
    logic               last_1;

    logic signed [16:0] product_ic;
    logic signed [16:0] product_qs;
    logic signed [16:0] product_qc;
    logic signed [16:0] product_is;
    logic               symbol_i_2;
    logic               symbol_q_2;
    logic               first_2;
    logic               last_2;

    logic signed [16:0] rotation_sum_i;
    logic signed [16:0] rotation_sum_q;
    logic signed [9:0]  rotated_i;
    logic signed [9:0]  rotated_q;
    logic               symbol_i_3;
    logic               symbol_q_3;
    logic               first_3;
    logic               last_3;

    logic signed [10:0] wide_i;
    logic signed [10:0] wide_q;
    logic signed [10:0] term_i;         // aI * rI
    logic signed [10:0] term_q;         // aQ * rQ
    logic signed [10:0] cross_i;        // aI * rQ
    logic signed [10:0] cross_q;        // aQ * rI
    logic signed [10:0] stripped_i;
    logic signed [10:0] stripped_q;
    logic               first_4;
    logic               last_4;

    logic signed [17:0] accumulator_i;
    logic signed [17:0] accumulator_q;
    logic               last_5;

    logic signed [17:0] pass_sum_i;
    logic signed [17:0] pass_sum_q;
    logic [16:0]        absolute_i;
    logic [16:0]        absolute_q;
    logic               last_6;

    logic [16:0]        larger;
    logic [15:0]        smaller_half;
    logic               last_7;

    logic [10:0]        scan_link;

    // SCAN
    assign scan_link[0] = scan_in;
    assign scan_link[1] = phase[15];
    assign scan_link[2] = first_1;
    assign scan_link[3] = input_i[8];
    assign scan_link[4] = product_ic[16];
    assign scan_link[5] = rotated_i[9];
    assign scan_link[6] = stripped_i[10];
    assign scan_link[7] = accumulator_i[17];
    assign scan_link[8] = absolute_i[16];
    assign scan_link[9] = larger[16];
    assign scan_link[10] = magnitude[16];
    assign scan_out = scan_link[10];

    // CLOCK GATES
    // The pass flags move only in the window that the bank marks around each pass boundary, and each
    // magnitude stage loads once a pass, on its own last flag.
    assign flag_enable = flag_window || srst;
    assign absolute_enable = last_5 || srst;
    assign order_enable = last_6 || srst;
    assign magnitude_enable = last_7 || srst;

    clock_gate u_flag_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (flag_enable),
        .scan_enable(scan_enable),
        .gated_clk  (flag_clk)
    );

    clock_gate u_absolute_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (absolute_enable),
        .scan_enable(scan_enable),
        .gated_clk  (absolute_clk)
    );

    clock_gate u_order_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (order_enable),
        .scan_enable(scan_enable),
        .gated_clk  (order_clk)
    );

    clock_gate u_magnitude_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (magnitude_enable),
        .scan_enable(scan_enable),
        .gated_clk  (magnitude_clk)
    );

    // PHASE AND TABLE
    // The phase returns to zero after the last symbol of a pass, so the next pass starts at theta = 0.
    sincos_table u_table (
        .phase_index(phase[15:8]),
        .cos_value  (table_cos),
        .sin_value  (table_sin)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (scan_enable) begin
            phase <= {phase[14:0], scan_link[0]};
        end else if (srst) begin
            phase <= '0;
        end else if (valid && !last) begin
            phase <= phase + step;
        end else begin
            phase <= '0;
        end
    end

    // PASS FLAGS
    always_ff @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_1 <= 1'b0;
            first_2 <= 1'b0;
            first_3 <= 1'b0;
            first_4 <= 1'b0;
            last_1 <= 1'b0;
            last_2 <= 1'b0;
            last_3 <= 1'b0;
            last_4 <= 1'b0;
            last_5 <= 1'b0;
            last_6 <= 1'b0;
            last_7 <= 1'b0;
            magnitude_valid <= 1'b0;
        end else if (scan_enable) begin
            {first_1, first_2, first_3, first_4, last_1, last_2, last_3, last_4, last_5, last_6, last_7,
             magnitude_valid}
                <= {first_2, first_3, first_4, last_1, last_2, last_3, last_4, last_5, last_6, last_7,
                    magnitude_valid, scan_link[1]};
        end else if (srst) begin
            first_1 <= 1'b0;
            first_2 <= 1'b0;
            first_3 <= 1'b0;
            first_4 <= 1'b0;
            last_1 <= 1'b0;
            last_2 <= 1'b0;
            last_3 <= 1'b0;
            last_4 <= 1'b0;
            last_5 <= 1'b0;
            last_6 <= 1'b0;
            last_7 <= 1'b0;
            magnitude_valid <= 1'b0;
        end else begin
            first_1 <= valid && first;
            first_2 <= first_1;
            first_3 <= first_2;
            first_4 <= first_3;
            last_1 <= valid && last;
            last_2 <= last_1;
            last_3 <= last_2;
            last_4 <= last_3;
            last_5 <= last_4;
            last_6 <= last_5;
            last_7 <= last_6;
            magnitude_valid <= last_7;
        end
    end

    // LANE INPUT
    // An idle lane takes zero samples, so its sums and magnitude are zero.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_i <= '0;
            input_q <= '0;
            cosine <= '0;
            sine <= '0;
            symbol_i_1 <= 1'b0;
            symbol_q_1 <= 1'b0;
        end else if (scan_enable) begin
            {input_i, input_q, cosine, sine, symbol_i_1, symbol_q_1}
                <= {input_i[7:0], input_q, cosine, sine, symbol_i_1, symbol_q_1, scan_link[2]};
        end else if (srst) begin
            input_i <= '0;
            input_q <= '0;
            cosine <= '0;
            sine <= '0;
            symbol_i_1 <= 1'b0;
            symbol_q_1 <= 1'b0;
        end else begin
            input_i <= active ? sample_i : '0;
            input_q <= active ? sample_q : '0;
            cosine <= table_cos;
            sine <= table_sin;
            symbol_i_1 <= symbol_i;
            symbol_q_1 <= symbol_q;
        end
    end

    // PRODUCTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_ic <= '0;
            product_qs <= '0;
            product_qc <= '0;
            product_is <= '0;
            symbol_i_2 <= 1'b0;
            symbol_q_2 <= 1'b0;
        end else if (scan_enable) begin
            {product_ic, product_qs, product_qc, product_is, symbol_i_2, symbol_q_2}
                <= {product_ic[15:0], product_qs, product_qc, product_is, symbol_i_2, symbol_q_2, scan_link[3]};
        end else if (srst) begin
            product_ic <= '0;
            product_qs <= '0;
            product_qc <= '0;
            product_is <= '0;
            symbol_i_2 <= 1'b0;
            symbol_q_2 <= 1'b0;
        end else begin
            product_ic <= input_i * cosine;
            product_qs <= input_q * sine;
            product_qc <= input_q * cosine;
            product_is <= input_i * sine;
            symbol_i_2 <= symbol_i_1;
            symbol_q_2 <= symbol_q_1;
        end
    end

    // ROTATION
    // Samples are 9-bit and table values at most 127 in size, so each sum fits 17 bits and |r| <= 508.
    assign rotation_sum_i = product_ic + product_qs;
    assign rotation_sum_q = product_qc - product_is;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_i <= '0;
            rotated_q <= '0;
            symbol_i_3 <= 1'b0;
            symbol_q_3 <= 1'b0;
        end else if (scan_enable) begin
            {rotated_i, rotated_q, symbol_i_3, symbol_q_3}
                <= {rotated_i[8:0], rotated_q, symbol_i_3, symbol_q_3, scan_link[4]};
        end else if (srst) begin
            rotated_i <= '0;
            rotated_q <= '0;
            symbol_i_3 <= 1'b0;
            symbol_q_3 <= 1'b0;
        end else begin
            rotated_i <= 10'(rotation_sum_i >>> 7);
            rotated_q <= 10'(rotation_sum_q >>> 7);
            symbol_i_3 <= symbol_i_2;
            symbol_q_3 <= symbol_q_2;
        end
    end

    // SYMBOL STRIP
    assign wide_i = 11'(rotated_i);
    assign wide_q = 11'(rotated_q);
    assign term_i = symbol_i_3 ? -wide_i : wide_i;
    assign term_q = symbol_q_3 ? -wide_q : wide_q;
    assign cross_i = symbol_i_3 ? -wide_q : wide_q;
    assign cross_q = symbol_q_3 ? -wide_i : wide_i;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stripped_i <= '0;
            stripped_q <= '0;
        end else if (scan_enable) begin
            {stripped_i, stripped_q} <= {stripped_i[9:0], stripped_q, scan_link[5]};
        end else if (srst) begin
            stripped_i <= '0;
            stripped_q <= '0;
        end else begin
            stripped_i <= term_i + term_q;
            stripped_q <= cross_i - cross_q;
        end
    end

    // ACCUMULATION
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator_i <= '0;
            accumulator_q <= '0;
        end else if (scan_enable) begin
            {accumulator_i, accumulator_q} <= {accumulator_i[16:0], accumulator_q, scan_link[6]};
        end else if (srst) begin
            accumulator_i <= '0;
            accumulator_q <= '0;
        end else if (first_4) begin
            accumulator_i <= 18'(stripped_i);
            accumulator_q <= 18'(stripped_q);
        end else begin
            accumulator_i <= accumulator_i + 18'(stripped_i);
            accumulator_q <= accumulator_q + 18'(stripped_q);
        end
    end

    // ABSOLUTE VALUES
    // 64 symbols of at most 1016 keep each sum within 65,024, so 17 bits hold its size. The sums reach the
    // negation only with last_5, so that its logic holds still while they accumulate.
    assign pass_sum_i = last_5 ? accumulator_i : '0;
    assign pass_sum_q = last_5 ? accumulator_q : '0;

    always_ff @(posedge absolute_clk or negedge rst_n) begin
        if (!rst_n) begin
            absolute_i <= '0;
            absolute_q <= '0;
        end else if (scan_enable) begin
            {absolute_i, absolute_q} <= {absolute_i[15:0], absolute_q, scan_link[7]};
        end else if (srst) begin
            absolute_i <= '0;
            absolute_q <= '0;
        end else begin
            absolute_i <= pass_sum_i[17] ? 17'(-pass_sum_i) : 17'(pass_sum_i);
            absolute_q <= pass_sum_q[17] ? 17'(-pass_sum_q) : 17'(pass_sum_q);
        end
    end

    // ORDER
    always_ff @(posedge order_clk or negedge rst_n) begin
        if (!rst_n) begin
            larger <= '0;
            smaller_half <= '0;
        end else if (scan_enable) begin
            {larger, smaller_half} <= {larger[15:0], smaller_half, scan_link[8]};
        end else if (srst) begin
            larger <= '0;
            smaller_half <= '0;
        end else if (absolute_i > absolute_q) begin
            larger <= absolute_i;
            smaller_half <= absolute_q[16:1];
        end else begin
            larger <= absolute_q;
            smaller_half <= absolute_i[16:1];
        end
    end

    // MAGNITUDE
    // The largest result is 97,536, so max + min / 2 never needs the saturation of a 17-bit field.
    always_ff @(posedge magnitude_clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude <= '0;
        end else if (scan_enable) begin
            magnitude <= {magnitude[15:0], scan_link[9]};
        end else if (srst) begin
            magnitude <= '0;
        end else begin
            magnitude <= larger + 17'(smaller_half);
        end
    end

endmodule
