// Halfband decimation by two of a complex stream, I and Q sharing one datapath.
module halfband_decimator (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              srst,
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

    // INPUT PARITY
    // Input counting runs from rst_n only, so srst leaves the output phase alone.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_odd <= 1'b0;
        end else if (in_valid) begin
            input_odd <= ~input_odd;
        end
    end

    // POLYPHASE DELAY LINES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < ODD_TAPS; k++) begin
                odd_i[k] <= '0;
                odd_q[k] <= '0;
            end
            for (int k = 0; k < EVEN_TAPS; k++) begin
                even_i[k] <= '0;
                even_q[k] <= '0;
            end
        end else if (srst) begin
            for (int k = 0; k < ODD_TAPS; k++) begin
                odd_i[k] <= '0;
                odd_q[k] <= '0;
            end
            for (int k = 0; k < EVEN_TAPS; k++) begin
                even_i[k] <= '0;
                even_q[k] <= '0;
            end
        end else if (in_valid) begin
            if (input_odd) begin
                odd_i[0] <= in_i;
                odd_q[0] <= in_q;
                for (int k = 1; k < ODD_TAPS; k++) begin
                    odd_i[k] <= odd_i[k-1];
                    odd_q[k] <= odd_q[k-1];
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
    end

    // PASS SEQUENCE
    // An odd input starts two passes, I in the next cycle and Q in the one after.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_i <= 1'b0;
            pass_q <= 1'b0;
        end else begin
            pass_i <= in_valid & input_odd;
            pass_q <= pass_i;
        end
    end

    always_comb begin
        for (int k = 0; k < ODD_TAPS; k++) begin
            tap[k] = pass_q ? odd_q[k] : odd_i[k];
        end
        centre_tap = pass_q ? even_q[EVEN_TAPS-1] : even_i[EVEN_TAPS-1];
    end

    // FOLD SYMMETRIC TAPS
    // The fold and product registers reload every cycle and carry no srst,
    // since they refill from the cleared delay lines within two cycles.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            folded_valid <= 1'b0;
            folded_q <= 1'b0;
            outer_pair <= '0;
            middle_pair <= '0;
            inner_pair <= '0;
            centre <= '0;
        end else begin
            folded_valid <= pass_i | pass_q;
            folded_q <= pass_q;
            outer_pair <= 10'(tap[0]) + 10'(tap[5]);
            middle_pair <= 10'(tap[1]) + 10'(tap[4]);
            inner_pair <= 10'(tap[2]) + 10'(tap[3]);
            centre <= centre_tap;
        end
    end

    // SHIFT-ADD PRODUCTS
    // 3 = 2 + 1, 25 = 16 + 8 + 1, 150 = 128 + 16 + 4 + 2, 256 = shift.
    assign outer_terms = (16'(outer_pair) <<< 1) + 16'(outer_pair) - (16'(middle_pair) <<< 4) - (16'(middle_pair) <<< 3) - 16'(middle_pair);
    assign inner_terms = (19'(inner_pair) <<< 7) + (19'(inner_pair) <<< 4) + (19'(inner_pair) <<< 2) + (19'(inner_pair) <<< 1) + (19'(centre) <<< 8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            partial_q <= 1'b0;
            partial_outer <= '0;
            partial_inner <= '0;
        end else begin
            partial_valid <= folded_valid;
            partial_q <= folded_q;
            partial_outer <= outer_terms;
            partial_inner <= inner_terms;
        end
    end

    // ROUND, SCALE AND SATURATE
    assign {scaled, unused_fraction} = 19'(partial_outer) + partial_inner + 19'sd256;
    assign clamped = (scaled > 10'sd255) ? 9'sd255 : (scaled < -10'sd256) ? -9'sd256 : scaled[8:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_i <= '0;
            out_q <= '0;
        end else begin
            out_valid <= partial_valid & partial_q;
            if (srst) begin
                out_i <= '0;
                out_q <= '0;
            end else if (partial_valid) begin
                if (partial_q) begin
                    out_q <= clamped;
                end else begin
                    out_i <= clamped;
                end
            end
        end
    end

endmodule
