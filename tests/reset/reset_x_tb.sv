`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS     = 8.5106;
  localparam real ADC_CLK_PERIOD_NS = 50.0;
  localparam real TCK_PERIOD_NS     = 100.0;
  localparam real SCK_PERIOD_NS     = 100.0;
  localparam real RST_LOW_NS        = 200.0;   // minimum rst_n low time
  localparam real TRST_LOW_NS       = 100.0;   // minimum trst_n low time
  localparam int  SWEEP_CYCLES      = 320;     // init sweep of 256 entries and its start-up
  localparam int  TAIL_CYCLES       = 64;

  // PORTS
  logic       clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       tck = 1'b0;
  logic       rst_n = 1'b0;
  logic       trst_n = 1'b0;
  logic [7:0] adc_i = 8'h00;
  logic [7:0] adc_q = 8'h00;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [2:0] scan_in = 3'b000;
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

  // CLOCKS
  // Each clock starts at its own phase from the seed, because the three are asynchronous.
  int  seed = 1;
  real clk_phase_ns;
  real adc_phase_ns;
  real tck_phase_ns;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clk_phase_ns = real'($urandom_range(0, 8500)) / 1000.0;
    adc_phase_ns = real'($urandom_range(0, 49999)) / 1000.0;
    tck_phase_ns = real'($urandom_range(0, 99999)) / 1000.0;

    // Each first rising edge falls inside the first period, so rst_n sees four adc_clk edges.
    fork
      begin
        #(clk_phase_ns);
        forever begin
          clk = 1'b1;
          #(CLK_PERIOD_NS / 2.0);
          clk = 1'b0;
          #(CLK_PERIOD_NS / 2.0);
        end
      end
      begin
        #(adc_phase_ns);
        forever begin
          adc_clk = 1'b1;
          #(ADC_CLK_PERIOD_NS / 2.0);
          adc_clk = 1'b0;
          #(ADC_CLK_PERIOD_NS / 2.0);
        end
      end
      begin
        #(tck_phase_ns);
        forever begin
          tck = 1'b1;
          #(TCK_PERIOD_NS / 2.0);
          tck = 1'b0;
          #(TCK_PERIOD_NS / 2.0);
        end
      end
    join_none
  end

  // ADC DATA
  // A changing input, so that the capture and FIFO see traffic after the release.
  always @(negedge adc_clk) begin
    adc_i <= adc_i + 8'd3;
    adc_q <= adc_q - 8'd5;
  end

  // OUTPUT WATCH
  string names [10] = '{"syn_clk", "syn_data", "syn_le", "fe_rx_en", "fe_hop", "fe_gain",
                        "irq", "spi_miso", "tdo", "scan_out"};
  logic [2:0] values [10];
  bit         watching = 1'b0;
  int         unknown_count [10];
  real        first_unknown_ns [10];
  int         samples = 0;

  always_comb begin
    values[0] = {2'b00, syn_clk};
    values[1] = {2'b00, syn_data};
    values[2] = {2'b00, syn_le};
    values[3] = {2'b00, fe_rx_en};
    values[4] = {2'b00, fe_hop};
    values[5] = {1'b0, fe_gain};
    values[6] = {2'b00, irq};
    values[7] = {2'b00, spi_miso};
    values[8] = {2'b00, tdo};
    values[9] = scan_out;
  end

  task automatic sample_outputs();
    samples++;
    for (int i = 0; i < 10; i++) begin
      if ($isunknown(values[i])) begin
        if (unknown_count[i] == 0) first_unknown_ns[i] = $realtime;
        unknown_count[i]++;
      end
    end
  endtask

  // Outputs leave their pad registers on a rising edge, so they are sampled on the falling one.
  always @(negedge clk) if (watching) sample_outputs();

  // tdo changes on the falling TCK edge and is taken on the rising one.
  always @(posedge tck) if (watching) sample_outputs();

  int failures = 0;

  task automatic report(input string point);
    int unknown_outputs = 0;
    for (int i = 0; i < 10; i++) begin
      if (unknown_count[i] != 0) begin
        $display("%10.1f ns %s: %s unknown in %0d samples, first at %0.1f ns", $realtime, point, names[i],
                 unknown_count[i], first_unknown_ns[i]);
        unknown_outputs++;
      end
    end
    $display("%10.1f ns %s: %0d samples, %0d of 10 outputs unknown in them, now %b %b %b %b %b %b %b %b %b %b",
             $realtime, point, samples, unknown_outputs, syn_clk, syn_data, syn_le, fe_rx_en, fe_hop, fe_gain, irq,
             spi_miso, tdo, scan_out);
    if (unknown_outputs != 0) begin
      $error("%s: %0d control outputs were unknown", point, unknown_outputs);
      failures++;
    end
    samples = 0;
    for (int i = 0; i < 10; i++) unknown_count[i] = 0;
  endtask

  // SPI READ
  // Mode 0 at 10 MHz: MOSI changes while SCK is low and MISO is taken at the rising edge.
  task automatic shift_bit(input logic out_bit, output logic in_bit);
    spi_mosi = out_bit;
    #(SCK_PERIOD_NS / 2.0);
    spi_sck = 1'b1;
    in_bit = spi_miso;
    #(SCK_PERIOD_NS / 2.0);
    spi_sck = 1'b0;
  endtask

  task automatic read_registers(output logic [7:0] status, output logic [15:0] words [3]);
    logic [15:0] command_word;
    logic [7:0]  dummy;
    logic        bit_in;
    spi_cs_n = 1'b0;
    #(SCK_PERIOD_NS);
    for (int i = 7; i >= 0; i--) shift_bit(1'(8'h80 >> i), status[i]);
    for (int i = 15; i >= 0; i--) shift_bit(1'b0, command_word[i]);
    for (int i = 7; i >= 0; i--) shift_bit(1'b0, dummy[i]);
    for (int w = 0; w < 3; w++)
      for (int i = 15; i >= 0; i--) shift_bit(1'b0, words[w][i]);
    #(SCK_PERIOD_NS);
    spi_cs_n = 1'b1;
  endtask

  // SEQUENCE
  logic [7:0]  status;
  logic [15:0] registers [3];

  initial begin
    for (int i = 0; i < 10; i++) unknown_count[i] = 0;

    // Both resets low together from the start, as at power-up
    fork
      #(TRST_LOW_NS) trst_n = 1'b1;
      #(RST_LOW_NS) rst_n = 1'b1;
    join
    $display("%10.1f ns rst_n released after %0.0f ns, trst_n after %0.0f ns (phases clk %0.3f adc_clk %0.3f tck %0.3f)",
             $realtime, RST_LOW_NS, TRST_LOW_NS, clk_phase_ns, adc_phase_ns, tck_phase_ns);
    watching = 1'b1;

    // AFTER RESET
    repeat (16) @(posedge clk);
    report("after reset");

    // AFTER INIT SWEEP
    repeat (SWEEP_CYCLES - 16) @(posedge clk);
    report("after init sweep");

    // The registers are read only once the sweep has ended, as a busy chip returns zeros.
    read_registers(status, registers);
    $display("%10.1f ns status %b, ID %h, CTRL %h, STATUS %h", $realtime, status, registers[0], registers[1],
             registers[2]);
    if ($isunknown(status) || status[0] !== 1'b0 || status[3] !== 1'b0) begin
      $error("status byte %b after the init sweep: busy or unknown", status);
      failures++;
    end
    if (registers[0] !== 16'h5047 || registers[1] !== 16'h0000 || registers[2][1:0] !== 2'b00) begin
      $error("registers after reset: ID %h CTRL %h STATUS %h", registers[0], registers[1], registers[2]);
      failures++;
    end

    repeat (TAIL_CYCLES) @(posedge clk);
    report("after register read");

    if (failures == 0) $display("RESET X PASS");
    else $error("RESET X FAIL: %0d failures", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20us);
    $error("RESET X FAIL: time-out");
    $finish;
  end

endmodule
