// Hop controller over several slots: pattern walk, synthesizer frames, void slot, state load, write-back, init sweep.
module hop_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic srst = 1'b0;
    logic strobe8 = 1'b0;
    logic [2:0] strobe_count = '0;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        strobe_count <= strobe_count + 3'd1;
        strobe8 <= strobe_count == 3'd7;
    end

    // SAMPLE WRITER MODEL
    // 23.5 cycles per sample on average, slot_start with the write of j = 0.
    logic       slot_start = 1'b0;
    logic       write_strobe = 1'b0;
    logic [8:0] write_index = 9'd511;
    int         sample_gap = 0;
    bit         long_gap = 1'b0;

    always @(posedge clk) begin
        write_strobe <= 1'b0;
        slot_start <= 1'b0;
        if (rst_n) begin
            if (sample_gap == 0) begin
                write_strobe <= 1'b1;
                write_index <= write_index + 9'd1;
                slot_start <= write_index == 9'd511;
                sample_gap <= long_gap ? 23 : 22;
                long_gap <= ~long_gap;
            end else begin
                sample_gap <= sample_gap - 1;
            end
        end
    end

    // DEVICE UNDER TEST
    logic        enable = 1'b0;
    logic        pattern_valid = 1'b0;
    logic [9:0]  pattern_len = '0;
    logic [15:0] syn_high = 16'ha5c3;
    logic        parity_invert = 1'b0;
    logic        syn_clk, syn_data, syn_le, fe_rx_en, fe_hop;
    logic [1:0]  fe_gain;
    logic        hopping, init_busy, slot_active, slot_void;
    logic [7:0]  slot_index;
    logic [15:0] slot_number;
    logic        state_read_strobe, nco_load;
    logic [23:0] nco_freq;
    logic [7:0]  state_mu;
    logic        state_reset_flag, pattern_error, state_error;
    logic [11:0] checker_status;
    logic        wb_req = 1'b0;
    logic [7:0]  wb_index = '0;
    logic [55:0] wb_carrier = '0;
    logic [55:0] wb_timing = '0;
    logic        wb_done;
    logic        host_pattern_req = 1'b0;
    logic        host_pattern_we = 1'b0;
    logic [8:0]  host_pattern_addr = '0;
    logic [13:0] host_pattern_wdata = '0;
    logic        host_pattern_ack;
    logic [15:0] host_pattern_rdata;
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
        .strobe8 (strobe8), .mbist_done (1'b0),
        .slot_start (slot_start), .write_strobe (write_strobe), .write_index (write_index),
        .enable (enable), .pattern_valid (pattern_valid), .pattern_len (pattern_len), .syn_high (syn_high),
        .parity_invert (parity_invert), .checker_clear (6'd0),
        .syn_clk (syn_clk), .syn_data (syn_data), .syn_le (syn_le), .fe_rx_en (fe_rx_en), .fe_hop (fe_hop),
        .fe_gain (fe_gain),
        .hopping (hopping), .init_busy (init_busy), .slot_active (slot_active), .slot_void (slot_void),
        .slot_index (slot_index), .slot_number (slot_number), .state_read_strobe (state_read_strobe),
        .nco_load (nco_load), .nco_freq (nco_freq), .state_mu (state_mu), .state_reset_flag (state_reset_flag),
        .pattern_error (pattern_error), .state_error (state_error), .checker_status (checker_status),
        .wb_req (wb_req), .wb_index (wb_index), .wb_carrier (wb_carrier), .wb_timing (wb_timing),
        .wb_done (wb_done),
        .host_pattern_req (host_pattern_req), .host_pattern_we (host_pattern_we),
        .host_pattern_addr (host_pattern_addr), .host_pattern_wdata (host_pattern_wdata),
        .host_pattern_ack (host_pattern_ack), .host_pattern_rdata (host_pattern_rdata),
        .host_state_req (1'b0), .host_state_we (1'b0), .host_state_addr (11'd0), .host_state_wdata (14'd0),
        .host_state_ack (), .host_state_rdata (),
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

    // REFERENCE FORMATS
    function automatic logic [63:0] pack_state(input logic [55:0] data);
        logic [63:0] word;
        for (int i = 0; i < 8; i++) begin
            word[8*i +: 7] = data[7*i +: 7];
            word[8*i+7] = ~^data[7*i +: 7];
        end
        return word;
    endfunction

    function automatic logic [13:0] pattern_data(input logic [7:0] index, input logic [1:0] gain);
        logic [13:0] data;
        data = {4'd0, gain, index};
        return {data[13:7], data[6:0]};
    endfunction

    int failures = 0;
    int cycle = 0;

    task automatic fail(input string message);
        $display("FAIL %s", message);
        failures++;
    endtask

    // PAD CHANGES ONLY AFTER A STROBE
    logic [6:0] pads_last = '0;
    logic       strobe_last = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && {syn_clk, syn_data, syn_le, fe_rx_en, fe_hop, fe_gain} !== pads_last && !strobe_last)
            fail($sformatf("pad output changed outside a strobe cycle at cycle %0d", cycle));
        pads_last <= {syn_clk, syn_data, syn_le, fe_rx_en, fe_hop, fe_gain};
        strobe_last <= strobe8;
    end

    // SYNTHESIZER FRAME DECODE
    // Bits are taken on the syn_clk rise; each bit must last 16 cycles with the clock high for 8.
    logic [23:0] frame_bits;
    int          frame_count_bits = 0;
    int          syn_clk_rise_cycle = 0;
    int          syn_clk_high_cycle = 0;
    logic        syn_clk_last = 1'b0;
    logic        syn_le_last = 1'b0;
    logic        syn_data_at_rise;
    logic [23:0] frames [$];

    always @(posedge clk) begin
        if (syn_clk && !syn_clk_last) begin
            if (frame_count_bits > 0 && cycle - syn_clk_rise_cycle != 16)
                fail($sformatf("syn_clk bit period %0d cycles", cycle - syn_clk_rise_cycle));
            syn_clk_rise_cycle <= cycle;
            frame_bits <= {frame_bits[22:0], syn_data};
            syn_data_at_rise <= syn_data;
            frame_count_bits <= frame_count_bits + 1;
        end
        if (!syn_clk && syn_clk_last) begin
            if (cycle - syn_clk_rise_cycle != 8)
                fail($sformatf("syn_clk high for %0d cycles", cycle - syn_clk_rise_cycle));
            if (syn_data !== syn_data_at_rise && cycle - syn_clk_rise_cycle < 8)
                fail("syn_data changed while syn_clk was high");
        end
        if (syn_le && !syn_le_last) begin
            if (frame_count_bits != 24)
                fail($sformatf("syn_le after %0d bits", frame_count_bits));
            frames.push_back(frame_bits);
            frame_count_bits <= 0;
        end
        if (!syn_le && syn_le_last && cycle - syn_clk_high_cycle != 8)
            fail("syn_le not high for one strobe period");
        if (syn_le && !syn_le_last)
            syn_clk_high_cycle <= cycle;
        syn_clk_last <= syn_clk;
        syn_le_last <= syn_le;
    end

    // STATE LOAD LATENCY
    // nco_load at most 3 cycles after the address cycle, so the NCO is loaded by the fourth edge.
    int read_strobe_cycle = -1;
    int load_count = 0;
    int latency_worst = 0;
    logic [23:0] loads [$];
    logic        load_flags [$];

    always @(posedge clk) begin
        if (state_read_strobe)
            read_strobe_cycle <= cycle;
        if (nco_load) begin
            if (read_strobe_cycle < 0 || cycle - read_strobe_cycle > 3)
                fail($sformatf("nco_load %0d cycles after the state address", cycle - read_strobe_cycle));
            if (cycle - read_strobe_cycle > latency_worst)
                latency_worst = cycle - read_strobe_cycle;
            loads.push_back(nco_freq);
            load_flags.push_back(state_reset_flag);
            read_strobe_cycle <= -1;
        end
    end

    // FRONT END AND ERRORS
    int          fe_hop_count = 0;
    int          fe_hop_rise = 0;
    int          pattern_error_slots [$];
    int          state_error_slots [$];

    always @(posedge clk) begin
        if (fe_hop && !pads_last[2])
            fe_hop_rise <= cycle;
        if (!fe_hop && pads_last[2]) begin
            fe_hop_count <= fe_hop_count + 1;
            if (cycle - fe_hop_rise != 8)
                fail("fe_hop not high for one strobe period");
        end
        if (pattern_error)
            pattern_error_slots.push_back(slot_number);
        if (state_error)
            state_error_slots.push_back(slot_number);
    end

    // HOST PATTERN WRITE
    // The bench samples at the rising edge and drives the unit's inputs one time unit after it. A flop
    // behind a clock gate is clocked after the processes that the edge wakes, so an input that they set
    // at the edge would reach it a cycle early.
    task automatic write_pattern(input logic [8:0] address, input logic [13:0] data);
        @(posedge clk);
        host_pattern_req <= #1 1'b1;
        host_pattern_we <= #1 1'b1;
        host_pattern_addr <= #1 address;
        host_pattern_wdata <= #1 data;
        do @(posedge clk); while (!host_pattern_ack);
        host_pattern_req <= #1 1'b0;
    endtask

    task automatic wait_index(input int index);
        do @(posedge clk); while (!(write_strobe && write_index == 9'(index)));
    endtask

    task automatic wait_slot_start();
        do @(posedge clk); while (!slot_start);
    endtask

    task automatic write_back(input logic [7:0] index, input logic [23:0] freq, input logic [7:0] mu);
        @(posedge clk);
        wb_req <= #1 1'b1;
        wb_index <= #1 index;
        wb_carrier <= #1 {16'd0, slot_number, freq};
        wb_timing <= #1 {24'd0, 8'sd2, slot_number, mu};
        do @(posedge clk); while (!wb_done);
        wb_req <= #1 1'b0;
    endtask

    // TEST SEQUENCE
    localparam logic [7:0] INDEX [4] = '{8'd17, 8'd200, 8'd5, 8'd130};
    localparam logic [1:0] GAIN [4] = '{2'd1, 2'd2, 2'd3, 2'd0};

    initial begin
        int init_cycles;
        bit corrupt;
        logic [23:0] expected_frames [$];
        logic [23:0] expected_loads [$];
        logic [63:0] stored;

        corrupt = $test$plusargs("corrupt");

        // RANDOM START AND INIT SWEEP
        for (int e = 0; e < 256; e++) begin
            u_carrier_ram.memory[e] = {$urandom, $urandom};
            u_timing_ram.memory[e] = {$urandom, $urandom};
        end
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        init_cycles = 0;
        while (init_busy) begin
            @(posedge clk);
            init_cycles++;
        end
        if (init_cycles > 260)
            fail($sformatf("init sweep took %0d cycles", init_cycles));
        for (int e = 0; e < 256; e++) begin
            if (u_carrier_ram.memory[e] !== {8{8'h80}} || u_timing_ram.memory[e] !== {8{8'h80}}) begin
                fail($sformatf("state entry %0d not at reset state after the sweep", e));
                break;
            end
        end

        // PATTERN AND STATES
        for (int k = 0; k < 4; k++) begin
            parity_invert <= #1 (k == 2) || (corrupt && k == 1);
            write_pattern(9'(k), pattern_data(INDEX[k], GAIN[k]));
        end
        parity_invert <= #1 1'b0;
        u_carrier_ram.memory[17] = pack_state({32'd0, 24'h123456});
        u_timing_ram.memory[17] = pack_state({48'd0, 8'h35});
        u_carrier_ram.memory[200] = pack_state({32'd0, 24'habcdef});
        u_timing_ram.memory[200] = pack_state({48'd0, 8'h80});
        u_carrier_ram.memory[130] = pack_state({32'd0, 24'h0f0f0f}) ^ 64'h0000_0100_0000_0000;
        u_timing_ram.memory[130] = pack_state({48'd0, 8'h11});
        u_carrier_ram.memory[5] = pack_state({32'd0, 24'h555555});

        // HOPPING
        wait_index(100);
        pattern_len <= #1 10'd4;
        pattern_valid <= #1 1'b1;
        enable <= #1 1'b1;
        wait_slot_start();

        // slots numbered 0 to 5 use entries 0, 1, 2 (void), 3 (bad state), 0, 1
        for (int n = 1; n <= 6; n++) begin
            int k;
            k = (n - 1) % 4;
            if (k != 2)
                expected_frames.push_back({syn_high, INDEX[k]});
            repeat (40) @(posedge clk);
            if (slot_number != 16'(n - 1))
                fail($sformatf("slot number %0d, expected %0d", slot_number, n - 1));
            if (slot_void !== (k == 2) || slot_active !== (k != 2))
                fail($sformatf("slot %0d active %b void %b", n, slot_active, slot_void));
            if (k != 2 && slot_index !== INDEX[k])
                fail($sformatf("slot %0d index %0d", n, slot_index));
            if (fe_rx_en !== (k != 2))
                fail($sformatf("slot %0d fe_rx_en %b", n, fe_rx_en));
            if (k != 2 && fe_gain !== GAIN[k])
                fail($sformatf("slot %0d fe_gain %0d", n, fe_gain));
            if (k != 2 && state_reset_flag !== (k == 3))
                fail($sformatf("slot %0d state_reset_flag %b", n, state_reset_flag));

            // write-back in slot 1 (index 17) and in the void slot (dropped)
            if (n == 1 || n == 3) begin
                wait_index(350);
                write_back(n == 1 ? 8'd17 : 8'd5, 24'h111111, 8'h44);
            end
            wait_slot_start();
        end

        // EXPECTED LOADS: 17, 200, (void), 130 bad, 17 written back, 200
        expected_loads = '{24'h123456, 24'habcdef, 24'h000000, 24'h111111, 24'habcdef};
        if (loads.size() != expected_loads.size()) begin
            fail($sformatf("%0d state loads, expected %0d", loads.size(), expected_loads.size()));
        end else begin
            foreach (expected_loads[i]) begin
                if (loads[i] !== expected_loads[i])
                    fail($sformatf("load %0d gives NCO word 0x%06h, expected 0x%06h", i, loads[i], expected_loads[i]));
                if (load_flags[i] !== (i == 2))
                    fail($sformatf("load %0d reset flag %b", i, load_flags[i]));
            end
        end

        if (frames.size() != expected_frames.size()) begin
            fail($sformatf("%0d synthesizer frames, expected %0d", frames.size(), expected_frames.size()));
        end else begin
            foreach (frames[i]) begin
                if (frames[i] !== expected_frames[i])
                    fail($sformatf("frame %0d 0x%06h, expected 0x%06h", i, frames[i], expected_frames[i]));
            end
        end
        if (fe_hop_count != expected_frames.size())
            fail($sformatf("%0d fe_hop pulses, expected %0d", fe_hop_count, expected_frames.size()));

        // WRITE-BACK PARITY AND THE DROPPED ONE
        stored = u_carrier_ram.memory[17];
        if (stored !== pack_state({16'd0, 16'd0, 24'h111111}))
            fail($sformatf("carrier write-back 0x%016h", stored));
        stored = u_timing_ram.memory[17];
        if (stored !== pack_state({24'd0, 8'sd2, 16'd0, 8'h44}))
            fail($sformatf("timing write-back 0x%016h", stored));
        if (u_carrier_ram.memory[5] !== pack_state({32'd0, 24'h555555}))
            fail("write-back in the void slot reached the RAM");

        // ERROR FLAGS
        if (pattern_error_slots.size() != 1 || pattern_error_slots[0] != 2)
            fail("pattern error not flagged once with slot 2");
        if (state_error_slots.size() != 1 || state_error_slots[0] != 3)
            fail("state error not flagged once with slot 3");
        if (checker_status[9:6] !== 4'b1111 || checker_status[11:10] !== 2'b11)
            fail($sformatf("checker history 0x%03h", checker_status));

        // SYNCHRONOUS RESET
        // The pads clear at the next strobe; the init sweep is not restarted without mbist_done.
        srst <= #1 1'b1;
        repeat (10) @(posedge clk);
        if (fe_rx_en || fe_hop || syn_clk || syn_le || slot_active || init_busy)
            fail("slot state and pads not cleared by srst");
        srst <= #1 1'b0;

        $display("slots 6 frames %0d loads %0d worst load latency %0d cycles", frames.size(), loads.size(),
                 latency_worst);
        if (failures == 0)
            $display("PASS hop");
        else
            $display("FAIL hop: %0d failures", failures);
        $finish;
    end

    initial begin
        #(10ms);
        $display("FAIL hop: time-out");
        failures++;
        $finish;
    end

    final begin
        if (failures != 0)
            $fatal(1, "hop bench failed");
    end

endmodule
