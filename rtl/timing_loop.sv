// Gardner timing error detector with a sign update of the fractional delay mu.
module timing_loop (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               srst,
    input  logic               scan_enable,
    input  logic               scan_in,
    output logic               scan_out,
    input  logic               replay_start,
    input  logic signed [7:0]  mu_initial,
    input  logic               interpolation_valid,
    input  logic               first_symbol,
    input  logic signed [10:0] symbol_i,
    input  logic signed [10:0] symbol_q,
    input  logic signed [10:0] middle_i,
    input  logic signed [10:0] middle_q,
    output logic signed [7:0]  mu
);

    logic signed [10:0] previous_i;
    logic signed [10:0] previous_q;
    logic               skip_update;

    logic               select_active;
    logic [1:0]         select_step;      // high parts of I and Q, then low parts
    logic signed [10:0] current;
    logic signed [10:0] earlier;
    logic signed [10:0] middle;
    logic signed [7:0]  factor;

    logic               operand_valid;
    logic [1:0]         operand_step;
    logic signed [10:0] difference;
    logic signed [7:0]  operand_factor;

    logic               product_valid;
    logic [1:0]         product_step;
    logic signed [18:0] product;

    logic signed [22:0] accumulator;
    logic signed [22:0] accumulator_in;
    logic               decide;

    logic               operand_clk;
    logic               product_clk;
    logic               accumulator_clk;
    logic               update_enable;
    logic               update_clk;

    logic [8:0]         scan_link;

    // SCAN CHAIN
    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[8];

    // CLOCK GATES
    // Each stage of the error pipeline is clocked only while a symbol passes through
    // it, so the multiplier inputs hold between symbols.
    assign update_enable = srst || replay_start || decide;

    clock_gate u_operand_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (select_active),
        .scan_enable (scan_enable),
        .gated_clk   (operand_clk)
    );

    clock_gate u_product_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (operand_valid),
        .scan_enable (scan_enable),
        .gated_clk   (product_clk)
    );

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (product_valid),
        .scan_enable (scan_enable),
        .gated_clk   (accumulator_clk)
    );

    clock_gate u_update_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (update_enable),
        .scan_enable (scan_enable),
        .gated_clk   (update_clk)
    );

    // STEP SEQUENCER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_active <= 1'b0;
            select_step <= '0;
            skip_update <= 1'b0;
        end else if (scan_enable) begin
            {select_active, select_step, skip_update} <= {select_step, skip_update, scan_link[0]};
        end else if (srst || replay_start) begin
            select_active <= 1'b0;
            select_step <= '0;
            skip_update <= 1'b0;
        end else if (interpolation_valid) begin
            select_active <= 1'b1;
            select_step <= '0;
            skip_update <= first_symbol;
        end else if (select_active) begin
            select_active <= (select_step != 2'd3);
            select_step <= select_step + 2'd1;
        end
    end

    assign scan_link[1] = select_active;

    // OPERAND SELECTION
    // The mid value is split into a signed high part and an unsigned 7-bit low part so
    // that every product fits the 11 x 8 multiplier.
    assign current = select_step[0] ? symbol_q : symbol_i;
    assign earlier = select_step[0] ? previous_q : previous_i;
    assign middle = select_step[0] ? middle_q : middle_i;
    assign factor = select_step[1] ? {1'b0, middle[6:0]} : 8'($signed(middle[10:7]));

    // Symbol values lie in [-512, 510], so their difference fits 11 bits.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
        end else if (scan_enable) begin
            operand_valid <= scan_link[1];
        end else begin
            operand_valid <= select_active && !srst && !replay_start;
        end
    end

    assign scan_link[2] = operand_valid;

    always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_step <= '0;
            difference <= '0;
            operand_factor <= '0;
        end else if (scan_enable) begin
            {operand_step, difference, operand_factor}
                <= {operand_step[0], difference, operand_factor, scan_link[2]};
        end else begin
            operand_step <= select_step;
            difference <= current - earlier;
            operand_factor <= factor;
        end
    end

    assign scan_link[3] = operand_step[1];

    // SHARED MULTIPLIER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else if (scan_enable) begin
            product_valid <= scan_link[3];
        end else begin
            product_valid <= operand_valid && !srst && !replay_start;
        end
    end

    assign scan_link[4] = product_valid;

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_step <= '0;
            product <= '0;
        end else if (scan_enable) begin
            {product_step, product} <= {product_step[0], product, scan_link[4]};
        end else begin
            product_step <= operand_step;
            product <= 19'(difference) * 19'(operand_factor);
        end
    end

    assign scan_link[5] = product_step[1];

    // ERROR ACCUMULATION
    always_comb begin
        case (product_step)
            2'd0: accumulator_in = '0;
            2'd2: accumulator_in = accumulator <<< 7;
            default: accumulator_in = accumulator;
        endcase
    end

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
        end else if (scan_enable) begin
            accumulator <= {accumulator[21:0], scan_link[5]};
        end else begin
            accumulator <= accumulator_in + 23'(product);
        end
    end

    assign scan_link[6] = accumulator[22];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide <= 1'b0;
        end else if (scan_enable) begin
            decide <= scan_link[6];
        end else begin
            decide <= product_valid && (product_step == 2'd3) && !srst && !replay_start;
        end
    end

    assign scan_link[7] = decide;

    // MU UPDATE
    // A late sample gives a positive error, so mu steps down on it.
    always_ff @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            mu <= '0;
            previous_i <= '0;
            previous_q <= '0;
        end else if (scan_enable) begin
            {mu, previous_i, previous_q} <= {mu[6:0], previous_i, previous_q, scan_link[7]};
        end else if (srst) begin
            mu <= '0;
        end else if (replay_start) begin
            mu <= mu_initial;
        end else begin
            previous_i <= symbol_i;
            previous_q <= symbol_q;
            if (!skip_update) begin
                if (accumulator[22] && (mu != 8'sd127)) begin
                    mu <= mu + 8'sd1;
                end else if (!accumulator[22] && (accumulator != '0) && (mu != -8'sd128)) begin
                    mu <= mu - 8'sd1;
                end
            end
        end
    end

    assign scan_link[8] = mu[7];

endmodule
