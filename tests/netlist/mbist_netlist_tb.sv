`timescale 1ns/1ps

module mbist_netlist_tb;
  import pager_tb_pkg::*;

  localparam real CLK_PERIOD_NS  = 8.5106;
  localparam real POLL_NS        = 20000.0;
  localparam int  POLL_LIMIT     = 60;
  localparam int  PORTS          = 9;
  localparam int  MARCH_ACCESSES = 10;   // per word: w0, r0 w1, r1 w0, r0 w1, r1 w0, r0
  localparam logic [63:0] RESET_STATE = 64'h8080808080808080;

  // TIMED RUNS
  // With the sign-off delays the clocks start after the netlist has settled from its unknown
  // start under reset, and +clk_period_ns=P may set another clk period, which the self-test
  // uses to see a violated check fail the run.
`ifdef TIMED_SIM
  localparam real CLOCK_START_NS = 100.0;
`else
  localparam real CLOCK_START_NS = 0.0;
`endif
  real clk_period_ns = CLK_PERIOD_NS;

  initial begin
`ifdef TIMED_SIM
    if ($value$plusargs("clk_period_ns=%f", clk_period_ns))
      $display("clk period %.4f ns from the command line", clk_period_ns);
`endif
  end

  // PORTS
  logic       clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] adc_i = 8'h00;
  logic [7:0] adc_q = 8'h00;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [2:0] scan_in = 3'b000;
  wire        tck;
  wire        tms;
  wire        tdi;
  wire        trst_n;
  wire        tdo;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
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

  spi_host spi (
    .spi_sck (spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  jtag_host jtag (
    .tck   (tck),
    .tms   (tms),
    .tdi   (tdi),
    .trst_n(trst_n),
    .tdo   (tdo)
  );

  // CLOCKS AND ADC
  initial begin
    #(CLOCK_START_NS + 2.0);
    forever begin
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
      #(clk_period_ns / 2.0);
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

  logic [15:0] adc_noise = 16'hACE1;

  always @(negedge adc_clk) begin
    adc_noise <= {adc_noise[14:0], adc_noise[15] ^ adc_noise[13] ^ adc_noise[12] ^ adc_noise[10]};
    adc_i <= {{3{adc_noise[15]}}, adc_noise[4:0]};
    adc_q <= {{3{adc_noise[11]}}, adc_noise[9:5]};
  end

  // MACRO PORTS
  // 0 to 3 sample banks (bank 0 A and B, bank 1 A and B), 4 carrier state, 5 timing state, 6 hop pattern, 7 and 8 symbol banks.
  string port_name [PORTS] = '{"sample_ram_0 port A", "sample_ram_0 port B", "sample_ram_1 port A", "sample_ram_1 port B",
                               "carrier_state_ram", "timing_state_ram", "hop_pattern_ram", "symbol_ram_0", "symbol_ram_1"};
  int    port_words [PORTS] = '{512, 512, 512, 512, 256, 256, 512, 512, 512};
  int    port_macro [PORTS] = '{0, 0, 1, 1, 2, 3, 4, 5, 6};

  logic [PORTS-1:0] bist_enable;
  int               bist_reads [PORTS];
  int               bist_writes [PORTS];
  int               bist_starts [PORTS];
  int               bist_ends [PORTS];
  real              bist_start_ns [PORTS];
  int               functional_in_run [PORTS];
  int               ports_finished = 0;
  bit               in_run = 1'b0;
  bit               monitor_enabled = 1'b0;
  int               overlaps = 0;

  always_comb begin
    bist_enable[0] = dut.\core.sample_ram_0.macro .A_BIST_EN;
    bist_enable[1] = dut.\core.sample_ram_0.macro .B_BIST_EN;
    bist_enable[2] = dut.\core.sample_ram_1.macro .A_BIST_EN;
    bist_enable[3] = dut.\core.sample_ram_1.macro .B_BIST_EN;
    bist_enable[4] = dut.\core.carrier_state_ram.macro .A_BIST_EN;
    bist_enable[5] = dut.\core.timing_state_ram.macro .A_BIST_EN;
    bist_enable[6] = dut.\core.hop_pattern_ram.macro .A_BIST_EN;
    bist_enable[7] = dut.\core.symbol_ram_0.macro .A_BIST_EN;
    bist_enable[8] = dut.\core.symbol_ram_1.macro .A_BIST_EN;
  end

  // BIST and functional access counts
  task automatic count_access(input int port, input logic enable, input logic bist_men, input logic bist_wen,
                              input logic bist_ren, input logic men);
    if (!monitor_enabled) return;
    if (enable && bist_men && bist_wen) bist_writes[port]++;
    if (enable && bist_men && bist_ren && !bist_wen) bist_reads[port]++;
    if (in_run && !enable && men) functional_in_run[port]++;
  endtask

  always @(posedge dut.\core.sample_ram_0.macro .A_CLK)
    count_access(0, dut.\core.sample_ram_0.macro .A_BIST_EN, dut.\core.sample_ram_0.macro .A_BIST_MEN,
                 dut.\core.sample_ram_0.macro .A_BIST_WEN, dut.\core.sample_ram_0.macro .A_BIST_REN,
                 dut.\core.sample_ram_0.macro .A_MEN);

  always @(posedge dut.\core.sample_ram_0.macro .B_CLK)
    count_access(1, dut.\core.sample_ram_0.macro .B_BIST_EN, dut.\core.sample_ram_0.macro .B_BIST_MEN,
                 dut.\core.sample_ram_0.macro .B_BIST_WEN, dut.\core.sample_ram_0.macro .B_BIST_REN,
                 dut.\core.sample_ram_0.macro .B_MEN);

  always @(posedge dut.\core.sample_ram_1.macro .A_CLK)
    count_access(2, dut.\core.sample_ram_1.macro .A_BIST_EN, dut.\core.sample_ram_1.macro .A_BIST_MEN,
                 dut.\core.sample_ram_1.macro .A_BIST_WEN, dut.\core.sample_ram_1.macro .A_BIST_REN,
                 dut.\core.sample_ram_1.macro .A_MEN);

  always @(posedge dut.\core.sample_ram_1.macro .B_CLK)
    count_access(3, dut.\core.sample_ram_1.macro .B_BIST_EN, dut.\core.sample_ram_1.macro .B_BIST_MEN,
                 dut.\core.sample_ram_1.macro .B_BIST_WEN, dut.\core.sample_ram_1.macro .B_BIST_REN,
                 dut.\core.sample_ram_1.macro .B_MEN);

  always @(posedge dut.\core.carrier_state_ram.macro .A_CLK)
    count_access(4, dut.\core.carrier_state_ram.macro .A_BIST_EN, dut.\core.carrier_state_ram.macro .A_BIST_MEN,
                 dut.\core.carrier_state_ram.macro .A_BIST_WEN, dut.\core.carrier_state_ram.macro .A_BIST_REN,
                 dut.\core.carrier_state_ram.macro .A_MEN);

  always @(posedge dut.\core.timing_state_ram.macro .A_CLK)
    count_access(5, dut.\core.timing_state_ram.macro .A_BIST_EN, dut.\core.timing_state_ram.macro .A_BIST_MEN,
                 dut.\core.timing_state_ram.macro .A_BIST_WEN, dut.\core.timing_state_ram.macro .A_BIST_REN,
                 dut.\core.timing_state_ram.macro .A_MEN);

  always @(posedge dut.\core.hop_pattern_ram.macro .A_CLK)
    count_access(6, dut.\core.hop_pattern_ram.macro .A_BIST_EN, dut.\core.hop_pattern_ram.macro .A_BIST_MEN,
                 dut.\core.hop_pattern_ram.macro .A_BIST_WEN, dut.\core.hop_pattern_ram.macro .A_BIST_REN,
                 dut.\core.hop_pattern_ram.macro .A_MEN);

  always @(posedge dut.\core.symbol_ram_0.macro .A_CLK)
    count_access(7, dut.\core.symbol_ram_0.macro .A_BIST_EN, dut.\core.symbol_ram_0.macro .A_BIST_MEN,
                 dut.\core.symbol_ram_0.macro .A_BIST_WEN, dut.\core.symbol_ram_0.macro .A_BIST_REN,
                 dut.\core.symbol_ram_0.macro .A_MEN);

  always @(posedge dut.\core.symbol_ram_1.macro .A_CLK)
    count_access(8, dut.\core.symbol_ram_1.macro .A_BIST_EN, dut.\core.symbol_ram_1.macro .A_BIST_MEN,
                 dut.\core.symbol_ram_1.macro .A_BIST_WEN, dut.\core.symbol_ram_1.macro .A_BIST_REN,
                 dut.\core.symbol_ram_1.macro .A_MEN);

  // BIST_EN EDGES
  // Counting starts after the power-up reset, since the registers hold random values until the first
  // clock edge.
  logic [PORTS-1:0] bist_enable_before = '0;
  logic [6:0]       macros_enabled;

  always @(posedge clk) begin
    if (!monitor_enabled) bist_enable_before = bist_enable;
    for (int port = 0; port < PORTS; port++) begin
      if (bist_enable[port] && !bist_enable_before[port]) begin
        bist_starts[port]++;
        bist_start_ns[port] = $realtime;
        in_run = 1'b1;
      end
      if (!bist_enable[port] && bist_enable_before[port]) begin
        bist_ends[port]++;
        ports_finished++;
        if (ports_finished == PORTS) in_run = 1'b0;
      end
    end
    macros_enabled = '0;
    for (int port = 0; port < PORTS; port++) if (bist_enable[port]) macros_enabled[port_macro[port]] = 1'b1;
    if (monitor_enabled && $countones(macros_enabled) > 1) begin
      overlaps++;
      if (overlaps == 1) fail($sformatf("BIST_EN high on %0d macros at once (ports %b)", $countones(macros_enabled), bist_enable));
    end
    bist_enable_before = bist_enable;
  end

  // HOST ACCESS
  task automatic host_write(input logic [15:0] address, input logic [15:0] data);
    logic [7:0] status;
    spi.write_word(address, data, status);
    if (status[SB_BUSY]) fail($sformatf("write of %h to %h refused, status %h", data, address, status));
  endtask

  task automatic host_read(input logic [15:0] address, output logic [15:0] data);
    logic [7:0] status;
    spi.read_word(address, data, status);
    if (status[SB_BUSY]) fail($sformatf("read of %h refused, status %h", address, status));
  endtask

  task automatic host_expect(input logic [15:0] address, input logic [15:0] expected, input logic [15:0] mask,
                             input string what);
    logic [15:0] value;
    host_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: word %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  task automatic wait_init(input string what);
    logic [15:0] value;
    logic [7:0]  status;
    int          tries;
    tries = 0;
    do begin
      spi.read_word(REG_STATUS, value, status);
      tries++;
    end while ((status[SB_BUSY] || value[ST_INIT_BUSY]) && tries < 20);
    if (tries >= 20) fail($sformatf("%s: the state RAM initialization did not end", what));
  endtask

  task automatic read_state(input logic [15:0] base, input int entry, output logic [63:0] word);
    logic [7:0] status;
    spi.read_frame(base + 16'(entry * 4), 4, status);
    if (status[SB_BUSY]) fail($sformatf("state read of entry %0d refused, status %h", entry, status));
    word = {spi.words[0], spi.words[1], spi.words[2], spi.words[3]};
  endtask

  task automatic write_state(input logic [15:0] base, input int entry, input logic [63:0] data);
    logic [7:0] status;
    for (int half = 0; half < 4; half++) spi.words[half] = data[63 - 16 * half -: 16];
    spi.write_frame(base + 16'(entry * 4), 4, status);
    if (status[SB_BUSY]) fail($sformatf("state write of entry %0d refused, status %h", entry, status));
  endtask

  // The host writes 14 data bits a half-word, and the chip replaces bits 15 and 7 by odd parity.
  function automatic logic [15:0] stored_half(input logic [15:0] written);
    return {odd_byte(written[14:8], 1'b0), odd_byte(written[6:0], 1'b0)};
  endfunction

  function automatic logic [63:0] stored_state(input logic [63:0] written);
    for (int half = 0; half < 4; half++) stored_state[16 * half +: 16] = stored_half(written[16 * half +: 16]);
  endfunction

  task automatic expect_state(input logic [15:0] base, input int entry, input logic [63:0] expected, input string what);
    logic [63:0] word;
    read_state(base, entry, word);
    if (word !== expected) fail($sformatf("%s: state %h entry %0d is %h, expected %h", what, base, entry, word, expected));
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

  task automatic load_instruction(input logic [3:0] code);
    logic [63:0] captured;
    scan(1'b1, 4, 64'(code), captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("instruction register capture %b", captured[3:0]));
  endtask

  // MBIST data register: bit 0 run, 1 done, 2 fail, 3 running.
  task automatic mbist_scan(input logic run, output logic [7:0] status);
    logic [63:0] value;
    scan(1'b0, 8, 64'(run), value);
    status = value[7:0];
  endtask

  // RUN CONTROL
  initial begin
    #(2000000.0);
    fail("watchdog: the bench did not finish within 2 ms");
    finish_run();
  end

  task automatic finish_run();
    if (error_count == 0) $display("MBIST NETLIST PASS");
    else $display("MBIST NETLIST FAIL %0d errors", error_count);
    $finish;
  endtask

  // TESTS
  initial begin
    logic [7:0]  status;
    logic [7:0]  tap_status;
    logic [15:0] value;
    logic [63:0] carrier_word;
    logic [63:0] timing_word;
    real         start_ns;
    real         run_ns;
    real         minimum_ns;
    int          polls;
    int          march_words;
    bit          running_seen;
    int          swept_entries [4];

    $timeformat(-9, 1, " ns", 12);
    for (int port = 0; port < PORTS; port++) begin
      bist_reads[port] = 0;
      bist_writes[port] = 0;
      bist_starts[port] = 0;
      bist_ends[port] = 0;
      functional_in_run[port] = 0;
    end

    // POWER-UP
    rst_n = 1'b0;
    jtag.trst_n = 1'b0;
    #(500.0);
    monitor_enabled = 1'b1;
    jtag.trst_n = 1'b1;
    rst_n = 1'b1;
    jtag.idle(2);
    wait_init("power-up");
    host_expect(REG_ID, CHIP_ID, 16'hFFFF, "ID");

    // BEFORE THE RUN
    host_write(REG_SYN_HIGH, 16'h6A6A);
    host_write(REG_IRQ_MASK, 16'h0020);
    for (int entry = 0; entry < 3; entry++) host_write(PATTERN_BASE + 16'(entry), pattern_word(8'(16 + entry), 2'(entry), 1'b0));
    host_write(REG_PATTERN_LEN, 16'd3);
    host_write(REG_CTRL, 16'h0001);
    carrier_word = 64'h1357_2468_0A0B_0C0D;
    timing_word = 64'h7531_0864_5A5A_2525;
    write_state(CARRIER_BASE, 8'h23, carrier_word);
    write_state(TIMING_BASE, 8'h9C, timing_word);
    expect_state(CARRIER_BASE, 8'h23, stored_state(carrier_word), "before the run");
    expect_state(TIMING_BASE, 8'h9C, stored_state(timing_word), "before the run");
    host_expect(PATTERN_BASE + 16'd1, pattern_word(8'd17, 2'd1, 1'b0), 16'hFFFF, "pattern word before the run");
    host_expect(REG_STATUS, 16'h000C, 16'h000F, "STATUS before the run, hopping");

    // RUN
    load_instruction(IR_MBIST);
    mbist_scan(1'b1, tap_status);
    start_ns = $realtime;
    if (tap_status[3:1] !== 3'b000) fail($sformatf("MBIST status %b before the run", tap_status));
    polls = 0;
    running_seen = 1'b0;
    do begin
      #(POLL_NS);
      mbist_scan(1'b1, tap_status);
      polls++;
      if (tap_status[3]) running_seen = 1'b1;
      if (!tap_status[1] && polls % 4 == 1) begin
        spi.read_word(REG_SYN_HIGH, value, status);
        if (!status[SB_BUSY] || !status[SB_MBIST]) fail($sformatf("status byte %h during the run", status));
        if (value !== 16'h0000) fail($sformatf("a read during the run returned %h", value));
        spi.write_word(REG_SYN_HIGH, 16'hDEAD, status);
        if (!status[SB_BUSY]) fail($sformatf("a write during the run was not refused, status %h", status));
        if (fe_rx_en !== 1'b0 || fe_hop !== 1'b0 || syn_clk !== 1'b0 || syn_le !== 1'b0)
          fail("synthesizer or front end active during the run");
      end
    end while (!tap_status[1] && polls < POLL_LIMIT);
    run_ns = $realtime - start_ns;
    $display("%t MBIST status %b (run, done, fail, running from bit 0) after %0d polls", $realtime, tap_status, polls);

    // RESULT
    march_words = 0;
    for (int port = 0; port < PORTS; port++) march_words += port_words[port];
    minimum_ns = real'(MARCH_ACCESSES * march_words) * clk_period_ns;
    if (!tap_status[1]) fail($sformatf("the run did not finish within %0d polls", POLL_LIMIT));
    if (tap_status[2]) fail("the MBIST status reports fail");
    if (tap_status[3]) fail("the MBIST status still reports running after done");
    if (!running_seen) fail("the MBIST status never reported running");
    if (run_ns < minimum_ns) fail($sformatf("done after %.1f us, shorter than March C- over %0d words (%.1f us)",
                                            run_ns / 1000.0, march_words, minimum_ns / 1000.0));
    $display("FIGURE mbist_done_us %.1f", run_ns / 1000.0);

    // access counts per port
    for (int port = 0; port < PORTS; port++) begin
      $display("%s: BIST_EN raised %0d times, %0d reads, %0d writes, %0d functional accesses in the run",
               port_name[port], bist_starts[port], bist_reads[port], bist_writes[port], functional_in_run[port]);
      if (bist_starts[port] != 1 || bist_ends[port] != 1)
        fail($sformatf("%s: BIST_EN raised %0d and dropped %0d times", port_name[port], bist_starts[port], bist_ends[port]));
      if (bist_reads[port] != 5 * port_words[port] || bist_writes[port] != 5 * port_words[port])
        fail($sformatf("%s: %0d reads and %0d writes, expected %0d of each", port_name[port], bist_reads[port],
                       bist_writes[port], 5 * port_words[port]));
      if (functional_in_run[port] != 0)
        fail($sformatf("%s: %0d functional accesses during the run", port_name[port], functional_in_run[port]));
    end
    if (bist_start_ns[0] > bist_start_ns[1] || bist_start_ns[2] > bist_start_ns[3])
      fail("a sample bank's port B was tested before its port A");

    // AFTER THE RUN
    wait_init("after the run");
    host_expect(REG_STATUS, 16'h0000, 16'h000F, "STATUS after the run");
    host_expect(REG_CTRL, 16'h0000, 16'h0001, "CTRL after the run");
    host_expect(REG_IRQ_STATUS, 16'h0020, 16'h0020, "IRQ_STATUS after the run");
    if (irq !== 1'b1) fail("irq low with the MBIST interrupt pending and unmasked");
    host_expect(REG_SYN_HIGH, 16'h6A6A, 16'hFFFF, "SYN_HIGH after the run");
    swept_entries = '{8'h00, 8'h23, 8'h9C, 8'hFF};
    foreach (swept_entries[index]) begin
      expect_state(CARRIER_BASE, swept_entries[index], RESET_STATE, "after the run");
      expect_state(TIMING_BASE, swept_entries[index], RESET_STATE, "after the run");
    end

    // March C- ends on zero words, and the pattern RAM is not swept again.
    for (int entry = 0; entry < 3; entry++) host_expect(PATTERN_BASE + 16'(entry), 16'h0000, 16'hFFFF, "pattern word after the run");

    // functional access after the run
    host_write(PATTERN_BASE + 16'd40, pattern_word(8'h5C, 2'd2, 1'b0));
    host_expect(PATTERN_BASE + 16'd40, pattern_word(8'h5C, 2'd2, 1'b0), 16'hFFFF, "pattern word written after the run");
    write_state(CARRIER_BASE, 8'h23, carrier_word);
    expect_state(CARRIER_BASE, 8'h23, stored_state(carrier_word), "written after the run");

    // run level dropped
    load_instruction(IR_BYPASS);
    #(5000.0);
    host_expect(REG_STATUS, 16'h0000, 16'h0003, "STATUS after the run level fell");
    finish_run();
  end

endmodule
