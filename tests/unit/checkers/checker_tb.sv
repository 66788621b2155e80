// Stuck-at fault campaign over the three checker trees with the words that normal reads produce.
module checker_tb;

    localparam int WORDS = 64;
    localparam int TREES = 3;

    // KIND OF FAULT SITE
    localparam int SITE_NODE_RAIL0 = 0;
    localparam int SITE_NODE_RAIL1 = 1;
    localparam int SITE_WORD_BIT = 2;
    localparam int SITE_FINAL_RAIL0 = 3;
    localparam int SITE_FINAL_RAIL1 = 4;
    localparam int SITE_MASK_SEQUENCE = 5;
    localparam int SITE_MASK_COMPLEMENT = 6;
    localparam int SITE_KINDS = 7;

    localparam logic [9:0] SEQUENCE_START = 10'h146;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [63:0] carrier_word = '0;
    logic [63:0] timing_word = '0;
    logic [15:0] pattern_word = '0;
    logic        check = 1'b0;

    logic [TREES-1:0] rail0;
    logic [TREES-1:0] rail1;
    logic [TREES-1:0] checked;
    logic [TREES-1:0] code_valid;
    logic [TREES-1:0] seen01;
    logic [TREES-1:0] seen10;

    // fault under test, applied when fault_serial changes
    int fault_tree = -1;
    int fault_kind = 0;
    int fault_index = 0;
    logic fault_value = 1'b0;
    int fault_serial = 0;
    bit hold_masks = 1'b0;

    always #5 clk = ~clk;

    // DEVICES UNDER TEST
    two_rail_tree #(.BYTES(2)) u_pattern_tree (
        .clk (clk), .rst_n (rst_n), .srst (1'b0),
        .scan_enable (1'b0), .scan_in (1'b0), .scan_out (),
        .word (pattern_word), .check (check),
        .rail0 (rail0[0]), .rail1 (rail1[0]), .checked (checked[0])
    );

    two_rail_tree #(.BYTES(8)) u_carrier_tree (
        .clk (clk), .rst_n (rst_n), .srst (1'b0),
        .scan_enable (1'b0), .scan_in (1'b0), .scan_out (),
        .word (carrier_word), .check (check),
        .rail0 (rail0[1]), .rail1 (rail1[1]), .checked (checked[1])
    );

    two_rail_tree #(.BYTES(8)) u_timing_tree (
        .clk (clk), .rst_n (rst_n), .srst (1'b0),
        .scan_enable (1'b0), .scan_in (1'b0), .scan_out (),
        .word (timing_word), .check (check),
        .rail0 (rail0[2]), .rail1 (rail1[2]), .checked (checked[2])
    );

    for (genvar t = 0; t < TREES; t++) begin : g_monitor
        checker_monitor u_monitor (
            .clk (clk), .rst_n (rst_n), .scan_enable (1'b0), .scan_in (1'b0), .scan_out (), .srst (1'b0),
            .rail0 (rail0[t]), .rail1 (rail1[t]), .check (checked[t]),
            .clear_seen01 (1'b0), .clear_seen10 (1'b0),
            .code_valid (code_valid[t]),
            .seen01 (seen01[t]), .seen10 (seen10[t])
        );
    end

    // FAULT INJECTION
    // One block per site, so that every force names a constant bit.
    `define FAULT_SITE(TREE, KIND, INDEX, TARGET) \
        always @(fault_serial) begin \
            if (fault_tree == TREE && fault_kind == KIND && fault_index == INDEX) begin \
                if (fault_value) force TARGET = 1'b1; \
                else force TARGET = 1'b0; \
            end else begin \
                release TARGET; \
            end \
        end

    `define TREE_SITES(TREE, INSTANCE, BYTES) \
        for (genvar n = 0; n < 2 * BYTES + 3; n++) begin : g_node_``INSTANCE \
            `FAULT_SITE(TREE, SITE_NODE_RAIL0, n, INSTANCE.node_rail0[n]) \
            `FAULT_SITE(TREE, SITE_NODE_RAIL1, n, INSTANCE.node_rail1[n]) \
        end \
        for (genvar b = 0; b < 8 * BYTES; b++) begin : g_bit_``INSTANCE \
            `FAULT_SITE(TREE, SITE_WORD_BIT, b, INSTANCE.masked_word[b]) \
        end \
        `FAULT_SITE(TREE, SITE_FINAL_RAIL0, 0, INSTANCE.rail0) \
        `FAULT_SITE(TREE, SITE_FINAL_RAIL1, 0, INSTANCE.rail1)

    `TREE_SITES(0, u_pattern_tree, 2)
    `TREE_SITES(1, u_carrier_tree, 8)
    `TREE_SITES(2, u_timing_tree, 8)

    // The mask flops are held at their reset values in +plain_tree runs.
    `define HELD_SITE(TREE, KIND, INDEX, TARGET, HELD) \
        always @(fault_serial) begin \
            if (hold_masks) begin \
                force TARGET = HELD; \
            end else if (fault_tree == TREE && fault_kind == KIND && fault_index == INDEX) begin \
                if (fault_value) force TARGET = 1'b1; \
                else force TARGET = 1'b0; \
            end else begin \
                release TARGET; \
            end \
        end

    `define MASK_SITES(TREE, INSTANCE) \
        for (genvar k = 0; k < 10; k++) begin : g_mask_``INSTANCE \
            `HELD_SITE(TREE, SITE_MASK_SEQUENCE, k, INSTANCE.mask_sequence[k], SEQUENCE_START[k]) \
            `HELD_SITE(TREE, SITE_MASK_COMPLEMENT, k, INSTANCE.mask_complement[k], ~SEQUENCE_START[k]) \
        end

    `MASK_SITES(0, u_pattern_tree)
    `MASK_SITES(1, u_carrier_tree)
    `MASK_SITES(2, u_timing_tree)

    // NORMAL READ WORDS
    function automatic logic [63:0] pack_state(input logic [55:0] data);
        logic [63:0] word;
        for (int i = 0; i < 8; i++) begin
            word[8*i +: 7] = data[7*i +: 7];
            word[8*i+7] = ~^data[7*i +: 7];
        end
        return word;
    endfunction

    function automatic logic [15:0] pack_pattern(input logic [13:0] data);
        logic [15:0] word;
        for (int i = 0; i < 2; i++) begin
            word[8*i +: 7] = data[7*i +: 7];
            word[8*i+7] = ~^data[7*i +: 7];
        end
        return word;
    endfunction

    logic [31:0] random_state = 32'h1234_5678;

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    logic [63:0] carrier_reads [WORDS];
    logic [63:0] timing_reads [WORDS];
    logic [15:0] pattern_reads [WORDS];
    logic [1:0]  golden [TREES][WORDS];

    // The sets are the narrowest that normal use gives: slot numbers below 2048, pattern
    // indices below 128 with gain 0, and the reset state between them.
    task automatic make_reads();
        logic [55:0] data;
        logic signed [7:0] t_best;
        for (int k = 0; k < WORDS; k++) begin
            if (k % 4 == 0) begin
                carrier_reads[k] = pack_state(56'd0);
                timing_reads[k] = pack_state(56'd0);
            end else begin
                data = '0;
                data[23:0] = next_random()[23:0];
                data[39:24] = {5'd0, next_random()[10:0]};
                carrier_reads[k] = pack_state(data);
                t_best = 8'(int'(next_random() % 9) - 4);
                data = '0;
                data[7:0] = next_random()[7:0];
                data[23:8] = {5'd0, next_random()[10:0]};
                data[31:24] = t_best;
                timing_reads[k] = pack_state(data);
            end
            pattern_reads[k] = pack_pattern({7'd0, next_random()[6:0]});
        end
    endtask

    // SEQUENCE RUN
    task automatic reset_trees();
        rst_n = 1'b0;
        check = 1'b0;
        repeat (2) @(posedge clk);
        #1 rst_n = 1'b1;
        @(posedge clk);
    endtask

    task automatic present(input int k);
        #1;
        pattern_word = pattern_reads[k];
        carrier_word = carrier_reads[k];
        timing_word = timing_reads[k];
        check = 1'b1;
        @(posedge clk);
        #1 check = 1'b0;
        @(posedge clk);
    endtask

    int failures = 0;

    initial begin
        int detected;
        int undetected;
        int total;
        int latest;
        bit found;

        make_reads();
        if ($test$plusargs("corrupt"))
            carrier_reads[5] ^= 64'h0000_0100_0000_0000;
        if ($test$plusargs("plain_tree")) begin
            hold_masks = 1'b1;
            fault_serial++;
        end

        // FAULT-FREE RUN
        reset_trees();
        for (int k = 0; k < WORDS; k++) begin
            present(k);
            for (int t = 0; t < TREES; t++) begin
                golden[t][k] = {rail0[t], rail1[t]};
                if (!code_valid[t]) begin
                    $display("FAIL fault-free tree %0d read %0d gives rails %b", t, k, golden[t][k]);
                    failures++;
                end
            end
        end
        for (int t = 0; t < TREES; t++) begin
            if (!seen01[t] || !seen10[t]) begin
                $display("FAIL fault-free tree %0d never showed both code words (seen01 %b seen10 %b)",
                         t, seen01[t], seen10[t]);
                failures++;
            end
        end

        // SINGLE-BIT ERRORS
        for (int b = 0; b < 64; b++) begin
            reset_trees();
            #1;
            pattern_word = pattern_reads[1] ^ 16'(b < 16 ? 1 << b : 0);
            carrier_word = carrier_reads[1] ^ (64'd1 << b);
            timing_word = timing_reads[2] ^ (64'd1 << b);
            check = 1'b1;
            @(posedge clk);
            #1 check = 1'b0;
            if (code_valid[1] || code_valid[2] || (b < 16 && code_valid[0])) begin
                $display("FAIL single-bit error at bit %0d not flagged", b);
                failures++;
            end
        end

        // STUCK-AT CAMPAIGN
        detected = 0;
        undetected = 0;
        total = 0;
        latest = 0;
        for (int t = 0; t < TREES; t++) begin
            int bytes;
            bytes = (t == 0) ? 2 : 8;
            for (int kind = 0; kind < SITE_KINDS; kind++) begin
                int sites;
                sites = 1;
                case (kind)
                    SITE_NODE_RAIL0, SITE_NODE_RAIL1: sites = 2 * bytes + 3;
                    SITE_WORD_BIT: sites = 8 * bytes;
                    SITE_MASK_SEQUENCE, SITE_MASK_COMPLEMENT: sites = 10;
                    default: sites = 1;
                endcase
                if (hold_masks && kind >= SITE_MASK_SEQUENCE)
                    continue;
                for (int index = 0; index < sites; index++) begin
                    for (int value = 0; value < 2; value++) begin
                        fault_tree = t;
                        fault_kind = kind;
                        fault_index = index;
                        fault_value = value[0];
                        fault_serial++;
                        reset_trees();
                        found = 1'b0;
                        for (int k = 0; k < WORDS; k++) begin
                            present(k);
                            if (!code_valid[t]) begin
                                if (!found && k + 1 > latest)
                                    latest = k + 1;
                                found = 1'b1;
                            end else if ({rail0[t], rail1[t]} != golden[t][k] && kind < SITE_MASK_SEQUENCE) begin
                                $display("FAIL tree %0d site %0d.%0d stuck-at-%0d gives wrong code word at read %0d",
                                         t, kind, index, value, k);
                                failures++;
                            end
                        end
                        total++;
                        if (found) begin
                            detected++;
                        end else begin
                            undetected++;
                            $display("FAIL tree %0d site %0d.%0d stuck-at-%0d never detected", t, kind, index, value);
                            failures++;
                        end
                    end
                end
            end
        end
        fault_tree = -1;
        fault_serial++;

        $display("faults %0d detected %0d undetected %0d, the last found at read %0d",
                 total, detected, undetected, latest);
        if (failures == 0)
            $display("PASS checkers");
        else
            $display("FAIL checkers: %0d failures", failures);
        $finish;
    end

    final begin
        if (failures != 0)
            $fatal(1, "checker bench failed");
    end

endmodule
