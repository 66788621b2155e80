module pager_chip_tb;
  import pager_tb_pkg::*;

  // PORTS
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [2:0] scan_in = 3'b000;
  wire        adc_clk;
  wire  [7:0] adc_i;
  wire  [7:0] adc_q;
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

  // MODELS
  adc_source adc (
    .rst_n  (rst_n),
    .adc_clk(adc_clk),
    .adc_i  (adc_i),
    .adc_q  (adc_q)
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

  port_monitor monitor (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .syn_clk         (syn_clk),
    .syn_data        (syn_data),
    .syn_le          (syn_le),
    .fe_rx_en        (fe_rx_en),
    .fe_hop          (fe_hop),
    .fe_gain         (fe_gain),
    .spi_cs_n        (spi_cs_n),
    .spi_miso        (spi_miso),
    .irq             (irq),
    .scan_out        (scan_out),
    .tx_slot         (adc.tx_slot),
    .tx_j            (adc.tx_j),
    .spi_last_fall_ns(spi.last_fall_ns)
  );

  // TDO CHANGES ON THE FALLING TCK EDGE
  real tck_fall_ns = -1.0;

  always @(negedge tck) tck_fall_ns = $realtime;

  always @(tdo) begin
    if (monitor.enabled && trst_n && $realtime - tck_fall_ns > 0.001)
      fail($sformatf("tdo changed %.1f ns after the falling TCK edge", $realtime - tck_fall_ns));
  end

  // CORE CLOCK
  real clk_period_ns = 8.5106;
  real clk_phase_ns  = 0.0;
  bit  clk_held      = 1'b0;     // clk is driven by the scan test

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    #(2.0 + clk_phase_ns);
    forever begin
      if (!clk_held) clk = 1'b1;
      #(clk_period_ns / 2.0);
      if (!clk_held) clk = 1'b0;
      #(clk_period_ns / 2.0);
    end
  end

  longint clk_cycles = 0;

  always @(posedge clk) clk_cycles++;

  // RUN CONTROL
  string test_name = "workload";
  int    seed = 1;
  real   watchdog_us = 4000.0;

  initial begin
    $timeformat(-9, 0, " ns", 10);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  initial begin
    #1;
    // The bank run's first sequence keeps its 10,000 us deadline (checked where it ends); its second
    // sequence, which fills bank 0 a second time, has 4,000 us more. The pattern parity run also holds
    // two check mask sessions of 14 slots each.
    if (test_name == "banks") watchdog_us = 14000.0;
    if (test_name == "pattern_parity") watchdog_us = 6000.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s did not finish within %.0f us", test_name, watchdog_us));
    finish_run();
  end

  always @(error_count) begin
    if (error_count >= error_limit) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  task automatic finish_run();
    if (search_cycles > 0) $display("FIGURE search_cycles %0d", search_cycles);
    $display("FIGURE cycles %0d", clk_cycles);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  // RESETS
  // epoch counts chip resets, so that slot services started before one stop acting.
  int epoch = 0;
  int symbol_count = 0;
  int slot_number_base;
  bit slot_number_known = 1'b0;
  bit channel_visited [256];
  int slips_expected = 0;
  bit slips_known = 1'b1;

  // An MBIST run also ends every hop, without rst_n.
  always @(negedge rst_n) forget_hops();

  function automatic void forget_hops();
    epoch++;
    clear_plan();
    symbol_count = 0;
    slot_number_known = 1'b0;
    slips_expected = 0;
    slips_known = 1'b1;
    for (int c = 0; c < 256; c++) channel_visited[c] = 1'b0;
    for (int s = 0; s < SLOT_CAPACITY; s++) begin
      frame_seen[s] = 0;
      hop_seen[s] = 0;
      hop_time_ns[s] = 0.0;
    end
    monitor.clear_queues();
  endfunction

  localparam real RST_MIN_NS  = 200.0;
  localparam real TRST_MIN_NS = 100.0;

  task automatic pulse_rst(input real length_ns);
    // The delay lets other branches of the caller's fork arm their event controls first,
    // since the simulator otherwise drops this edge for them.
    #0;
    $display("%t rst_n low for %.0f ns", $realtime, length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_trst(input real length_ns);
    #0;
    $display("%t trst_n low for %.0f ns", $realtime, length_ns);
    jtag.trst_n = 1'b0;
    #(length_ns);
    jtag.trst_n = 1'b1;
  endtask

  task automatic power_up();
    logic [7:0] status;
    rst_n = 1'b0;
    jtag.trst_n = 1'b0;
    #(500.0);
    monitor.enabled = 1'b1;
    fork
      pulse_rst(RST_MIN_NS);
      pulse_trst(TRST_MIN_NS);
      first_cycle_frame("power-up", status);
    join
  endtask

  // HOST ACCESS
  task automatic host_write(input logic [15:0] address, input logic [15:0] data);
    logic [7:0] status;
    spi.write_word(address, data, status);
    if (status[SB_BUSY]) fail($sformatf("write %h to %h refused with status %h", data, address, status));
  endtask

  task automatic host_read(input logic [15:0] address, output logic [15:0] data);
    logic [7:0] status;
    spi.read_word(address, data, status);
    if (status[SB_BUSY]) fail($sformatf("read of %h refused with status %h", address, status));
  endtask

  task automatic host_expect(input logic [15:0] address, input logic [15:0] expected, input logic [15:0] mask, input string what);
    logic [15:0] value;
    host_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  task automatic wait_init(input string what);
    logic [15:0] value;
    logic [7:0]  status;
    int tries;
    tries = 0;
    do begin
      spi.read_word(REG_STATUS, value, status);
      tries++;
    end while ((status[SB_BUSY] || value[ST_INIT_BUSY]) && tries < 20);
    if (tries >= 20) fail($sformatf("%s: the state RAM initialization did not end", what));
  endtask

  // A frame whose chip select falls in the first clk cycle after rst_n rises. It must be
  // refused (busy, init) or dropped, and its write must not land.
  task automatic first_cycle_frame(input string what, output logic [7:0] status);
    @(posedge rst_n);
    @(posedge clk);
    #1;
    if (spi.in_use) fail($sformatf("%s: bench error, SPI busy at the reset release", what));
    spi.write_word(REG_PATTERN_LEN, 16'd5, status);
    if (status !== 8'h00 && !(status[SB_BUSY] && status[SB_INIT]))
      fail($sformatf("%s: frame in the first cycle after reset got status %h", what, status));
  endtask

  task automatic check_reset_values(input string what);
    logic [7:0] status;
    spi.read_frame(REG_ID, 8, status);
    if (status[SB_BUSY]) fail($sformatf("%s: register read refused, status %h", what, status));
    if (spi.words[0] !== CHIP_ID) fail($sformatf("%s: ID %h", what, spi.words[0]));
    if (spi.words[1][1:0] !== 2'b00) fail($sformatf("%s: CTRL %h after reset", what, spi.words[1]));
    if (spi.words[2][ST_PATTERN_OK] || spi.words[2][ST_HOPPING] || spi.words[2][ST_MBIST])
      fail($sformatf("%s: STATUS %h after reset", what, spi.words[2]));
    if (spi.words[3] !== 16'h0000) fail($sformatf("%s: PATTERN_LEN %h after reset", what, spi.words[3]));
    if (spi.words[4] !== 16'h0000) fail($sformatf("%s: SYN_HIGH %h after reset", what, spi.words[4]));
    if (spi.words[5] !== BIN_STEP_DEFAULT) fail($sformatf("%s: BIN_STEP %h after reset", what, spi.words[5]));
    if (spi.words[6] !== DETECT_DEFAULT) fail($sformatf("%s: DETECT_THRESHOLD %h after reset", what, spi.words[6]));
    if (spi.words[7][11:0] !== LOOP_GAIN_DEFAULT[11:0]) fail($sformatf("%s: LOOP_GAIN %h after reset", what, spi.words[7]));
  endtask

  // CHANNELS AND PATTERN
  // Carrier offsets are whole or quarter bins so that the refined state is exact.
  task automatic set_channel(input int index, input real offset_bins, input real phase_deg);
    channel_offset_bins[index] = offset_bins;
    channel_phase_deg[index] = phase_deg;
  endtask

  task automatic set_pattern_entry(input int entry, input int index, input int gain, input bit bad);
    pattern_index[entry] = index[7:0];
    pattern_gain[entry] = gain[1:0];
    pattern_bad[entry] = bad;
  endtask

  task automatic random_uw();
    for (int k = 0; k < UW_SYMBOLS; k++) uw_symbol[k] = 2'($urandom_range(0, 3));
  endtask

  task automatic configure(input int length, input logic [15:0] irq_mask);
    logic [7:0] status;
    for (int w = 0; w < 8; w++) spi.words[w] = uw_register(w);
    spi.write_frame(REG_UW, 8, status);
    if (status[SB_BUSY]) fail($sformatf("UW write refused, status %h", status));
    host_write(REG_SYN_HIGH, syn_high);

    for (int e = 0; e < length; e++) spi.words[e] = pattern_word(pattern_index[e], pattern_gain[e], 1'b0);
    spi.write_frame(PATTERN_BASE, length, status);
    if (status[SB_BUSY]) fail($sformatf("pattern write refused, status %h", status));
    for (int e = 0; e < length; e++) begin
      if (pattern_bad[e]) begin
        host_write(REG_CTRL, 16'h0002);
        host_write(PATTERN_BASE + 16'(e), pattern_word(pattern_index[e], pattern_gain[e], 1'b0));
        host_write(REG_CTRL, 16'h0000);
      end
    end
    host_write(REG_PATTERN_LEN, 16'(length));
    pattern_len = length;
    host_write(REG_IRQ_MASK, irq_mask);

    // read back
    spi.read_frame(REG_UW, 8, status);
    for (int w = 0; w < 8; w++)
      if (spi.words[w] !== uw_register(w)) fail($sformatf("UW word %0d reads %h, wrote %h", w, spi.words[w], uw_register(w)));
    spi.read_frame(PATTERN_BASE, length, status);
    for (int e = 0; e < length; e++)
      if (spi.words[e] !== pattern_word(pattern_index[e], pattern_gain[e], pattern_bad[e]))
        fail($sformatf("pattern word %0d reads %h, expected %h", e, spi.words[e], pattern_word(pattern_index[e], pattern_gain[e], pattern_bad[e])));
    host_expect(REG_SYN_HIGH, syn_high, 16'hFFFF, "SYN_HIGH");
    host_expect(REG_STATUS, 16'h0004, 16'h0007, "STATUS after configuration");
  endtask

  // The enable is written early in a slot, so that the first hop is the next slot.
  function automatic int enable_slot();
    enable_slot = (adc.tx_slot < 0) ? 0 : ((adc.tx_j < 200) ? adc.tx_slot : adc.tx_slot + 1);
  endfunction

  task automatic start_hopping(input int slot);
    adc.wait_sample(slot, 150);
    host_write(REG_CTRL, 16'h0001);
    plan_hops(slot);
  endtask

  // Hops in every slot after the given one, from pattern entry 0.
  function automatic void plan_hops(input int slot);
    slot_number_base = -(slot + 1);
    slot_number_known = 1'b1;
    for (int s = slot + 1; s < plan_slots; s++) begin
      int entry;
      entry = (s - slot - 1) % pattern_len;
      plan_hop[s] = 1'b1;
      plan_entry[s] = entry;
      plan_void[s] = pattern_bad[entry];
      plan_channel[s] = pattern_index[entry];
      plan_gain[s] = pattern_gain[entry];
      plan_burst[s] = 1'b1;
      plan_offset[s] = channel_offset_bins[pattern_index[entry]];
      plan_phase[s] = channel_phase_deg[pattern_index[entry]];
      for (int k = 0; k < PAYLOAD_SYMBOLS; k++) plan_payload[s][k] = 2'($urandom_range(0, 3));
      if (!plan_void[s]) begin
        plan_position[s] = symbol_count;
        symbol_count++;
      end
    end
  endfunction

  // SLOT SERVICE
  // At fixed samples of each transmitter slot the bench checks the front-end and synthesizer
  // ports, reads the soft symbols of the slot before last and reads the search result.
  bit service_enabled = 1'b0;
  bit symbol_checks = 1'b1;
  int frame_seen [SLOT_CAPACITY];
  int hop_seen   [SLOT_CAPACITY];

  // Two loops serve the slots, one for the symbol reads and one for the rest. They are not
  // forked per slot, because the simulator lets overlapping calls from one fork share their
  // arguments. A reset ends the slot in hand through the epoch.
  task automatic wait_in_epoch(input int slot, input int j, input int start_epoch);
    while (epoch == start_epoch && (adc.tx_slot < slot || (adc.tx_slot == slot && adc.tx_j < j))) @(adc.sample_tick);
  endtask

  initial begin : symbol_service
    int slot;
    int start_epoch;
    forever begin
      @(adc.slot_tick);
      slot = adc.tx_slot;
      start_epoch = epoch;
      if (service_enabled && symbol_checks && slot >= 2 && slot < plan_slots + 2) begin
        wait_in_epoch(slot, 8, start_epoch);
        if (epoch == start_epoch && plan_hop[slot - 2] && !plan_void[slot - 2] && plan_position[slot - 2] >= 0)
          check_symbols(slot - 2, start_epoch);
      end
    end
  end

  initial begin : port_service
    int slot;
    int start_epoch;
    forever begin
      @(adc.slot_tick);
      slot = adc.tx_slot;
      start_epoch = epoch;
      if (service_enabled && slot < plan_slots) begin
        wait_in_epoch(slot, 40, start_epoch);
        if (epoch == start_epoch) check_front_end(slot);
        if (plan_hop[slot] && !plan_void[slot]) begin
          wait_in_epoch(slot, 400, start_epoch);
          if (epoch == start_epoch) check_result(slot, start_epoch);
        end
        wait_in_epoch(slot, 500, start_epoch);
        if (epoch == start_epoch && fe_rx_en !== (plan_hop[slot] && !plan_void[slot]))
          fail($sformatf("slot %0d: fe_rx_en %b at sample 500", slot, fe_rx_en));
      end
    end
  end

  function automatic int drift_samples(input int slot);
    drift_samples = int'($ceil((adc.timing_drift < 0.0 ? -adc.timing_drift : adc.timing_drift) * real'(slot) / 4.0)) + 1;
  endfunction

  task automatic check_front_end(input int slot);
    bit active;
    active = plan_hop[slot] && !plan_void[slot];

    while (monitor.frame_slot.size() > 0) begin
      int          frame_slot;
      int          frame_j;
      logic [23:0] word;
      int          target;
      int          distance;
      frame_slot = monitor.frame_slot.pop_front();
      frame_j = monitor.frame_j.pop_front();
      word = monitor.frame_word.pop_front();
      target = frame_slot + 1;
      distance = frame_j - SYN_START_J;
      if (target < 0 || target >= plan_slots || !plan_hop[target] || plan_void[target]) begin
        fail($sformatf("synthesizer frame %h in slot %0d at sample %0d, no hop planned for slot %0d", word, frame_slot, frame_j, target));
      end else begin
        frame_seen[target]++;
        if (word !== {syn_high, plan_channel[target][7:0]})
          fail($sformatf("synthesizer frame %h for slot %0d, expected %h", word, target, {syn_high, plan_channel[target][7:0]}));
        if (distance < -3 || distance > 4 + drift_samples(target))
          fail($sformatf("synthesizer frame for slot %0d started at sample %0d", target, frame_j));
      end
    end

    while (monitor.hop_slot.size() > 0) begin
      int         hop_slot;
      int         hop_j;
      logic [1:0] gain;
      real        hop_ns;
      int         target;
      int         distance;
      hop_slot = monitor.hop_slot.pop_front();
      hop_j = monitor.hop_j.pop_front();
      gain = monitor.hop_gain.pop_front();
      hop_ns = monitor.hop_ns.pop_front();
      target = (hop_j > SLOT_SAMPLES / 2) ? hop_slot + 1 : hop_slot;
      distance = (hop_slot - target) * SLOT_SAMPLES + hop_j;
      if (target < 0 || target >= plan_slots || !plan_hop[target] || plan_void[target]) begin
        fail($sformatf("fe_hop pulse in slot %0d at sample %0d, no hop planned", hop_slot, hop_j));
      end else begin
        hop_seen[target]++;
        hop_time_ns[target] = hop_ns;
        if (gain !== plan_gain[target]) fail($sformatf("fe_gain %0d at the retune of slot %0d, expected %0d", gain, target, plan_gain[target]));
        if (distance < -3 || distance > 4 + drift_samples(target))
          fail($sformatf("fe_hop for slot %0d at sample %0d of the slot", target, distance));
      end
    end

    if (active && frame_seen[slot] != 1) fail($sformatf("slot %0d: %0d synthesizer frames, expected one", slot, frame_seen[slot]));
    if (active && hop_seen[slot] != 1) fail($sformatf("slot %0d: %0d fe_hop pulses, expected one", slot, hop_seen[slot]));
    if (fe_rx_en !== active) fail($sformatf("slot %0d: fe_rx_en %b at sample 40", slot, fe_rx_en));
    if (active && fe_gain !== plan_gain[slot]) fail($sformatf("slot %0d: fe_gain %0d, expected %0d", slot, fe_gain, plan_gain[slot]));
  endtask

  real hop_time_ns [SLOT_CAPACITY];

  // LAST_RESULT: [3:0] b_best, [7:4] t_best + 4, bit 8 detected
  // The search must end before the pattern read at j = 384, 92 samples after its start.
  localparam int SEARCH_END_CYCLES = 2162;
  int t_limit = 1;
  int search_cycles = 0;

  task automatic check_result(input int slot, input int start_epoch);
    logic [7:0] status;
    int         t_best;
    int         b_best;
    int         expected_bin;
    int         channel;
    int         pending;
    spi.read_frame(REG_SLOT_COUNT, 4, status);
    if (epoch != start_epoch) return;
    if (int'(spi.words[0]) != slot_number_base + slot)
      fail($sformatf("slot %0d: SLOT_COUNT %0d, expected %0d", slot, spi.words[0], slot_number_base + slot));
    if (spi.words[1][8]) begin
      search_cycles = int'(spi.words[3][11:0]);
      if (search_cycles == 0 || search_cycles > SEARCH_END_CYCLES)
        fail($sformatf("slot %0d: SEARCH_CYCLES %0d, the search must end before the pattern read", slot, search_cycles));
    end
    spi.words[0] = spi.words[1];
    spi.words[1] = spi.words[2];
    if (status[SB_BUSY]) begin
      fail($sformatf("slot %0d: result read refused, status %h", slot, status));
      return;
    end
    plan_result[slot] = spi.words[0];
    t_best = int'(spi.words[0][7:4]) - 4;
    b_best = int'(spi.words[0][3:0]);
    channel = plan_channel[slot];
    expected_bin = channel_visited[channel] ? 8 : 8 + $rtoi(plan_offset[slot] + (plan_offset[slot] < 0.0 ? -0.5 : 0.5));
    channel_visited[channel] = 1'b1;
    $display("%t slot %0d channel %h: b_best %0d t_best %0d detected %b slips %0d", $realtime, slot, channel,
             b_best, t_best, spi.words[0][8], $signed(spi.words[1]));
    if (plan_burst[slot]) begin
      if (!spi.words[0][8]) fail($sformatf("slot %0d: burst not detected (LAST_RESULT %h)", slot, spi.words[0]));
      if (b_best != expected_bin) fail($sformatf("slot %0d: b_best %0d, expected %0d", slot, b_best, expected_bin));
      if (t_best > t_limit || t_best < -t_limit) fail($sformatf("slot %0d: t_best %0d, search offset off centre", slot, t_best));
    end
    // The count may take this slot's request now or when it is applied in the next slot.
    pending = (spi.words[0][8] && t_best != 0) ? ((t_best > 0) ? 1 : -1) : 0;
    if (slips_known && $signed(spi.words[1]) != slips_expected && $signed(spi.words[1]) != slips_expected + pending)
      fail($sformatf("slot %0d: SLIP_COUNT %0d, expected %0d or %0d", slot, $signed(spi.words[1]), slips_expected, slips_expected + pending));
    slips_expected += pending;
  endtask

  // SOFT SYMBOLS: header {slot number, frequency index, flags}, then 13 words of four symbols
  task automatic check_symbols(input int slot, input int start_epoch);
    logic [7:0]  status;
    logic [15:0] address;
    int          position;
    int          wrong;
    logic [7:0]  flags;
    position = plan_position[slot];
    address = SYMBOL_BASE + 16'(((position / SLOTS_PER_BANK) % 2) * 16'h0400) + 16'((position % SLOTS_PER_BANK) * 2 * WORDS_PER_SLOT);
    spi.read_frame(address, 2 * WORDS_PER_SLOT, status);
    if (epoch != start_epoch) return;
    if (status[SB_BUSY]) begin
      fail($sformatf("slot %0d: symbol read refused, status %h", slot, status));
      return;
    end

    // header
    flags = spi.words[1][7:0];
    if (int'(spi.words[0]) != slot_number_base + slot)
      fail($sformatf("slot %0d: header slot number %0d, expected %0d", slot, spi.words[0], slot_number_base + slot));
    if (spi.words[1][15:8] !== plan_channel[slot][7:0])
      fail($sformatf("slot %0d: header frequency index %h, expected %h", slot, spi.words[1][15:8], plan_channel[slot][7:0]));
    if (flags[7:3] !== 5'b00000 || flags[1] !== 1'b0) fail($sformatf("slot %0d: header flags %b", slot, flags));
    if (plan_burst[slot] && !flags[0]) fail($sformatf("slot %0d: header says not detected", slot));
    if (slot >= 1 && plan_result[slot - 1] >= 0) begin
      bit slip;
      slip = plan_result[slot - 1][8] && plan_result[slot - 1][7:4] != 4'd4;
      if (flags[2] !== slip) fail($sformatf("slot %0d: header slip flag %b, expected %b", slot, flags[2], slip));
    end

    // payload hard decisions
    wrong = 0;
    for (int k = 0; k < PAYLOAD_SYMBOLS; k++) begin
      logic [31:0] word;
      logic [7:0]  soft_pair;
      logic [1:0]  decision;
      word = {spi.words[2 + 2 * (k / 4)], spi.words[3 + 2 * (k / 4)]};
      soft_pair = word[31 - 8 * (k % 4) -: 8];
      decision = {soft_pair[7], soft_pair[3]};
      if (decision !== plan_payload[slot][k]) wrong++;
    end
    $display("%t slot %0d symbols read: header %h %h, %0d of %0d hard decisions wrong (carrier phase %.0f deg)",
             $realtime, slot, spi.words[0], spi.words[1], wrong, PAYLOAD_SYMBOLS, plan_phase[slot]);
    if (wrong != 0) fail($sformatf("slot %0d: %0d payload hard decisions wrong", slot, wrong));
  endtask

  // STATE RAM CHECKS
  task automatic read_state(input logic [15:0] base, input int entry, output logic [63:0] word);
    logic [7:0] status;
    spi.read_frame(base + 16'(entry * 4), 4, status);
    if (status[SB_BUSY]) fail($sformatf("state read of entry %0d refused, status %h", entry, status));
    word = {spi.words[0], spi.words[1], spi.words[2], spi.words[3]};
  endtask

  task automatic expect_reset_state(input int entry, input string what);
    logic [63:0] word;
    read_state(CARRIER_BASE, entry, word);
    if (word !== 64'h8080808080808080) fail($sformatf("%s: carrier state %0d is %h, expected the reset state", what, entry, word));
    read_state(TIMING_BASE, entry, word);
    if (word !== 64'h8080808080808080) fail($sformatf("%s: timing state %0d is %h, expected the reset state", what, entry, word));
  endtask

  // Carrier state: d[23:0] frequency word, d[39:24] slot number of the last detection.
  // The last detection is the channel's latest slot whose search has ended by now.
  task automatic check_channel_state(input int channel);
    int          last_slot;
    logic [63:0] word;
    logic [55:0] data;
    logic [23:0] expected_freq;
    last_slot = -1;
    for (int s = 0; s < plan_slots; s++)
      if (plan_hop[s] && !plan_void[s] && plan_channel[s] == channel && (s < adc.tx_slot || (s == adc.tx_slot && adc.tx_j > 360)))
        last_slot = s;
    expected_freq = 24'($rtoi(channel_offset_bins[channel] * 4.0 + (channel_offset_bins[channel] < 0.0 ? -0.5 : 0.5)) * int'(bin_step) * 4);
    read_state(CARRIER_BASE, channel, word);
    data = state_data(word);
    if (!state_parity_ok(word)) fail($sformatf("carrier state %h has bad parity: %h", channel, word));
    if (data[23:0] !== expected_freq) fail($sformatf("carrier state %h frequency %h, expected %h", channel, data[23:0], expected_freq));
    if (slot_number_known && int'(data[39:24]) != slot_number_base + last_slot)
      fail($sformatf("carrier state %h last detection %0d, expected %0d", channel, data[39:24], slot_number_base + last_slot));
    if (data[55:40] !== 16'h0000) fail($sformatf("carrier state %h upper bits %h", channel, data[55:40]));
    read_state(TIMING_BASE, channel, word);
    data = state_data(word);
    if (!state_parity_ok(word)) fail($sformatf("timing state %h has bad parity: %h", channel, word));
    if ($signed(data[31:24]) > 1 || $signed(data[31:24]) < -1) fail($sformatf("timing state %h last t_best %0d", channel, $signed(data[31:24])));
    if (data[55:32] !== 24'h000000) fail($sformatf("timing state %h upper bits %h", channel, data[55:32]));
    $display("channel %h state: frequency %h mu %0d last slot %0d", channel, expected_freq, $signed(data[7:0]), data[23:8]);
  endtask

  task automatic check_end_status(input string what);
    logic [15:0] value;
    host_read(REG_STATUS, value);
    if (value[ST_OVERFLOW]) fail($sformatf("%s: symbol buffer overflow", what));
    host_read(REG_IRQ_STATUS, value);
    if (value[IRQ_OVERFLOW] || value[IRQ_PATTERN] || value[IRQ_STATE])
      fail($sformatf("%s: IRQ_STATUS %h", what, value));
    host_read(REG_CHECKER, value);
    if (value[1] == value[0] || value[3] == value[2] || value[5] == value[4])
      fail($sformatf("%s: checker rails not a code word, CHECKER %h", what, value));
    if (irq !== 1'b0) fail($sformatf("%s: irq high", what));
  endtask

  // HOP RUN
  // Hops start in the slot after the enable, and the symbols of the last active slot are
  // read at the start of the slot after next.
  task automatic standard_channels();
    set_channel(8'h23, 1.25, 10.0);
    set_channel(8'h9C, -2.0, -15.0);
    set_channel(8'h5A, 0.75, 25.0);
    set_channel(8'h47, -1.0, 5.0);
    set_pattern_entry(0, 8'h23, 1, 1'b0);
    set_pattern_entry(1, 8'h9C, 2, 1'b0);
    set_pattern_entry(2, 8'h5A, 3, 1'b0);
    set_pattern_entry(3, 8'h47, 0, 1'b0);
  endtask

  task automatic hop_session(input int length, input int active_slots, input string what, output int first);
    int enable;
    configure(length, 16'h001C);
    for (int s = 0; s < plan_slots; s++) begin
      frame_seen[s] = 0;
      hop_seen[s] = 0;
    end
    monitor.clear_queues();
    enable = enable_slot();
    service_enabled = 1'b1;
    start_hopping(enable);
    first = enable + 1;
    adc.wait_sample(first + active_slots + 1, 300);
    service_enabled = 1'b0;
    $display("%s: hops in slots %0d to %0d checked", what, first, first + active_slots - 1);
  endtask

  // SEARCH WINDOW FOR THE POWER FIGURES
  // The slot starts at most one strobe before the retune pulse, and the search runs from
  // sample 292 for SEARCH_CYCLES, so this window lies inside it.
  task automatic print_search_window(input int slot);
    real start_ns;
    real end_ns;
    if (search_cycles == 0) fail("no search length read, no search window");
    start_ns = hop_time_ns[slot] + real'(SEARCH_START_J * ADC_PER_SAMPLE) * adc.period_ns / (1.0 + adc.ppm * 1.0e-6);
    end_ns = start_ns + real'(search_cycles - 16) * clk_period_ns;
    $display("FIGURE search_start_ns %0d", $rtoi(start_ns));
    $display("FIGURE search_end_ns %0d", $rtoi(end_ns));
  endtask

  // MODEL CASE
  // The workload replays the reference model's scenario bit for bit: its ADC stream, its register
  // writes, and per hop the search result, the state words left at the hop's index and the soft
  // symbols. Files are hex, written by the model's top-level generator.
  string           case_dir     = "tests/cases/top/";
  localparam int    CASE_HOPS   = 40;
  localparam int    CASE_WRITES = 128;
  localparam int    ROW_FIELDS  = 12;
  localparam int    SYMBOL_FIELDS = 4 + 13;
  localparam int    CLEAR_AFTER_HOP = 6;        // statistics cleared after this hop's result read

  // settings.txt: first hop slot, hops, symbol rows, ADC samples, register writes, search cycles, BIN_STEP
  logic [31:0] case_settings [8];
  logic [15:0] case_writes   [2 * CASE_WRITES];
  // search.txt, per hop: writer slot, slot number, freq index, gain, void, synthesizer word, LAST_RESULT,
  // state error, running SLIP_COUNT, carrier and timing words at the index after the search, header
  logic [63:0] case_search   [ROW_FIELDS * CASE_HOPS];
  // symbols.txt, per producing slot: slot number, bank, first word, header, 13 payload words
  logic [31:0] case_symbols  [SYMBOL_FIELDS * CASE_HOPS];
  // magnitudes.txt, per hop: best magnitude of the search, 0 for a void hop
  logic [31:0] case_magnitudes [CASE_HOPS];
  int          case_hops;
  int          case_first;

  function automatic logic [63:0] row(input int hop, input int field);
    row = case_search[ROW_FIELDS * hop + field];
  endfunction

  function automatic bit case_void(input int hop);
    case_void = (hop >= 0 && hop < case_hops) ? row(hop, 4)[0] : 1'b0;
  endfunction

  task automatic load_case();
    $readmemh({case_dir, "settings.txt"}, case_settings);
    if ($isunknown(case_settings[6])) begin
      fail("model case: settings.txt not read");
      return;
    end
    case_first = int'(case_settings[0]);
    case_hops = int'(case_settings[1]);
    if (case_hops > CASE_HOPS || int'(case_settings[2]) > CASE_HOPS || int'(case_settings[4]) > CASE_WRITES)
      fail("model case: more rows than the bench holds");
    $readmemh({case_dir, "registers.txt"}, case_writes);
    $readmemh({case_dir, "search.txt"}, case_search);
    $readmemh({case_dir, "symbols.txt"}, case_symbols);
    $readmemh({case_dir, "magnitudes.txt"}, case_magnitudes);
    if ($isunknown(case_writes[2 * int'(case_settings[4]) - 1]) || $isunknown(case_search[ROW_FIELDS * case_hops - 1])
        || $isunknown(case_symbols[SYMBOL_FIELDS * int'(case_settings[2]) - 1]) || $isunknown(case_magnitudes[case_hops - 1]))
      fail("model case: a file is shorter than settings.txt says");
    adc.load_stream({case_dir, "adc.txt"}, int'(case_settings[3]));
    bin_step = case_settings[6][15:0];
    syn_high = 16'h0000;
  endtask

  // Register writes in order, consecutive addresses in one frame. The last write, the enable, is left
  // for the slot before the first hop.
  task automatic apply_case_writes();
    logic [7:0] status;
    int         count;
    int         w;
    count = int'(case_settings[4]) - 1;
    w = 0;
    while (w < count) begin
      logic [15:0] address;
      int          length;
      address = case_writes[2 * w];
      length = 0;
      while (w + length < count && case_writes[2 * (w + length)] == address + 16'(length)) begin
        spi.words[length] = case_writes[2 * (w + length) + 1];
        length++;
      end
      spi.write_frame(address, length, status);
      if (status[SB_BUSY]) fail($sformatf("model case: write to %h refused, status %h", address, status));
      for (int i = 0; i < length; i++) begin
        if (address + 16'(i) == REG_SYN_HIGH) syn_high = spi.words[i];
        if (address + 16'(i) == REG_PATTERN_LEN) pattern_len = int'(spi.words[i]);
      end
      w += length;
    end
  endtask

  // State words at the hop's index after its search, read at the start of the next slot. The timing
  // word is read last, so it is in the state RAM's read register when that slot's search starts.
  task automatic check_case_state(input int hop);
    logic [63:0] word;
    int          index;
    index = int'(row(hop, 2));
    read_state(CARRIER_BASE, index, word);
    if (word !== row(hop, 9)) fail($sformatf("hop %0d: carrier state %0d is %h, model %h", hop, index, word, row(hop, 9)));
    read_state(TIMING_BASE, index, word);
    if (word !== row(hop, 10)) fail($sformatf("hop %0d: timing state %0d is %h, model %h", hop, index, word, row(hop, 10)));
  endtask

  task automatic check_case_symbols(input int hop);
    logic [7:0]  status;
    logic [15:0] address;
    int          r;
    int          wrong;
    r = -1;
    for (int i = 0; i < int'(case_settings[2]); i++)
      if (case_symbols[SYMBOL_FIELDS * i] == row(hop, 1)) r = i;
    if (r < 0) begin
      fail($sformatf("hop %0d: no symbol row in the model case", hop));
      return;
    end
    address = SYMBOL_BASE + 16'(case_symbols[SYMBOL_FIELDS * r + 1] * 32'h400) + 16'(case_symbols[SYMBOL_FIELDS * r + 2] * 2);
    spi.read_frame(address, 2 * WORDS_PER_SLOT, status);
    if (status[SB_BUSY]) fail($sformatf("hop %0d: symbol read refused, status %h", hop, status));
    wrong = 0;
    for (int w = 0; w < WORDS_PER_SLOT; w++) begin
      logic [31:0] word;
      logic [31:0] expected;
      word = {spi.words[2 * w], spi.words[2 * w + 1]};
      expected = case_symbols[SYMBOL_FIELDS * r + 3 + w];
      if (word !== expected) begin
        wrong++;
        if (wrong <= 4) fail($sformatf("hop %0d: symbol word %0d at %h is %h, model %h", hop, w, address + 16'(2 * w), word, expected));
      end
    end
    if (wrong > 4) fail($sformatf("hop %0d: %0d of %0d symbol words differ from the model", hop, wrong, WORDS_PER_SLOT));
    $display("%t hop %0d symbols: header %h, %0d of %0d words differ from the model", $realtime, hop,
             case_symbols[SYMBOL_FIELDS * r + 3], wrong, WORDS_PER_SLOT);
  endtask

  // DETECT_THRESHOLD for the hop's search, written once the previous hop's result has been read. A detected
  // burst gets bits 16:1 of the model's best magnitude, and a search without one gets those bits plus one.
  // The model's outcome stays the same, so a best magnitude below the model's (or above it, for a search
  // without a burst) shows in LAST_RESULT.
  task automatic set_case_threshold(input int hop);
    logic [15:0] threshold;
    if (hop >= case_hops || case_void(hop)) return;
    threshold = case_magnitudes[hop][16:1] + (row(hop, 6)[8] ? 16'd0 : 16'd1);
    host_write(REG_DETECT, threshold);
  endtask

  // Registers 0x08 to 0x11 after the hop's search. Error slots and flags count from the last clear.
  int          cleared_slips = 0;
  int          errors_from = 0;
  logic [15:0] last_result_seen = 16'h0000;
  logic [15:0] search_cycles_seen = 16'h0000;
  logic [15:0] case_irq_mask = 16'h0018;

  task automatic check_case_result(input int hop);
    logic [7:0]  status;
    logic [15:0] irq_status;
    logic [15:0] expected_irq;
    logic [15:0] expected_result;
    logic [15:0] expected_cycles;
    int          pattern_slot;
    int          state_slot;
    bit          wrote_back;
    spi.read_frame(REG_IRQ_STATUS, 10, status);
    if (status[SB_BUSY]) fail($sformatf("hop %0d: register read refused, status %h", hop, status));

    // Both errors are flagged at the start of the hop's slot. The pattern rails already show the next
    // hop's word, read at j = 384.
    pattern_slot = 0;
    state_slot = 0;
    expected_irq = 16'h0000;
    for (int h = 0; h <= hop; h++) begin
      if (h >= errors_from && case_void(h)) begin
        pattern_slot = int'(row(h, 1));
        expected_irq[IRQ_PATTERN] = 1'b1;
      end
      if (h >= errors_from && row(h, 7)[0]) begin
        state_slot = int'(row(h, 1));
        expected_irq[IRQ_STATE] = 1'b1;
      end
    end
    wrote_back = !case_void(hop) && row(hop, 6)[8];
    expected_result = case_void(hop) ? last_result_seen : 16'(row(hop, 6));
    expected_cycles = wrote_back ? 16'(case_settings[5]) : search_cycles_seen;
    irq_status = spi.words[0];
    if (irq_status !== expected_irq) fail($sformatf("hop %0d: IRQ_STATUS %h, expected %h", hop, irq_status, expected_irq));
    if (spi.words[1] !== case_irq_mask) fail($sformatf("hop %0d: IRQ_MASK %h", hop, spi.words[1]));
    if (int'(spi.words[3]) != pattern_slot) fail($sformatf("hop %0d: PATTERN_ERR_SLOT %0d, expected %0d", hop, spi.words[3], pattern_slot));
    if (int'(spi.words[4]) != state_slot) fail($sformatf("hop %0d: STATE_ERR_SLOT %0d, expected %0d", hop, spi.words[4], state_slot));
    if (hop + 1 < case_hops && (spi.words[5][0] != spi.words[5][1]) == case_void(hop + 1))
      fail($sformatf("hop %0d: pattern rails %b for the next hop's %s word", hop, spi.words[5][1:0], case_void(hop + 1) ? "bad" : "good"));
    if (!case_void(hop) && ((spi.words[5][2] != spi.words[5][3]) && (spi.words[5][4] != spi.words[5][5])) == row(hop, 7)[0])
      fail($sformatf("hop %0d: state rails %b %b with state error %b", hop, spi.words[5][5:4], spi.words[5][3:2], row(hop, 7)[0]));
    if (int'(spi.words[6]) != int'(row(hop, 1))) fail($sformatf("hop %0d: SLOT_COUNT %0d, expected %0d", hop, spi.words[6], row(hop, 1)));
    if (spi.words[7] !== expected_result) fail($sformatf("hop %0d: LAST_RESULT %h, model %h", hop, spi.words[7], expected_result));
    if (spi.words[8] !== 16'(int'(row(hop, 8)) - cleared_slips))
      fail($sformatf("hop %0d: SLIP_COUNT %0d, model %0d", hop, $signed(spi.words[8]), int'(row(hop, 8)) - cleared_slips));
    if (spi.words[9] !== expected_cycles) fail($sformatf("hop %0d: SEARCH_CYCLES %0d, expected %0d", hop, spi.words[9], expected_cycles));
    if (irq !== |(irq_status & case_irq_mask)) fail($sformatf("hop %0d: irq %b with IRQ_STATUS %h", hop, irq, irq_status));
    last_result_seen = spi.words[7];
    search_cycles_seen = spi.words[9];
    if (spi.words[9] != 0) search_cycles = int'(spi.words[9]);
    $display("%t hop %0d slot %0d index %0d: LAST_RESULT %h SLIP_COUNT %0d SEARCH_CYCLES %0d%s", $realtime, hop,
             row(hop, 1), row(hop, 2), spi.words[7], $signed(spi.words[8]), spi.words[9], case_void(hop) ? " (void)" : "");
  endtask

  // CTRL bit 2 clears SLIP_COUNT and both error slots and leaves the rest.
  task automatic check_statistics_clear(input int hop);
    logic [7:0] status;
    logic [15:0] previous [6];
    spi.read_frame(REG_PATTERN_ERR, 6, status);
    for (int i = 0; i < 6; i++) previous[i] = spi.words[i];
    if (previous[0] == 16'h0000 || previous[1] == 16'h0000 || previous[5] == 16'h0000)
      fail($sformatf("statistics clear: nothing to clear (%h %h %h)", previous[0], previous[1], previous[5]));
    host_write(REG_CTRL, 16'h0005);
    spi.read_frame(REG_PATTERN_ERR, 6, status);
    if (spi.words[0] !== 16'h0000 || spi.words[1] !== 16'h0000 || spi.words[5] !== 16'h0000)
      fail($sformatf("statistics clear: PATTERN_ERR_SLOT %h STATE_ERR_SLOT %h SLIP_COUNT %h", spi.words[0], spi.words[1], spi.words[5]));
    if (spi.words[3] !== previous[3] || spi.words[4] !== previous[4])
      fail($sformatf("statistics clear: SLOT_COUNT %h LAST_RESULT %h changed", spi.words[3], spi.words[4]));
    host_expect(REG_CTRL, 16'h0001, 16'hFFFF, "CTRL after the statistics clear");
    cleared_slips = int'(row(hop, 8));
    errors_from = hop + 1;
    host_write(REG_IRQ_STATUS, 16'h0018);
    host_expect(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "IRQ_STATUS after clearing the error flags");
  endtask

  // TESTS
  task automatic test_workload();
    replay_case();
    print_search_window(case_first + 2);
    check_end_status("workload");
    check_registers_while_hopping("workload");
  endtask

  // MU LIMITS
  // The model's second case: saved mu of -65 and +64 on two channels whose bursts put the best
  // hypothesis at the ends of the timing range, so the searches step mu to sums of -129 and +128,
  // which must saturate to -128 and +127 in the state words that the next slots read back.
  // The replay reads each hop's state words at the start of the next slot (check_case_state).
  task automatic test_mu_limits();
    logic [7:0] expected_mu [2];
    expected_mu[0] = 8'h80;
    expected_mu[1] = 8'h7F;
    case_dir = "tests/cases/mu_limits/";
    replay_case();
    for (int hop = 0; hop < 2; hop++) begin
      logic [55:0] data;
      data = state_data(row(hop, 10));
      if (data[7:0] !== expected_mu[hop] || !row(hop, 6)[8])
        fail($sformatf("mu limits: the case's hop %0d leaves mu %0d (LAST_RESULT %h), expected %0d", hop,
                       $signed(data[7:0]), row(hop, 6), $signed(expected_mu[hop])));
      $display("mu limits: channel %0d, t_best %0d, mu %0d in the timing state", row(hop, 2),
               int'(row(hop, 6)[7:4]) - 4, $signed(data[7:0]));
    end
    check_end_status("mu limits");
  endtask

  // A model case from power-up: its register writes, then per hop the checks against the model.
  task automatic replay_case();
    int last_slot;
    cleared_slips = 0;
    errors_from = 0;
    last_result_seen = 16'h0000;
    search_cycles_seen = 16'h0000;
    load_case();
    adc.stream_mode = 1'b1;
    power_up();
    wait_init("power-up");
    apply_case_writes();
    host_write(REG_IRQ_MASK, case_irq_mask);
    set_case_threshold(0);

    // front-end plan from the model's hops
    for (int h = 0; h < case_hops; h++) begin
      int slot;
      slot = int'(row(h, 0));
      plan_hop[slot] = 1'b1;
      plan_void[slot] = row(h, 4)[0];
      plan_channel[slot] = int'(row(h, 2));
      plan_gain[slot] = row(h, 3)[1:0];
      if (!plan_void[slot] && row(h, 5)[23:8] !== syn_high) fail($sformatf("model case: synthesizer word %h with SYN_HIGH %h", row(h, 5), syn_high));
    end
    if (adc.tx_slot > case_first - 2) fail($sformatf("model case: configuration ended in slot %0d", adc.tx_slot));
    adc.wait_sample(case_first - 1, 150);
    host_write(REG_CTRL, case_writes[2 * int'(case_settings[4]) - 1]);
    if (adc.tx_slot != case_first - 1 || adc.tx_j > 300) fail($sformatf("model case: enable written at slot %0d sample %0d", adc.tx_slot, adc.tx_j));
    monitor.clear_queues();

    // Per slot: the previous hop's state words, the front end, the symbols of the hop before that, and
    // after the search this hop's registers.
    last_slot = case_first + case_hops + 1;
    for (int slot = case_first; slot <= last_slot; slot++) begin
      int hop;
      hop = slot - case_first;
      adc.wait_sample(slot, 8);
      if (hop >= 1 && hop - 1 < case_hops && !case_void(hop - 1)) check_case_state(hop - 1);
      if (hop < case_hops) check_front_end(slot);
      if (hop >= 2 && hop - 2 < case_hops && !case_void(hop - 2)) check_case_symbols(hop - 2);
      if (hop < case_hops) begin
        adc.wait_sample(slot, 400);
        check_case_result(hop);
        if (hop == CLEAR_AFTER_HOP) check_statistics_clear(hop);
        set_case_threshold(hop + 1);
      end
    end
  endtask

  task automatic check_registers_while_hopping(input string what);
    logic [7:0] status;
    spi.read_frame(REG_ID, 8, status);
    if (spi.words[0] !== CHIP_ID) fail($sformatf("%s: ID %h", what, spi.words[0]));
    if (spi.words[1][1:0] !== 2'b01) fail($sformatf("%s: CTRL %h", what, spi.words[1]));
    if (spi.words[2][3:0] !== 4'b1100) fail($sformatf("%s: STATUS %h", what, spi.words[2]));
    if (spi.words[3] !== 16'(pattern_len)) fail($sformatf("%s: PATTERN_LEN %h", what, spi.words[3]));
    if (spi.words[4] !== syn_high) fail($sformatf("%s: SYN_HIGH %h", what, spi.words[4]));
  endtask

  task automatic test_random_phase();
    int first;
    random_uw();
    syn_high = 16'h3C01;
    standard_channels();
    power_up();
    wait_init("power-up");
    configure(4, 16'h001C);
    service_enabled = 1'b1;
    first = enable_slot() + 1;
    start_hopping(first - 1);
    for (int s = first; s < plan_slots; s++)
      plan_phase[s] = real'(((s - first) % 4) * 90) + real'($urandom_range(5, 85));
    adc.wait_sample(first + 5, 300);
    service_enabled = 1'b0;
    check_end_status("random phase");
  endtask

  // SYMBOL BANK HAND-OFF
  // With a silent input every active slot still gives a header and 13 zero payload words. Bank 0 fills
  // with hops 0 to 35 and bank 1 with hops 36 to 71. Bank 0 is released only after hop 72 has been
  // dropped, so hop 73 starts bank 0 again.
  task automatic read_symbol_words(input int bank, input int word, input int count, output logic [31:0] words [WORDS_PER_SLOT]);
    logic [7:0] status;
    spi.read_frame(SYMBOL_BASE + 16'(bank * 16'h0400) + 16'(2 * word), 2 * count, status);
    if (status[SB_BUSY]) fail($sformatf("symbol read at bank %0d word %0d refused, status %h", bank, word, status));
    for (int w = 0; w < count; w++) words[w] = {spi.words[2 * w], spi.words[2 * w + 1]};
  endtask

  task automatic expect_slot_words(input int bank, input int word, input int slot, input bit whole, input string what);
    logic [31:0] words [WORDS_PER_SLOT];
    logic [31:0] header;
    header = {16'(slot_number_base + slot), 8'(plan_channel[slot]), 8'h00};
    read_symbol_words(bank, word, whole ? WORDS_PER_SLOT : 1, words);
    if (words[0] !== header) fail($sformatf("%s: bank %0d word %0d holds %h, expected the header %h of slot %0d", what, bank, word, words[0], header, slot));
    if (whole)
      for (int w = 1; w < WORDS_PER_SLOT; w++)
        if (words[w] !== 32'h0) fail($sformatf("%s: payload word %0d of slot %0d is %h with a silent input", what, w, slot, words[w]));
  endtask

  // -1 leaves a STATUS bit unchecked, for a read that can cross the slot boundary
  task automatic expect_bank_flags(input logic [15:0] irq_bits, input int filling, input int overflow, input string what);
    logic [15:0] value;
    host_expect(REG_IRQ_STATUS, irq_bits, 16'h003F, what);
    host_read(REG_STATUS, value);
    if ((filling >= 0 && value[ST_FILLING] !== filling[0]) || (overflow >= 0 && value[ST_OVERFLOW] !== overflow[0]))
      fail($sformatf("%s: STATUS %h, expected filling bank %0d and overflow %b", what, value, filling, overflow));
    #(20 * clk_period_ns);
    if (irq !== |irq_bits[2:0]) fail($sformatf("%s: irq %b with IRQ_STATUS %h", what, irq, irq_bits));
  endtask

  task automatic test_banks();
    int first;
    int refill;
    random_uw();
    plan_slots = SLOT_CAPACITY;
    syn_high = 16'h3355;
    adc.noise_sigma = 0.0;
    set_pattern_entry(0, 8'h11, 1, 1'b0);
    set_pattern_entry(1, 8'h6E, 2, 1'b0);
    set_pattern_entry(2, 8'hD4, 3, 1'b0);
    power_up();
    wait_init("power-up");
    configure(3, 16'h0007);
    symbol_checks = 1'b0;
    service_enabled = 1'b1;
    first = enable_slot() + 1;
    start_hopping(first - 1);
    for (int s = 0; s < plan_slots; s++) plan_burst[s] = 1'b0;

    // first slot of bank 0
    adc.wait_sample(first + 2, 100);
    expect_slot_words(0, 0, first, 1'b1, "first slot");
    expect_bank_flags(16'h0000, 0, 0, "bank 0 filling");

    // bank 0 full after the demodulation of hop 35, which ends by sample 495
    adc.wait_sample(first + SLOTS_PER_BANK, 300);
    expect_bank_flags(16'h0000, 0, 0, "bank 0 before its last slot");
    adc.wait_sample(first + SLOTS_PER_BANK, 497);
    expect_bank_flags(16'h0001, -1, 0, "bank 0 ready");
    adc.wait_sample(first + SLOTS_PER_BANK + 1, 100);
    expect_bank_flags(16'h0001, 1, 0, "bank 1 filling");
    expect_slot_words(0, WORDS_PER_SLOT * (SLOTS_PER_BANK - 1), first + SLOTS_PER_BANK - 1, 1'b1, "last slot of bank 0");
    expect_slot_words(1, 0, first + SLOTS_PER_BANK, 1'b0, "first slot of bank 1");
    host_write(REG_IRQ_STATUS, 16'h0001);
    expect_bank_flags(16'h0000, 1, 0, "bank 0 ready cleared");

    // bank 1 full and bank 0 not released, so hop 72 is dropped
    adc.wait_sample(first + 2 * SLOTS_PER_BANK, 300);
    expect_bank_flags(16'h0000, 1, 0, "bank 1 before its last slot");
    adc.wait_sample(first + 2 * SLOTS_PER_BANK, 497);
    expect_bank_flags(16'h0002, -1, -1, "bank 1 ready");
    adc.wait_sample(first + 2 * SLOTS_PER_BANK + 1, 100);
    expect_bank_flags(16'h0006, 1, 1, "overflow");
    expect_slot_words(0, 0, first, 1'b0, "bank 0 after the overflow");
    expect_slot_words(1, 0, first + SLOTS_PER_BANK, 1'b0, "bank 1 after the overflow");

    // Releasing bank 0 clears the overflow level, and hop 73 starts bank 0 again.
    host_write(REG_SYMBOL_ACK, 16'h0000);
    expect_bank_flags(16'h0006, 1, 0, "bank 0 released");
    refill = first + 2 * SLOTS_PER_BANK + 1;
    adc.wait_sample(refill + 1, 100);
    expect_bank_flags(16'h0006, 0, 0, "bank 0 filling again");
    expect_slot_words(1, WORDS_PER_SLOT * (SLOTS_PER_BANK - 1), first + 2 * SLOTS_PER_BANK - 1, 1'b1, "last slot of bank 1");
    adc.wait_sample(refill + 2, 100);
    expect_slot_words(0, 0, refill, 1'b1, "first slot after the release");
    expect_slot_words(0, WORDS_PER_SLOT, refill + 1, 1'b0, "second slot after the release");
    host_write(REG_IRQ_STATUS, 16'h0006);
    expect_bank_flags(16'h0000, 0, 0, "flags cleared");
    if ($realtime > 10000.0 * 1000.0) fail("watchdog: the first bank sequence did not finish within 10000 us");

    // A release names one bank: releasing bank 0 above left bank 1 held, so when bank 0 is full
    // again hops 109 and 110 are dropped and bank 1 keeps its slots (Pager chip interface, sections
    // SYMBOL_ACK and Symbol buffer).
    adc.wait_sample(refill + SLOTS_PER_BANK, 300);
    expect_bank_flags(16'h0000, 0, 0, "bank 0 before its last slot again");
    adc.wait_sample(refill + SLOTS_PER_BANK, 497);
    expect_bank_flags(16'h0001, -1, -1, "bank 0 ready again");
    adc.wait_sample(refill + SLOTS_PER_BANK + 1, 100);
    expect_bank_flags(16'h0005, 0, 1, "bank 1 still held");
    expect_slot_words(1, 0, first + SLOTS_PER_BANK, 1'b0, "bank 1 while held");
    adc.wait_sample(refill + SLOTS_PER_BANK + 2, 100);
    expect_bank_flags(16'h0005, 0, 1, "bank 1 held, a slot dropped again");
    expect_slot_words(0, WORDS_PER_SLOT * (SLOTS_PER_BANK - 1), refill + SLOTS_PER_BANK - 1, 1'b1, "last slot of bank 0 again");
    service_enabled = 1'b0;
    symbol_checks = 1'b1;
  endtask

  task automatic test_pattern_parity();
    int first;
    int last_void;
    logic [15:0] value;
    random_uw();
    syn_high = 16'h0F0F;
    standard_channels();
    set_channel(8'h00, 0.0, 0.0);
    set_pattern_entry(1, 8'h00, 2, 1'b1);
    power_up();
    wait_init("power-up");
    configure(4, 16'h0008);
    service_enabled = 1'b1;
    first = enable_slot() + 1;
    start_hopping(first - 1);
    adc.wait_sample(first + 1, 450);
    host_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_PATTERN]) fail($sformatf("IRQ_STATUS %h without the pattern parity error", value));
    if (irq !== 1'b1) fail("irq low with the pattern parity error unmasked");
    adc.wait_sample(first + 5, 300);
    service_enabled = 1'b0;
    host_read(REG_PATTERN_ERR, value);
    last_void = -1;
    for (int s = 1; s < plan_slots; s++)
      if (plan_hop[s] && plan_void[s] && (s - 1 < adc.tx_slot || (s - 1 == adc.tx_slot && adc.tx_j > SYN_START_J + 4))) last_void = s;
    if (int'(value) != slot_number_base + last_void)
      fail($sformatf("PATTERN_ERR_SLOT %0d, expected %0d (slot %0d)", value, slot_number_base + last_void, last_void));
    expect_reset_state(8'h00, "void slot");
    host_write(REG_IRQ_STATUS, 16'h0008);
    host_expect(REG_IRQ_STATUS, 16'h0000, 16'h0008, "IRQ_STATUS after clearing");
    #(20 * clk_period_ns);
    if (irq !== 1'b0) fail("irq still high after clearing the pattern parity error");
  endtask

  // PATTERN_LEN RESERVED BITS
  // Bits 15:10 are read only and a write ignores them, so pattern_valid follows bits 9:0 alone.
  task automatic test_pattern_length();
    logic [15:0] written [4] = '{16'h0405, 16'h7DBD, 16'h8200, 16'hFC00};
    logic [15:0] value;
    pulse_rst(RST_MIN_NS);
    wait_init("pattern length");
    foreach (written[i]) begin
      logic [15:0] length;
      string       what;
      length = {6'd0, written[i][9:0]};
      what = $sformatf("PATTERN_LEN write %h", written[i]);
      host_write(REG_PATTERN_LEN, written[i]);
      host_read(REG_STATUS, value);
      if (value[ST_PATTERN_OK] !== (length != 16'd0))
        fail($sformatf("%s: STATUS %h, pattern_valid %b, expected %b", what, value, value[ST_PATTERN_OK], length != 16'd0));
      host_expect(REG_PATTERN_LEN, length, 16'hFFFF, what);
    end
  endtask

  // CHECK MASKS
  // The pattern tree sees one read a slot, and the checker moves to the next mask at every check, so
  // constant pattern words must still give both code words at the end of every tree. The input is
  // silent, and the state words stay in the reset state.
  localparam int          CHECK_SETTLE_SLOTS = 2;         // from the enable to the clear
  localparam int          CHECK_MASK_SLOTS   = 12;        // from the clear to the read of CHECKER
  localparam logic [15:0] CHECKER_SEEN       = 16'h0FC0;  // the six sticky bits

  task automatic check_masks(input int length, input string what);
    int          slot;
    logic [15:0] value;
    string       missing;
    pulse_rst(RST_MIN_NS);
    wait_init(what);
    configure(length, 16'h001C);
    slot = enable_slot();
    adc.wait_sample(slot, 150);
    host_write(REG_CTRL, 16'h0001);

    adc.wait_sample(slot + CHECK_SETTLE_SLOTS, 150);
    host_write(REG_CHECKER, CHECKER_SEEN);
    host_read(REG_CHECKER, value);
    if ((value & CHECKER_SEEN) !== 16'h0000) fail($sformatf("%s: CHECKER %h after the clear", what, value));

    adc.wait_sample(slot + CHECK_SETTLE_SLOTS + CHECK_MASK_SLOTS, 150);
    host_read(REG_CHECKER, value);
    $display("%t %s: CHECKER %h after %0d slots", $realtime, what, value, CHECK_MASK_SLOTS);
    missing = "";
    for (int b = 6; b < 12; b++) begin
      string tree;
      tree = (b < 8) ? "pattern" : ((b < 10) ? "carrier" : "timing");
      if (!value[b]) missing = {missing, " ", tree, (b % 2 == 0) ? "_01" : "_10"};
    end
    if (missing != "") fail($sformatf("%s: CHECKER %h after %0d slots, not set:%s", what, value, CHECK_MASK_SLOTS, missing));
    if (value[1] == value[0] || value[3] == value[2] || value[5] == value[4])
      fail($sformatf("%s: checker rails not a code word, CHECKER %h", what, value));
    host_write(REG_CTRL, 16'h0000);
  endtask

  task automatic test_check_masks();
    random_uw();
    syn_high = 16'h0C3C;
    set_pattern_entry(0, 8'h00, 0, 1'b0);
    set_pattern_entry(1, 8'h01, 0, 1'b0);
    check_masks(2, "check masks, indexes 0 1");
    set_pattern_entry(1, 8'h03, 0, 1'b0);
    set_pattern_entry(2, 8'h01, 0, 1'b0);
    set_pattern_entry(3, 8'h02, 0, 1'b0);
    check_masks(4, "check masks, indexes 0 3 1 2");
  endtask

  task automatic test_drift();
    int first;
    real first_ns;
    real expected_ns;
    real measured_ns;
    random_uw();
    syn_high = 16'h1234;
    standard_channels();
    adc.ppm = 500.0;
    adc.timing_drift = 2.0;
    power_up();
    wait_init("power-up");
    configure(3, 16'h001C);
    service_enabled = 1'b1;
    first = enable_slot() + 1;
    start_hopping(first - 1);
    adc.wait_sample(first + 8, 300);
    service_enabled = 1'b0;
    check_end_status("drift");
    if (slips_expected < 1) fail($sformatf("no slip over the drift run (running count %0d)", slips_expected));

    // Slot boundaries follow the sample count, so the retune pulses keep 2048 ADC periods
    // per slot plus four for each slip, whatever the core clock.
    expected_ns = 0.0;
    for (int s = first + 1; s <= first + 6; s++) begin
      int slip;
      slip = 0;
      if (plan_result[s - 2] >= 0 && plan_result[s - 2][8]) slip = int'(plan_result[s - 2][7:4]) - 4;
      slip = slip > 0 ? 1 : (slip < 0 ? -1 : 0);
      expected_ns += real'(ADC_PER_SLOT + ADC_PER_SAMPLE * slip) * adc.period_ns / (1.0 + adc.ppm * 1.0e-6);
    end
    measured_ns = hop_time_ns[first + 6] - hop_time_ns[first];
    $display("retune pulses over six slots: %.1f ns measured, %.1f ns from the sample count, %.1f ns from 12032-cycle slots",
             measured_ns, expected_ns, 6.0 * 12032.0 * clk_period_ns);
    if (measured_ns - expected_ns > 12.0 * clk_period_ns || expected_ns - measured_ns > 12.0 * clk_period_ns)
      fail("slot boundaries do not follow the sample count");
  endtask

  // Toggling scan_en and scan_in with test_mode low must change nothing at the outputs.
  task automatic test_scan_en_func();
    int first;
    bit toggling;
    random_uw();
    syn_high = 16'h5A5A;
    standard_channels();
    toggling = 1'b1;
    fork
      while (toggling) begin
        #($urandom_range(20, 400));
        if (toggling) begin
          scan_en = $urandom_range(0, 1);
          scan_in = 3'($urandom_range(0, 7));
        end
      end
    join_none
    power_up();
    wait_init("power-up");
    check_reset_values("scan_en toggling");
    hop_session(3, 3, "scan_en toggling", first);
    check_end_status("scan_en toggling");
    toggling = 1'b0;
    scan_en = 1'b0;
  endtask

  // SCAN CHAINS
  // The clock generators are stopped, and clk and adc_clk take one 50 ns shift clock together, as a
  // tester gives them.
  localparam real SCAN_PERIOD_NS  = 50.0;
  localparam real SCAN_PORT_NS    = 22.5;    // scan_in set and scan_out taken after the rising edge
  localparam int  SCAN_CHECK_BITS = 256;     // random bits through every chain
  localparam int  SCAN_ADC_BITS   = 16;      // ADC capture register, on chain 0
  localparam int  SCAN_SPI_BITS   = 3;       // first stages of the SPI input synchronizers, on chains 1 and 2

  function automatic int longest_chain();
    longest_chain = SCAN_CHAIN_0_LENGTH;
    if (SCAN_CHAIN_1_LENGTH > longest_chain) longest_chain = SCAN_CHAIN_1_LENGTH;
    if (SCAN_CHAIN_2_LENGTH > longest_chain) longest_chain = SCAN_CHAIN_2_LENGTH;
  endfunction

  localparam int  SCAN_LIMIT      = longest_chain() + SCAN_CHECK_BITS;    // longest chain that can be measured

  bit   scan_sent   [3][SCAN_LIMIT + 1];
  logic scan_seen   [3][SCAN_LIMIT + 1];
  logic scan_unload [2][3][SCAN_LIMIT];

  // One clock on both domains. It starts 22.5 ns after a rising edge, where scan_out is taken and scan_in
  // set, and ends 22.5 ns after the next rising edge.
  task automatic scan_clock(input logic [2:0] in_bits, output logic [2:0] out_bits);
    out_bits = scan_out;
    scan_in = in_bits;
    #(SCAN_PERIOD_NS / 2.0 - SCAN_PORT_NS);
    clk = 1'b0;
    adc.adc_clk = 1'b0;
    #(SCAN_PERIOD_NS / 2.0);
    clk = 1'b1;
    adc.adc_clk = 1'b1;
    #(SCAN_PORT_NS);
  endtask

  task automatic test_scan_chains();
    int         expected [3];
    int         length [3];
    int         delay [3];
    int         longest;
    int         adc_bits;
    int         spi_bits;
    real        saved_noise;
    logic [2:0] out_bits;
    expected = '{SCAN_CHAIN_0_LENGTH, SCAN_CHAIN_1_LENGTH, SCAN_CHAIN_2_LENGTH};
    pulse_rst(RST_MIN_NS);
    wait_init("scan chains");

    // scan_en and scan_in move with test_mode low for longer than any chain shifts, and scan_out stays low
    scan_en = 1'b1;
    for (int n = 0; n < SCAN_LIMIT; n++) begin
      @(posedge clk);
      #1;
      scan_in = 3'($urandom_range(0, 7));
      if (scan_out !== 3'b000) begin
        fail($sformatf("scan chains: scan_out %b with test_mode low", scan_out));
        break;
      end
    end

    // TEST MODE
    monitor.enabled = 1'b0;
    saved_noise = adc.noise_sigma;
    adc.noise_sigma = 0.0;
    clk_held = 1'b1;
    adc.clock_held = 1'b1;
    clk = 1'b0;
    adc.adc_clk = 1'b0;
    #(SCAN_PERIOD_NS);
    test_mode = 1'b1;
    scan_in = 3'b000;
    #(SCAN_PERIOD_NS / 2.0);
    clk = 1'b1;
    adc.adc_clk = 1'b1;
    #(SCAN_PORT_NS);

    // LENGTHS AND RANDOM DATA
    // Zeros fill every chain, then a single one goes in, followed by random bits and zeros. The first one
    // out of a chain is that one, so the pass times each chain and then checks that scan_out repeats scan_in
    // exactly that many clocks later. The zeros at the end leave every chain filled with zeros.
    for (int n = 0; n < SCAN_LIMIT; n++) scan_clock(3'b000, out_bits);
    for (int chain = 0; chain < 3; chain++) length[chain] = 0;
    for (int n = 0; n <= SCAN_LIMIT; n++) begin
      logic [2:0] in_bits;
      in_bits = (n == 0) ? 3'b111 : ((n <= SCAN_CHECK_BITS) ? 3'($urandom_range(0, 7)) : 3'b000);
      scan_clock(in_bits, out_bits);
      for (int chain = 0; chain < 3; chain++) begin
        scan_sent[chain][n] = in_bits[chain];
        scan_seen[chain][n] = out_bits[chain];
        if (n == 0 && out_bits[chain] !== 1'b0)
          fail($sformatf("scan chain %0d: scan_out[%0d] %b after %0d zeros", chain, chain, out_bits[chain], SCAN_LIMIT));
        if (n > 0 && length[chain] == 0 && out_bits[chain] === 1'b1) length[chain] = n;
      end
    end
    longest = 0;
    for (int chain = 0; chain < 3; chain++) begin
      int wrong;
      int first;
      if (length[chain] == 0)
        fail($sformatf("scan chain %0d: the single one did not reach scan_out[%0d] within %0d clocks, expected after %0d",
                       chain, chain, SCAN_LIMIT, expected[chain]));
      else if (length[chain] != expected[chain])
        fail($sformatf("scan chain %0d: %0d flip-flops, expected %0d", chain, length[chain], expected[chain]));
      else
        $display("%t scan chain %0d: %0d flip-flops", $realtime, chain, length[chain]);
      delay[chain] = (length[chain] > 0) ? length[chain] : expected[chain];
      if (delay[chain] > longest) longest = delay[chain];

      wrong = 0;
      first = -1;
      for (int n = delay[chain]; n <= SCAN_LIMIT; n++) begin
        if (scan_seen[chain][n] !== 1'(scan_sent[chain][n - delay[chain]])) begin
          wrong++;
          if (first < 0) first = n;
        end
      end
      if (wrong > 0)
        fail($sformatf("scan chain %0d: %0d of %0d bits at scan_out[%0d] differ from scan_in %0d clocks earlier, the first at clock %0d",
                       chain, wrong, SCAN_LIMIT + 1 - delay[chain], chain, delay[chain], first));
    end

    // CAPTURE
    // From the zero fill, one clock with scan_en low takes the ADC bus into its capture register and the
    // SPI inputs into their synchronizers' first stages. Nothing else of a zero-filled core samples those
    // pins, and the SRAM read registers hold without a read in the cycle before. So a second capture, with
    // each of the pins inverted, must differ from the first in exactly those bits. The first unload fills
    // the chains with zeros again.
    for (int capture = 0; capture < 2; capture++) begin
      adc.dc_level = (capture == 0) ? 0.0 : -1.0;
      spi.spi_sck = 1'(capture);
      spi.spi_cs_n = 1'(1 - capture);
      spi.spi_mosi = 1'(capture);
      repeat (2) scan_clock(3'b000, out_bits);
      scan_en = 1'b0;
      scan_clock(3'b000, out_bits);
      scan_en = 1'b1;
      for (int n = 0; n < longest; n++) begin
        scan_clock(3'b000, out_bits);
        for (int chain = 0; chain < 3; chain++) scan_unload[capture][chain][n] = out_bits[chain];
      end
    end
    adc_bits = 0;
    spi_bits = 0;
    for (int chain = 0; chain < 3; chain++) begin
      for (int n = 0; n < delay[chain]; n++) begin
        if (scan_unload[0][chain][n] !== scan_unload[1][chain][n]) begin
          if (chain == 0) adc_bits++;
          else spi_bits++;
        end
      end
    end
    if (adc_bits != SCAN_ADC_BITS)
      fail($sformatf("scan capture: %0d bits of chain 0 follow the ADC bus, expected %0d", adc_bits, SCAN_ADC_BITS));
    if (spi_bits != SCAN_SPI_BITS)
      fail($sformatf("scan capture: %0d bits of chains 1 and 2 follow the SPI inputs, expected %0d", spi_bits, SCAN_SPI_BITS));

    // BACK TO FUNCTION
    // rst_n clears the chains' contents before test_mode falls, so no unit runs from them.
    spi.spi_sck = 1'b0;
    spi.spi_cs_n = 1'b1;
    spi.spi_mosi = 1'b0;
    adc.dc_level = 0.0;
    adc.noise_sigma = saved_noise;
    $display("%t rst_n low to leave test mode", $realtime);
    rst_n = 1'b0;
    #(SCAN_PERIOD_NS);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 3'b000;
    clk_held = 1'b0;
    adc.clock_held = 1'b0;
    monitor.enabled = 1'b1;
    #(RST_MIN_NS);
    rst_n = 1'b1;
    wait_init("after test mode");
    check_reset_values("after test mode");
  endtask

  // R1: MISO is sampled on the rising SCK edge at 10 MHz, with the SCK phase swept across clk.
  task automatic test_miso_phase();
    logic [7:0]  status;
    logic [15:0] pattern [16];
    int          first;
    random_uw();
    power_up();
    wait_init("power-up");
    for (int e = 0; e < 16; e++) begin
      pattern[e] = pattern_word(8'($urandom), 2'($urandom), 1'b0);
      spi.words[e] = pattern[e];
    end
    spi.write_frame(PATTERN_BASE + 16'h0040, 16, status);
    for (int w = 0; w < 8; w++) spi.words[w] = uw_register(w);
    spi.write_frame(REG_UW, 8, status);
    host_write(REG_SYN_HIGH, 16'hAAAA);
    host_write(REG_DETECT, 16'h5555);

    for (int step = 0; step < 12; step++) begin
      #(clk_period_ns * real'(step) / 12.0 + 1.0);
      spi.read_frame(REG_UW, 8, status);
      if (status !== 8'h00) fail($sformatf("phase step %0d: status byte %h", step, status));
      for (int w = 0; w < 8; w++)
        if (spi.words[w] !== uw_register(w)) fail($sformatf("phase step %0d: UW word %0d reads %h, expected %h", step, w, spi.words[w], uw_register(w)));
      spi.read_frame(REG_SYN_HIGH, 3, status);
      if (spi.words[0] !== 16'hAAAA || spi.words[1] !== BIN_STEP_DEFAULT || spi.words[2] !== 16'h5555)
        fail($sformatf("phase step %0d: registers read %h %h %h", step, spi.words[0], spi.words[1], spi.words[2]));
    end

    // the slowest useful clock ratio too: SCK at 8 MHz
    spi.sck_period_ns = 125.0;
    for (int step = 0; step < 4; step++) begin
      #(clk_period_ns * real'(step) / 4.0 + 1.0);
      spi.read_frame(PATTERN_BASE + 16'h0040, 16, status);
      for (int e = 0; e < 16; e++)
        if (spi.words[e] !== pattern[e]) fail($sformatf("8 MHz step %0d: pattern word %0d reads %h, expected %h", step, e, spi.words[e], pattern[e]));
    end
    spi.sck_period_ns = 100.0;

    // PATTERN READ AGAINST THE HOP READ
    // A host read of the pattern RAM that meets the hop controller's read at j = 384 waits a cycle
    // (Pager chip interface, Shared resources) and must still return the stored word. The first fetch of
    // a one-word read comes about 2.45 us after chip select falls, and the hop read about 200 ns after
    // the bench's sample 384, so a frame that starts 150 ns after sample 372 meets it. The start is swept
    // over 12 clk cycles around that point, one slot a step. The input is silent, so no detection moves
    // the slot grid during the sweep.
    adc.noise_sigma = 0.0;
    set_pattern_entry(0, 8'h11, 1, 1'b0);
    set_pattern_entry(1, 8'h6E, 2, 1'b0);
    set_pattern_entry(2, 8'hD4, 3, 1'b0);
    set_pattern_entry(3, 8'h47, 0, 1'b0);
    for (int e = 0; e < 4; e++) spi.words[e] = pattern_word(pattern_index[e], pattern_gain[e], 1'b0);
    spi.write_frame(PATTERN_BASE, 4, status);
    host_write(REG_PATTERN_LEN, 16'd4);
    pattern_len = 4;
    first = enable_slot() + 1;
    adc.wait_sample(first - 1, 150);
    host_write(REG_CTRL, 16'h0001);
    for (int step = 0; step < 12; step++) begin
      logic [15:0] expected;
      adc.wait_sample(first + step, SYN_START_J - 12);
      #(150.0 + real'(step - 6) * clk_period_ns);
      expected = pattern_word(pattern_index[step % 4], pattern_gain[step % 4], 1'b0);
      spi.read_frame(PATTERN_BASE + 16'(step % 4), 1, status);
      if (status[SB_BUSY]) fail($sformatf("hop read step %0d: pattern read refused, status %h", step, status));
      if (spi.words[0] !== expected)
        fail($sformatf("hop read step %0d: pattern word %0d reads %h, expected %h", step, step % 4, spi.words[0], expected));
    end
    host_write(REG_CTRL, 16'h0000);
    host_expect(REG_PATTERN_LEN, 16'd4, 16'hFFFF, "PATTERN_LEN after the hop read sweep");
  endtask

  // R5: the state RAMs are written with the reset state after every rst_n, and accesses
  // meanwhile are refused.
  task automatic test_init_busy();
    logic [7:0]  status;
    logic [15:0] value;
    int          first;
    int offsets [8] = '{0, 20, 60, 120, 180, 260, 450, 700};
    random_uw();
    syn_high = 16'h7E01;
    standard_channels();
    power_up();
    wait_init("power-up");

    // a reset in the middle of a hop, with written state, leaves no hop and no state
    configure(3, 16'h0000);
    service_enabled = 1'b1;
    first = enable_slot() + 1;
    start_hopping(first - 1);
    adc.wait_sample(first, 200);
    host_write(CARRIER_BASE + 16'h0011 * 4, 16'h1234);
    fork
      pulse_rst(RST_MIN_NS);
      first_cycle_frame("reset in a hop", status);
    join
    service_enabled = 1'b1;
    wait_init("reset in a hop");
    host_expect(REG_STATUS, 16'h0000, 16'h000F, "STATUS after a reset in a hop");
    expect_reset_state(8'h11, "reset in a hop");
    expect_reset_state(8'h23, "reset in a hop");
    adc.wait_sample(1, 450);
    service_enabled = 1'b0;

    // Even steps write a pattern word, odd steps a carrier state half, at the offset.
    foreach (offsets[i]) begin
      bit          refused;
      bit          landed;
      bit          pattern_step;
      logic [15:0] address;
      logic [15:0] written;
      logic [15:0] readback;
      pattern_step = (i % 2 == 0);
      address = pattern_step ? PATTERN_BASE + 16'h0005 : CARRIER_BASE + 16'h0007 * 4 + 16'h0003;
      written = pattern_step ? pattern_word(8'(16'h00A0 + i), 2'b01, 1'b0) : 16'hFFFF;
      readback = pattern_step ? written : 16'h7F7F;
      if (pattern_step) host_write(address, pattern_word(8'(16'h0010 + i), 2'b00, 1'b0));
      rst_n = 1'b0;
      #(RST_MIN_NS);
      rst_n = 1'b1;
      @(posedge clk);
      repeat (offsets[i]) @(posedge clk);
      #1;
      spi.write_word(address, written, status);
      refused = (status === 8'h00) || status[SB_BUSY];
      if (offsets[i] < 200 && !refused) fail($sformatf("write %0d cycles after reset accepted during the initialization, status %h", offsets[i], status));
      if (offsets[i] >= 450 && status[SB_BUSY]) fail($sformatf("write %0d cycles after reset refused, status %h", offsets[i], status));
      if (status[SB_BUSY] && !status[SB_INIT]) fail($sformatf("busy without init_busy %0d cycles after reset, status %h", offsets[i], status));
      wait_init("init sweep");
      host_read(address, value);
      landed = (value === readback);
      if (refused && status !== 8'h00 && landed) fail($sformatf("refused write %0d cycles after reset landed at %h", offsets[i], address));
      if (offsets[i] < 200 && landed) fail($sformatf("write %0d cycles after reset landed at %h during the initialization", offsets[i], address));
      if (offsets[i] >= 450 && !landed) fail($sformatf("write %0d cycles after reset lost at %h: %h", offsets[i], address, value));
      if (!pattern_step && !landed && value !== 16'h8080) fail($sformatf("carrier state half %h after the initialization", value));
      host_expect(REG_STATUS, 16'h0000, 16'h000F, "STATUS after init");
    end
    expect_reset_state(8'h00, "after init");
    expect_reset_state(8'hFF, "after init");
  endtask

  // M8: a frame cut by rst_n must not be taken up again by the slave, from any bit.
  task automatic test_spi_reset();
    int restart [8] = '{3, 8, 13, 16, 24, 29, 40, 47};
    power_up();
    wait_init("power-up");
    foreach (restart[i]) begin
      logic [255:0] bits;
      int           count;
      real          rise_ns;
      // A valid write frame (BIN_STEP := 1234, DETECT := 5678) starts at the restart bit.
      bits = '0;
      bits[255 -: 24] = {8'h00, 16'h0004};
      for (int b = 24; b < restart[i]; b++) bits[255 - b] = 1'(b % 3 == 0);
      bits[255 - restart[i] -: 56] = {8'h00, 16'h0005, 16'h1234, 16'h5678};
      count = restart[i] + 56;
      fork
        spi.raw_frame(bits, count);
        begin
          wait (spi.in_frame);
          rise_ns = spi.frame_start_ns + spi.cs_lead_ns + real'(restart[i]) * spi.sck_period_ns;
          #(rise_ns - $realtime - 30.0 - real'(i % 2) * 40.0 - RST_MIN_NS);
          pulse_rst(RST_MIN_NS);
          fork
            begin
              while (!spi_cs_n) begin
                @(spi_miso or spi_cs_n);
                if (!spi_cs_n && spi_miso !== 1'b0) fail($sformatf("restart %0d: MISO driven in a frame cut by reset", restart[i]));
              end
            end
          join_none
        end
      join
      wait_init("frame cut by reset");
      check_reset_values($sformatf("frame cut by reset at bit %0d", restart[i]));
      host_expect(REG_IRQ_MASK, 16'h0000, 16'hFFFF, "IRQ_MASK after a cut frame");
      host_write(REG_SYN_HIGH, 16'h1000 + 16'(i));
      host_expect(REG_SYN_HIGH, 16'h1000 + 16'(i), 16'hFFFF, "SYN_HIGH after a cut frame");
    end

    // a read frame cut by reset: MISO stays low for the rest of it
    fork
      begin
        logic [7:0] status;
        spi.read_frame(REG_UW, 8, status);
      end
      begin
        wait (spi.in_frame);
        #(spi.frame_start_ns + 3000.0 - $realtime);
        pulse_rst(RST_MIN_NS);
        #(100.0);
        while (!spi_cs_n) begin
          @(spi_miso or spi_cs_n);
          if (!spi_cs_n && spi_miso !== 1'b0) fail("MISO driven in a read frame cut by reset");
        end
      end
    join
    wait_init("read cut by reset");
    check_reset_values("read cut by reset");
  endtask

  // IRQ POLARITY
  // IRQ_MASK.active_low inverts irq ahead of its pad register. A register write takes effect at the
  // fourth clk edge after the SCK rise of the word's last bit, so the pin takes its new level at the
  // first strobe edge after that one and not before.
  localparam int WRITE_EDGES = 4;
  localparam int WRITE_SCK_RISES = 40;        // command, address and one data word

  bit irq_held_low = 1'b0;

  always @(irq) begin
    if (irq_held_low && irq !== 1'b0) fail($sformatf("irq polarity: irq %b during or after rst_n, before active_low was set again", irq));
  end

  // One word written and irq followed edge by edge, up to a strobe period past the expected change.
  // The frame starts 3 ns after the clk edge that is the given number of edges past a strobe, and a
  // frame takes a fixed number of cycles, so the eight phases land the write at eight phases of the
  // strobe.
  task automatic write_expect_irq(input logic [15:0] address, input logic [15:0] data, input logic level,
                                  input int phase, input string what);
    logic   previous_level;
    logic   expected;
    bit     wrong;
    longint write_edge;
    longint strobe_edge;
    if (monitor.strobe_phase < 0) begin
      fail($sformatf("irq polarity: %s: bench error, no strobe phase", what));
      return;
    end
    previous_level = irq;
    wrong = 1'b0;
    do begin
      @(posedge clk);
      #1.0;
    end while (int'((monitor.cycle + 8 - monitor.strobe_phase) % 8) != phase);
    #2.0;
    fork
      host_write(address, data);
      begin
        wait (spi.in_frame);
        repeat (WRITE_SCK_RISES) @(posedge spi_sck);
        if ($realtime - monitor.edge_ns < 0.01) fail($sformatf("irq polarity: %s: bench error, SCK rose at a clk edge", what));
        write_edge = monitor.cycle + WRITE_EDGES;
        strobe_edge = write_edge + 1;
        while (int'(strobe_edge % 8) != monitor.strobe_phase) strobe_edge++;
        while (monitor.cycle < strobe_edge + 8 && !wrong) begin
          @(posedge clk);
          #1.0;
          expected = (monitor.cycle < strobe_edge) ? previous_level : level;
          if (irq !== expected) begin
            wrong = 1'b1;
            fail($sformatf("irq polarity: %s: irq %b at %0d clk edges after the write, expected %b with the strobe at %0d",
                           what, irq, monitor.cycle - write_edge, expected, strobe_edge - write_edge));
          end
        end
      end
    join
  endtask

  task automatic expect_irq_mask(input logic [15:0] expected, input bit pending, input string what);
    logic [15:0] value;
    logic [7:0]  status;
    spi.read_word(REG_IRQ_MASK, value, status);
    if (status[SB_BUSY]) fail($sformatf("irq polarity: %s: IRQ_MASK read refused, status %h", what, status));
    if (value !== expected) fail($sformatf("irq polarity: %s: IRQ_MASK reads %h, expected %h", what, value, expected));
    if (status[SB_IRQ] !== pending)
      fail($sformatf("irq polarity: %s: status byte %h, irq pending bit expected %b with irq %b", what, status, pending, irq));
  endtask

  // Run after the frames cut by reset, with the chip just out of its last rst_n and nothing pending.
  task automatic test_irq_polarity();
    int          slot;
    logic [15:0] value;

    // reset value, read-back and the reserved bits, with nothing pending
    expect_irq_mask(16'h0000, 1'b0, "after rst_n");
    if (irq !== 1'b0) fail("irq polarity: irq high after rst_n");
    write_expect_irq(REG_IRQ_MASK, 16'hFFC0, 1'b1, 0, "active low, all masked");
    expect_irq_mask(16'h8000, 1'b0, "active low, all masked");
    write_expect_irq(REG_IRQ_MASK, 16'h7FFF, 1'b0, 1, "active high, none masked");
    expect_irq_mask(16'h003F, 1'b0, "active high, none masked");

    // the bit alone moves the pin, with the write landing at each phase of the strobe
    for (int phase = 0; phase < 8; phase++) begin
      write_expect_irq(REG_IRQ_MASK, 16'h803F, 1'b1, phase, $sformatf("active low set, phase %0d", phase));
      write_expect_irq(REG_IRQ_MASK, 16'h003F, 1'b0, phase, $sformatf("active low cleared, phase %0d", phase));
    end

    // a pattern parity error, pending while its mask bit is clear
    write_expect_irq(REG_IRQ_MASK, 16'h0000, 1'b0, 0, "active high, all masked");
    host_write(REG_CTRL, 16'h0002);
    host_write(PATTERN_BASE, pattern_word(8'h23, 2'd1, 1'b0));
    host_write(REG_CTRL, 16'h0000);
    host_write(REG_PATTERN_LEN, 16'd1);
    slot = enable_slot();
    adc.wait_sample(slot, 150);
    host_write(REG_CTRL, 16'h0001);
    adc.wait_sample(slot + 1, 40);
    host_write(REG_CTRL, 16'h0000);
    host_expect(REG_IRQ_STATUS, 16'h0008, 16'hFFFF, "irq polarity: IRQ_STATUS after the pattern parity error");
    if (irq !== 1'b0) fail("irq polarity: irq high with the pattern parity error masked");

    // both polarities with the error pending, unmasked and masked
    write_expect_irq(REG_IRQ_MASK, 16'h0008, 1'b1, 2, "active high, pending");
    expect_irq_mask(16'h0008, 1'b1, "active high, pending");
    write_expect_irq(REG_IRQ_MASK, 16'h8008, 1'b0, 3, "active low, pending");
    expect_irq_mask(16'h8008, 1'b1, "active low, pending");
    write_expect_irq(REG_IRQ_MASK, 16'h8037, 1'b1, 4, "active low, pending but masked");
    expect_irq_mask(16'h8037, 1'b0, "active low, pending but masked");
    write_expect_irq(REG_IRQ_MASK, 16'h8008, 1'b0, 5, "active low, pending again");
    write_expect_irq(REG_IRQ_STATUS, 16'h0008, 1'b1, 6, "active low, error cleared");
    expect_irq_mask(16'h8008, 1'b0, "active low, error cleared");
    host_expect(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "irq polarity: IRQ_STATUS after clearing");

    // rst_n with the bit set: irq low from the reset on, until the host sets the bit again
    if (irq !== 1'b1) fail("irq polarity: irq low with active_low set and nothing pending");
    @(posedge clk);
    #2.0;
    fork
      pulse_rst(RST_MIN_NS);
      begin
        @(negedge rst_n);
        #0.5;
        if (irq !== 1'b0) fail("irq polarity: irq high 0.5 ns into rst_n with active_low set");
        irq_held_low = 1'b1;
      end
    join
    wait_init("irq polarity: rst_n with active_low set");
    expect_irq_mask(16'h0000, 1'b0, "after rst_n with active_low set");
    host_read(REG_IRQ_STATUS, value);
    if (value !== 16'h0000) fail($sformatf("irq polarity: IRQ_STATUS %h after rst_n", value));
    repeat (64) @(posedge clk);
    irq_held_low = 1'b0;
    if (irq !== 1'b0) fail("irq polarity: irq high after rst_n");
    write_expect_irq(REG_IRQ_MASK, 16'h8000, 1'b1, 7, "active low set again after rst_n");
    expect_irq_mask(16'h8000, 1'b0, "active low set again after rst_n");
    write_expect_irq(REG_IRQ_MASK, 16'h0000, 1'b0, 0, "active low cleared at the end");
    $display("%t irq polarity: checks done", $realtime);
  endtask

  // rst_n asserted in each clk cycle around the end of a register write, the SCK to clk crossing.
  task automatic test_reset_each_cycle();
    int first;
    logic [7:0] status;
    random_uw();
    syn_high = 16'h2468;
    standard_channels();
    power_up();
    wait_init("power-up");
    for (int offset = -3; offset < 9; offset++) begin
      fork
        spi.write_word(REG_SYN_HIGH, 16'hC000 + 16'(offset + 3), status);
        begin
          wait (spi.in_frame);
          #(spi.frame_start_ns + spi.cs_lead_ns + 39.0 * spi.sck_period_ns - 3.0 * clk_period_ns - $realtime);
          @(posedge clk);
          repeat (offset + 3) @(posedge clk);
          #0.5;
          pulse_rst(RST_MIN_NS);
        end
      join
      wait_init($sformatf("reset at offset %0d", offset));
      check_reset_values($sformatf("reset at offset %0d", offset));
    end
    hop_session(3, 2, "after the reset sweep", first);
    check_end_status("after the reset sweep");
  endtask

  // Each reset alone in mid-traffic and both together, at their minimum lengths.
  bit jtag_traffic = 1'b0;
  bit jtag_traffic_running = 1'b0;

  task automatic jtag_traffic_loop();
    jtag_traffic_running = 1'b1;
    while (jtag_traffic) begin
      jtag.check_bypass("background BYPASS");
      if (jtag_traffic) jtag.check_idcode("background IDCODE");
    end
    jtag_traffic_running = 1'b0;
  endtask

  task automatic test_resets();
    logic [7:0]  status;
    logic [15:0] value;
    int          first;
    random_uw();
    syn_high = 16'h0C0C;
    standard_channels();

    // both together at power-up, with an access in the first cycle after each
    rst_n = 1'b0;
    jtag.trst_n = 1'b0;
    #(300.0);
    monitor.enabled = 1'b1;
    fork
      pulse_rst(RST_MIN_NS);
      pulse_trst(TRST_MIN_NS);
      first_cycle_frame("both resets", status);
      begin
        @(posedge jtag.trst_n);
        jtag.check_idcode_after_reset("first TCK after trst_n");
      end
    join
    wait_init("both resets");
    check_reset_values("both resets");

    // rst_n alone during a hop and a JTAG scan, between SPI frames: the TAP goes on
    jtag_traffic = 1'b1;
    fork
      jtag_traffic_loop();
    join_none
    configure(3, 16'h001C);
    service_enabled = 1'b1;
    first = enable_slot() + 1;
    start_hopping(first - 1);
    adc.wait_sample(first + 2, 300);
    fork
      pulse_rst(RST_MIN_NS);
      first_cycle_frame("rst_n alone", status);
    join
    #(1000.0);
    if (fe_rx_en !== 1'b0) fail("fe_rx_en high after rst_n");
    wait_init("rst_n alone");
    check_reset_values("rst_n alone");

    // trst_n alone during a hop, a symbol read and a JTAG scan: the core goes on
    configure(3, 16'h001C);
    first = enable_slot() + 1;
    start_hopping(first - 1);
    adc.wait_sample(first + 2, 100);
    jtag_traffic = 1'b0;
    fork
      pulse_trst(TRST_MIN_NS);
      begin
        jtag.abort = 1'b1;
        wait (!jtag_traffic_running);
        #1;
        jtag.abort = 1'b0;
        @(posedge jtag.trst_n);
        jtag.check_idcode_after_reset("first TCK after trst_n alone");
      end
    join
    host_expect(REG_STATUS, 16'h000C, 16'h000F, "STATUS after trst_n alone");
    adc.wait_sample(first + 3, 300);

    // both together in mid-traffic
    fork
      pulse_rst(RST_MIN_NS);
      pulse_trst(TRST_MIN_NS);
      first_cycle_frame("both resets in traffic", status);
      begin
        @(posedge jtag.trst_n);
        jtag.check_idcode_after_reset("first TCK after both resets");
      end
    join
    service_enabled = 1'b0;
    wait_init("both resets in traffic");
    check_reset_values("both resets in traffic");
    host_read(REG_IRQ_STATUS, value);
    if (value !== 16'h0000) fail($sformatf("IRQ_STATUS %h after both resets", value));
  endtask

  // MBIST through the TAP, with host accesses during the run.
  task automatic mbist_wait_done(input string what, output logic [7:0] tap_status, output int polls);
    logic [7:0]  status;
    logic [15:0] value;
    polls = 0;
    do begin
      #(20000.0);
      jtag.mbist_scan(1'b1, tap_status);
      polls++;
      if (!tap_status[1] && polls % 4 == 1) begin
        spi.read_word(REG_SYN_HIGH, value, status);
        if (!status[SB_BUSY] || !status[SB_MBIST]) fail($sformatf("%s: status byte %h during the run", what, status));
        if (value !== 16'h0000) fail($sformatf("%s: read during the run returned %h", what, value));
        spi.write_word(REG_SYN_HIGH, 16'hDEAD, status);
        if (!status[SB_BUSY]) fail($sformatf("%s: write during the run not refused, status %h", what, status));
        if (fe_rx_en !== 1'b0 || fe_hop !== 1'b0) fail($sformatf("%s: front end active during the run", what));
      end
    end while (!tap_status[1] && polls < 150);
    $display("%t %s: MBIST status %b after %0d polls", $realtime, what, tap_status, polls);
    if (!tap_status[1]) fail($sformatf("%s: MBIST did not finish", what));
    if (tap_status[2]) fail($sformatf("%s: MBIST reports a failure", what));
  endtask

  task automatic expect_no_mbist(input string what, input real observe_ns);
    logic [7:0]  status;
    logic [15:0] value;
    #(observe_ns);
    spi.read_word(REG_STATUS, value, status);
    if (status[SB_MBIST] || value[ST_MBIST]) fail($sformatf("%s: MBIST running (status %h, STATUS %h)", what, status, value));
  endtask

  task automatic check_ram_access(input int tag, input string what);
    logic [15:0] word;
    word = pattern_word(8'(tag * 7 + 3), 2'(tag), 1'b0);
    host_write(PATTERN_BASE + 16'h0100 + 16'(tag % 64), word);
    host_write(TIMING_BASE + 16'(((tag % 200) + 20) * 4 + 3), 16'h8000 + 16'(tag % 128));
    host_expect(PATTERN_BASE + 16'h0100 + 16'(tag % 64), word, 16'hFFFF, $sformatf("%s: pattern word", what));
    host_expect(TIMING_BASE + 16'(((tag % 200) + 20) * 4 + 3), {odd_byte(7'h00, 1'b0), odd_byte(7'(tag % 128), 1'b0)}, 16'hFFFF,
                $sformatf("%s: timing state half", what));
  endtask

  // Pulses on the synthesizer and front-end pins, to show that a run leaves no frame behind.
  int syn_clk_rises = 0;
  int syn_le_rises = 0;
  int fe_hop_rises = 0;

  always @(posedge syn_clk) syn_clk_rises++;
  always @(posedge syn_le) syn_le_rises++;
  always @(posedge fe_hop) fe_hop_rises++;

  // ADC edges since the reset at the last retune pulse
  int hop_position = 0;

  always @(posedge fe_hop) hop_position = adc.edge_count;

  task automatic expect_port_quiet(input int clk_rises, input int le_rises, input int hop_rises, input string what);
    if (syn_clk_rises != clk_rises || syn_le_rises != le_rises || fe_hop_rises != hop_rises)
      fail($sformatf("%s: %0d syn_clk, %0d syn_le and %0d fe_hop pulses", what, syn_clk_rises - clk_rises,
                     syn_le_rises - le_rises, fe_hop_rises - hop_rises));
    if (monitor.frame_slot.size() != 0 || syn_clk !== 1'b0 || syn_data !== 1'b0 || syn_le !== 1'b0 || fe_rx_en !== 1'b0)
      fail($sformatf("%s: synthesizer or front end active", what));
  endtask

  task automatic test_mbist_host();
    int          first;
    int          slot;
    int          aligned_hop;
    int          clk_rises;
    int          le_rises;
    int          hop_rises;
    logic [3:0]  captured;
    logic [7:0]  tap_status;
    logic [15:0] value;
    int          polls;
    random_uw();
    syn_high = 16'h6A6A;
    standard_channels();
    power_up();
    wait_init("power-up");
    jtag.idle(2);
    jtag.shift_ir(IR_MBIST, captured);
    if (captured !== 4'b0001) fail($sformatf("IR capture %b", captured));

    // A run that starts in the search of the second hop and completes. The units are held in reset
    // from the start, so no synthesizer frame follows.
    configure(3, 16'h0020);
    service_enabled = 1'b1;
    first = enable_slot() + 1;
    start_hopping(first - 1);
    adc.wait_sample(first + 1, 320);
    service_enabled = 1'b0;
    forget_hops();
    clk_rises = syn_clk_rises;
    le_rises = syn_le_rises;
    hop_rises = fe_hop_rises;
    jtag.mbist_scan(1'b1, tap_status);
    if (adc.tx_j < 300 || adc.tx_j > 360) fail($sformatf("bench timing: MBIST started at sample %0d, not in the search", adc.tx_j));
    mbist_wait_done("MBIST run", tap_status, polls);
    if (tap_status[3]) fail("MBIST still running after done");
    #(5000.0);
    expect_port_quiet(clk_rises, le_rises, hop_rises, "after the MBIST run");

    // after the run: hopping off, pattern invalid, state RAMs back in the reset state
    wait_init("after MBIST");
    host_expect(REG_STATUS, 16'h0000, 16'h000F, "STATUS after MBIST");
    host_expect(REG_CTRL, 16'h0000, 16'h0001, "CTRL after MBIST");
    host_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_MBIST]) fail($sformatf("IRQ_STATUS %h without MBIST done", value));
    if (irq !== 1'b1) fail("irq low with MBIST done unmasked");
    host_read(REG_SYN_HIGH, value);
    if (value === 16'hDEAD) fail("a write during MBIST landed");
    if (value !== syn_high) fail($sformatf("SYN_HIGH %h after MBIST, expected %h kept", value, syn_high));
    host_expect(REG_SLOT_COUNT, 16'h0000, 16'hFFFF, "SLOT_COUNT after MBIST");
    host_expect(REG_SEARCH_CYCLES, 16'h0000, 16'hFFFF, "SEARCH_CYCLES after MBIST");
    expect_reset_state(8'h23, "after MBIST");

    // the level is still high: rst_n alone and then trst_n alone must not start a run
    pulse_rst(RST_MIN_NS);
    wait_init("rst_n after MBIST");
    expect_no_mbist("rst_n alone after a run", 5000.0);
    jtag.mbist_scan(1'b1, tap_status);
    if (tap_status[3]) fail("MBIST restarted after rst_n alone");
    check_ram_access(1, "rst_n alone after a run");
    pulse_trst(TRST_MIN_NS);
    expect_no_mbist("trst_n alone after a run", 5000.0);
    check_ram_access(2, "trst_n alone after a run");

    // enable alone does not hop, the pattern has to be loaded again
    host_write(REG_CTRL, 16'h0001);
    #(2000.0);
    host_expect(REG_STATUS, 16'h0000, 16'h0008, "hopping without a pattern");
    host_write(REG_CTRL, 16'h0000);
    hop_session(3, 2, "after MBIST", first);
    adc.wait_sample(adc.tx_slot, 450);
    check_channel_state(8'h23);
    check_channel_state(8'h9C);

    // A run that starts in a synthesizer frame and is aborted. The cut frame is not finished or
    // repeated, and the next hops run as before.
    aligned_hop = hop_position;
    host_write(REG_IRQ_STATUS, 16'h0020);
    jtag.shift_ir(IR_MBIST, captured);
    slot = adc.tx_slot + 1;
    adc.wait_sample(slot, SYN_START_J + 1);
    forget_hops();
    clk_rises = syn_clk_rises;
    le_rises = syn_le_rises;
    jtag.mbist_scan(1'b1, tap_status);
    if (syn_clk_rises == clk_rises || syn_le_rises != le_rises)
      fail($sformatf("bench timing: MBIST started at sample %0d, not in a synthesizer frame", adc.tx_j));
    #(30000.0);
    jtag.mbist_scan(1'b0, tap_status);
    if (!tap_status[3]) fail($sformatf("MBIST status %b before the abort, not running", tap_status));
    monitor.shift_count = 0;
    monitor.clear_queues();
    clk_rises = syn_clk_rises;
    le_rises = syn_le_rises;
    hop_rises = fe_hop_rises;
    #(10000.0);
    expect_port_quiet(clk_rises, le_rises, hop_rises, "after the aborted run");
    jtag.mbist_scan(1'b0, tap_status);
    if (tap_status[3]) fail($sformatf("MBIST status %b after the abort", tap_status));
    wait_init("after the aborted MBIST");
    host_expect(REG_STATUS, 16'h0000, 16'h000F, "STATUS after the aborted MBIST");
    host_expect(REG_CTRL, 16'h0000, 16'h0001, "CTRL after the aborted MBIST");
    host_expect(REG_IRQ_STATUS, 16'h0020, 16'h0020, "IRQ_STATUS after the aborted MBIST");
    host_expect(REG_SLOT_COUNT, 16'h0000, 16'hFFFF, "SLOT_COUNT after the aborted MBIST");

    // The run restarted the sample writer, so the slot grid has moved by whole samples. The first
    // retune pulse shows where it is, the transmitter follows it, and that slot is the first hop.
    configure(3, 16'h001C);
    forget_hops();
    hop_rises = fe_hop_rises;
    le_rises = syn_le_rises;
    host_write(REG_CTRL, 16'h0001);
    for (int steps = 0; steps < 3000 && fe_hop_rises == hop_rises; steps++) #(100.0);
    if (fe_hop_rises != hop_rises + 1 || syn_le_rises != le_rises + 1) fail("no single hop after the aborted MBIST");
    begin
      int moved;
      moved = ((hop_position - aligned_hop) % ADC_PER_SLOT + ADC_PER_SLOT) % ADC_PER_SLOT;
      adc.grid_shift = ((moved + ADC_PER_SAMPLE / 2) / ADC_PER_SAMPLE * ADC_PER_SAMPLE) % ADC_PER_SLOT;
      $display("%t slot grid moved by %0d ADC samples after the aborted MBIST", $realtime, adc.grid_shift);
    end
    @(adc.sample_tick);
    first = adc.tx_slot;
    if (adc.tx_j > 3) fail($sformatf("bench timing: the first hop after the aborted MBIST found at sample %0d", adc.tx_j));
    monitor.clear_queues();
    plan_hops(first - 1);
    frame_seen[first] = 1;
    hop_seen[first] = 1;
    hop_time_ns[first] = $realtime;
    channel_visited[plan_channel[first]] = 1'b1;
    service_enabled = 1'b1;
    adc.wait_sample(first + 3, 300);
    service_enabled = 1'b0;
    $display("after the aborted MBIST: hops in slots %0d to %0d checked", first, first + 1);
    adc.wait_sample(adc.tx_slot, 450);
    check_channel_state(8'h23);
    check_channel_state(8'h9C);
  endtask

  // R4: rst_n alone and trst_n alone in each cycle of the run-level handshake.
  task automatic test_mbist_resets();
    logic [3:0] captured;
    logic [7:0] tap_status;
    logic [63:0] value;
    power_up();
    wait_init("power-up");
    jtag.idle(2);
    jtag.shift_ir(IR_MBIST, captured);

    // rst_n from 8 cycles before to 16 cycles after the update that raises the level
    for (int offset = -8; offset <= 16; offset += 2) begin
      jtag.mbist_scan(1'b0, tap_status);
      #(1000.0);
      fork
        jtag.mbist_scan(1'b1, tap_status);
        begin
          repeat (12) @(jtag.tck_fall);
          #(jtag.period_ns + real'(offset) * clk_period_ns);
          pulse_rst(RST_MIN_NS);
        end
      join
      wait_init($sformatf("rst_n at update %0d", offset));
      expect_no_mbist($sformatf("rst_n at update %0d", offset), 2000.0);
      jtag.mbist_scan(1'b1, tap_status);
      if (tap_status[3]) fail($sformatf("rst_n at update %0d: the TAP sees a run", offset));
      check_ram_access(offset + 10, $sformatf("rst_n at update %0d", offset));
    end

    // the level is high and the core has not seen it low: trst_n alone
    configure_pattern_only();
    pulse_trst(TRST_MIN_NS);
    expect_no_mbist("trst_n with the level high", 3000.0);
    host_expect(REG_STATUS, 16'h0004, 16'h0006, "STATUS after trst_n with the level high");
    check_ram_access(40, "trst_n with the level high");

    // trst_n in each TCK cycle of a scan that would raise the level
    for (int position = 2; position <= 12; position++) begin
      jtag.reset_by_tms();
      jtag.shift_ir(IR_MBIST, captured);
      fork
        begin
          jtag.mbist_scan(1'b1, tap_status);
        end
        begin
          repeat (position) @(jtag.tck_fall);
          #(0.25 * jtag.period_ns);
          jtag.abort = 1'b1;
          pulse_trst(TRST_MIN_NS);
        end
      join
      jtag.abort = 1'b0;
      jtag.tms = 1'b1;
      expect_no_mbist($sformatf("trst_n at TCK %0d of the scan", position), 3000.0);
      host_expect(REG_STATUS, 16'h0004, 16'h0006, $sformatf("STATUS after trst_n at TCK %0d", position));
      check_ram_access(50 + position, $sformatf("trst_n at TCK %0d", position));
    end
  endtask

  task automatic configure_pattern_only();
    set_pattern_entry(0, 8'h23, 1, 1'b0);
    host_write(PATTERN_BASE, pattern_word(8'h23, 2'd1, 1'b0));
    host_write(REG_PATTERN_LEN, 16'd1);
    pattern_len = 1;
  endtask

  // MAIN
  initial begin
    #1;
    case (test_name)
      "workload":         test_workload();
      "resets": begin
        test_resets();
        test_reset_each_cycle();
      end
      "banks":            test_banks();
      "miso_phase":       test_miso_phase();
      "random_phase": begin
        test_random_phase();
        test_mu_limits();
      end
      "mbist_resets":     test_mbist_resets();
      "init_busy":        test_init_busy();
      "pattern_parity": begin
        test_pattern_parity();
        test_pattern_length();
        test_check_masks();
      end
      "drift":            test_drift();
      "mbist_host":       test_mbist_host();
      "scan_en_func": begin
        test_scan_en_func();
        test_scan_chains();
      end
      "spi_reset": begin
        test_spi_reset();
        test_irq_polarity();
      end

      // later parts of the runs above, each alone after power-up
      "pattern_length": begin
        power_up();
        wait_init("power-up");
        test_pattern_length();
      end
      "check_masks": begin
        power_up();
        wait_init("power-up");
        test_check_masks();
      end
      "scan_chains": begin
        power_up();
        wait_init("power-up");
        test_scan_chains();
      end
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
