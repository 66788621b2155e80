// Host register file, interrupt, and host access to the pattern, state and symbol RAMs.
module host_registers (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,
    input  logic         scan_in,
    output logic         scan_out,
    input  logic         strobe8,

    // SPI ACCESS
    input  logic         access_req,
    input  logic         access_write,
    input  logic [15:0]  access_addr,
    input  logic [15:0]  access_wdata,
    output logic         access_ack,
    output logic [15:0]  access_rdata,
    output logic [7:0]   status_byte,
    output logic         busy,

    // INTERRUPT PAD
    output logic         irq,

    // CONTROL
    output logic         enable,
    output logic         parity_invert,
    output logic         pattern_valid,
    output logic [9:0]   pattern_len,
    output logic [15:0]  syn_high,
    output logic [15:0]  bin_step,
    output logic [15:0]  detect_threshold,
    output logic [3:0]   kp_shift,
    output logic [3:0]   ki_shift,
    output logic [3:0]   soft_shift,
    output logic [127:0] uw,
    output logic [1:0]   bank_release,
    output logic [5:0]   checker_clear,

    // UNIT STATUS
    input  logic         mbist_active,
    input  logic         mbist_done,
    input  logic         init_busy,
    input  logic         hopping,
    input  logic         pattern_error,
    input  logic         state_error,
    input  logic [15:0]  slot_number,
    input  logic [11:0]  checker_status,
    input  logic [1:0]   bank_ready,
    input  logic         overflow_event,
    input  logic         symbol_fill_bank,
    input  logic         search_done,
    input  logic [8:0]   search_result,      // LAST_RESULT layout
    input  logic [11:0]  search_cycles,
    input  logic         slip_drop,
    input  logic         slip_repeat,

    // HOP PATTERN RAM ACCESS
    output logic         host_pattern_req,
    output logic         host_pattern_we,
    output logic [8:0]   host_pattern_addr,
    output logic [13:0]  host_pattern_wdata,
    input  logic         host_pattern_ack,
    input  logic [15:0]  host_pattern_rdata,

    // STATE RAM ACCESS
    output logic         host_state_req,
    output logic         host_state_we,
    output logic [10:0]  host_state_addr,
    output logic [13:0]  host_state_wdata,
    input  logic         host_state_ack,
    input  logic [15:0]  host_state_rdata,

    // SYMBOL RAM ACCESS (read only)
    output logic         symbol_ram_req,
    output logic [9:0]   symbol_ram_addr,    // bank, word
    input  logic         symbol_ram_ack,
    input  logic [31:0]  symbol_ram_rdata
);

    localparam logic [15:0] ID_VALUE = 16'h5047;

    localparam logic [5:0] REG_ID = 6'h00;
    localparam logic [5:0] REG_CTRL = 6'h01;
    localparam logic [5:0] REG_STATUS = 6'h02;
    localparam logic [5:0] REG_PATTERN_LEN = 6'h03;
    localparam logic [5:0] REG_SYN_HIGH = 6'h04;
    localparam logic [5:0] REG_BIN_STEP = 6'h05;
    localparam logic [5:0] REG_DETECT_THRESHOLD = 6'h06;
    localparam logic [5:0] REG_LOOP_GAIN = 6'h07;
    localparam logic [5:0] REG_IRQ_STATUS = 6'h08;
    localparam logic [5:0] REG_IRQ_MASK = 6'h09;
    localparam logic [5:0] REG_SYMBOL_ACK = 6'h0a;
    localparam logic [5:0] REG_PATTERN_ERR_SLOT = 6'h0b;
    localparam logic [5:0] REG_STATE_ERR_SLOT = 6'h0c;
    localparam logic [5:0] REG_CHECKER = 6'h0d;
    localparam logic [5:0] REG_SLOT_COUNT = 6'h0e;
    localparam logic [5:0] REG_LAST_RESULT = 6'h0f;
    localparam logic [5:0] REG_SLIP_COUNT = 6'h10;
    localparam logic [5:0] REG_SEARCH_CYCLES = 6'h11;

    // REGISTERS
    logic [5:0]  irq_status;
    logic [5:0]  irq_mask;
    logic        irq_active_low;
    logic [15:0] pattern_error_slot;
    logic [15:0] state_error_slot;
    logic [15:0] slip_count;
    logic        overflow;
    logic [8:0]  last_result;
    logic [15:0] uw_word [8];
    logic        irq_pending;

    assign busy = init_busy | mbist_active;
    assign irq_pending = |(irq_status & irq_mask);
    assign status_byte = {4'd0, init_busy, mbist_active, irq_pending, busy};

    // UW word w holds symbols 8w to 8w+7 from its top bit pair down; uw takes symbol k at bits 2k+1:2k.
    for (genvar w = 0; w < 8; w++) begin : g_uw_word
        for (genvar s = 0; s < 8; s++) begin : g_uw_symbol
            assign uw[16*w+2*s +: 2] = uw_word[w][14-2*s +: 2];
        end
    end

    // SCAN CHAIN
    logic [11:0] scan_link;

    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[11];

    // ACCESS DECODE
    logic        serving;
    logic        start;
    logic        region_register;
    logic        region_pattern;
    logic        region_state;
    logic        region_symbol;
    logic        register_write;
    logic [5:0]  register_index;
    logic [15:0] register_value;
    logic        symbol_half;
    logic        ram_wait;
    logic        access_clk;

    assign start = access_req & ~serving;
    assign region_register = access_addr[15:6] == 10'h000;
    assign region_pattern = access_addr[15:9] == 7'h04;
    assign region_state = access_addr[15:11] == 5'h02;
    assign region_symbol = access_addr[15:11] == 5'h04;
    assign register_index = access_addr[5:0];
    assign register_write = start & access_write & region_register & ~busy;

    always_comb begin
        case (register_index)
            REG_ID: register_value = ID_VALUE;
            REG_CTRL: register_value = {14'd0, parity_invert, enable};
            REG_STATUS: register_value = {10'd0, overflow, symbol_fill_bank, hopping, pattern_valid,
                                          mbist_active, init_busy};
            REG_PATTERN_LEN: register_value = {6'd0, pattern_len};
            REG_SYN_HIGH: register_value = syn_high;
            REG_BIN_STEP: register_value = bin_step;
            REG_DETECT_THRESHOLD: register_value = detect_threshold;
            REG_LOOP_GAIN: register_value = {4'd0, soft_shift, ki_shift, kp_shift};
            REG_IRQ_STATUS: register_value = {10'd0, irq_status};
            REG_IRQ_MASK: register_value = {irq_active_low, 9'd0, irq_mask};
            REG_PATTERN_ERR_SLOT: register_value = pattern_error_slot;
            REG_STATE_ERR_SLOT: register_value = state_error_slot;
            REG_CHECKER: register_value = {4'd0, checker_status};
            REG_SLOT_COUNT: register_value = slot_number;
            REG_LAST_RESULT: register_value = {7'd0, last_result};
            REG_SLIP_COUNT: register_value = slip_count;
            REG_SEARCH_CYCLES: register_value = {4'd0, search_cycles};
            6'h20, 6'h21, 6'h22, 6'h23, 6'h24, 6'h25, 6'h26, 6'h27: register_value = uw_word[register_index[2:0]];
            default: register_value = 16'd0;
        endcase
    end

    // ACCESS SEQUENCE
    // A RAM access waits for its port; busy rising meanwhile (MBIST or the init sweep)
    // ends it with read data 0, since the port behind it is then held or taken.
    // access_req is held until the cycle of access_ack, so it covers every change here,
    // the fall of access_ack included.
    clock_gate u_access_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (access_req),
        .scan_enable(scan_enable),
        .gated_clk  (access_clk)
    );

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            serving <= 1'b0;
            ram_wait <= 1'b0;
            access_ack <= 1'b0;
            access_rdata <= '0;
            symbol_half <= 1'b0;
            host_pattern_req <= 1'b0;
            host_pattern_we <= 1'b0;
            host_pattern_addr <= '0;
            host_pattern_wdata <= '0;
            host_state_req <= 1'b0;
            host_state_we <= 1'b0;
            host_state_addr <= '0;
            host_state_wdata <= '0;
            symbol_ram_req <= 1'b0;
            symbol_ram_addr <= '0;
        end else if (scan_enable) begin
            {serving, ram_wait, access_ack, access_rdata, symbol_half, host_pattern_req, host_pattern_we,
             host_pattern_addr, host_pattern_wdata, host_state_req, host_state_we, host_state_addr,
             host_state_wdata, symbol_ram_req, symbol_ram_addr}
                <= {ram_wait, access_ack, access_rdata, symbol_half, host_pattern_req, host_pattern_we,
                    host_pattern_addr, host_pattern_wdata, host_state_req, host_state_we, host_state_addr,
                    host_state_wdata, symbol_ram_req, symbol_ram_addr, scan_link[0]};
        end else begin
            access_ack <= 1'b0;

            if (access_ack) begin
                serving <= 1'b0;
            end else if (start) begin
                serving <= 1'b1;
                access_rdata <= '0;
                if (busy) begin
                    access_ack <= 1'b1;
                end else if (region_register) begin
                    access_ack <= 1'b1;
                    if (!access_write)
                        access_rdata <= register_value;
                end else if (region_pattern) begin
                    ram_wait <= 1'b1;
                    host_pattern_req <= 1'b1;
                    host_pattern_we <= access_write;
                    host_pattern_addr <= access_addr[8:0];
                    host_pattern_wdata <= {access_wdata[14:8], access_wdata[6:0]};
                end else if (region_state) begin
                    ram_wait <= 1'b1;
                    host_state_req <= 1'b1;
                    host_state_we <= access_write;
                    host_state_addr <= access_addr[10:0];
                    host_state_wdata <= {access_wdata[14:8], access_wdata[6:0]};
                end else if (region_symbol && !access_write) begin
                    ram_wait <= 1'b1;
                    symbol_ram_req <= 1'b1;
                    symbol_ram_addr <= access_addr[10:1];
                    symbol_half <= access_addr[0];
                end else begin
                    access_ack <= 1'b1;
                end
            end else if (ram_wait) begin
                if (busy) begin
                    ram_wait <= 1'b0;
                    host_pattern_req <= 1'b0;
                    host_state_req <= 1'b0;
                    symbol_ram_req <= 1'b0;
                    access_ack <= 1'b1;
                end else if (host_pattern_ack) begin
                    ram_wait <= 1'b0;
                    host_pattern_req <= 1'b0;
                    access_ack <= 1'b1;
                    access_rdata <= host_pattern_rdata;
                end else if (host_state_ack) begin
                    ram_wait <= 1'b0;
                    host_state_req <= 1'b0;
                    access_ack <= 1'b1;
                    access_rdata <= host_state_rdata;
                end else if (symbol_ram_ack) begin
                    ram_wait <= 1'b0;
                    symbol_ram_req <= 1'b0;
                    access_ack <= 1'b1;
                    access_rdata <= symbol_half ? symbol_ram_rdata[15:0] : symbol_ram_rdata[31:16];
                end
            end
        end
    end

    assign scan_link[1] = serving;

    // CONTROL REGISTERS
    // The end of an MBIST run wins over a host write in the same cycle.
    logic statistics_clear;
    logic write_enable;
    logic config_enable;
    logic config_clk;
    logic uw_clk;

    assign statistics_clear = register_write & (register_index == REG_CTRL) & access_wdata[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            parity_invert <= 1'b0;
            pattern_valid <= 1'b0;
            bank_release <= '0;
            checker_clear <= '0;
        end else if (scan_enable) begin
            {enable, parity_invert, pattern_valid, bank_release, checker_clear}
                <= {parity_invert, pattern_valid, bank_release, checker_clear, scan_link[1]};
        end else begin
            bank_release <= '0;
            checker_clear <= '0;

            if (register_write) begin
                case (register_index)
                    REG_CTRL: begin
                        enable <= access_wdata[0];
                        parity_invert <= access_wdata[1];
                    end
                    REG_PATTERN_LEN: pattern_valid <= access_wdata[9:0] != 10'd0 && access_wdata[9:0] <= 10'd512;
                    REG_SYMBOL_ACK: bank_release <= access_wdata[0] ? 2'b10 : 2'b01;
                    REG_CHECKER: checker_clear <= access_wdata[11:6];
                    default: begin
                    end
                endcase
            end

            if (mbist_done) begin
                enable <= 1'b0;
                pattern_valid <= 1'b0;
            end
        end
    end

    assign scan_link[2] = enable;

    // CONFIGURATION AND UNIQUE WORD
    // These are written only by the host, so their clocks run only during an SPI access.
    // The configuration gate also opens while init_busy is high, which it is through every
    // reset. Its reset values are not all zero, and a simulation that starts with rst_n low
    // gives no reset edge, so they are loaded by these clock edges instead.
    assign write_enable = access_req & access_write;
    assign config_enable = access_req | init_busy;

    clock_gate u_config_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (config_enable),
        .scan_enable(scan_enable),
        .gated_clk  (config_clk)
    );

    clock_gate u_uw_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (write_enable),
        .scan_enable(scan_enable),
        .gated_clk  (uw_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            pattern_len <= '0;
            syn_high <= '0;
            bin_step <= 16'h0200;
            detect_threshold <= 16'h0400;
            kp_shift <= 4'd3;
            ki_shift <= 4'd9;
            soft_shift <= 4'd5;
            irq_mask <= '0;
        end else if (scan_enable) begin
            {pattern_len, syn_high, bin_step, detect_threshold, kp_shift, ki_shift, soft_shift, irq_mask}
                <= {pattern_len[8:0], syn_high, bin_step, detect_threshold, kp_shift, ki_shift, soft_shift,
                    irq_mask, scan_link[2]};
        end else if (register_write) begin
            case (register_index)
                REG_PATTERN_LEN: pattern_len <= access_wdata[9:0];
                REG_SYN_HIGH: syn_high <= access_wdata;
                REG_BIN_STEP: bin_step <= access_wdata;
                REG_DETECT_THRESHOLD: detect_threshold <= access_wdata;
                REG_LOOP_GAIN: begin
                    kp_shift <= access_wdata[3:0];
                    ki_shift <= access_wdata[7:4];
                    soft_shift <= access_wdata[11:8];
                end
                REG_IRQ_MASK: irq_mask <= access_wdata[5:0];
                default: begin
                end
            endcase
        end
    end

    assign scan_link[3] = pattern_len[9];

    always_ff @(posedge uw_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int w = 0; w < 8; w++)
                uw_word[w] <= '0;
        end else if (scan_enable) begin
            uw_word[0] <= {uw_word[0][14:0], scan_link[3]};
            for (int w = 1; w < 8; w++)
                uw_word[w] <= {uw_word[w][14:0], uw_word[w-1][15]};
        end else if (register_write && register_index[5:3] == 3'b100) begin
            uw_word[register_index[2:0]] <= access_wdata;
        end
    end

    assign scan_link[4] = uw_word[7][15];

    // INTERRUPT SOURCES AND STATISTICS
    // A source event wins over a write-one-to-clear of its bit in the same cycle. Error
    // events are masked while MBIST holds the units in reset.
    logic [5:0] irq_events;
    logic [5:0] irq_clear;
    logic       pattern_error_enable;
    logic       pattern_error_clk;
    logic       slip_enable;
    logic       slip_clk;

    assign irq_events = {mbist_done, state_error & ~mbist_active, pattern_error & ~mbist_active,
                         overflow_event, bank_ready};
    assign irq_clear = (register_write && register_index == REG_IRQ_STATUS) ? access_wdata[5:0] : 6'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            state_error_slot <= '0;
        end else if (scan_enable) begin
            {irq_status, state_error_slot} <= {irq_status[4:0], state_error_slot, scan_link[4]};
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;

            if (statistics_clear)
                state_error_slot <= '0;
            else if (state_error && !mbist_active)
                state_error_slot <= slot_number;
        end
    end

    assign scan_link[5] = irq_status[5];

    assign pattern_error_enable = write_enable | pattern_error;

    clock_gate u_pattern_error_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (pattern_error_enable),
        .scan_enable(scan_enable),
        .gated_clk  (pattern_error_clk)
    );

    always_ff @(posedge pattern_error_clk or negedge rst_n) begin
        if (!rst_n) begin
            pattern_error_slot <= '0;
        end else if (scan_enable) begin
            pattern_error_slot <= {pattern_error_slot[14:0], scan_link[5]};
        end else if (statistics_clear) begin
            pattern_error_slot <= '0;
        end else if (pattern_error && !mbist_active) begin
            pattern_error_slot <= slot_number;
        end
    end

    assign scan_link[6] = pattern_error_slot[15];

    assign slip_enable = write_enable | slip_drop | slip_repeat;

    clock_gate u_slip_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (slip_enable),
        .scan_enable(scan_enable),
        .gated_clk  (slip_clk)
    );

    always_ff @(posedge slip_clk or negedge rst_n) begin
        if (!rst_n) begin
            slip_count <= '0;
        end else if (scan_enable) begin
            slip_count <= {slip_count[14:0], scan_link[6]};
        end else if (statistics_clear) begin
            slip_count <= '0;
        end else if (slip_drop && !slip_repeat) begin
            slip_count <= slip_count + 16'd1;
        end else if (slip_repeat && !slip_drop) begin
            slip_count <= slip_count - 16'd1;
        end
    end

    assign scan_link[7] = slip_count[15];

    // OVERFLOW LEVEL AND SEARCH RESULT
    // An overflow in the cycle of a SYMBOL_ACK write leaves the level set.
    logic symbol_ack_write;
    logic result_clk;

    assign symbol_ack_write = register_write & (register_index == REG_SYMBOL_ACK);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow <= 1'b0;
        end else if (scan_enable) begin
            overflow <= scan_link[7];
        end else if (overflow_event) begin
            overflow <= 1'b1;
        end else if (symbol_ack_write) begin
            overflow <= 1'b0;
        end
    end

    assign scan_link[8] = overflow;

    clock_gate u_result_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (search_done),
        .scan_enable(scan_enable),
        .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_result <= '0;
        end else if (scan_enable) begin
            last_result <= {last_result[7:0], scan_link[8]};
        end else begin
            last_result <= search_result;
        end
    end

    assign scan_link[9] = last_result[8];

    // INTERRUPT POLARITY
    // The bit is clocked by the free-running clk with its own load enable, not by the
    // configuration gate, because the spare flip-flop that carries it in the layout is.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            irq_active_low <= 1'b0;
        else if (scan_enable)
            irq_active_low <= scan_link[9];
        else if (register_write && register_index == REG_IRQ_MASK)
            irq_active_low <= access_wdata[15];
    end

    assign scan_link[10] = irq_active_low;

    // INTERRUPT PAD REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            irq <= 1'b0;
        else if (scan_enable)
            irq <= scan_link[10];
        else if (strobe8)
            irq <= irq_pending ^ irq_active_low;
    end

    assign scan_link[11] = irq;

endmodule
