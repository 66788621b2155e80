// TAP, boundary-scan and test-control bench.
`timescale 1ns/1ps

module tap_tb;

    localparam real TCK_HALF = 50.0;

    logic        tck = 1'b0;
    logic        trst_n = 1'b0;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    logic        tdo;

    logic        bsr_capture;
    logic        bsr_shift;
    logic        bsr_update;
    logic        extest;
    logic        bsr_tdo;
    logic        mbist_run;
    logic        mbist_done = 1'b0;
    logic        mbist_fail = 1'b0;
    logic        mbist_running = 1'b0;

    logic [7:0]  adc_i = 8'h00;
    logic [7:0]  adc_q = 8'h00;
    logic        rst_n = 1'b0;
    logic        spi_sck = 1'b0;
    logic        spi_cs_n = 1'b0;
    logic        spi_mosi = 1'b0;
    logic [8:0]  core_outputs = 9'h000;
    logic [8:0]  pin_outputs;

    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [2:0]  scan_in = 3'b000;
    logic        scan_enable;
    logic [2:0]  scan_out;

    logic [31:0] expect_idcode;
    int          errors = 0;

    always #(TCK_HALF) tck = ~tck;

    // DEVICES
    jtag_tap tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .bsr_capture  (bsr_capture),
        .bsr_shift    (bsr_shift),
        .bsr_update   (bsr_update),
        .extest       (extest),
        .bsr_tdo      (bsr_tdo),
        .mbist_run    (mbist_run),
        .mbist_done   (mbist_done),
        .mbist_fail   (mbist_fail),
        .mbist_running(mbist_running)
    );

    boundary_scan bsr (
        .tck          (tck),
        .trst_n       (trst_n),
        .capture      (bsr_capture),
        .shift        (bsr_shift),
        .update       (bsr_update),
        .extest       (extest),
        .tdi          (tdi),
        .tdo          (bsr_tdo),
        .adc_i        (adc_i),
        .adc_q        (adc_q),
        .rst_n        (rst_n),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso_core(core_outputs[8]),
        .irq_core     (core_outputs[7]),
        .syn_clk_core (core_outputs[6]),
        .syn_data_core(core_outputs[5]),
        .syn_le_core  (core_outputs[4]),
        .fe_rx_en_core(core_outputs[3]),
        .fe_hop_core  (core_outputs[2]),
        .fe_gain_core (core_outputs[1:0]),
        .spi_miso     (pin_outputs[8]),
        .irq          (pin_outputs[7]),
        .syn_clk      (pin_outputs[6]),
        .syn_data     (pin_outputs[5]),
        .syn_le       (pin_outputs[4]),
        .fe_rx_en     (pin_outputs[3]),
        .fe_hop       (pin_outputs[2]),
        .fe_gain      (pin_outputs[1:0])
    );

    test_control control (
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_enable(scan_enable),
        .scan_out   (scan_out)
    );

    // JTAG MASTER
    // TMS and TDI change on the falling edge, TDO is sampled on the rising edge.
    task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    task automatic move(input logic tms_value);
        logic unused;
        step(tms_value, 1'b0, unused);
    endtask

    task automatic reset_by_tms();
        repeat (5) move(1'b1);
        move(1'b0);
    endtask

    task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
        logic bit_out;
        move(1'b1);
        move(1'b1);
        move(1'b0);
        move(1'b0);
        for (int i = 0; i < 4; i++) begin
            step(i == 3, code[i], bit_out);
            captured[i] = bit_out;
        end
        move(1'b1);
        move(1'b0);
    endtask

    task automatic load_ir(input logic [3:0] code);
        logic [3:0] captured;
        shift_ir(code, captured);
        check(captured == 4'b0001, $sformatf("IR capture %b", captured));
    endtask

    task automatic shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
        logic bit_out;
        data_out = '0;
        move(1'b1);
        move(1'b0);
        move(1'b0);
        for (int i = 0; i < length; i++) begin
            step(i == length - 1, data_in[i], bit_out);
            data_out[i] = bit_out;
        end
        move(1'b1);
        move(1'b0);
    endtask

    task automatic check(input logic condition, input string what);
        if (!condition) begin
            errors++;
            $display("FAIL %s at %0t", what, $time);
        end
    endtask

    // TDO moves only on the falling TCK edge
    always @(tdo) begin
        if (trst_n && tck !== 1'b0) begin
            check(1'b0, "TDO changed outside the falling TCK edge");
        end
    end

    // TESTS
    initial begin
        logic [63:0] captured;
        logic [28:0] expected;
        logic [8:0]  preload;

        if (!$value$plusargs("expect_idcode=%h", expect_idcode)) begin
            expect_idcode = 32'h15047001;
        end

        #(3 * TCK_HALF);
        trst_n = 1'b1;
        move(1'b0);

        // IDCODE after reset
        shift_dr('0, 32, captured);
        check(captured[31:0] == expect_idcode, $sformatf("IDCODE after reset %h", captured[31:0]));
        load_ir(4'b0001);
        shift_dr(64'hFFFF_FFFF, 32, captured);
        check(captured[31:0] == expect_idcode, $sformatf("IDCODE instruction %h", captured[31:0]));

        // BYPASS
        load_ir(4'b1111);
        shift_dr(64'h0000_00A5, 9, captured);
        check(captured[8:0] == 9'h14A, $sformatf("BYPASS 1111 %h", captured[8:0]));
        load_ir(4'b0101);
        shift_dr(64'h0000_0135, 10, captured);
        check(captured[9:0] == 10'h26A, $sformatf("BYPASS 0101 %h", captured[9:0]));

        // SAMPLE/PRELOAD
        adc_i = 8'hC3;
        adc_q = 8'h5A;
        rst_n = 1'b1;
        spi_sck = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        core_outputs = 9'h1A6;
        expected = {adc_i, adc_q, rst_n, spi_sck, spi_cs_n, spi_mosi, core_outputs};
        preload = 9'h0D9;
        load_ir(4'b0010);
        shift_dr({35'd0, 20'd0, preload}, 29, captured);
        check(captured[28:0] == expected, $sformatf("SAMPLE capture %h expected %h", captured[28:0], expected));
        check(pin_outputs == core_outputs, "SAMPLE must not drive the outputs");
        check(extest == 1'b0, "extest low in SAMPLE");

        // EXTEST
        load_ir(4'b0000);
        check(pin_outputs == preload, $sformatf("EXTEST preload drive %h", pin_outputs));
        core_outputs = 9'h055;
        shift_dr({35'd0, 20'hFFFFF, 9'h12B}, 29, captured);
        expected = {adc_i, adc_q, rst_n, spi_sck, spi_cs_n, spi_mosi, core_outputs};
        check(captured[28:0] == expected, $sformatf("EXTEST capture %h expected %h", captured[28:0], expected));
        check(pin_outputs == 9'h12B, $sformatf("EXTEST update drive %h", pin_outputs));
        for (int i = 0; i < 9; i++) begin
            shift_dr(64'(1) << i, 29, captured);
            check(pin_outputs == (9'(1) << i), $sformatf("EXTEST walking one %0d %h", i, pin_outputs));
        end

        // TRST_N
        @(negedge tck);
        #(13.0);
        trst_n = 1'b0;
        #(1.0);
        check(pin_outputs == core_outputs, "trst_n returns the outputs to the core");
        #(TCK_HALF);
        trst_n = 1'b1;
        move(1'b0);
        shift_dr('0, 32, captured);
        check(captured[31:0] == expect_idcode, "IDCODE after trst_n");

        // TMS RESET
        load_ir(4'b0000);
        shift_dr(64'h1FF, 29, captured);
        check(pin_outputs == 9'h1FF, "EXTEST drive before TMS reset");
        reset_by_tms();
        check(pin_outputs == core_outputs, "TMS reset returns the outputs to the core");
        shift_dr('0, 32, captured);
        check(captured[31:0] == expect_idcode, "IDCODE after TMS reset");

        // MBIST REGISTER
        load_ir(4'b1000);
        mbist_done = 1'b1;
        mbist_fail = 1'b0;
        mbist_running = 1'b1;
        shift_dr(64'h01, 8, captured);
        check(captured[7:0] == 8'h0A, $sformatf("MBIST capture idle %h", captured[7:0]));
        check(mbist_run == 1'b1, "MBIST run set");
        mbist_fail = 1'b1;
        mbist_running = 1'b0;
        shift_dr(64'h01, 8, captured);
        check(captured[7:0] == 8'h07, $sformatf("MBIST capture running %h", captured[7:0]));
        check(mbist_run == 1'b1, "MBIST run held");
        load_ir(4'b1111);
        check(mbist_run == 1'b0, "MBIST run cleared by another instruction");
        load_ir(4'b1000);
        shift_dr(64'h01, 8, captured);
        check(mbist_run == 1'b1, "MBIST run set again");
        trst_n = 1'b0;
        #(1.0);
        check(mbist_run == 1'b0, "MBIST run cleared by trst_n");
        #(TCK_HALF);
        trst_n = 1'b1;

        // TEST CONTROL
        for (int mode = 0; mode < 32; mode++) begin
            {test_mode, scan_en, scan_in} = 5'(mode);
            #(1.0);
            check(scan_enable == (test_mode & scan_en), "scan enable gated by test_mode");
            check(scan_out == 3'b000, "scan_out low with open chains");
        end

        if (errors != 0) begin
            $fatal(1, "tap_tb: %0d errors", errors);
        end
        $display("PASS tap_tb");
        $finish;
    end

endmodule
