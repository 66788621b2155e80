// Packs soft symbols into words and fills the two symbol RAM banks slot by slot.
module symbol_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        srst,
    input  logic        scan_enable,
    input  logic        scan_in,
    output logic        scan_out,
    input  logic        slot_begin,
    input  logic [31:0] header_word,
    input  logic        soft_valid,
    input  logic [3:0]  soft_i,
    input  logic [3:0]  soft_q,
    input  logic [6:0]  symbol_index,
    input  logic        symbol_ack,
    input  logic        symbol_ack_bank,
    output logic        symbol_ram0_men,
    output logic        symbol_ram0_wen,
    output logic [8:0]  symbol_ram0_addr,
    output logic [31:0] symbol_ram0_din,
    output logic        symbol_ram1_men,
    output logic        symbol_ram1_wen,
    output logic [8:0]  symbol_ram1_addr,
    output logic [31:0] symbol_ram1_din,
    output logic        fill_bank,
    output logic [1:0]  bank_ready,
    output logic        overflow
);

    localparam logic [8:0] SLOT_WORDS = 9'd14;
    localparam logic [8:0] BANK_WORDS = 9'd504;    // 36 slots
    localparam logic [6:0] LAST_SYMBOL = 7'd115;

    logic [8:0]  slot_base;
    logic [1:0]  bank_free;          // never filled, or released by the host
    logic        slot_dropped;
    logic [23:0] packed_symbols;
    logic [1:0]  write_enable;
    logic [8:0]  write_address;
    logic [31:0] write_data;

    logic        bank_full;
    logic        switch_bank;
    logic        payload_write;
    logic        slot_done;
    logic [8:0]  next_base;

    logic        slot_enable;
    logic        slot_clk;
    logic        packing_clk;
    logic        srst_held;
    logic        clear_start;

    logic [6:0]  scan_link;

    // SCAN CHAIN
    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[6];

    assign bank_full = (slot_base == BANK_WORDS);
    assign switch_bank = slot_begin && bank_full && bank_free[~fill_bank];
    assign payload_write = soft_valid && !slot_dropped && (symbol_index[1:0] == 2'd3);
    assign slot_done = payload_write && (symbol_index == LAST_SYMBOL);
    assign next_base = slot_base + SLOT_WORDS;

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
    // The slot position and the write port change only at a slot header or with a
    // soft symbol.
    assign slot_enable = clear_start || slot_begin || soft_valid;

    clock_gate u_slot_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (slot_enable),
        .scan_enable (scan_enable),
        .gated_clk   (slot_clk)
    );

    clock_gate u_packing_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (soft_valid),
        .scan_enable (scan_enable),
        .gated_clk   (packing_clk)
    );

    // BANK STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_free <= 2'b11;
            bank_ready <= '0;
            overflow <= 1'b0;
        end else if (scan_enable) begin
            {bank_free, bank_ready, overflow} <= {bank_free[0], bank_ready, overflow, scan_link[1]};
        end else if (srst) begin
            bank_free <= 2'b11;
            bank_ready <= '0;
            overflow <= 1'b0;
        end else begin
            bank_ready <= '0;
            overflow <= 1'b0;

            if (symbol_ack) begin
                bank_free[symbol_ack_bank] <= 1'b1;
            end

            if (slot_begin) begin
                overflow <= bank_full && !switch_bank;
            end else if (slot_done && (next_base == BANK_WORDS)) begin
                bank_ready[fill_bank] <= 1'b1;
                bank_free[fill_bank] <= 1'b0;
            end
        end
    end

    assign scan_link[2] = bank_free[1];

    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_bank <= 1'b0;
            slot_base <= '0;
            slot_dropped <= 1'b0;
        end else if (scan_enable) begin
            {fill_bank, slot_base, slot_dropped} <= {slot_base, slot_dropped, scan_link[2]};
        end else if (srst) begin
            fill_bank <= 1'b0;
            slot_base <= '0;
            slot_dropped <= 1'b0;
        end else if (slot_begin) begin
            slot_dropped <= bank_full && !switch_bank;
            if (switch_bank) begin
                fill_bank <= ~fill_bank;
                slot_base <= '0;
            end
        end else if (slot_done) begin
            slot_base <= next_base;
        end
    end

    assign scan_link[3] = fill_bank;

    // SYMBOL PACKING
    always_ff @(posedge packing_clk or negedge rst_n) begin
        if (!rst_n) begin
            packed_symbols <= '0;
        end else if (scan_enable) begin
            packed_symbols <= {packed_symbols[22:0], scan_link[3]};
        end else begin
            packed_symbols <= {packed_symbols[15:0], soft_i, soft_q};
        end
    end

    assign scan_link[4] = packed_symbols[23];

    // WRITE PORT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= '0;
        end else if (scan_enable) begin
            write_enable <= {write_enable[0], scan_link[4]};
        end else if (srst) begin
            write_enable <= '0;
        end else if (slot_begin) begin
            write_enable[0] <= bank_full ? switch_bank && fill_bank : !fill_bank;
            write_enable[1] <= bank_full ? switch_bank && !fill_bank : fill_bank;
        end else begin
            write_enable[0] <= payload_write && !fill_bank;
            write_enable[1] <= payload_write && fill_bank;
        end
    end

    assign scan_link[5] = write_enable[1];

    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= '0;
            write_data <= '0;
        end else if (scan_enable) begin
            {write_address, write_data} <= {write_address[7:0], write_data, scan_link[5]};
        end else if (slot_begin) begin
            write_address <= switch_bank ? 9'd0 : slot_base;
            write_data <= header_word;
        end else if (payload_write) begin
            write_address <= slot_base + 9'd1 + 9'(symbol_index[5:2]);
            write_data <= {packed_symbols, soft_i, soft_q};
        end
    end

    assign scan_link[6] = write_address[8];

    assign symbol_ram0_men = write_enable[0];
    assign symbol_ram0_wen = write_enable[0];
    assign symbol_ram0_addr = write_address;
    assign symbol_ram0_din = write_data;
    assign symbol_ram1_men = write_enable[1];
    assign symbol_ram1_wen = write_enable[1];
    assign symbol_ram1_addr = write_address;
    assign symbol_ram1_din = write_data;

endmodule
