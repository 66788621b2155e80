// Writer of decimated samples into the ping-pong sample banks, with slot timing slips.
module sample_writer (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              srst,
    input  logic              scan_enable,
    input  logic              scan_in,
    output logic              scan_out,
    input  logic              sample_valid,
    input  logic signed [8:0] sample_i,
    input  logic signed [8:0] sample_q,
    input  logic              slip_drop,
    input  logic              slip_repeat,

    // SAMPLE BANK PORT A
    output logic              bank0_a_men,
    output logic              bank0_a_wen,
    output logic [8:0]        bank0_a_addr,
    output logic [31:0]       bank0_a_din,
    output logic              bank1_a_men,
    output logic              bank1_a_wen,
    output logic [8:0]        bank1_a_addr,
    output logic [31:0]       bank1_a_din,

    // SLOT POSITION
    output logic [8:0]        write_index,
    output logic              write_bank,
    output logic              write_strobe,
    output logic              slot_start,
    output logic              slip_applied
);

    localparam logic [8:0] SLIP_INDEX = 9'd8;

    logic        next_bank;
    logic [8:0]  next_index;
    logic        request_drop;       // asked for during the current slot
    logic        request_repeat;
    logic        armed_drop;         // applied at index 8 of the current slot
    logic        armed_repeat;
    logic        repeat_second;      // second write of a repeated sample is due

    logic        at_slip_index;
    logic        drop_now;
    logic        repeat_now;
    logic        write_now;
    logic [31:0] word;
    logic [31:0] held_word;
    logic        write_enable;
    logic        write_clk;
    logic        srst_held;
    logic        clear_start;
    logic [7:0]  scan_link;

    // SCAN
    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[7];

    assign at_slip_index = (next_index == SLIP_INDEX);
    assign drop_now = sample_valid & at_slip_index & armed_drop;
    assign repeat_now = sample_valid & at_slip_index & armed_repeat;
    assign write_now = (sample_valid & ~drop_now) | repeat_second;
    assign word = {{7{sample_i[8]}}, sample_i, {7{sample_q[8]}}, sample_q};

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

    // CLOCK GATE
    // The write position and the port A word change only with a sample or the second
    // write of a repeated one.
    assign write_enable = clear_start | sample_valid | repeat_second;

    clock_gate u_write_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (write_enable),
        .scan_enable (scan_enable),
        .gated_clk   (write_clk)
    );

    // WRITE POSITION
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            repeat_second <= 1'b0;
        end else if (scan_enable) begin
            repeat_second <= scan_link[1];
        end else if (srst) begin
            repeat_second <= 1'b0;
        end else begin
            repeat_second <= repeat_now;
        end
    end

    assign scan_link[2] = repeat_second;

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_bank <= 1'b0;
            next_index <= '0;
        end else if (scan_enable) begin
            {next_bank, next_index} <= {next_index, scan_link[2]};
        end else if (srst) begin
            next_bank <= 1'b0;
            next_index <= '0;
        end else if (write_now) begin
            next_index <= next_index + 1'b1;
            if (next_index == 9'd511) begin
                next_bank <= ~next_bank;
            end
        end
    end

    assign scan_link[3] = next_bank;

    // SLIP REQUESTS
    // A request is held until the slot ends and armed for the next slot. A later
    // request in the same slot replaces an earlier one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_drop <= 1'b0;
            request_repeat <= 1'b0;
            armed_drop <= 1'b0;
            armed_repeat <= 1'b0;
        end else if (scan_enable) begin
            {request_drop, request_repeat, armed_drop, armed_repeat} <= {request_repeat, armed_drop, armed_repeat, scan_link[3]};
        end else if (srst) begin
            request_drop <= 1'b0;
            request_repeat <= 1'b0;
            armed_drop <= 1'b0;
            armed_repeat <= 1'b0;
        end else begin
            if (write_now & (next_index == 9'd0)) begin
                armed_drop <= slip_drop | (request_drop & ~slip_repeat);
                armed_repeat <= slip_repeat | (request_repeat & ~slip_drop);
                request_drop <= 1'b0;
                request_repeat <= 1'b0;
            end else begin
                if (drop_now | repeat_now) begin
                    armed_drop <= 1'b0;
                    armed_repeat <= 1'b0;
                end
                if (slip_drop | slip_repeat) begin
                    request_drop <= slip_drop & ~slip_repeat;
                    request_repeat <= slip_repeat & ~slip_drop;
                end
            end
        end
    end

    assign scan_link[4] = request_drop;

    // SLOT FLAG
    // The flag stays up through the slot_start cycle of the following slot, so
    // that a unit latching at slot_start still sees the finished slot.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slip_applied <= 1'b0;
        end else if (scan_enable) begin
            slip_applied <= scan_link[4];
        end else if (srst) begin
            slip_applied <= 1'b0;
        end else if (drop_now | repeat_now) begin
            slip_applied <= 1'b1;
        end else if (slot_start) begin
            slip_applied <= 1'b0;
        end
    end

    assign scan_link[5] = slip_applied;

    // PORT A DRIVES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_a_men <= 1'b0;
            bank1_a_men <= 1'b0;
            write_strobe <= 1'b0;
            slot_start <= 1'b0;
        end else if (scan_enable) begin
            {bank0_a_men, bank1_a_men, write_strobe, slot_start} <= {bank1_a_men, write_strobe, slot_start, scan_link[5]};
        end else if (srst) begin
            bank0_a_men <= 1'b0;
            bank1_a_men <= 1'b0;
            write_strobe <= 1'b0;
            slot_start <= 1'b0;
        end else begin
            bank0_a_men <= write_now & ~next_bank;
            bank1_a_men <= write_now & next_bank;
            write_strobe <= write_now;
            slot_start <= write_now & (next_index == 9'd0);
        end
    end

    assign scan_link[6] = bank0_a_men;

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            write_bank <= 1'b0;
            held_word <= '0;
        end else if (scan_enable) begin
            {write_index, write_bank, held_word} <= {write_index[7:0], write_bank, held_word, scan_link[6]};
        end else if (srst) begin
            write_index <= '0;
            write_bank <= 1'b0;
            held_word <= '0;
        end else begin
            if (write_now) begin
                write_index <= next_index;
                write_bank <= next_bank;
            end
            if (sample_valid & ~drop_now) begin
                held_word <= word;
            end
        end
    end

    assign scan_link[7] = write_index[8];

    assign bank0_a_wen = bank0_a_men;
    assign bank1_a_wen = bank1_a_men;
    assign bank0_a_addr = write_index;
    assign bank1_a_addr = write_index;
    assign bank0_a_din = held_word;
    assign bank1_a_din = held_word;

endmodule
