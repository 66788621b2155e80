// Chip-level bench of the test paths through the pads: IDCODE, boundary scan, MBIST and scan gating.
`timescale 1ns/1ps

module chip_tb;

    localparam real CLK_HALF = 4.2553;
    localparam real ADC_HALF = 25.0;
    localparam real TCK_HALF = 50.0;

    logic       adc_clk = 1'b0;
    logic [7:0] adc_i = 8'h00;
    logic [7:0] adc_q = 8'h00;
    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       tck = 1'b0;
    logic       tms = 1'b1;
    logic       tdi = 1'b0;
    logic       trst_n = 1'b0;
    wire        tdo;
    logic       spi_sck = 1'b0;
    logic       spi_cs_n = 1'b1;
    logic       spi_mosi = 1'b0;
    wire        spi_miso;
    wire        irq;
    wire        syn_clk;
    wire        syn_data;
    wire        syn_le;
    wire        fe_rx_en;
    wire        fe_hop;
    wire [1:0]  fe_gain;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic [2:0] scan_in = 3'b000;
    wire  [2:0] scan_out;

    logic [31:0] expect_idcode;
    int          errors = 0;
    int          active_cycles = 0;
    int          done_pulses = 0;

    always #(CLK_HALF) clk = ~clk;
    always #(ADC_HALF) adc_clk = ~adc_clk;
    always #(TCK_HALF) tck = ~tck;

    pager_chip dut (
        .adc_clk  (adc_clk),
        .adc_i    (adc_i),
        .adc_q    (adc_q),
        .clk      (clk),
        .rst_n    (rst_n),
        .tck      (tck),
        .tms      (tms),
        .tdi      (tdi),
        .trst_n   (trst_n),
        .tdo      (tdo),
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso),
        .irq      (irq),
        .syn_clk  (syn_clk),
        .syn_data (syn_data),
        .syn_le   (syn_le),
        .fe_rx_en (fe_rx_en),
        .fe_hop   (fe_hop),
        .fe_gain  (fe_gain),
        .test_mode(test_mode),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    task automatic check(input logic condition, input string what);
        if (!condition) begin
            errors++;
            $display("FAIL %s at %0t", what, $time);
        end
    endtask

    always @(negedge clk) begin
        if (dut.core.u_mbist_controller.mbist_active) begin
            active_cycles++;
            check(fe_rx_en == 1'b0 && fe_hop == 1'b0 && syn_le == 1'b0, "front end active during MBIST");
        end
        if (dut.core.u_mbist_controller.mbist_done) begin
            done_pulses++;
        end
    end

    // JTAG MASTER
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

    task automatic load_ir(input logic [3:0] code);
        logic unused;
        move(1'b1);
        move(1'b1);
        move(1'b0);
        move(1'b0);
        for (int i = 0; i < 4; i++) begin
            step(i == 3, code[i], unused);
        end
        move(1'b1);
        move(1'b0);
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

    // SPI MASTER
    // Mode 0 at 5 MHz: MOSI set while SCK is low, MISO read on the rising edge.
    task automatic spi_byte(input logic [7:0] data_out, output logic [7:0] data_in);
        for (int i = 7; i >= 0; i--) begin
            spi_mosi = data_out[i];
            #(100.0);
            spi_sck = 1'b1;
            data_in[i] = spi_miso;
            #(100.0);
            spi_sck = 1'b0;
        end
    endtask

    task automatic spi_read(input logic [15:0] address, input int words, output logic [7:0] status, output logic [63:0] data);
        logic [7:0] received;
        data = '0;
        spi_cs_n = 1'b0;
        #(200.0);
        spi_byte(8'h80, status);
        spi_byte(address[15:8], received);
        spi_byte(address[7:0], received);
        spi_byte(8'h00, received);
        for (int w = 0; w < words; w++) begin
            spi_byte(8'h00, received);
            data[16*w+8 +: 8] = received;
            spi_byte(8'h00, received);
            data[16*w +: 8] = received;
        end
        #(200.0);
        spi_cs_n = 1'b1;
        #(400.0);
    endtask

    // TESTS
    initial begin
        logic [63:0] captured;
        logic [28:0] expected;
        logic [8:0]  pins;
        logic [7:0]  status;
        int          waited;

        if (!$value$plusargs("expect_idcode=%h", expect_idcode)) begin
            expect_idcode = 32'h15047001;
        end

        // Both resets at power-up, 200 ns with every clock running
        #(200.0);
        rst_n = 1'b1;
        trst_n = 1'b1;
        move(1'b0);

        // IDCODE through the pads
        shift_dr('0, 32, captured);
        check(captured[31:0] == expect_idcode, $sformatf("IDCODE %h", captured[31:0]));

        // Boundary order at the chip pins
        adc_i = 8'h96;
        adc_q = 8'h3C;
        spi_sck = 1'b1;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        load_ir(4'b0010);
        shift_dr('0, 29, captured);
        pins = {spi_miso, irq, syn_clk, syn_data, syn_le, fe_rx_en, fe_hop, fe_gain};
        expected = {adc_i, adc_q, 1'b1, 1'b1, 1'b1, 1'b0, pins};
        check(captured[28:0] == expected, $sformatf("SAMPLE at the pins %h expected %h", captured[28:0], expected));
        spi_sck = 1'b0;
        adc_i = 8'h00;
        adc_q = 8'h00;

        // EXTEST drives every output pin
        load_ir(4'b0000);
        for (int i = 0; i < 9; i++) begin
            shift_dr(64'(1) << i, 29, captured);
            pins = {spi_miso, irq, syn_clk, syn_data, syn_le, fe_rx_en, fe_hop, fe_gain};
            check(pins == (9'(1) << i), $sformatf("EXTEST pin %0d gives %b", i, pins));
        end
        load_ir(4'b1111);
        pins = {spi_miso, irq, syn_clk, syn_data, syn_le, fe_rx_en, fe_hop, fe_gain};
        check(pins == 9'd0, $sformatf("outputs after EXTEST %b", pins));

        // MBIST through the TAP
        wait (!dut.core.u_hop_controller.init_busy);
        load_ir(4'b1000);
        shift_dr(64'h01, 8, captured);
        wait (dut.core.u_mbist_controller.mbist_active);
        waited = 0;
        while (dut.core.u_mbist_controller.mbist_active && waited < 60000) begin
            @(posedge clk);
            waited++;
        end
        repeat (4) @(posedge clk);
        check(dut.core.u_hop_controller.init_busy, "state init sweep not restarted after MBIST");
        shift_dr(64'h01, 8, captured);
        check(captured[3:0] == 4'b0011, $sformatf("MBIST status %b", captured[3:0]));
        check(done_pulses == 1, $sformatf("%0d MBIST done pulses", done_pulses));
        $display("FIGURE chip_mbist_cycles %0d", active_cycles);
        shift_dr(64'h00, 8, captured);

        // Host reads of both symbol banks through the core's bank arbiter
        wait (!dut.core.u_hop_controller.init_busy);
        dut.core.symbol_ram_0.macro.i_SRAM_1P_behavioral_bm_bist.memory[9] = 32'h1234ABCD;
        dut.core.symbol_ram_1.macro.i_SRAM_1P_behavioral_bm_bist.memory[5] = 32'hDEADBEEF;
        dut.core.symbol_ram_1.macro.i_SRAM_1P_behavioral_bm_bist.memory[6] = 32'h0F1E2D3C;
        spi_read(16'h0000, 1, status, captured);
        check(captured[15:0] == 16'h5047, $sformatf("ID register %h", captured[15:0]));
        check(status[0] == 1'b0, $sformatf("busy in status byte %b", status));
        spi_read(16'h2012, 2, status, captured);
        check(captured[31:0] == 32'hABCD_1234, $sformatf("symbol bank 0 word 9 %h", captured[31:0]));
        spi_read(16'h240A, 4, status, captured);
        check(captured == 64'h2D3C_0F1E_BEEF_DEAD, $sformatf("symbol bank 1 words 5 and 6 %h", captured));

        // Scan gating
        scan_in = 3'b111;
        scan_en = 1'b1;
        #(1.0);
        check(scan_out == 3'b000, "scan_out low outside test_mode");
        check(dut.core.scan_enable == 1'b0, "scan enable gated outside test_mode");
        test_mode = 1'b1;
        #(1.0);
        check(dut.core.scan_enable == 1'b1, "scan enable in test_mode");
        test_mode = 1'b0;
        scan_en = 1'b0;

        if (errors != 0) begin
            $fatal(1, "chip_tb: %0d errors", errors);
        end
        $display("PASS chip_tb");
        $finish;
    end

endmodule
