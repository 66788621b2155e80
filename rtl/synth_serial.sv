// Three-wire synthesizer port: 24-bit word MSB first, one bit per two strobe periods, then a latch pulse.
module synth_serial (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        scan_in,
    output logic        scan_out,
    input  logic        srst,
    input  logic        strobe8,
    input  logic        start,      // one cycle, ignored while busy
    input  logic        start_window, // high in every cycle that can carry start
    input  logic [23:0] word,
    output logic        syn_clk,    // pad register
    output logic        syn_data,   // pad register
    output logic        syn_le      // pad register
);

    // Strobe periods of a frame: 2k shows bit 23-k with the clock low, 2k+1 raises the
    // clock, LOW_STEP drops clock and data, LATCH_STEP raises syn_le.
    localparam logic [5:0] LOW_STEP = 6'd48;
    localparam logic [5:0] LATCH_STEP = 6'd49;
    localparam logic [5:0] END_STEP = 6'd50;

    logic        pending;
    logic        active;
    logic [5:0]  step;
    logic [23:0] shift;
    logic        busy;
    logic        shift_enable;
    logic        shift_clk;
    logic        srst_held;
    logic        clear_start;
    logic [4:0]  scan_link;

    // SCAN
    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[4];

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

    assign busy = pending | active;

    // FRAME SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            active <= 1'b0;
            step <= '0;
        end else if (scan_enable) begin
            {pending, active, step} <= {active, step, scan_link[1]};
        end else if (srst) begin
            pending <= 1'b0;
            active <= 1'b0;
            step <= '0;
        end else begin
            if (start && !busy)
                pending <= 1'b1;

            if (strobe8) begin
                if (pending) begin
                    pending <= 1'b0;
                    active <= 1'b1;
                    step <= '0;
                end else if (active) begin
                    step <= step + 6'd1;
                    if (step + 6'd1 == END_STEP)
                        active <= 1'b0;
                end
            end
        end
    end

    assign scan_link[2] = pending;

    // SHIFT REGISTER
    // It moves only in odd steps, and step is even between frames (0 after reset, END_STEP
    // after a frame), so the strobes of an idle port leave the gate closed.
    assign shift_enable = (strobe8 & step[0]) | start_window | clear_start;

    clock_gate u_shift_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (shift_enable),
        .scan_enable(scan_enable),
        .gated_clk  (shift_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            shift <= '0;
        end else if (scan_enable) begin
            shift <= {shift[22:0], scan_link[2]};
        end else if (srst) begin
            shift <= '0;
        end else if (start && !busy) begin
            shift <= word;
        end else if (strobe8 && active && step[0] && step < LOW_STEP) begin
            shift <= {shift[22:0], 1'b0};
        end
    end

    assign scan_link[3] = shift[23];

    // PAD REGISTERS
    // They change only in a strobe cycle, which is what the output timing exception assumes.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            syn_clk <= 1'b0;
            syn_data <= 1'b0;
            syn_le <= 1'b0;
        end else if (scan_enable) begin
            {syn_clk, syn_data, syn_le} <= {syn_data, syn_le, scan_link[3]};
        end else if (strobe8) begin
            if (srst) begin
                syn_clk <= 1'b0;
                syn_data <= 1'b0;
                syn_le <= 1'b0;
            end else if (pending) begin
                syn_clk <= 1'b0;
                syn_data <= shift[23];
                syn_le <= 1'b0;
            end else if (active) begin
                syn_clk <= ~step[0] && step < LOW_STEP;
                syn_data <= step[0] ? shift[22] : shift[23];
                syn_le <= step + 6'd1 == LATCH_STEP;
                if (step + 6'd1 >= LOW_STEP)
                    syn_data <= 1'b0;
            end else begin
                syn_clk <= 1'b0;
                syn_data <= 1'b0;
                syn_le <= 1'b0;
            end
        end
    end

    assign scan_link[4] = syn_clk;

endmodule
