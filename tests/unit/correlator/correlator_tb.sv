// Unit bench of the correlator bank and peak search against the reference model's vectors.
`timescale 1ns / 1ps

module correlator_tb;

    parameter int LANES = 8;

    localparam int GROUPS = (16 + LANES - 1) / LANES;
    localparam int PASSES = 9 * GROUPS;
    localparam int SEARCH_LIMIT = 1200;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic srst = 1'b0;

    always #4.2553 clk = !clk;

    // VECTORS
    string      case_name;
    string      folder;
    int         uw_words [8];
    int         step;
    int         threshold;
    int         old_freq;
    int         old_mu;
    int         slot_number_value;
    int         slot_index_value;
    int         slot_void_value;
    int         reset_flag_value;
    int         bank_i [512];
    int         bank_q [512];
    int         expected_magnitude [9][16];
    int         expected_t;
    int         expected_b;
    int         expected_best;
    int         expected_neighbour [4];     // up, down, left, right
    int         expected_dq;
    int         expected_detected;
    int         expected_freq;
    int         expected_mu;
    int         expected_slip;
    logic [63:0] expected_carrier;
    logic [63:0] expected_timing;

    // DUT SIGNALS
    logic                  search_start = 1'b0;
    logic                  bank_select = 1'b0;
    logic [127:0]          unique_word = '0;
    logic [15:0]           bin_step = '0;
    logic [15:0]           detect_threshold = '0;
    logic                  search_first_read;
    logic                  lanes_busy;
    logic [15:0]           search_bin_step;
    logic                  sample_read_enable;
    logic [8:0]            sample_read_address;
    logic                  sample_read_bank;
    logic [31:0]           sample_data_0;
    logic [31:0]           sample_data_1;
    logic                  magnitude_valid;
    logic [LANES*17-1:0]   lane_magnitudes;

    logic [23:0]           state_freq = '0;
    logic signed [7:0]     state_mu = '0;
    logic [7:0]            slot_index = '0;
    logic [15:0]           slot_number = '0;
    logic                  slot_void = 1'b0;
    logic                  state_reset_flag = 1'b0;
    logic                  search_active;
    logic                  search_done;
    logic                  wb_req;
    logic [7:0]            wb_index;
    logic [55:0]           wb_carrier;
    logic [55:0]           wb_timing;
    logic                  wb_done = 1'b0;
    logic                  search_writeback;
    logic [11:0]           search_cycles;
    logic                  slip_drop;
    logic                  slip_repeat;
    logic [3:0]            result_b_best;
    logic signed [3:0]     result_t_best;
    logic signed [1:0]     result_dq;
    logic signed [7:0]     result_mu_new;
    logic                  result_detected;
    logic [7:0]            result_index;
    logic [15:0]           result_slot_number;
    logic                  result_state_reset;

    correlator_bank #(
        .LANES(LANES)
    ) u_bank (
        .clk                (clk),
        .rst_n              (rst_n),
        .srst               (srst),
        .scan_enable        (1'b0),
        .scan_in            (1'b0),
        .scan_out           (),
        .search_start       (search_start),
        .bank_select        (bank_select),
        .unique_word        (unique_word),
        .bin_step           (bin_step),
        .search_first_read  (search_first_read),
        .lanes_busy         (lanes_busy),
        .search_bin_step    (search_bin_step),
        .sample_read_enable (sample_read_enable),
        .sample_read_address(sample_read_address),
        .sample_read_bank   (sample_read_bank),
        .sample_data_0      (sample_data_0),
        .sample_data_1      (sample_data_1),
        .magnitude_valid    (magnitude_valid),
        .lane_magnitudes    (lane_magnitudes)
    );

    peak_search #(
        .LANES(LANES)
    ) u_peak (
        .clk               (clk),
        .rst_n             (rst_n),
        .srst              (srst),
        .scan_enable       (1'b0),
        .scan_in           (1'b0),
        .scan_out          (),
        .search_begin      (search_first_read),
        .magnitude_valid   (magnitude_valid),
        .lane_magnitudes   (lane_magnitudes),
        .bin_step          (search_bin_step),
        .detect_threshold  (detect_threshold),
        .search_active     (search_active),
        .search_done       (search_done),
        .state_freq        (state_freq),
        .state_mu          (state_mu),
        .slot_index        (slot_index),
        .slot_number       (slot_number),
        .slot_void         (slot_void),
        .state_reset_flag  (state_reset_flag),
        .wb_req            (wb_req),
        .wb_index          (wb_index),
        .wb_carrier        (wb_carrier),
        .wb_timing         (wb_timing),
        .wb_done           (wb_done),
        .search_writeback  (search_writeback),
        .search_cycles     (search_cycles),
        .slip_drop         (slip_drop),
        .slip_repeat       (slip_repeat),
        .result_b_best     (result_b_best),
        .result_t_best     (result_t_best),
        .result_dq         (result_dq),
        .result_mu_new     (result_mu_new),
        .result_detected   (result_detected),
        .result_index      (result_index),
        .result_slot_number(result_slot_number),
        .result_state_reset(result_state_reset)
    );

    // SAMPLE BUFFER PORT B
    // Address in cycle c, macro output after the edge ending c, read register valid in cycle c + 2.
    logic [31:0] memory [2][512];
    logic [31:0] macro_out [2];

    always @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (sample_read_enable && (sample_read_bank == b[0])) begin
                macro_out[b] <= memory[b][sample_read_address];
            end
        end
        sample_data_0 <= macro_out[0];
        sample_data_1 <= macro_out[1];
    end

    // CHECKS
    int errors = 0;
    int cycle = 0;
    int reads = 0;
    int passes = 0;
    int first_read_cycle = -1;
    int writeback_cycle = -1;
    int done_count = 0;
    int writeback_count = 0;
    int slip_seen = 0;
    int grant_delay = 0;
    int wait_count = 0;
    logic [11:0] cycles_before = '0;
    bit checking = 1'b0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %s cycle %0d: %s", case_name, cycle, message);
        end
    endtask

    function automatic logic [63:0] encode(input logic [55:0] data);
        logic [63:0] word;
        for (int i = 0; i < 8; i++) begin
            word[8*i +: 7] = data[7*i +: 7];
            word[8*i + 7] = ~^data[7*i +: 7];
        end
        return word;
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(negedge clk) begin
        if (checking && sample_read_enable) begin
            int pass_number;
            int k;
            int t;
            pass_number = reads / 64;
            k = reads % 64;
            t = pass_number / GROUPS - 4;
            if (reads >= PASSES * 64) begin
                fail("read past the last pass");
            end else if (int'(sample_read_address) != 32 + 4 * k + t) begin
                fail($sformatf("read %0d address %0d, expected %0d", reads, sample_read_address, 32 + 4 * k + t));
            end
            if (sample_read_bank != bank_select) begin
                fail("read from the wrong bank");
            end
            reads++;
        end

        if (checking && search_first_read) begin
            if (first_read_cycle >= 0) begin
                fail("second first-read marker");
            end
            first_read_cycle = cycle;
            if (!sample_read_enable || sample_read_address != 9'd28) begin
                fail("first-read marker without the first read");
            end
        end

        if (checking && magnitude_valid) begin
            int t;
            int g;
            t = passes / GROUPS;
            g = passes % GROUPS;
            if (passes >= PASSES) begin
                fail("magnitudes after the last pass");
            end else begin
                for (int l = 0; l < LANES; l++) begin
                    int b;
                    int expected;
                    int seen;
                    b = g * LANES + l;
                    expected = (b < 16) ? expected_magnitude[t][b] : 0;
                    seen = int'(lane_magnitudes[17*l +: 17]);
                    if (seen != expected) begin
                        fail($sformatf("pass %0d lane %0d (t %0d, b %0d) magnitude %0d, expected %0d",
                                       passes, l, t - 4, b, seen, expected));
                    end
                end
            end
            passes++;
        end

        if (checking && search_done) begin
            done_count++;
            if (result_b_best != expected_b[3:0]) fail($sformatf("b_best %0d, expected %0d", result_b_best, expected_b));
            if (int'(result_t_best) != expected_t) fail($sformatf("t_best %0d, expected %0d", result_t_best, expected_t));
            if (int'(result_dq) != expected_dq) fail($sformatf("dq %0d, expected %0d", result_dq, expected_dq));
            if (int'(result_mu_new) != expected_mu) fail($sformatf("mu %0d, expected %0d", result_mu_new, expected_mu));
            if (int'(result_detected) != expected_detected) fail("detected flag");
            if (result_index != slot_index_value[7:0]) fail("result index");
            if (result_slot_number != slot_number_value[15:0]) fail("result slot number");
            if (int'(result_state_reset) != reset_flag_value) fail("result state reset flag");
            if (int'(wb_req) != (expected_detected & ~slot_void_value & 1)) fail("write-back request");
            if (int'(slip_drop) != ((slot_void_value == 0 && expected_slip > 0) ? 1 : 0)) fail("slip drop");
            if (int'(slip_repeat) != ((slot_void_value == 0 && expected_slip < 0) ? 1 : 0)) fail("slip repeat");
            if (int'(u_peak.best_magnitude) != expected_best) fail("best magnitude");
            if (int'(u_peak.neighbour_up) != expected_neighbour[0]) fail("up neighbour");
            if (int'(u_peak.neighbour_down) != expected_neighbour[1]) fail("down neighbour");
            if (int'(u_peak.neighbour_left) != expected_neighbour[2]) fail("left neighbour");
            if (int'(u_peak.neighbour_right) != expected_neighbour[3]) fail("right neighbour");
        end

        if (checking && (slip_drop || slip_repeat)) begin
            slip_seen++;
        end

        // hop controller grants after 0 to 2 cycles
        wb_done <= 1'b0;
        if (checking && wb_req && !wb_done) begin
            if (wait_count == grant_delay) begin
                wb_done <= 1'b1;
                wait_count = 0;
            end else begin
                wait_count++;
            end
        end

    end

    // The grant is driven at the falling edge, so the write is seen at the rising edge that ends its cycle.
    always @(posedge clk) begin
        if (checking && search_writeback) begin
            writeback_count++;
            writeback_cycle = cycle;
            if (wb_index != slot_index_value[7:0]) fail("write-back index");
            if (encode(wb_carrier) != expected_carrier) fail($sformatf("carrier word %h, expected %h", encode(wb_carrier), expected_carrier));
            if (encode(wb_timing) != expected_timing) fail($sformatf("timing word %h, expected %h", encode(wb_timing), expected_timing));
        end
    end

    // VECTOR FILES
    task automatic read_case();
        int file;
        int values [$];
        int value;
        int row [7];
        longint unsigned carrier;
        longint unsigned timing;

        file = $fopen({folder, "/", case_name, "_config.txt"}, "r");
        if (file == 0) $fatal(1, "missing config of %s", case_name);
        while ($fscanf(file, "%d", value) == 1) values.push_back(value);
        $fclose(file);
        if (values.size() < 13) $fatal(1, "short config of %s", case_name);
        for (int w = 0; w < 8; w++) uw_words[w] = values[w];
        step = values[8];
        threshold = values[9];
        old_freq = values[10];
        old_mu = values[11];
        slot_number_value = values[12];
        slot_index_value = (values.size() > 13) ? values[13] : 'h5a;
        slot_void_value = (values.size() > 14) ? values[14] : 0;
        reset_flag_value = (values.size() > 15) ? values[15] : 0;

        file = $fopen({folder, "/", case_name, "_bank.txt"}, "r");
        if (file == 0) $fatal(1, "missing bank of %s", case_name);
        for (int j = 0; j < 512; j++) begin
            if ($fscanf(file, "%d %d", bank_i[j], bank_q[j]) != 2) $fatal(1, "short bank of %s", case_name);
        end
        $fclose(file);

        for (int t = 0; t < 9; t++) begin
            for (int b = 0; b < 16; b++) begin
                expected_magnitude[t][b] = -1;
            end
        end
        file = $fopen({folder, "/", case_name, "_hypotheses.txt"}, "r");
        if (file == 0) $fatal(1, "missing hypotheses of %s", case_name);
        while ($fscanf(file, "%d %d %d %d %d %d %d", row[0], row[1], row[2], row[3], row[4], row[5], row[6]) == 7) begin
            expected_magnitude[row[2] + 4][row[3]] = row[6];
        end
        $fclose(file);
        for (int t = 0; t < 9; t++) begin
            for (int b = 0; b < 16; b++) begin
                if (expected_magnitude[t][b] < 0) $fatal(1, "hypothesis (%0d, %0d) missing in %s", t - 4, b, case_name);
            end
        end

        file = $fopen({folder, "/", case_name, "_result.txt"}, "r");
        if (file == 0) $fatal(1, "missing result of %s", case_name);
        if ($fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", expected_t, expected_b, expected_best,
                    expected_neighbour[0], expected_neighbour[1], expected_neighbour[2], expected_neighbour[3],
                    row[4], expected_dq, expected_detected, expected_freq,
                    expected_mu, expected_slip, carrier, timing) != 15) begin
            $fatal(1, "short result of %s", case_name);
        end
        $fclose(file);
        expected_carrier = carrier;
        expected_timing = timing;
    endtask

    task automatic load_inputs();
        bank_select = 1'($urandom);
        for (int j = 0; j < 512; j++) begin
            memory[bank_select][j] = {16'(bank_i[j]), 16'(bank_q[j])};
            memory[!bank_select][j] = $urandom;
        end
        for (int k = 0; k < 64; k++) begin
            int word;
            int position;
            word = uw_words[k / 8];
            position = k % 8;
            unique_word[2*k + 1] = word[15 - 2 * position];
            unique_word[2*k] = word[14 - 2 * position];
        end
        bin_step = step[15:0];
        detect_threshold = threshold[15:0];
        state_freq = old_freq[23:0];
        state_mu = old_mu[7:0];
        slot_index = slot_index_value[7:0];
        slot_number = slot_number_value[15:0];
        slot_void = slot_void_value[0];
        state_reset_flag = reset_flag_value[0];
    endtask

    task automatic start_search();
        reads = 0;
        passes = 0;
        first_read_cycle = -1;
        writeback_cycle = -1;
        done_count = 0;
        writeback_count = 0;
        slip_seen = 0;
        wait_count = 0;
        grant_delay = $urandom_range(0, 2);
        cycles_before = search_cycles;
        @(negedge clk);
        search_start = 1'b1;
        @(negedge clk);
        search_start = 1'b0;
    endtask

    task automatic finish_search(input bit scramble);
        int timeout;
        int length;
        timeout = 0;
        // the slot's state must be held by the peak search from the first read on
        if (scramble) begin
            @(negedge clk);
            @(negedge clk);
            state_freq = 24'($urandom);
            state_mu = 8'($urandom);
            slot_index = 8'($urandom);
            slot_number = 16'($urandom);
            slot_void = 1'b0;
            state_reset_flag = !state_reset_flag;
            bin_step = 16'($urandom);
        end
        while ((search_active || lanes_busy || first_read_cycle < 0) && timeout < 4000 + grant_delay) begin
            @(negedge clk);
            timeout++;
        end
        repeat (4) @(negedge clk);
        if (timeout >= 4000 + grant_delay) fail("search did not finish");
        if (reads != PASSES * 64) fail($sformatf("%0d reads, expected %0d", reads, PASSES * 64));
        if (passes != PASSES) fail($sformatf("%0d magnitude sets, expected %0d", passes, PASSES));
        if (done_count != 1) fail($sformatf("%0d done pulses", done_count));
        if (writeback_count != (expected_detected & ~slot_void_value & 1)) fail($sformatf("%0d write-backs", writeback_count));
        if (slip_seen != ((expected_detected != 0 && slot_void_value == 0 && expected_slip != 0) ? 1 : 0)) fail("slip pulse count");
        if (wb_req || search_active) fail("search still active");
        if (writeback_count == 1) begin
            length = writeback_cycle - first_read_cycle;
            $display("%s lanes %0d search_cycles %0d (grant after %0d)", case_name, LANES, length, grant_delay);
            if (PASSES == 18 && grant_delay <= 2 && length > SEARCH_LIMIT) fail("search longer than 1200 cycles");
            if (int'(search_cycles) != ((length > 4095) ? 4095 : length)) begin
                fail($sformatf("search_cycles output %0d, measured %0d", search_cycles, length));
            end
        end else if (search_cycles != cycles_before) begin
            fail("search_cycles changed by a search without a write-back");
        end
    endtask

    // SEQUENCE
    initial begin
        if (!$value$plusargs("case=%s", case_name)) $fatal(1, "no +case given");
        if (!$value$plusargs("folder=%s", folder)) $fatal(1, "no +folder given");
        read_case();
        load_inputs();

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        checking = 1'b1;

        // plain search
        start_search();
        finish_search(1'b0);

        // again with the slot inputs changing after the first read
        load_inputs();
        start_search();
        finish_search(1'b1);

        // a synchronous reset in mid-search, then a clean search
        load_inputs();
        checking = 1'b0;
        start_search();
        repeat ($urandom_range(10, 1190)) @(negedge clk);
        srst = 1'b1;
        repeat (2) @(negedge clk);
        srst = 1'b0;
        @(negedge clk);
        if (lanes_busy || search_active || wb_req || sample_read_enable) fail("busy after srst");
        if (search_cycles != 12'd0) fail("search_cycles not cleared by srst");
        checking = 1'b1;
        start_search();
        finish_search(1'b0);

        // a write-back grant held past the top of the cycle count
        load_inputs();
        start_search();
        grant_delay = 4200;
        finish_search(1'b0);

        if (errors != 0) begin
            $fatal(1, "FAIL correlator %s lanes %0d: %0d errors", case_name, LANES, errors);
        end
        $display("PASS correlator %s lanes %0d", case_name, LANES);
        $finish;
    end

endmodule
