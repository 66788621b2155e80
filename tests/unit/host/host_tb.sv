// SPI frames against the host interface, with the hop controller and RAM models behind it.
`timescale 1ps / 1ps
module host_tb;

    localparam time CLK_HALF = 4256ps;
    localparam time SCK_HALF = 50ns;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic spi_sck = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic spi_miso;
    logic irq;
    logic strobe8;
    logic mbist_active = 1'b0;
    logic mbist_done = 1'b0;
    logic [1:0] bank_ready = 2'b00;
    logic overflow_event = 1'b0;
    logic search_done = 1'b0;
    logic [8:0] search_result = '0;
    logic [11:0] search_cycles = '0;
    logic srst;

    always #(CLK_HALF) clk = ~clk;
    assign srst = mbist_active;

    // HOST INTERFACE
    logic         enable;
    logic         parity_invert;
    logic         pattern_valid;
    logic [9:0]   pattern_len;
    logic [15:0]  syn_high;
    logic [15:0]  bin_step;
    logic [15:0]  detect_threshold;
    logic [3:0]   kp_shift;
    logic [3:0]   ki_shift;
    logic [3:0]   soft_shift;
    logic [127:0] uw;
    logic [1:0]   bank_release;
    logic [5:0]   checker_clear;
    logic         init_busy;
    logic         hopping;
    logic         pattern_error;
    logic         state_error;
    logic [15:0]  slot_number;
    logic [11:0]  checker_status;
    logic         host_pattern_req;
    logic         host_pattern_we;
    logic [8:0]   host_pattern_addr;
    logic [13:0]  host_pattern_wdata;
    logic         host_pattern_ack;
    logic [15:0]  host_pattern_rdata;
    logic         host_state_req;
    logic         host_state_we;
    logic [10:0]  host_state_addr;
    logic [13:0]  host_state_wdata;
    logic         host_state_ack;
    logic [15:0]  host_state_rdata;
    logic         symbol_ram_req;
    logic [9:0]   symbol_ram_addr;
    logic         symbol_ram_ack = 1'b0;
    logic [31:0]  symbol_ram_rdata = '0;

    host_interface u_host (
        .clk (clk), .rst_n (rst_n), .scan_enable (1'b0), .scan_in (1'b0), .scan_out (),
        .spi_sck (spi_sck), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi), .spi_miso (spi_miso), .irq (irq),
        .strobe8 (strobe8),
        .enable (enable), .parity_invert (parity_invert), .pattern_valid (pattern_valid),
        .pattern_len (pattern_len), .syn_high (syn_high), .bin_step (bin_step),
        .detect_threshold (detect_threshold), .kp_shift (kp_shift), .ki_shift (ki_shift),
        .soft_shift (soft_shift), .uw (uw), .bank_release (bank_release), .checker_clear (checker_clear),
        .mbist_active (mbist_active), .mbist_done (mbist_done), .init_busy (init_busy), .hopping (hopping),
        .pattern_error (pattern_error), .state_error (state_error), .slot_number (slot_number),
        .checker_status (checker_status), .bank_ready (bank_ready), .overflow_event (overflow_event),
        .symbol_fill_bank (1'b0), .search_done (search_done), .search_result (search_result),
        .search_cycles (search_cycles),
        .slip_drop (1'b0), .slip_repeat (1'b0),
        .host_pattern_req (host_pattern_req), .host_pattern_we (host_pattern_we),
        .host_pattern_addr (host_pattern_addr), .host_pattern_wdata (host_pattern_wdata),
        .host_pattern_ack (host_pattern_ack), .host_pattern_rdata (host_pattern_rdata),
        .host_state_req (host_state_req), .host_state_we (host_state_we),
        .host_state_addr (host_state_addr), .host_state_wdata (host_state_wdata),
        .host_state_ack (host_state_ack), .host_state_rdata (host_state_rdata),
        .symbol_ram_req (symbol_ram_req), .symbol_ram_addr (symbol_ram_addr),
        .symbol_ram_ack (symbol_ram_ack), .symbol_ram_rdata (symbol_ram_rdata)
    );

    // HOP CONTROLLER AND RAMS
    logic        pattern_men, pattern_wen, pattern_ren;
    logic [8:0]  pattern_addr;
    logic [15:0] pattern_din, pattern_dout;
    logic        carrier_men, carrier_wen, carrier_ren;
    logic [7:0]  carrier_addr;
    logic [63:0] carrier_din, carrier_bm, carrier_dout;
    logic        timing_men, timing_wen, timing_ren;
    logic [7:0]  timing_addr;
    logic [63:0] timing_din, timing_bm, timing_dout;

    hop_controller u_hop (
        .clk (clk), .rst_n (rst_n), .scan_enable (1'b0), .scan_in (1'b0), .scan_out (), .srst (srst),
        .strobe8 (strobe8), .mbist_done (mbist_done),
        .slot_start (1'b0), .write_strobe (1'b0), .write_index (9'd0),
        .enable (enable), .pattern_valid (pattern_valid), .pattern_len (pattern_len), .syn_high (syn_high),
        .parity_invert (parity_invert), .checker_clear (checker_clear),
        .syn_clk (), .syn_data (), .syn_le (), .fe_rx_en (), .fe_hop (), .fe_gain (),
        .hopping (hopping), .init_busy (init_busy), .slot_active (), .slot_void (), .slot_index (),
        .slot_number (slot_number), .state_read_strobe (), .nco_load (), .nco_freq (), .state_mu (),
        .state_reset_flag (), .pattern_error (pattern_error), .state_error (state_error),
        .checker_status (checker_status),
        .wb_req (1'b0), .wb_index (8'd0), .wb_carrier (56'd0), .wb_timing (56'd0), .wb_done (),
        .host_pattern_req (host_pattern_req), .host_pattern_we (host_pattern_we),
        .host_pattern_addr (host_pattern_addr), .host_pattern_wdata (host_pattern_wdata),
        .host_pattern_ack (host_pattern_ack), .host_pattern_rdata (host_pattern_rdata),
        .host_state_req (host_state_req), .host_state_we (host_state_we),
        .host_state_addr (host_state_addr), .host_state_wdata (host_state_wdata),
        .host_state_ack (host_state_ack), .host_state_rdata (host_state_rdata),
        .pattern_men (pattern_men), .pattern_wen (pattern_wen), .pattern_ren (pattern_ren),
        .pattern_addr (pattern_addr), .pattern_din (pattern_din), .pattern_dout (pattern_dout),
        .carrier_men (carrier_men), .carrier_wen (carrier_wen), .carrier_ren (carrier_ren),
        .carrier_addr (carrier_addr), .carrier_din (carrier_din), .carrier_bm (carrier_bm),
        .carrier_dout (carrier_dout),
        .timing_men (timing_men), .timing_wen (timing_wen), .timing_ren (timing_ren),
        .timing_addr (timing_addr), .timing_din (timing_din), .timing_bm (timing_bm),
        .timing_dout (timing_dout)
    );

    ram_model #(.WORDS(512), .WIDTH(16), .ABITS(9)) u_pattern_ram (
        .clk (clk), .men (pattern_men), .wen (pattern_wen), .ren (pattern_ren), .addr (pattern_addr),
        .din (pattern_din), .bm ('1), .dout (pattern_dout)
    );

    ram_model u_carrier_ram (
        .clk (clk), .men (carrier_men), .wen (carrier_wen), .ren (carrier_ren), .addr (carrier_addr),
        .din (carrier_din), .bm (carrier_bm), .dout (carrier_dout)
    );

    ram_model u_timing_ram (
        .clk (clk), .men (timing_men), .wen (timing_wen), .ren (timing_ren), .addr (timing_addr),
        .din (timing_din), .bm (timing_bm), .dout (timing_dout)
    );

    // SYMBOL RAM RESPONDER
    // Answers three cycles after the request with a word made from its address.
    // The bench samples at the rising edge and drives the unit's inputs one time unit after it. A flop
    // behind a clock gate is clocked after the processes that the edge wakes, so an input that they set
    // at the edge would reach it a cycle early.
    always begin
        @(posedge clk);
        if (symbol_ram_req && !symbol_ram_ack) begin
            repeat (2) @(posedge clk);
            symbol_ram_rdata <= #1 {6'h2a, symbol_ram_addr, ~symbol_ram_addr, 6'h15};
            symbol_ram_ack <= #1 1'b1;
            @(posedge clk);
            symbol_ram_ack <= #1 1'b0;
        end
    end

    function automatic logic [31:0] symbol_word(input logic [9:0] address);
        return {6'h2a, address, ~address, 6'h15};
    endfunction

    // PAD CHANGE CHECKS
    // spi_miso must hold for 8 cycles after each change, and irq may change only after a strobe.
    int failures = 0;
    int cycle = 0;
    int miso_change_cycle = -100;
    logic miso_last = 1'b0;
    logic irq_last = 1'b0;
    logic strobe_last = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            if (spi_miso !== miso_last) begin
                if (cycle - miso_change_cycle < 8) begin
                    $display("FAIL spi_miso changed %0d cycles after its last change", cycle - miso_change_cycle);
                    failures++;
                end
                miso_change_cycle <= cycle;
            end
            if (irq !== irq_last && !strobe_last) begin
                $display("FAIL irq changed outside a strobe cycle");
                failures++;
            end
        end
        miso_last <= spi_miso;
        irq_last <= irq;
        strobe_last <= strobe8;
    end

    // SPI MASTER
    logic [7:0] received [64];
    int phase_shift = 0;

    // A corrupted run flips one MOSI bit of the fourth frame.
    int frame_count = 0;
    bit corrupt = 1'b0;

    task automatic spi_frame(input logic [7:0] bytes [], input bit raise_cs = 1'b1);
        frame_count++;
        #(phase_shift * 1ns + 1ns);
        if (raise_cs) begin
            spi_cs_n = 1'b1;
            #(2 * SCK_HALF);
        end
        spi_cs_n = 1'b0;
        spi_mosi = bytes[0][7];
        #(SCK_HALF);
        for (int i = 0; i < bytes.size(); i++) begin
            for (int b = 7; b >= 0; b--) begin
                spi_mosi = bytes[i][b] ^ (corrupt && frame_count == 4 && i == 1 && b == 0);
                #(SCK_HALF);
                spi_sck = 1'b1;
                received[i][b] = spi_miso;
                #(SCK_HALF);
                spi_sck = 1'b0;
            end
        end
        #(SCK_HALF);
        spi_cs_n = 1'b1;
        #(2 * SCK_HALF);
        phase_shift = (phase_shift + 3) % 17;
    endtask

    task automatic write_words(input logic [15:0] address, input logic [15:0] data []);
        logic [7:0] bytes [];
        bytes = new[3 + 2 * data.size()];
        bytes[0] = 8'h00;
        bytes[1] = address[15:8];
        bytes[2] = address[7:0];
        for (int k = 0; k < data.size(); k++) begin
            bytes[3 + 2*k] = data[k][15:8];
            bytes[4 + 2*k] = data[k][7:0];
        end
        spi_frame(bytes);
    endtask

    task automatic read_words(input logic [15:0] address, input int count, output logic [15:0] data []);
        logic [7:0] bytes [];
        bytes = new[4 + 2 * count];
        foreach (bytes[i])
            bytes[i] = 8'h00;
        bytes[0] = 8'h80;
        bytes[1] = address[15:8];
        bytes[2] = address[7:0];
        spi_frame(bytes);
        data = new[count];
        for (int k = 0; k < count; k++)
            data[k] = {received[4 + 2*k], received[5 + 2*k]};
    endtask

    task automatic write_one(input logic [15:0] address, input logic [15:0] value);
        logic [15:0] data [];
        data = new[1];
        data[0] = value;
        write_words(address, data);
    endtask

    task automatic expect_read(input string name, input logic [15:0] address, input logic [15:0] expected);
        logic [15:0] data [];
        read_words(address, 1, data);
        if (data[0] !== expected) begin
            $display("FAIL %s: read 0x%04h gives 0x%04h, expected 0x%04h", name, address, data[0], expected);
            failures++;
        end
    endtask

    function automatic logic [15:0] with_parity(input logic [15:0] raw, input bit invert);
        return {~^raw[14:8] ^ invert, raw[14:8], ~^raw[6:0] ^ invert, raw[6:0]};
    endfunction

    task automatic wait_init_done();
        while (init_busy)
            @(posedge clk);
        repeat (4) @(posedge clk);
    endtask

    // TEST SEQUENCE
    initial begin
        logic [15:0] data [];
        logic [15:0] words [];
        logic [63:0] expected_entry;

        corrupt = $test$plusargs("corrupt");

        // FRAME AFTER RESET
        // spi_cs_n is low when reset ends; the frame is not accepted until it has been high.
        spi_cs_n = 1'b0;
        repeat (5) @(posedge clk);
        #1 rst_n = 1'b1;
        wait_init_done();
        begin
            logic [7:0] bytes [];
            bytes = new[5];
            bytes = '{8'h00, 8'h00, 8'h04, 8'hbe, 8'hef};
            spi_frame(bytes, 1'b0);
        end
        if (syn_high !== 16'h0000) begin
            $display("FAIL frame without spi_cs_n high since reset was accepted (SYN_HIGH 0x%04h)", syn_high);
            failures++;
        end

        // REGISTER WRITE AND READ
        expect_read("ID", 16'h0000, 16'h5047);
        expect_read("LOOP_GAIN default", 16'h0007, 16'h0593);
        expect_read("BIN_STEP default", 16'h0005, 16'h0200);
        words = new[3];
        words = '{16'h1234, 16'h0321, 16'h0777};
        write_words(16'h0004, words);
        read_words(16'h0004, 3, data);
        for (int k = 0; k < 3; k++) begin
            if (data[k] !== words[k]) begin
                $display("FAIL auto-increment read of 0x%04h gives 0x%04h, expected 0x%04h", 4 + k, data[k], words[k]);
                failures++;
            end
        end
        if (syn_high !== 16'h1234 || bin_step !== 16'h0321 || detect_threshold !== 16'h0777) begin
            $display("FAIL register outputs after write");
            failures++;
        end
        write_one(16'h0020, 16'h8001);
        write_one(16'h0027, 16'h4002);
        if (uw[1:0] !== 2'b10 || uw[15:14] !== 2'b01 || uw[127:126] !== 2'b10 || uw[113:112] !== 2'b01
            || uw[115:114] !== 2'b00) begin
            $display("FAIL UW symbol order 0x%032h", uw);
            failures++;
        end
        expect_read("UW word 7", 16'h0027, 16'h4002);
        expect_read("unmapped register", 16'h0031, 16'h0000);
        expect_read("unmapped address", 16'h3000, 16'h0000);
        write_one(16'h0003, 16'd4);
        expect_read("STATUS pattern valid", 16'h0002, 16'h0004);

        // PATTERN RAM WRITE AND READ
        write_one(16'h0805, 16'h7f7f);
        expect_read("pattern entry 5", 16'h0805, with_parity(16'h7f7f, 1'b0));
        write_one(16'h09ff, 16'h0512);
        expect_read("pattern entry 511", 16'h09ff, with_parity(16'h0512, 1'b0));
        write_one(16'h0001, 16'h0002);
        write_one(16'h0806, 16'h0512);
        write_one(16'h0001, 16'h0000);
        expect_read("pattern entry 6 with parity inverted", 16'h0806, with_parity(16'h0512, 1'b1));

        // STATE RAM WRITE AND READ
        write_one(16'h1000 + 3*4 + 1, 16'h1357);
        read_words(16'h1000 + 3*4, 4, data);
        if (data[0] !== 16'h8080 || data[1] !== with_parity(16'h1357, 1'b0) || data[2] !== 16'h8080
            || data[3] !== 16'h8080) begin
            $display("FAIL carrier entry 3 halves %h %h %h %h", data[0], data[1], data[2], data[3]);
            failures++;
        end
        expected_entry = {16'h8080, with_parity(16'h1357, 1'b0), 16'h8080, 16'h8080};
        if (u_carrier_ram.memory[3] !== expected_entry) begin
            $display("FAIL carrier RAM entry 3 holds 0x%016h", u_carrier_ram.memory[3]);
            failures++;
        end
        write_one(16'h1400 + 255*4 + 3, 16'h00ff);
        expect_read("timing entry 255 half 3", 16'h1400 + 255*4 + 3, with_parity(16'h00ff, 1'b0));
        expect_read("carrier entry 255 untouched", 16'h1000 + 255*4 + 3, 16'h8080);

        // SYMBOL RAM READ
        read_words(16'h2000 + 2*9, 2, data);
        if (data[0] !== symbol_word(10'd9)[31:16] || data[1] !== symbol_word(10'd9)[15:0]) begin
            $display("FAIL symbol bank 0 word 9 gives %h %h", data[0], data[1]);
            failures++;
        end
        expect_read("symbol bank 1 word 511 low half", 16'h2400 + 2*511 + 1, symbol_word(10'h3ff)[15:0]);
        write_one(16'h2000, 16'hffff);

        // INTERRUPT
        write_one(16'h0009, 16'h0001);
        @(posedge clk);
        bank_ready <= #1 2'b01;
        @(posedge clk);
        bank_ready <= #1 2'b00;
        repeat (10) @(posedge clk);
        if (irq !== 1'b1) begin
            $display("FAIL irq not raised by bank 0 ready");
            failures++;
        end
        begin
            logic [7:0] bytes [];
            bytes = new[4];
            bytes = '{8'h80, 8'h00, 8'h08, 8'h00};
            spi_frame(bytes);
            if (received[0] !== 8'h02) begin
                $display("FAIL status byte with irq pending is 0x%02h", received[0]);
                failures++;
            end
        end
        expect_read("IRQ_STATUS", 16'h0008, 16'h0001);
        write_one(16'h0008, 16'h0001);
        repeat (10) @(posedge clk);
        if (irq !== 1'b0) begin
            $display("FAIL irq not cleared");
            failures++;
        end

        // SEARCH RESULT AND LENGTH
        // The result is taken at search_done only, and later changes of the inputs do not show.
        expect_read("LAST_RESULT before a search", 16'h000f, 16'h0000);
        @(posedge clk);
        search_result <= #1 9'h1a5;
        search_cycles <= #1 12'd1745;
        search_done <= #1 1'b1;
        @(posedge clk);
        search_result <= #1 9'h0c3;
        search_done <= #1 1'b0;
        expect_read("LAST_RESULT latched at search_done", 16'h000f, 16'h01a5);
        expect_read("SEARCH_CYCLES", 16'h0011, 16'd1745);

        // OVERFLOW LEVEL
        // Set by the event, held until a SYMBOL_ACK write, and kept by an event in the write's own cycle.
        @(posedge clk);
        overflow_event <= #1 1'b1;
        @(posedge clk);
        overflow_event <= #1 1'b0;
        repeat (20) @(posedge clk);
        expect_read("STATUS overflow held", 16'h0002, 16'h0024);
        expect_read("STATUS overflow still held", 16'h0002, 16'h0024);
        write_one(16'h000a, 16'h0001);
        expect_read("STATUS overflow cleared by SYMBOL_ACK", 16'h0002, 16'h0004);
        fork
            begin
                @(negedge clk iff u_host.u_host_registers.symbol_ack_write);
                overflow_event = 1'b1;
                @(negedge clk);
                overflow_event = 1'b0;
            end
            write_one(16'h000a, 16'h0000);
        join
        expect_read("STATUS overflow set in the SYMBOL_ACK cycle", 16'h0002, 16'h0024);
        write_one(16'h000a, 16'h0000);
        expect_read("STATUS overflow cleared again", 16'h0002, 16'h0004);
        expect_read("IRQ_STATUS overflow", 16'h0008, 16'h0004);
        write_one(16'h0008, 16'h0004);

        // BUSY REFUSAL DURING MBIST
        write_one(16'h0001, 16'h0001);
        if (!enable) begin
            $display("FAIL CTRL.enable not set");
            failures++;
        end
        @(posedge clk);
        mbist_active <= #1 1'b1;
        repeat (3) @(posedge clk);
        begin
            logic [7:0] bytes [];
            bytes = new[6];
            bytes = '{8'h80, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
            spi_frame(bytes);
            if (received[0] !== 8'h05 || {received[4], received[5]} !== 16'h0000) begin
                $display("FAIL read during MBIST: status 0x%02h data 0x%02h%02h", received[0], received[4], received[5]);
                failures++;
            end
        end
        write_one(16'h0004, 16'h5555);
        write_one(16'h0805, 16'h0000);
        @(posedge clk);
        mbist_done <= #1 1'b1;
        mbist_active <= #1 1'b0;
        @(posedge clk);
        mbist_done <= #1 1'b0;
        @(posedge clk);
        if (enable || pattern_valid || !init_busy) begin
            $display("FAIL after MBIST: enable %b pattern_valid %b init_busy %b", enable, pattern_valid, init_busy);
            failures++;
        end

        // BUSY REFUSAL DURING THE INIT SWEEP
        // The frame starts in the sweep and ends after it; all of it is refused.
        begin
            logic [7:0] bytes [];
            bytes = new[5];
            bytes = '{8'h00, 8'h00, 8'h04, 8'h66, 8'h66};
            spi_frame(bytes);
            if (received[0] !== 8'h09) begin
                $display("FAIL status byte during init sweep is 0x%02h", received[0]);
                failures++;
            end
        end
        wait_init_done();
        expect_read("SYN_HIGH kept through refused frames", 16'h0004, 16'h1234);
        expect_read("pattern entry 5 kept through MBIST refusal", 16'h0805, with_parity(16'h7f7f, 1'b0));
        expect_read("IRQ_STATUS mbist done", 16'h0008, 16'h0020);
        expect_read("carrier entry 3 after the sweep", 16'h1000 + 3*4 + 1, 16'h8080);

        $display("frames %0d", frame_count);
        if (failures == 0)
            $display("PASS host");
        else
            $display("FAIL host: %0d failures", failures);
        $finish;
    end

    initial begin
        #(20ms);
        $display("FAIL host: time-out");
        failures++;
        $finish;
    end

    final begin
        if (failures != 0)
            $fatal(1, "host bench failed");
    end

endmodule
