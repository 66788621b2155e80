// Linear interpolation of the symbol and mid-symbol values from a five-sample window.
module timing_interpolator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               srst,
    input  logic               scan_enable,
    input  logic               scan_in,
    output logic               scan_out,
    input  logic               replay_start,
    input  logic               sample_valid,
    input  logic               symbol_trigger,
    input  logic signed [8:0]  sample_i,
    input  logic signed [8:0]  sample_q,
    input  logic signed [7:0]  mu,
    output logic               interpolation_valid,
    output logic signed [10:0] symbol_i,
    output logic signed [10:0] symbol_q,
    output logic signed [10:0] middle_i,
    output logic signed [10:0] middle_q
);

    // Window position 4 holds sample p+1 of the symbol, position 0 holds sample p-3.
    logic signed [8:0]  window_i [5];
    logic signed [8:0]  window_q [5];

    logic               select_active;
    logic [1:0]         select_step;      // symbol I, symbol Q, middle I, middle Q
    logic signed [8:0]  upper;
    logic signed [8:0]  lower;
    logic signed [8:0]  base;

    logic               operand_valid;
    logic [1:0]         operand_step;
    logic signed [9:0]  difference;
    logic signed [8:0]  operand_base;

    logic               product_valid;
    logic [1:0]         product_step;
    logic signed [17:0] product;
    logic signed [8:0]  product_base;
    logic signed [10:0] value;

    logic               window_clk;
    logic               operand_clk;
    logic               product_clk;
    logic               result_clk;

    logic [8:0]         scan_link;

    // SCAN CHAIN
    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[8];

    // CLOCK GATES
    // The operand and product registers load only in the four steps of a symbol and
    // hold between symbols, which keeps the multiplier inputs still.
    clock_gate u_window_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (sample_valid),
        .scan_enable (scan_enable),
        .gated_clk   (window_clk)
    );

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

    clock_gate u_result_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (product_valid),
        .scan_enable (scan_enable),
        .gated_clk   (result_clk)
    );

    // SAMPLE WINDOW
    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 5; i++) begin
                window_i[i] <= '0;
                window_q[i] <= '0;
            end
        end else if (scan_enable) begin
            window_q[0] <= {window_q[0][7:0], scan_link[0]};
            for (int i = 1; i < 5; i++) begin
                window_q[i] <= {window_q[i][7:0], window_q[i-1][8]};
            end
            window_i[0] <= {window_i[0][7:0], window_q[4][8]};
            for (int i = 1; i < 5; i++) begin
                window_i[i] <= {window_i[i][7:0], window_i[i-1][8]};
            end
        end else begin
            for (int i = 0; i < 4; i++) begin
                window_i[i] <= window_i[i+1];
                window_q[i] <= window_q[i+1];
            end
            window_i[4] <= sample_i;
            window_q[4] <= sample_q;
        end
    end

    assign scan_link[1] = window_i[4][8];

    // STEP SEQUENCER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_active <= 1'b0;
            select_step <= '0;
        end else if (scan_enable) begin
            {select_active, select_step} <= {select_step, scan_link[1]};
        end else if (srst || replay_start) begin
            select_active <= 1'b0;
            select_step <= '0;
        end else if (sample_valid && symbol_trigger) begin
            select_active <= 1'b1;
            select_step <= '0;
        end else if (select_active) begin
            select_active <= (select_step != 2'd3);
            select_step <= select_step + 2'd1;
        end
    end

    assign scan_link[2] = select_active;

    // OPERAND SELECTION
    always_comb begin
        case (select_step)
            2'd0: begin
                upper = mu[7] ? window_i[3] : window_i[4];
                lower = mu[7] ? window_i[2] : window_i[3];
                base = window_i[3];
            end
            2'd1: begin
                upper = mu[7] ? window_q[3] : window_q[4];
                lower = mu[7] ? window_q[2] : window_q[3];
                base = window_q[3];
            end
            2'd2: begin
                upper = mu[7] ? window_i[1] : window_i[2];
                lower = mu[7] ? window_i[0] : window_i[1];
                base = window_i[1];
            end
            default: begin
                upper = mu[7] ? window_q[1] : window_q[2];
                lower = mu[7] ? window_q[0] : window_q[1];
                base = window_q[1];
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
        end else if (scan_enable) begin
            operand_valid <= scan_link[2];
        end else begin
            operand_valid <= select_active && !srst && !replay_start;
        end
    end

    assign scan_link[3] = operand_valid;

    always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_step <= '0;
            difference <= '0;
            operand_base <= '0;
        end else if (scan_enable) begin
            {operand_step, difference, operand_base} <= {operand_step[0], difference, operand_base, scan_link[3]};
        end else begin
            operand_step <= select_step;
            difference <= 10'(upper) - 10'(lower);
            operand_base <= base;
        end
    end

    assign scan_link[4] = operand_step[1];

    // SHARED MULTIPLIER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else if (scan_enable) begin
            product_valid <= scan_link[4];
        end else begin
            product_valid <= operand_valid && !srst && !replay_start;
        end
    end

    assign scan_link[5] = product_valid;

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_step <= '0;
            product <= '0;
            product_base <= '0;
        end else if (scan_enable) begin
            {product_step, product, product_base} <= {product_step[0], product, product_base, scan_link[5]};
        end else begin
            product_step <= operand_step;
            product <= 18'(mu) * 18'(difference);
            product_base <= operand_base;
        end
    end

    assign scan_link[6] = product_step[1];

    // SUM AND RESULT REGISTERS
    assign value = 11'(product_base) + 11'(product >>> 8);

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_i <= '0;
            symbol_q <= '0;
            middle_i <= '0;
            middle_q <= '0;
        end else if (scan_enable) begin
            {symbol_i, symbol_q, middle_i, middle_q}
                <= {symbol_i[9:0], symbol_q, middle_i, middle_q, scan_link[6]};
        end else begin
            case (product_step)
                2'd0: symbol_i <= value;
                2'd1: symbol_q <= value;
                2'd2: middle_i <= value;
                default: middle_q <= value;
            endcase
        end
    end

    assign scan_link[7] = symbol_i[10];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interpolation_valid <= 1'b0;
        end else if (scan_enable) begin
            interpolation_valid <= scan_link[7];
        end else begin
            interpolation_valid <= product_valid && (product_step == 2'd3) && !srst && !replay_start;
        end
    end

    assign scan_link[8] = interpolation_valid;

endmodule
