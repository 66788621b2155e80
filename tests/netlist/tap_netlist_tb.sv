`timescale 1ns/1ps

module tap_netlist_tb;
  import pager_tb_pkg::*;

  localparam int  BOUNDARY_CELLS = 29;
  localparam int  OUTPUT_CELLS   = 9;
  localparam int  MBIST_BITS     = 8;
  localparam int  MARK_BITS      = 16;   // shifted through behind a register to measure its length
  localparam real RESET_NS       = 500.0;

  // TIMED RUNS
  // With the sign-off delays the clocks start after the netlist has settled from its unknown
  // start under reset, TDO may change up to the specification's TAP output budget after the
  // falling TCK edge (a TCK half period less its 40% output delay), and the pins follow
  // trst_n after the pad and mux delays.
`ifdef TIMED_SIM
  localparam real CLOCK_START_NS = 100.0;
  localparam real TDO_WINDOW_NS  = 100.0 / 2.0 - 0.40 * 100.0;
  localparam real TRST_SETTLE_NS = 20.0;
`else
  localparam real CLOCK_START_NS = 0.0;
  localparam real TDO_WINDOW_NS  = 0.001;
  localparam real TRST_SETTLE_NS = 1.0;
`endif

  // PORTS
  logic       clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] adc_i = 8'h00;
  logic [7:0] adc_q = 8'h00;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [2:0] scan_in = 3'b000;
  wire        tck;
  wire        tms;
  wire        tdi;
  wire        trst_n;
  wire        tdo;
  wire        spi_miso;
  wire        irq;
  wire        syn_clk;
  wire        syn_data;
  wire        syn_le;
  wire        fe_rx_en;
  wire        fe_hop;
  wire  [1:0] fe_gain;
  wire  [2:0] scan_out;

  pager_chip dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .adc_clk  (adc_clk),
    .adc_i    (adc_i),
    .adc_q    (adc_q),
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

  jtag_host jtag (
    .tck   (tck),
    .tms   (tms),
    .tdi   (tdi),
    .trst_n(trst_n),
    .tdo   (tdo)
  );

  // CLOCKS
  initial begin
    #(CLOCK_START_NS + 2.0);
    forever begin
      clk = 1'b1;
      #4.2553;
      clk = 1'b0;
      #4.2553;
    end
  end

  initial begin
    #(CLOCK_START_NS + 11.0);
    forever begin
      adc_clk = 1'b1;
      #25.0;
      adc_clk = 1'b0;
      #25.0;
    end
  end

  // TDO
  real tck_fall_ns = -1.0;

  always @(negedge tck) tck_fall_ns = $realtime;

  always @(tdo) begin
    if (trst_n === 1'b1 && $realtime - tck_fall_ns > TDO_WINDOW_NS)
      fail($sformatf("tdo changed %.1f ns after the falling TCK edge", $realtime - tck_fall_ns));
  end

  always @(posedge tck) begin
    if (trst_n === 1'b1 && $isunknown(tdo)) fail("tdo unknown at a rising TCK edge");
  end

  // PINS IN REGISTER ORDER
  // From TDI to TDO as the specification lists the cells, with bit 0 the first bit out.
  function automatic logic [OUTPUT_CELLS-1:0] output_pins();
    return {spi_miso, irq, syn_clk, syn_data, syn_le, fe_rx_en, fe_hop, fe_gain};
  endfunction

  function automatic logic [BOUNDARY_CELLS-1:0] boundary_pins();
    return {adc_i, adc_q, rst_n, spi_sck, spi_cs_n, spi_mosi, output_pins()};
  endfunction

  function automatic string cell_name(input int position);
    string names [BOUNDARY_CELLS];
    names = '{"fe_gain[0]", "fe_gain[1]", "fe_hop", "fe_rx_en", "syn_le", "syn_data", "syn_clk", "irq", "spi_miso",
              "spi_mosi", "spi_cs_n", "spi_sck", "rst_n",
              "adc_q[0]", "adc_q[1]", "adc_q[2]", "adc_q[3]", "adc_q[4]", "adc_q[5]", "adc_q[6]", "adc_q[7]",
              "adc_i[0]", "adc_i[1]", "adc_i[2]", "adc_i[3]", "adc_i[4]", "adc_i[5]", "adc_i[6]", "adc_i[7]"};
    return names[position];
  endfunction

  // CHECKS
  logic [31:0] expected_idcode;
  int          checks = 0;

  task automatic expect_equal(input logic [63:0] value, input logic [63:0] expected, input string what);
    checks++;
    if (value !== expected) fail($sformatf("%s: %h, expected %h", what, value, expected));
  endtask

  task automatic expect_capture(input logic [BOUNDARY_CELLS-1:0] value, input logic [BOUNDARY_CELLS-1:0] expected,
                                input logic [BOUNDARY_CELLS-1:0] mask, input string what);
    checks++;
    for (int position = 0; position < BOUNDARY_CELLS; position++) begin
      if (mask[position] && value[position] !== expected[position])
        fail($sformatf("%s: boundary cell %0d (%s) captured %b, pin %b", what, position, cell_name(position), value[position],
                       expected[position]));
    end
  endtask

  task automatic expect_outputs(input logic [OUTPUT_CELLS-1:0] expected, input string what);
    checks++;
    if (output_pins() !== expected)
      fail($sformatf("%s: output pins %b, expected %b (spi_miso irq syn_clk syn_data syn_le fe_rx_en fe_hop fe_gain)",
                     what, output_pins(), expected));
    if (scan_out !== 3'b000) fail($sformatf("%s: scan_out %b outside test mode", what, scan_out));
  endtask

  // TAP ACCESS
  // The host's own scan tasks crash the four-state simulator on this netlist, so scans are built
  // from its single steps.
  task automatic scan(input bit instruction, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic ignored;
    logic bit_out;
    jtag.acquire();
    data_out = '0;
    jtag.step(1'b1, 1'b0, ignored);
    if (instruction) jtag.step(1'b1, 1'b0, ignored);
    jtag.step(1'b0, 1'b0, ignored);
    jtag.step(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++) begin
      jtag.step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    jtag.step(1'b1, 1'b0, ignored);
    jtag.step(1'b0, 1'b0, ignored);
    jtag.release_bus();
  endtask

  task automatic scan_ir(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    scan(1'b1, length, data_in, data_out);
  endtask

  task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    scan(1'b0, length, data_in, data_out);
  endtask

  task automatic load_instruction(input logic [3:0] code, input string what);
    logic [63:0] captured;
    scan_ir(4, 64'(code), captured);
    expect_equal(64'(captured[3:0]), 64'(4'b0001), $sformatf("%s: instruction register capture", what));
  endtask

  // IDCODE after a TAP reset
  task automatic expect_idcode_current(input string what);
    logic [63:0] value;
    logic        ignored;
    jtag.acquire();
    jtag.step(1'b0, 1'b0, ignored);
    jtag.release_bus();
    scan_dr(32, 64'h0, value);
    expect_equal(64'(value[31:0]), 64'(expected_idcode), $sformatf("%s: IDCODE", what));
  endtask

  task automatic set_input_pins(input logic [7:0] i_value, input logic [7:0] q_value, input logic [2:0] spi_value);
    adc_i = i_value;
    adc_q = q_value;
    {spi_sck, spi_cs_n, spi_mosi} = spi_value;

    // The ADC cells read the capture register, which takes the pins at the next adc_clk edges.
    #(150.0);
  endtask

  // RUN CONTROL
  initial begin
    #(3000000.0);
    fail("watchdog: the bench did not finish within 3 ms");
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE tap_checks %0d", checks);
    if (error_count == 0) $display("TAP NETLIST PASS");
    else $display("TAP NETLIST FAIL %0d errors", error_count);
    $finish;
  endtask

  // TESTS
  initial begin
    logic [63:0]               value;
    logic [63:0]               pattern;
    logic [BOUNDARY_CELLS-1:0] pins;
    logic [BOUNDARY_CELLS-1:0] inputs_only;
    logic [OUTPUT_CELLS-1:0]   idle_outputs;
    logic [OUTPUT_CELLS-1:0]   preload;
    logic [OUTPUT_CELLS-1:0]   drive;
    logic [OUTPUT_CELLS-1:0]   last_drive;

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("idcode=%h", expected_idcode)) begin
      fail("no expected IDCODE (+idcode=XXXXXXXX)");
      finish_run();
    end
    inputs_only = {{(BOUNDARY_CELLS - OUTPUT_CELLS){1'b1}}, {OUTPUT_CELLS{1'b0}}};

    // POWER-UP
    // Both resets low together, as the integration notes ask.
    rst_n = 1'b0;
    jtag.trst_n = 1'b0;
    #(RESET_NS);
    jtag.trst_n = 1'b1;
    rst_n = 1'b1;
    #(2000.0);
    idle_outputs = output_pins();
    expect_outputs(9'h000, "idle outputs after reset");

    // TRST* RESET
    expect_idcode_current("after trst_n");

    // IDCODE
    load_instruction(IR_IDCODE, "IDCODE");
    pattern = {$urandom, $urandom};
    scan_dr(64, pattern, value);
    expect_equal(64'(value[31:0]), 64'(expected_idcode), "IDCODE instruction");
    expect_equal(64'(value[0]), 64'd1, "IDCODE bit 0 as IEEE 1149.1 sets it");
    expect_equal(64'(value[63:32]), 64'(pattern[31:0]), "IDCODE register length 32");

    // INSTRUCTION REGISTER
    scan_ir(8, 64'hF5, value);
    expect_equal(64'(value[3:0]), 64'(4'b0001), "instruction register capture");
    expect_equal(64'(value[7:4]), 64'(4'b0101), "instruction register length 4");
    scan_dr(8, 64'hA5, value);
    expect_equal(64'(value[7:0]), 64'h4A, "BYPASS after an 8-bit instruction scan");

    // BYPASS
    // 1111 and every code that the specification leaves unassigned select the one-bit register.
    for (int code = 0; code < 16; code++) begin
      if (code == IR_EXTEST || code == IR_IDCODE || code == IR_SAMPLE || code == IR_MBIST) continue;
      load_instruction(4'(code), $sformatf("instruction %b", 4'(code)));
      pattern = {$urandom, $urandom};
      scan_dr(24, pattern, value);
      expect_equal(64'(value[0]), 64'd0, $sformatf("BYPASS capture under %b", 4'(code)));
      expect_equal(64'(value[23:1]), 64'(pattern[22:0]), $sformatf("BYPASS one-bit path under %b", 4'(code)));
    end

    // TMS RESET
    load_instruction(IR_BYPASS, "BYPASS before the TMS reset");
    jtag.reset_by_tms();
    expect_idcode_current("after five TCK with TMS high");

    // MBIST REGISTER
    // A 0 is left in the run bit, so that no run starts.
    load_instruction(IR_MBIST, "MBIST");
    scan_dr(MBIST_BITS + MARK_BITS, {39'h0, 1'b0, 8'h00, 16'h5A3C}, value);
    expect_equal(64'(value[MBIST_BITS-1:0]), 64'h00, "MBIST register capture before any run");
    expect_equal(64'(value[MBIST_BITS+MARK_BITS-1:MBIST_BITS]), 64'h5A3C, "MBIST register length 8");

    // SAMPLE/PRELOAD
    load_instruction(IR_SAMPLE, "SAMPLE");
    set_input_pins(8'hA5, 8'h3C, 3'b101);
    pins = boundary_pins();
    preload = 9'h0B3;
    scan_dr(BOUNDARY_CELLS + MARK_BITS, {39'h0, preload, 16'hC35A}, value);
    expect_capture(value[BOUNDARY_CELLS-1:0], pins, '1, "SAMPLE, first pattern");
    expect_equal(64'(value[BOUNDARY_CELLS+MARK_BITS-1:BOUNDARY_CELLS]), 64'hC35A, "boundary register length 29");
    expect_outputs(idle_outputs, "outputs after SAMPLE/PRELOAD");

    set_input_pins(8'h5A, 8'hC3, 3'b010);
    pins = boundary_pins();
    scan_dr(BOUNDARY_CELLS, 64'(preload), value);
    expect_capture(value[BOUNDARY_CELLS-1:0], pins, '1, "SAMPLE, second pattern");
    expect_outputs(idle_outputs, "outputs after the second SAMPLE/PRELOAD");

    // rst_n does not reset the TAP. The ADC capture register is in reset, so its cells are not compared.
    set_input_pins(8'hFF, 8'hFF, 3'b011);
    rst_n = 1'b0;
    #(300.0);
    pins = boundary_pins();
    scan_dr(BOUNDARY_CELLS, 64'(preload), value);
    expect_capture(value[BOUNDARY_CELLS-1:0], pins, {16'h0000, 13'h1FFF}, "SAMPLE with rst_n low");
    rst_n = 1'b1;
    set_input_pins(8'h00, 8'h00, 3'b010);
    #(2000.0);
    expect_outputs(idle_outputs, "outputs after the chip reset");

    // EXTEST
    // The pins are also read in mid-shift, where they must still show the last update.
    load_instruction(IR_EXTEST, "EXTEST");
    expect_outputs(preload, "EXTEST drive of the preloaded word");
    last_drive = preload;
    for (int step = 0; step < 2 * OUTPUT_CELLS + 4; step++) begin
      if (step < OUTPUT_CELLS) drive = 9'(1) << step;
      else if (step < 2 * OUTPUT_CELLS) drive = ~(9'(1) << (step - OUTPUT_CELLS));
      else drive = (step % 2 == 0) ? 9'h155 : 9'h0AA;
      set_input_pins(8'(step * 37 + 11), 8'(step * 73 + 5), 3'(step));
      pins = boundary_pins();
      fork
        scan_dr(BOUNDARY_CELLS, 64'(drive), value);
        begin
          #(2000.0);
          expect_outputs(last_drive, $sformatf("EXTEST pins in the shift of %0d", step));
        end
      join
      expect_capture(value[BOUNDARY_CELLS-1:0], pins, inputs_only, $sformatf("EXTEST capture %0d", step));
      expect_outputs(drive, $sformatf("EXTEST drive %0d", step));
      last_drive = drive;
    end

    // LEAVING EXTEST
    // All ones on the pins first, so that the return to the idle core values shows.
    set_input_pins(8'h00, 8'h00, 3'b010);
    scan_dr(BOUNDARY_CELLS, 64'h1FF, value);
    expect_outputs(9'h1FF, "EXTEST drive before BYPASS");
    load_instruction(IR_BYPASS, "BYPASS after EXTEST");
    expect_outputs(idle_outputs, "outputs after EXTEST and BYPASS");

    load_instruction(IR_EXTEST, "EXTEST before trst_n");
    scan_dr(BOUNDARY_CELLS, 64'h1FF, value);
    expect_outputs(9'h1FF, "EXTEST drive before trst_n");
    @(negedge tck);
    #(20.0);
    jtag.trst_n = 1'b0;
    #(TRST_SETTLE_NS);
    expect_outputs(idle_outputs, "outputs in trst_n");
    #(100.0);
    jtag.trst_n = 1'b1;
    expect_idcode_current("after trst_n in EXTEST");

    load_instruction(IR_EXTEST, "EXTEST before the TMS reset");
    scan_dr(BOUNDARY_CELLS, 64'h1FF, value);
    expect_outputs(9'h1FF, "EXTEST drive before the TMS reset");
    jtag.reset_by_tms();
    expect_outputs(idle_outputs, "outputs after the TMS reset in EXTEST");
    expect_idcode_current("after the TMS reset in EXTEST");

    finish_run();
  end

endmodule
