// Unit bench of the demodulator: replays generated slots and checks every symbol word.
`timescale 1ns / 1ps
module demodulator_tb;

    localparam int MAX_CASES = 64;
    localparam int MAX_SLOTS = 256;
    localparam int MAX_WRITES = 4096;
    localparam int MAX_EVENTS = 64;
    localparam int CARRIER_LATENCY_LIMIT = 6;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #4.2553 clk = ~clk;

    // DUT PORTS
    logic               srst = 1'b0;
    logic               slot_start = 1'b0;
    logic               write_strobe = 1'b0;
    logic [8:0]         write_index = '0;
    logic               write_bank = 1'b0;
    logic               slip_applied = 1'b0;
    logic               result_valid = 1'b0;
    logic [3:0]         b_best = '0;
    logic signed [3:0]  t_best = '0;
    logic signed [1:0]  dq = '0;
    logic signed [7:0]  mu_new = '0;
    logic               detected = 1'b0;
    logic [15:0]        slot_number = '0;
    logic [7:0]         freq_index = '0;
    logic               state_reset_flag = 1'b0;
    logic               slot_void = 1'b0;
    logic [127:0]       uw = '0;
    logic [15:0]        bin_step = '0;
    logic [11:0]        loop_gain = '0;
    logic               symbol_ack = 1'b0;
    logic               symbol_ack_bank = 1'b0;
    logic [1:0]         sample_read_enable;
    logic [8:0]         sample_read_address;
    logic [31:0]        sample_read_data [2];
    logic               symbol_ram_men [2];
    logic               symbol_ram_wen [2];
    logic [8:0]         symbol_ram_addr [2];
    logic [31:0]        symbol_ram_din [2];
    logic               demod_active;
    logic               fill_bank;
    logic [1:0]         bank_ready;
    logic               overflow;
    logic               carrier_error_valid;
    logic               carrier_phase_update;

    demodulator u_demodulator (
        .clk                  (clk),
        .rst_n                (rst_n),
        .srst                 (srst),
        .scan_enable          (1'b0),
        .scan_in              (1'b0),
        .scan_out             (),
        .slot_start           (slot_start),
        .write_strobe         (write_strobe),
        .write_index          (write_index),
        .write_bank           (write_bank),
        .slip_applied         (slip_applied),
        .result_valid         (result_valid),
        .b_best               (b_best),
        .t_best               (t_best),
        .dq                   (dq),
        .mu_new               (mu_new),
        .detected             (detected),
        .slot_number          (slot_number),
        .freq_index           (freq_index),
        .state_reset_flag     (state_reset_flag),
        .slot_void            (slot_void),
        .uw                   (uw),
        .bin_step             (bin_step),
        .loop_gain            (loop_gain),
        .symbol_ack           (symbol_ack),
        .symbol_ack_bank      (symbol_ack_bank),
        .sample_read_enable   (sample_read_enable),
        .sample_read_address  (sample_read_address),
        .sample_read_data_0   (sample_read_data[0]),
        .sample_read_data_1   (sample_read_data[1]),
        .symbol_ram0_men      (symbol_ram_men[0]),
        .symbol_ram0_wen      (symbol_ram_wen[0]),
        .symbol_ram0_addr     (symbol_ram_addr[0]),
        .symbol_ram0_din      (symbol_ram_din[0]),
        .symbol_ram1_men      (symbol_ram_men[1]),
        .symbol_ram1_wen      (symbol_ram_wen[1]),
        .symbol_ram1_addr     (symbol_ram_addr[1]),
        .symbol_ram1_din      (symbol_ram_din[1]),
        .demod_active         (demod_active),
        .fill_bank            (fill_bank),
        .bank_ready           (bank_ready),
        .overflow             (overflow),
        .carrier_error_valid  (carrier_error_valid),
        .carrier_phase_update (carrier_phase_update)
    );

    // VECTORS
    int case_count;
    int slot_count;
    int write_count;
    int event_count;
    int case_t [MAX_CASES];
    int case_mu [MAX_CASES];
    int case_b [MAX_CASES];
    int case_dq [MAX_CASES];
    int case_bin_step [MAX_CASES];
    int case_loop_gain [MAX_CASES];
    int case_uw [MAX_CASES][8];
    int case_i [MAX_CASES][512];
    int case_q [MAX_CASES][512];
    int slot_case [MAX_SLOTS];
    int slot_search [MAX_SLOTS];
    int slot_is_void [MAX_SLOTS];
    int slot_detected [MAX_SLOTS];
    int slot_num [MAX_SLOTS];
    int slot_freq [MAX_SLOTS];
    int slot_state_reset [MAX_SLOTS];
    int slot_slip [MAX_SLOTS];
    int slot_ack_bank [MAX_SLOTS];
    int slot_ack_index [MAX_SLOTS];
    int expected_slot [MAX_WRITES];
    int expected_bank [MAX_WRITES];
    int expected_address [MAX_WRITES];
    longint expected_data [MAX_WRITES];
    int expected_hard [MAX_WRITES];
    int event_slot [MAX_EVENTS];
    int event_kind [MAX_EVENTS];
    int event_bank [MAX_EVENTS];

    task automatic read_vectors(input string folder);
        int fd;
        int n;
        fd = $fopen({folder, "/config.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/config.txt", folder);
        n = $fscanf(fd, "%d %d %d %d", slot_count, case_count, write_count, event_count);
        $fclose(fd);
        if (n != 4 || case_count > MAX_CASES || slot_count > MAX_SLOTS || write_count > MAX_WRITES
            || event_count > MAX_EVENTS) $fatal(1, "bad config.txt");

        fd = $fopen({folder, "/cases.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open cases.txt");
        for (int c = 0; c < case_count; c++) begin
            n = $fscanf(fd, "%d %d %d %d %d %d", case_t[c], case_mu[c], case_b[c], case_dq[c], case_bin_step[c],
                        case_loop_gain[c]);
            for (int w = 0; w < 8; w++) n += $fscanf(fd, "%d", case_uw[c][w]);
            if (n != 14) $fatal(1, "bad cases.txt line %0d", c);
        end
        $fclose(fd);

        fd = $fopen({folder, "/samples.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open samples.txt");
        for (int c = 0; c < case_count; c++) begin
            for (int j = 0; j < 512; j++) begin
                n = $fscanf(fd, "%d %d", case_i[c][j], case_q[c][j]);
                if (n != 2) $fatal(1, "bad samples.txt");
            end
        end
        $fclose(fd);

        fd = $fopen({folder, "/slots.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open slots.txt");
        for (int s = 0; s < slot_count; s++) begin
            n = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d", slot_case[s], slot_search[s], slot_is_void[s],
                        slot_detected[s], slot_num[s], slot_freq[s], slot_state_reset[s], slot_slip[s],
                        slot_ack_bank[s], slot_ack_index[s]);
            if (n != 10) $fatal(1, "bad slots.txt line %0d", s);
        end
        $fclose(fd);

        fd = $fopen({folder, "/writes.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open writes.txt");
        for (int w = 0; w < write_count; w++) begin
            n = $fscanf(fd, "%d %d %d %d %d", expected_slot[w], expected_bank[w], expected_address[w],
                        expected_data[w], expected_hard[w]);
            if (n != 5) $fatal(1, "bad writes.txt line %0d", w);
        end
        $fclose(fd);

        fd = $fopen({folder, "/events.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open events.txt");
        for (int e = 0; e < event_count; e++) begin
            n = $fscanf(fd, "%d %d %d", event_slot[e], event_kind[e], event_bank[e]);
            if (n != 3) $fatal(1, "bad events.txt line %0d", e);
        end
        $fclose(fd);
    endtask

    // SCOREBOARD
    int passed = 0;
    int failed = 0;
    int current_slot = -1;
    bit replay_expected = 1'b0;

    function automatic void check(input bit condition, input string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) $display("FAIL slot %0d: %s", current_slot, message);
        end
    endfunction

    // SAMPLE BANKS
    // Port B returns data two cycles after the address register, as the wrapper does.
    logic [31:0] sample_bank [2][512];
    logic [31:0] macro_data [2];

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (sample_read_enable[b]) macro_data[b] <= sample_bank[b][sample_read_address];
            sample_read_data[b] <= macro_data[b];
        end
    end

    always @(posedge clk) begin
        if (rst_n && (sample_read_enable != 2'b00)) begin
            check(sample_read_enable[write_bank] == 1'b0 && sample_read_enable != 2'b11,
                  "read from the bank being written");
            check(sample_read_address == write_index, $sformatf("read address %0d while writing %0d",
                                                                sample_read_address, write_index));
            check(demod_active, "read outside demod_active");
        end
    end

    // SYMBOL BANKS
    int write_position = 0;
    int event_position = 0;
    int payload_checked = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            check(!(symbol_ram_men[0] && symbol_ram_men[1]), "both symbol banks written together");
            for (int b = 0; b < 2; b++) begin
                if (symbol_ram_men[b] || symbol_ram_wen[b]) begin
                    check(symbol_ram_men[b] && symbol_ram_wen[b], "men and wen differ");
                    if (write_position >= write_count) begin
                        check(1'b0, "unexpected symbol write");
                    end else begin
                        check(expected_slot[write_position] == current_slot && expected_bank[write_position] == b
                              && expected_address[write_position] == int'(symbol_ram_addr[b])
                              && expected_data[write_position] == longint'(symbol_ram_din[b]),
                              $sformatf("write %0d: bank %0d word %0d data %08h, expected slot %0d bank %0d word %0d data %08h",
                                        write_position, b, symbol_ram_addr[b], symbol_ram_din[b],
                                        expected_slot[write_position], expected_bank[write_position],
                                        expected_address[write_position], expected_data[write_position]));
                        if (expected_hard[write_position] >= 0) begin
                            logic [7:0] hard;
                            for (int s = 0; s < 4; s++) begin
                                hard[7 - 2 * s] = symbol_ram_din[b][31 - 8 * s];
                                hard[6 - 2 * s] = symbol_ram_din[b][27 - 8 * s];
                            end
                            check(int'(hard) == expected_hard[write_position],
                                  $sformatf("hard decisions %02h, transmitted %02h", hard, expected_hard[write_position]));
                            payload_checked++;
                        end
                        if (expected_address[write_position] % 14 != 0) begin
                            check(demod_active, "payload write outside demod_active");
                        end
                    end
                    write_position++;
                end
            end

            if (bank_ready != 2'b00 || overflow) begin
                if (event_position >= event_count) begin
                    check(1'b0, "unexpected bank event");
                end else begin
                    check(event_slot[event_position] == current_slot
                          && (event_kind[event_position] == 1 ? overflow && bank_ready == 2'b00
                              : !overflow && bank_ready == (2'b01 << event_bank[event_position])),
                          $sformatf("bank event ready %b overflow %b, expected slot %0d kind %0d bank %0d",
                                    bank_ready, overflow, event_slot[event_position], event_kind[event_position],
                                    event_bank[event_position]));
                end
                event_position++;
            end
        end
    end

    // CARRIER LOOP LATENCY
    int cycle = 0;
    int error_cycle = 0;
    bit update_pending = 1'b0;
    int worst_latency = 0;

    always @(posedge clk) begin
        cycle++;
        if (rst_n) begin
            if (carrier_phase_update) begin
                check(update_pending, "phase update without a new error");
                check(cycle - error_cycle <= CARRIER_LATENCY_LIMIT, "carrier loop latency over the limit");
                if (cycle - error_cycle > worst_latency) worst_latency = cycle - error_cycle;
                update_pending = 1'b0;
            end
            if (carrier_error_valid) begin
                check(!update_pending, "new carrier error before the phase update");
                error_cycle = cycle;
                update_pending = 1'b1;
            end
        end
    end

    // SAMPLE WRITER, SEARCH RESULT AND HOST
    task automatic next_cycle();
        @(posedge clk);
        #1;
    endtask

    task automatic write_slot(input int slot);
        int c;
        int spacing;
        c = slot_case[slot];
        for (int j = 0; j < 512; j++) begin
            spacing = (j % 2 == 0) ? 23 : 24;
            repeat (spacing - 1) next_cycle();
            sample_bank[slot % 2][j] = {{7{case_i[c][j][8]}}, case_i[c][j][8:0], {7{case_q[c][j][8]}}, case_q[c][j][8:0]};
            write_strobe = 1'b1;
            write_index = 9'(j);
            write_bank = 1'(slot % 2);
            slot_start = (j == 0);
            if (j == 0) begin
                check(!demod_active, "replay still running at the slot start");
                current_slot = slot;
                replay_expected = slot > 0 && slot_search[slot - 1] != 0 && slot_is_void[slot - 1] == 0;
                slip_applied = 1'b0;
            end
            if (j >= 292 && j <= 343 && replay_expected) begin
                check(demod_active, $sformatf("demodulator idle in the search window at sample %0d", j));
            end
            next_cycle();
            write_strobe = 1'b0;
            slot_start = 1'b0;
            if (j == 8) slip_applied = slot_slip[slot] != 0;
            if (j == 343 && slot_search[slot] != 0) begin
                result_valid = 1'b1;
                t_best = 4'(case_t[c]);
                mu_new = 8'(case_mu[c]);
                b_best = 4'(case_b[c]);
                dq = 2'(case_dq[c]);
                detected = slot_detected[slot] != 0;
                slot_number = 16'(slot_num[slot]);
                freq_index = 8'(slot_freq[slot]);
                state_reset_flag = slot_state_reset[slot] != 0;
                slot_void = slot_is_void[slot] != 0;
                next_cycle();
                result_valid = 1'b0;
            end
            if (slot_ack_bank[slot] >= 0 && j == slot_ack_index[slot]) begin
                symbol_ack = 1'b1;
                symbol_ack_bank = 1'(slot_ack_bank[slot]);
                next_cycle();
                symbol_ack = 1'b0;
            end
        end
    endtask

    // Host registers for the replay in this slot come from the previous slot's case.
    task automatic set_host_registers(input int slot);
        int c;
        if (slot == 0) return;
        c = slot_case[slot - 1];
        bin_step = 16'(case_bin_step[c]);
        loop_gain = 12'(case_loop_gain[c]);
        for (int w = 0; w < 8; w++) begin
            for (int position = 0; position < 8; position++) begin
                uw[2 * (8 * w + position) + 1] = 1'(case_uw[c][w] >> (15 - 2 * position));
                uw[2 * (8 * w + position)] = 1'(case_uw[c][w] >> (14 - 2 * position));
            end
        end
    endtask

    initial begin
        string folder;
        if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/demodulator";
        read_vectors(folder);

        repeat (5) next_cycle();
        rst_n = 1'b1;
        repeat (5) next_cycle();

        for (int slot = 0; slot < slot_count; slot++) begin
            set_host_registers(slot);
            write_slot(slot);
        end
        repeat (2000) next_cycle();

        check(write_position == write_count, $sformatf("%0d of %0d symbol words written", write_position, write_count));
        check(event_position == event_count, $sformatf("%0d of %0d bank events seen", event_position, event_count));
        check(payload_checked > 0, "no hard decision checked");
        $display("FIGURE carrier_loop_latency %0d", worst_latency);
        $display("demodulator: %0d words, %0d payload words checked against the transmitted symbols",
                 write_position, payload_checked);
        $display("demodulator: %0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "demodulator unit test failed");
        $finish;
    end

endmodule
