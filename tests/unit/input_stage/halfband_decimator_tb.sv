module halfband_decimator_tb;

    localparam int CLK_HALF = 4255;
    localparam int MAX_INPUTS = 8192;

    logic              clk = 1'b0;
    logic              rst_n = 1'b0;
    logic              srst = 1'b0;
    logic              scan_enable = 1'b0;
    logic              in_valid = 1'b0;
    logic signed [8:0] in_i = '0;
    logic signed [8:0] in_q = '0;
    logic              out_valid;
    logic signed [8:0] out_i;
    logic signed [8:0] out_q;

    halfband_decimator dut (.*, .scan_in(1'b0), .scan_out());

    always #CLK_HALF clk = ~clk;

    // VECTORS
    int inputs [MAX_INPUTS][2];
    int outputs [MAX_INPUTS][2];
    int input_count = 0;
    int output_count = 0;
    string case_dir;

    initial begin
        int fd;
        int a;
        int b;
        if (!$value$plusargs("cases=%s", case_dir)) begin
            $fatal(1, "no +cases= directory given");
        end
        fd = $fopen({case_dir, "/halfband_in.txt"}, "r");
        if (fd == 0) begin
            $fatal(1, "cannot open %s/halfband_in.txt", case_dir);
        end
        while ($fscanf(fd, "%d %d", a, b) == 2) begin
            inputs[input_count] = '{a, b};
            input_count++;
        end
        $fclose(fd);
        fd = $fopen({case_dir, "/halfband_out.txt"}, "r");
        if (fd == 0) begin
            $fatal(1, "cannot open %s/halfband_out.txt", case_dir);
        end
        while ($fscanf(fd, "%d %d", a, b) == 2) begin
            outputs[output_count] = '{a, b};
            output_count++;
        end
        $fclose(fd);
        if (input_count == 0 || output_count == 0) begin
            $fatal(1, "empty halfband vectors");
        end
    end

    // DRIVER
    // Inputs come every second to fifth cycle, the tightest spacing the
    // decimator accepts included.
    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        wait (input_count > 0);
        for (int n = 0; n < input_count; n++) begin
            in_valid = 1'b1;
            in_i = 9'(inputs[n][0]);
            in_q = 9'(inputs[n][1]);
            @(negedge clk);
            in_valid = 1'b0;
            in_i = 9'h0AA;
            in_q = 9'h155;
            repeat ($urandom_range(1, 4)) @(negedge clk);
        end
    end

    // CHECK
    int seen = 0;
    int errors = 0;

    always @(posedge clk) begin
        if (out_valid) begin
            if (seen < output_count && (out_i != 9'(outputs[seen][0]) || out_q != 9'(outputs[seen][1]))) begin
                errors++;
                if (errors <= 20) begin
                    $display("ERROR output %0d is (%0d, %0d), expected (%0d, %0d)", seen, out_i, out_q,
                             outputs[seen][0], outputs[seen][1]);
                end
            end
            seen <= seen + 1;
        end
    end

    initial begin
        longint timeout;
        wait (output_count > 0);
        timeout = 64'(input_count) * 12 * CLK_HALF;
        fork
            wait (seen == output_count);
            #(timeout);
        join_any
        repeat (20) @(posedge clk);
        if (seen != output_count) begin
            errors++;
            $display("ERROR %0d outputs, expected %0d", seen, output_count);
        end
        $display("halfband_decimator: %0d passed, %0d failed", output_count - errors, errors);
        if (errors != 0) begin
            $fatal(1, "halfband_decimator unit test failed");
        end
        $finish;
    end

endmodule
