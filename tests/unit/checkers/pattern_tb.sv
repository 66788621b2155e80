// Final rails of the pattern tree under short repeating hop patterns, from every phase of the masks.
module pattern_tb;

    localparam int ROUNDS = 8;              // rounds of the pattern allowed for both code words
    localparam int CHECKS = 4 * 1023 + 64;  // every pairing of mask phase and pattern phase

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [15:0] word = '0;
    logic        check = 1'b0;
    logic        rail0;
    logic        rail1;
    logic        checked;

    always #5 clk = ~clk;

    two_rail_tree #(.BYTES(2)) u_tree (
        .clk (clk), .rst_n (rst_n), .srst (1'b0),
        .scan_enable (1'b0), .scan_in (1'b0), .scan_out (),
        .word (word), .check (check),
        .rail0 (rail0), .rail1 (rail1), .checked (checked)
    );

    // Pattern word with gain 0 and good parity
    function automatic logic [15:0] pattern_word(input logic [7:0] index);
        logic [6:0] low;
        logic [6:0] high;
        low = index[6:0];
        high = {6'd0, index[7]};
        return {~^high, high, ~^low, low};
    endfunction

    logic rails [CHECKS];
    int failures = 0;

    // The rails are recorded over one long run, and every start within it is then judged by the
    // number of checks until both code words have appeared.
    task automatic run_pattern(input logic [7:0] indexes [], input string name);
        int length;
        int worst;
        int late_starts;
        int limit;
        length = indexes.size();
        limit = ROUNDS * length;

        rst_n = 1'b0;
        check = 1'b0;
        repeat (2) @(posedge clk);
        #1 rst_n = 1'b1;
        @(posedge clk);

        // ONE LONG RUN
        for (int k = 0; k < CHECKS; k++) begin
            #1;
            word = pattern_word(indexes[k % length]);
            check = 1'b1;
            @(posedge clk);
            #1 check = 1'b0;
            if (rail0 == rail1) begin
                $display("FAIL pattern %s: rails %b%b at check %0d", name, rail0, rail1, k);
                failures++;
            end
            rails[k] = rail0;
        end

        // EVERY START
        worst = 0;
        late_starts = 0;
        for (int start = 0; start + limit <= CHECKS; start++) begin
            int count;
            count = 0;
            for (int k = start + 1; k < CHECKS && count == 0; k++) begin
                if (rails[k] != rails[start])
                    count = k - start + 1;
            end
            if (count == 0 || count > limit)
                late_starts++;
            if (count > worst)
                worst = count;
        end

        if (late_starts == 0) begin
            $display("pattern %s: both code words within %0d checks from every start", name, worst);
        end else begin
            $display("FAIL pattern %s: %0d starts without both code words in %0d rounds", name, late_starts, ROUNDS);
            failures++;
        end
    endtask

    initial begin
        run_pattern('{8'd0, 8'd1}, "0 1");
        run_pattern('{8'd0, 8'd3, 8'd1, 8'd2}, "0 3 1 2");
        if (failures == 0)
            $display("PASS patterns");
        else
            $display("FAIL patterns: %0d failures", failures);
        $finish;
    end

    final begin
        if (failures != 0)
            $fatal(1, "pattern bench failed");
    end

endmodule
