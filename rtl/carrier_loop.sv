// Fine de-rotator with its own phase accumulator and the second-order carrier loop.
module carrier_loop (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               srst,
    input  logic               scan_enable,
    input  logic               scan_in,
    output logic               scan_out,
    input  logic               replay_start,
    input  logic [3:0]         b_best,
    input  logic signed [1:0]  dq,
    input  logic [15:0]        bin_step,
    input  logic [3:0]         kp_shift,
    input  logic [3:0]         ki_shift,
    input  logic [3:0]         soft_shift,
    input  logic               interpolation_valid,
    input  logic signed [10:0] symbol_i,
    input  logic signed [10:0] symbol_q,
    input  logic               training,
    input  logic [1:0]         reference_symbol,   // unique-word bits {uI, uQ}, 1 for -1
    output logic               carrier_error_valid,
    output logic               carrier_phase_update,
    output logic               soft_valid,
    output logic [3:0]         soft_i,
    output logic [3:0]         soft_q
);

    logic [15:0]        phase;
    logic [15:0]        frequency;
    logic [15:0]        proportional;
    logic [15:0]        initial_frequency;
    logic [15:0]        bin_term;
    logic [15:0]        offset_term;
    logic [3:0]         bin_offset;

    logic signed [7:0]  cos_value;
    logic signed [7:0]  sin_value;

    logic               select_active;
    logic [1:0]         select_step;      // yI*c, yQ*s, yQ*c, yI*s

    logic               operand_valid;
    logic [1:0]         operand_step;
    logic signed [10:0] multiplicand;
    logic signed [7:0]  multiplier;

    logic               product_valid;
    logic [1:0]         product_step;
    logic signed [18:0] product;
    logic signed [18:0] accumulator;
    logic signed [18:0] sum;

    logic signed [11:0] z_i;
    logic signed [11:0] z_q;

    logic               negative_i;
    logic               negative_q;
    logic signed [12:0] term_i;
    logic signed [12:0] term_q;
    logic signed [12:0] error;
    logic signed [20:0] scaled_error;     // error * 256
    logic               error_valid;
    logic               frequency_valid;

    logic signed [11:0] scaled_i;
    logic signed [11:0] scaled_q;

    logic               operand_clk;
    logic               product_clk;
    logic               rotation_clk;
    logic               error_clk;
    logic               filter_enable;
    logic               filter_clk;
    logic               phase_enable;
    logic               phase_clk;

    logic [15:0]        scan_link;

    // SCAN CHAIN
    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[15];

    // CLOCK GATES
    // Each stage is clocked only while a symbol passes through it. The loop filter and
    // the phase accumulator also load once at the replay start.
    assign filter_enable = replay_start || error_valid;
    assign phase_enable = replay_start || frequency_valid;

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

    clock_gate u_rotation_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (product_valid),
        .scan_enable (scan_enable),
        .gated_clk   (rotation_clk)
    );

    clock_gate u_error_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (carrier_error_valid),
        .scan_enable (scan_enable),
        .gated_clk   (error_clk)
    );

    clock_gate u_filter_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (filter_enable),
        .scan_enable (scan_enable),
        .gated_clk   (filter_clk)
    );

    clock_gate u_phase_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (phase_enable),
        .scan_enable (scan_enable),
        .gated_clk   (phase_clk)
    );

    // INITIAL FREQUENCY
    // (b_best - 8) as a 4-bit two's complement value is b_best with its top bit inverted.
    assign bin_offset = {~b_best[3], b_best[2:0]};
    assign bin_term = (bin_offset[0] ? bin_step : 16'd0)
                    + (bin_offset[1] ? {bin_step[14:0], 1'b0} : 16'd0)
                    + (bin_offset[2] ? {bin_step[13:0], 2'b0} : 16'd0)
                    - (bin_offset[3] ? {bin_step[12:0], 3'b0} : 16'd0);

    always_comb begin
        case (dq)
            2'sd1: offset_term = {2'b0, bin_step[15:2]};
            -2'sd1: offset_term = -{2'b0, bin_step[15:2]};
            default: offset_term = '0;
        endcase
    end

    assign initial_frequency = bin_term + offset_term;

    // PHASE TABLE
    sincos_table u_sincos_table (
        .phase_index (phase[15:8]),
        .cos_value   (cos_value),
        .sin_value   (sin_value)
    );

    // STEP SEQUENCER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_active <= 1'b0;
            select_step <= '0;
        end else if (scan_enable) begin
            {select_active, select_step} <= {select_step, scan_link[0]};
        end else if (srst || replay_start) begin
            select_active <= 1'b0;
            select_step <= '0;
        end else if (interpolation_valid) begin
            select_active <= 1'b1;
            select_step <= '0;
        end else if (select_active) begin
            select_active <= (select_step != 2'd3);
            select_step <= select_step + 2'd1;
        end
    end

    assign scan_link[1] = select_active;

    // OPERAND SELECTION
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
            multiplicand <= '0;
            multiplier <= '0;
        end else if (scan_enable) begin
            {operand_step, multiplicand, multiplier} <= {operand_step[0], multiplicand, multiplier, scan_link[2]};
        end else begin
            operand_step <= select_step;
            multiplicand <= (select_step[0] ^ select_step[1]) ? symbol_q : symbol_i;
            multiplier <= select_step[0] ? sin_value : cos_value;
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
            product <= 19'(multiplicand) * 19'(multiplier);
        end
    end

    assign scan_link[5] = product_step[1];

    // ROTATION SUMS
    always_comb begin
        case (product_step)
            2'd1: sum = accumulator + product;
            2'd3: sum = accumulator - product;
            default: sum = product;
        endcase
    end

    always_ff @(posedge rotation_clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
            z_i <= '0;
            z_q <= '0;
        end else if (scan_enable) begin
            {accumulator, z_i, z_q} <= {accumulator[17:0], z_i, z_q, scan_link[5]};
        end else begin
            accumulator <= sum;
            if (product_step == 2'd1) begin
                z_i <= 12'(sum >>> 7);
            end
            if (product_step == 2'd3) begin
                z_q <= 12'(sum >>> 7);
            end
        end
    end

    assign scan_link[6] = accumulator[18];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_error_valid <= 1'b0;
        end else if (scan_enable) begin
            carrier_error_valid <= scan_link[6];
        end else begin
            carrier_error_valid <= product_valid && (product_step == 2'd3) && !srst && !replay_start;
        end
    end

    assign scan_link[7] = carrier_error_valid;

    // PHASE ERROR
    assign negative_i = training ? reference_symbol[1] : z_i[11];
    assign negative_q = training ? reference_symbol[0] : z_q[11];
    assign term_q = negative_i ? -13'(z_q) : 13'(z_q);
    assign term_i = negative_q ? -13'(z_i) : 13'(z_i);

    always_ff @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= '0;
        end else if (scan_enable) begin
            error <= {error[11:0], scan_link[7]};
        end else begin
            error <= term_q - term_i;
        end
    end

    assign scan_link[8] = error[12];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
        end else if (scan_enable) begin
            error_valid <= scan_link[8];
        end else begin
            error_valid <= carrier_error_valid && !srst && !replay_start;
        end
    end

    assign scan_link[9] = error_valid;

    // SOFT SYMBOLS
    assign scaled_i = z_i >>> soft_shift;
    assign scaled_q = z_q >>> soft_shift;

    always_ff @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_i <= '0;
            soft_q <= '0;
        end else if (scan_enable) begin
            {soft_i, soft_q} <= {soft_i[2:0], soft_q, scan_link[9]};
        end else begin
            soft_i <= (scaled_i < -12'sd8) ? 4'b1000 : (scaled_i > 12'sd7) ? 4'b0111 : scaled_i[3:0];
            soft_q <= (scaled_q < -12'sd8) ? 4'b1000 : (scaled_q > 12'sd7) ? 4'b0111 : scaled_q[3:0];
        end
    end

    assign scan_link[10] = soft_i[3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_valid <= 1'b0;
        end else if (scan_enable) begin
            soft_valid <= scan_link[10];
        end else begin
            soft_valid <= carrier_error_valid && !training && !srst && !replay_start;
        end
    end

    assign scan_link[11] = soft_valid;

    // LOOP FILTER
    // The error is scaled by 256 first, so a shift below 8 raises the gain and one
    // above 8 lowers it.
    assign scaled_error = {error, 8'b0};

    always_ff @(posedge filter_clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency <= '0;
            proportional <= '0;
        end else if (scan_enable) begin
            {frequency, proportional} <= {frequency[14:0], proportional, scan_link[11]};
        end else begin
            if (replay_start) begin
                frequency <= initial_frequency;
            end else begin
                frequency <= frequency + 16'(scaled_error >>> ki_shift);
            end
            if (error_valid) begin
                proportional <= 16'(scaled_error >>> kp_shift);
            end
        end
    end

    assign scan_link[12] = frequency[15];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency_valid <= 1'b0;
        end else if (scan_enable) begin
            frequency_valid <= scan_link[12];
        end else begin
            frequency_valid <= error_valid && !srst && !replay_start;
        end
    end

    assign scan_link[13] = frequency_valid;

    // PHASE ACCUMULATOR
    always_ff @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (scan_enable) begin
            phase <= {phase[14:0], scan_link[13]};
        end else if (replay_start) begin
            phase <= '0;
        end else begin
            phase <= phase + frequency + proportional;
        end
    end

    assign scan_link[14] = phase[15];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_phase_update <= 1'b0;
        end else if (scan_enable) begin
            carrier_phase_update <= scan_link[14];
        end else begin
            carrier_phase_update <= frequency_valid && !srst && !replay_start;
        end
    end

    assign scan_link[15] = carrier_phase_update;

endmodule
