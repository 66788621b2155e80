// Carrier phase accumulator that tags each input sample with its rotation index.
module carrier_nco (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              srst,
    input  logic              scan_enable,
    input  logic              load,
    input  logic [23:0]       load_frequency,
    input  logic              in_valid,
    input  logic signed [7:0] in_i,
    input  logic signed [7:0] in_q,
    output logic              out_valid,
    output logic [7:0]        out_index,
    output logic signed [7:0] out_i,
    output logic signed [7:0] out_q
);

    logic [1:0]  input_count;           // input number n mod 4
    logic        load_pending;
    logic [23:0] pending_frequency;
    logic        apply;
    logic [23:0] phase;
    logic [23:0] frequency;
    logic        load_enable;
    logic        load_clk;
    logic        sample_enable;
    logic        sample_clk;
    logic        srst_held;
    logic        clear_start;

    // CLEAR START
    // A gate opens for the first cycle of srst only, since its registers then hold their clear values, so
    // the gates stay closed through an MBIST run, which holds srst.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            srst_held <= 1'b0;
        end else begin
            srst_held <= srst;
        end
    end

    assign clear_start = srst && !srst_held;

    // CLOCK GATES
    assign load_enable = load | clear_start;
    assign sample_enable = in_valid | clear_start;

    clock_gate u_load_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (load_enable),
        .scan_enable (scan_enable),
        .gated_clk   (load_clk)
    );

    clock_gate u_sample_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (sample_enable),
        .scan_enable (scan_enable),
        .gated_clk   (sample_clk)
    );

    // INPUT NUMBERING
    // Inputs are counted from rst_n only, as the halfband stages count them, so a
    // load lands on the same sample whatever srst has done.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_count <= '0;
        end else if (in_valid) begin
            input_count <= input_count + 2'd1;
        end
    end

    // LOAD REGISTER
    // A load waits here for the next input whose number is a multiple of 4. A load in
    // the cycle of that input is kept for the one after, and a second load replaces a
    // waiting one.
    assign apply = in_valid & load_pending & (input_count == 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pending <= 1'b0;
        end else if (srst) begin
            load_pending <= 1'b0;
        end else if (load) begin
            load_pending <= 1'b1;
        end else if (apply) begin
            load_pending <= 1'b0;
        end
    end

    always_ff @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_frequency <= '0;
        end else if (srst) begin
            pending_frequency <= '0;
        end else begin
            pending_frequency <= load_frequency;
        end
    end

    // ACCUMULATOR WITH LOAD
    // The applying sample is rotated by phase 0 and the next one by the new word.
    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            frequency <= '0;
        end else if (srst) begin
            phase <= '0;
            frequency <= '0;
        end else if (apply) begin
            phase <= pending_frequency;
            frequency <= pending_frequency;
        end else begin
            phase <= phase + frequency;
        end
    end

    // ONE-CYCLE ACCUMULATOR ASSERTIONS
    // An input moves the phase by the frequency word at the next edge, an applied load restarts it from
    // the new word, and without an input nothing moves. The disable goes through its own net, because a
    // property that reads the asynchronous reset itself counts as a synchronous use of it.
    logic checks_enabled;

    assign checks_enabled = rst_n & ~srst;

    nco_phase_step: assert property (@(posedge clk) disable iff (!checks_enabled)
        in_valid && !apply |=> phase == $past(phase + frequency))
        else $error("NCO phase did not advance by the frequency word in the cycle after an input");

    nco_load_restart: assert property (@(posedge clk) disable iff (!checks_enabled)
        apply |=> (frequency == $past(pending_frequency)) && (phase == $past(pending_frequency)))
        else $error("NCO did not restart from the applied word in the cycle after the load");

    nco_phase_hold: assert property (@(posedge clk) disable iff (!checks_enabled)
        !in_valid |=> $stable(phase) && $stable(frequency))
        else $error("NCO phase or frequency moved without an input");

    // TAGGED SAMPLE
    // Data are forced to zero under srst while the valid keeps the sample count.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_index <= '0;
            out_i <= '0;
            out_q <= '0;
        end else if (srst) begin
            out_index <= '0;
            out_i <= '0;
            out_q <= '0;
        end else begin
            out_index <= apply ? 8'd0 : phase[23:16];
            out_i <= in_i;
            out_q <= in_q;
        end
    end

endmodule
