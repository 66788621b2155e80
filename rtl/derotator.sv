// De-rotation of the input samples by the carrier NCO phase.
module derotator (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              srst,
    input  logic              scan_enable,
    input  logic              scan_in,
    output logic              scan_out,
    input  logic              in_valid,     // at most every second cycle, inputs held in between
    input  logic [7:0]        phase_index,
    input  logic signed [7:0] in_i,
    input  logic signed [7:0] in_q,
    output logic              out_valid,
    output logic signed [8:0] out_i,
    output logic signed [8:0] out_q
);

    logic signed [7:0]  table_cos;
    logic signed [7:0]  table_sin;
    logic               second_pass;
    logic               operand_valid;
    logic               operand_q;
    logic signed [7:0]  operand_cos;
    logic signed [7:0]  operand_sin;
    logic signed [7:0]  operand_cos_factor;
    logic signed [7:0]  operand_sin_factor;
    logic signed [7:0]  correction;
    logic signed [8:0]  rotated;
    logic [6:0]         unused_fraction;
    logic               operand_enable;
    logic               operand_clk;
    logic               out_enable;
    logic               out_clk;
    logic               srst_held;
    logic               clear_start;
    logic [5:0]         scan_link;

    // SCAN
    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[5];

    // TABLE LOOKUP
    sincos_table u_sincos_table (
        .phase_index (phase_index),
        .cos_value   (table_cos),
        .sin_value   (table_sin)
    );

    // CLOCK GATES
    // The operands load only for the two passes of a sample and then hold, so the
    // multiply-add does not switch between samples.
    assign operand_enable = in_valid | second_pass;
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

    assign out_enable = clear_start | operand_valid;

    clock_gate u_operand_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (operand_enable),
        .scan_enable (scan_enable),
        .gated_clk   (operand_clk)
    );

    clock_gate u_out_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (out_enable),
        .scan_enable (scan_enable),
        .gated_clk   (out_clk)
    );

    // OPERANDS FOR THE I AND Q PASSES
    // The Q pass computes xQ*c - xI*s as xQ*c + (~xI)*s + s, so that both
    // passes share one multiply-add without a negated product.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_pass <= 1'b0;
            operand_valid <= 1'b0;
            operand_q <= 1'b0;
        end else if (scan_enable) begin
            {second_pass, operand_valid, operand_q} <= {operand_valid, operand_q, scan_link[1]};
        end else begin
            second_pass <= in_valid;
            operand_valid <= in_valid | second_pass;
            operand_q <= second_pass;
        end
    end

    assign scan_link[2] = second_pass;

    always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_cos <= '0;
            operand_sin <= '0;
            operand_cos_factor <= '0;
            operand_sin_factor <= '0;
        end else if (scan_enable) begin
            {operand_cos, operand_sin, operand_cos_factor, operand_sin_factor} <=
                {operand_cos[6:0], operand_sin, operand_cos_factor, operand_sin_factor, scan_link[2]};
        end else begin
            operand_cos <= table_cos;
            operand_sin <= table_sin;
            operand_cos_factor <= second_pass ? in_q : in_i;
            operand_sin_factor <= second_pass ? ~in_i : in_q;
        end
    end

    assign scan_link[3] = operand_cos[7];

    // MULTIPLY-ADD
    // The sum stays within 16 bits because the table amplitude is 127, so
    // |y| <= 254 after the shift and no saturation is needed.
    assign correction = operand_q ? operand_sin : 8'sd0;
    assign {rotated, unused_fraction} = 16'(operand_cos_factor * operand_cos + operand_sin_factor * operand_sin + correction);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (scan_enable) begin
            out_valid <= scan_link[3];
        end else begin
            out_valid <= operand_valid & operand_q;
        end
    end

    assign scan_link[4] = out_valid;

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_i <= '0;
            out_q <= '0;
        end else if (scan_enable) begin
            {out_i, out_q} <= {out_i[7:0], out_q, scan_link[4]};
        end else if (srst) begin
            out_i <= '0;
            out_q <= '0;
        end else if (operand_q) begin
            out_q <= rotated;
        end else begin
            out_i <= rotated;
        end
    end

    assign scan_link[5] = out_i[8];

endmodule
