module input_stage_tb;

    localparam int CLK_HALF = 4255;          // 117.5 MHz, rounded to the picosecond
    localparam int ADC_HALF = 25000;         // 20 MHz
    localparam int ADC_OFFSET = 3100;        // phase of adc_clk against clk
    localparam int MAX_ADC = 16384;
    localparam int MAX_DECIMATED = 4096;
    localparam int MAX_WRITES = 4096;
    localparam int MAX_EVENTS = 16;
    localparam int NCO_LOAD = 1;
    localparam int SLIP_DROP = 2;
    localparam int SLIP_REPEAT = 3;
    localparam int SRST_ON = 4;
    localparam int SRST_OFF = 5;
    localparam int FIRST_CYCLE = 0;          // positions of a load in the window before its sample
    localparam int LAST_CYCLE = 1;
    localparam int ANY_CYCLE = 2;
    localparam int REPLACED = 3;
    localparam int HOP_LOAD_CYCLES = 5;      // slot_start to the load register, state RAM read included

    logic              adc_clk = 1'b0;
    logic              adc_rst_n = 1'b0;
    logic              clk = 1'b0;
    logic              rst_n = 1'b0;
    logic              srst = 1'b0;
    logic              scan_enable = 1'b0;
    logic [7:0]        adc_i = '0;
    logic [7:0]        adc_q = '0;
    logic              nco_load = 1'b0;
    logic [23:0]       nco_freq = '0;
    logic              slip_drop = 1'b0;
    logic              slip_repeat = 1'b0;
    logic              sample_valid;
    logic signed [8:0] sample_i;
    logic signed [8:0] sample_q;
    logic              bank0_a_men;
    logic              bank0_a_wen;
    logic [8:0]        bank0_a_addr;
    logic [31:0]       bank0_a_din;
    logic              bank1_a_men;
    logic              bank1_a_wen;
    logic [8:0]        bank1_a_addr;
    logic [31:0]       bank1_a_din;
    logic [8:0]        write_index;
    logic              write_bank;
    logic              write_strobe;
    logic              slot_start;
    logic              slip_applied;
    logic [15:0]       adc_captured;

    input_stage dut (.*, .scan_in(1'b0), .scan_out(), .adc_scan_in(1'b0), .adc_scan_out());

    // CLOCKS
    always #CLK_HALF clk = ~clk;

    initial begin
        #ADC_OFFSET;
        forever #ADC_HALF adc_clk = ~adc_clk;
    end

    // VECTORS
    int adc_values [MAX_ADC][2];
    int decimated [MAX_DECIMATED][3];
    int writes [MAX_WRITES][6];
    int nco_events [MAX_EVENTS][4];
    int slip_events [MAX_EVENTS][2];
    int adc_count;
    int decimated_count;
    int write_count;
    int nco_event_count;
    int slip_event_count;
    string case_dir;

    task automatic open_table(input string name, output int fd);
        fd = $fopen({case_dir, "/", name}, "r");
        if (fd == 0) begin
            $fatal(1, "cannot open %s/%s", case_dir, name);
        end
    endtask

    task automatic load_vectors();
        int fd;
        int a;
        int b;
        int c;
        int d;
        int e;
        int f;
        if (!$value$plusargs("cases=%s", case_dir)) begin
            $fatal(1, "no +cases= directory given");
        end

        open_table("adc.txt", fd);
        adc_count = 0;
        while ($fscanf(fd, "%d %d", a, b) == 2) begin
            adc_values[adc_count][0] = a;
            adc_values[adc_count][1] = b;
            adc_count++;
        end
        $fclose(fd);

        open_table("decimated.txt", fd);
        decimated_count = 0;
        while ($fscanf(fd, "%d %d %d", a, b, c) == 3) begin
            decimated[decimated_count] = '{a, b, c};
            decimated_count++;
        end
        $fclose(fd);

        open_table("writes.txt", fd);
        write_count = 0;
        while ($fscanf(fd, "%d %d %d %d %d %d", a, b, c, d, e, f) == 6) begin
            writes[write_count] = '{a, b, c, d, e, f};
            write_count++;
        end
        $fclose(fd);

        open_table("nco_events.txt", fd);
        nco_event_count = 0;
        while ($fscanf(fd, "%d %d %d %d", a, b, c, d) == 4) begin
            nco_events[nco_event_count] = '{a, b, c, d};
            nco_event_count++;
        end
        $fclose(fd);

        open_table("slip_events.txt", fd);
        slip_event_count = 0;
        while ($fscanf(fd, "%d %d", a, b) == 2) begin
            slip_events[slip_event_count] = '{a, b};
            slip_event_count++;
        end
        $fclose(fd);

        if (adc_count == 0 || decimated_count == 0 || write_count == 0) begin
            $fatal(1, "empty vector file in %s", case_dir);
        end
    endtask

    // ERROR COUNTING
    int errors = 0;
    int checks = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at %0t ps: %s", $time, message);
        end
    endfunction

    // ADC DRIVER
    // Sample n is set up at a falling adc_clk edge and captured at the next
    // rising edge. Sample 0 follows the release of adc_rst_n.
    int adc_sent = 0;
    realtime capture_time [MAX_ADC];

    initial begin
        adc_i = 8'h5A;
        adc_q = 8'hA5;
        wait (adc_count > 0);
        repeat (6) @(negedge adc_clk);
        adc_rst_n = 1'b1;
        forever begin
            if (adc_sent < adc_count) begin
                adc_i = 8'(adc_values[adc_sent][0]);
                adc_q = 8'(adc_values[adc_sent][1]);
            end else begin
                adc_i = '0;
                adc_q = '0;
            end
            @(posedge adc_clk);
            if (adc_sent < MAX_ADC) begin
                capture_time[adc_sent] = $realtime;
            end
            adc_sent++;
            @(negedge adc_clk);
        end
    end

    // CLOCK DOMAIN RESET
    initial begin
        repeat (3) @(negedge clk);
        wait (adc_count > 0);
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
    end

    // NCO INPUT COUNT
    int nco_inputs = 0;

    always @(posedge clk) begin
        if (dut.fifo_valid) begin
            nco_inputs <= nco_inputs + 1;
        end
    end

    // NCO EVENTS
    // A load for sample n (a multiple of 4) is written in a cycle from the one in
    // which sample n - 4 enters the NCO to the one before sample n enters. srst
    // edges fall between two samples.
    task automatic write_load(input logic [23:0] frequency);
        nco_freq = frequency;
        nco_load = 1'b1;
        @(negedge clk);
        nco_load = 1'b0;
        nco_freq = 24'h5A5A5A;
    endtask

    task automatic wait_entry(input int n);
        do @(negedge clk); while (!(dut.fifo_valid && nco_inputs == n));
    endtask

    task automatic wait_last_cycle(input int n);
        do @(negedge clk); while (!(dut.u_async_fifo.rd_take && nco_inputs == n));
    endtask

    initial begin
        int pause;
        int n;
        logic [23:0] frequency;
        wait (adc_count > 0);
        for (int e = 0; e < nco_event_count; e++) begin
            n = nco_events[e][1];
            frequency = 24'(nco_events[e][2]);
            case (nco_events[e][0])
                NCO_LOAD: begin
                    case (nco_events[e][3])
                        FIRST_CYCLE: begin
                            wait_entry(n - 4);
                            write_load(frequency);
                        end
                        LAST_CYCLE: begin
                            wait_last_cycle(n);
                            write_load(frequency);
                        end
                        ANY_CYCLE: begin
                            wait_entry(n - 4);
                            repeat ($urandom_range(0, 15)) @(negedge clk);
                            write_load(frequency);
                        end
                        REPLACED: begin
                            wait_entry(n - 4);
                            write_load(~frequency);
                            wait_last_cycle(n);
                            write_load(frequency);
                        end
                        default: $fatal(1, "unknown load position %0d", nco_events[e][3]);
                    endcase
                end
                SRST_ON, SRST_OFF: begin
                    wait (nco_inputs == n);
                    pause = $urandom_range(0, 2);
                    repeat (pause) @(posedge clk);
                    @(negedge clk);
                    srst = (nco_events[e][0] == SRST_ON);
                end
                default: $fatal(1, "unknown NCO event %0d", nco_events[e][0]);
            endcase
        end
    end

    // SLIP REQUESTS
    int writes_seen = 0;

    initial begin
        wait (adc_count > 0);
        for (int e = 0; e < slip_event_count; e++) begin
            wait (writes_seen == slip_events[e][1]);
            repeat (2) @(negedge clk);
            slip_drop = (slip_events[e][0] == SLIP_DROP);
            slip_repeat = (slip_events[e][0] == SLIP_REPEAT);
            @(negedge clk);
            slip_drop = 1'b0;
            slip_repeat = 1'b0;
        end
    end

    // DECIMATED STREAM CHECK
    int outputs_seen = 0;
    realtime output_time [MAX_DECIMATED];

    always @(posedge clk) begin
        if (sample_valid) begin
            if (outputs_seen < decimated_count) begin
                output_time[outputs_seen] = $realtime;
                if (decimated[outputs_seen][2] != 0) begin
                    checks++;
                    if (sample_i != 9'(decimated[outputs_seen][0]) || sample_q != 9'(decimated[outputs_seen][1])) begin
                        fail($sformatf("decimated sample %0d is (%0d, %0d), expected (%0d, %0d)", outputs_seen,
                                       sample_i, sample_q, decimated[outputs_seen][0], decimated[outputs_seen][1]));
                    end
                end
            end
            outputs_seen <= outputs_seen + 1;
        end
    end

    // PORT A AND SLOT CHECK
    logic [31:0] expected_word;
    real latency_min = 1.0e9;
    real latency_max = 0.0;
    int fixed_min = 1000000;
    int fixed_max = 0;
    int clk_cycle = 0;
    int entry_cycle [MAX_ADC];

    always @(posedge clk) begin
        clk_cycle <= clk_cycle + 1;
        if (dut.fifo_valid && nco_inputs < MAX_ADC) begin
            entry_cycle[nco_inputs] = clk_cycle;
        end
    end

    always @(posedge clk) begin
        if (bank0_a_men !== (write_strobe & ~write_bank) || bank1_a_men !== (write_strobe & write_bank)) begin
            fail("memory enables disagree with write_strobe and write_bank");
        end
        if (bank0_a_wen !== bank0_a_men || bank1_a_wen !== bank1_a_men) begin
            fail("write enable differs from memory enable");
        end
        if (slot_start && !write_strobe) begin
            fail("slot_start without a write");
        end
        if (write_strobe) begin
            if (writes_seen >= write_count) begin
                fail("write beyond the expected list");
            end else begin
                expected_word = {16'(writes[writes_seen][2]), 16'(writes[writes_seen][3])};
                checks++;
                if (write_bank !== 1'(writes[writes_seen][0]) || write_index !== 9'(writes[writes_seen][1])) begin
                    fail($sformatf("write %0d at bank %0d j %0d, expected bank %0d j %0d", writes_seen + 1,
                                   write_bank, write_index, writes[writes_seen][0], writes[writes_seen][1]));
                end
                if (bank0_a_addr !== write_index || bank1_a_addr !== write_index) begin
                    fail($sformatf("write %0d address differs from write_index", writes_seen + 1));
                end
                if (bank0_a_din !== expected_word || bank1_a_din !== expected_word) begin
                    fail($sformatf("write %0d data %h, expected %h", writes_seen + 1, bank0_a_din, expected_word));
                end
                if (slot_start !== 1'(writes[writes_seen][4])) begin
                    fail($sformatf("write %0d slot_start %0d, expected %0d", writes_seen + 1, slot_start,
                                   writes[writes_seen][4]));
                end
                if (slip_applied !== 1'(writes[writes_seen][5])) begin
                    fail($sformatf("write %0d slip_applied %0d, expected %0d", writes_seen + 1, slip_applied,
                                   writes[writes_seen][5]));
                end
            end
            writes_seen <= writes_seen + 1;
        end
    end

    // LATENCY
    // From the edge that captures the last ADC sample of a decimated sample,
    // and from the edge that takes it into the NCO, to the edge that writes it.
    int last_input;
    int edges;
    real cycles;

    always @(posedge clk) begin
        if (sample_valid && outputs_seen < decimated_count && decimated[outputs_seen][2] != 0) begin
            last_input = 4 * outputs_seen + 3;
            edges = clk_cycle + 1 - entry_cycle[last_input];
            cycles = ($realtime + 2 * CLK_HALF - capture_time[last_input]) / (2.0 * CLK_HALF);
            fixed_min = (edges < fixed_min) ? edges : fixed_min;
            fixed_max = (edges > fixed_max) ? edges : fixed_max;
            latency_min = (cycles < latency_min) ? cycles : latency_min;
            latency_max = (cycles > latency_max) ? cycles : latency_max;
        end
    end

    // HOP LOAD WINDOW
    // The hop controller writes the load register within HOP_LOAD_CYCLES of slot_start.
    // For the load to apply at ADC sample 4(m + 2), sample 4m + 4 must have entered
    // before that window and sample 4m + 8 must enter after it.
    int window_start [MAX_DECIMATED];
    int window_early = 1000000;
    int window_late = 1000000;
    int windows = 0;
    int slot_sample;

    always @(posedge clk) begin
        if (slot_start && outputs_seen > 0 && 4 * outputs_seen + 4 < MAX_ADC) begin
            slot_sample = outputs_seen - 1;
            window_start[slot_sample] = clk_cycle;
            if (nco_inputs <= 4 * slot_sample + 4) begin
                fail($sformatf("ADC sample %0d not in the NCO at slot start", 4 * slot_sample + 4));
            end else if (nco_inputs > 4 * slot_sample + 8) begin
                fail($sformatf("ADC sample %0d in the NCO before slot start", 4 * slot_sample + 8));
            end else if (clk_cycle - entry_cycle[4 * slot_sample + 4] < window_early) begin
                window_early = clk_cycle - entry_cycle[4 * slot_sample + 4];
            end
            windows++;
        end
        if (dut.fifo_valid && nco_inputs >= 8 && nco_inputs % 4 == 0 && nco_inputs / 4 - 2 < MAX_DECIMATED) begin
            slot_sample = nco_inputs / 4 - 2;
            if (window_start[slot_sample] >= 0) begin
                if (clk_cycle - window_start[slot_sample] <= HOP_LOAD_CYCLES) begin
                    fail($sformatf("ADC sample %0d enters inside the hop load window", nco_inputs));
                end else if (clk_cycle - window_start[slot_sample] - HOP_LOAD_CYCLES < window_late) begin
                    window_late = clk_cycle - window_start[slot_sample] - HOP_LOAD_CYCLES;
                end
            end
        end
    end

    initial begin
        for (int m = 0; m < MAX_DECIMATED; m++) begin
            window_start[m] = -1;
        end
    end

    // RUN
    initial begin
        longint timeout;
        load_vectors();
        timeout = 64'(adc_count) * 2 * ADC_HALF + 64'd10_000_000;
        fork
            wait (writes_seen == write_count);
            begin
                #(timeout);
                fail($sformatf("time-out with %0d of %0d writes", writes_seen, write_count));
            end
        join_any
        repeat (5) @(posedge clk);
        if (writes_seen != write_count) begin
            fail($sformatf("%0d writes, expected %0d", writes_seen, write_count));
        end
        $display("FIGURE adc_to_write_cycles %0.1f to %0.1f", latency_min, latency_max);
        $display("FIGURE nco_to_write_cycles %0d to %0d", fixed_min, fixed_max);
        $display("FIGURE hop_load_margin_cycles %0d before %0d after, %0d slots", window_early, window_late, windows);
        if (windows == 0) begin
            fail("no slot start seen");
        end
        $display("input_stage: %0d passed, %0d failed", checks - errors, errors);
        if (errors != 0) begin
            $fatal(1, "input_stage unit test failed");
        end
        $finish;
    end

endmodule
