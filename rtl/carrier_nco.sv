// Carrier phase accumulator that tags each input sample with its rotation index.
module carrier_nco (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              srst,
    input  logic              scan_enable,
    input  logic              scan_in,
    output logic              scan_out,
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
    logic [7:0]  scan_link;

    // SCAN
    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[7];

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
        end else if (scan_enable) begin
            input_count <= {input_count[0], scan_link[1]};
        end else if (in_valid) begin
            input_count <= input_count + 2'd1;
        end
    end

    assign scan_link[2] = input_count[1];

    // LOAD REGISTER
    // A load waits here for the next input whose number is a multiple of 4. A load in
    // the cycle of that input is kept for the one after, and a second load replaces a
    // waiting one.
    assign apply = in_valid & load_pending & (input_count == 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pending <= 1'b0;
        end else if (scan_enable) begin
            load_pending <= scan_link[2];
        end else if (srst) begin
            load_pending <= 1'b0;
        end else if (load) begin
            load_pending <= 1'b1;
        end else if (apply) begin
            load_pending <= 1'b0;
        end
    end

    assign scan_link[3] = load_pending;

    always_ff @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_frequency <= '0;
        end else if (scan_enable) begin
            pending_frequency <= {pending_frequency[22:0], scan_link[3]};
        end else if (srst) begin
            pending_frequency <= '0;
        end else begin
            pending_frequency <= load_frequency;
        end
    end

    assign scan_link[4] = pending_frequency[23];

    // ACCUMULATOR WITH LOAD
    // The applying sample is rotated by phase 0 and the next one by the new word.
    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            frequency <= '0;
        end else if (scan_enable) begin
            {phase, frequency} <= {phase[22:0], frequency, scan_link[4]};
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

    assign scan_link[5] = phase[23];

    // ONE-CYCLE ACCUMULATOR ASSERTIONS
    // An input moves the phase by the frequency word at the next edge, an applied load restarts it from
    // the new word, and without an input nothing moves. The disable goes through its own net, because a
    // property that reads the asynchronous reset itself counts as a synchronous use of it.
    logic checks_enabled;

    assign checks_enabled = rst_n & ~srst & ~scan_enable;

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
        end else if (scan_enable) begin
            out_valid <= scan_link[5];
        end else begin
            out_valid <= in_valid;
        end
    end

    assign scan_link[6] = out_valid;

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_index <= '0;
            out_i <= '0;
            out_q <= '0;
        end else if (scan_enable) begin
            {out_index, out_i, out_q} <= {out_index[6:0], out_i, out_q, scan_link[6]};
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

    assign scan_link[7] = out_index[7];

endmodule
