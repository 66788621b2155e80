`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam int  CHAINS          = 3;
  localparam int  EXTRA_BITS      = 16;   // pattern of length + 16 bits
  localparam int  DIAGNOSIS_BITS  = 64;
  localparam int  MAX_LENGTH      = 32768;
  localparam int  MAX_CYCLES      = 2 * MAX_LENGTH + EXTRA_BITS;

  // PORTS
  logic       clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [2:0] scan_in = 3'b000;
  wire  [2:0] scan_out;
  wire        tdo;
  wire        spi_miso;
  wire        irq;
  wire        syn_clk;
  wire        syn_data;
  wire        syn_le;
  wire        fe_rx_en;
  wire        fe_hop;
  wire  [1:0] fe_gain;

  // The TAP is not scanned, so it is held in reset with its clock stopped.
  pager_chip dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .adc_clk  (adc_clk),
    .adc_i    (8'h00),
    .adc_q    (8'h00),
    .tck      (1'b0),
    .tms      (1'b1),
    .tdi      (1'b0),
    .trst_n   (1'b0),
    .tdo      (tdo),
    .spi_sck  (1'b0),
    .spi_cs_n (1'b1),
    .spi_mosi (1'b0),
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

  // PATTERN
  // A 16-bit Galois LFSR for each chain, so that no shift of the pattern matches itself.
  logic [15:0] lfsr [CHAINS];

  function automatic logic next_bit(int chain);
    logic out_bit;
    out_bit = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (out_bit ? 16'hB400 : 16'h0000);
    return out_bit;
  endfunction

  int   length [CHAINS];
  int   cycles;
  bit   shifted_in [CHAINS][MAX_CYCLES];
  logic shifted_out [CHAINS][MAX_CYCLES];
  int   checked [CHAINS];
  int   mismatches [CHAINS];
  int   unknowns [CHAINS];
  int   first_mismatch [CHAINS];
  int   length_0 = 0;
  int   length_1 = 0;
  int   length_2 = 0;
  int   longest;
  int   failures;
  int   apparent;
  logic in_bit;

  // Delay at which the last bits out match the bits in, to tell a short or long chain.
  function automatic int apparent_length(int chain);
    int differences;
    for (int delay = 1; delay < cycles - DIAGNOSIS_BITS; delay++) begin
      differences = 0;
      for (int cycle = cycles - DIAGNOSIS_BITS; cycle < cycles; cycle++)
        if (shifted_out[chain][cycle] !== shifted_in[chain][cycle - delay]) differences++;
      if (differences == 0) return delay;
    end
    return -1;
  endfunction

  // SHIFT
  // scan_in changes while both clocks are low; scan_out is taken just before the rising edge.
  initial begin
    longest = 0;
    failures = 0;
    void'($value$plusargs("chain_length0=%d", length_0));
    void'($value$plusargs("chain_length1=%d", length_1));
    void'($value$plusargs("chain_length2=%d", length_2));
    length = '{length_0, length_1, length_2};
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("chain %0d: length %0d, not 1 to %0d (+chain_length%0d=N)", chain, length[chain], MAX_LENGTH, chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 16'hACE1 + 16'(chain * 4099);
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_mismatch[chain] = -1;
    end
    cycles = 2 * longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      in_bit = next_bit(chain);
      shifted_in[chain][0] = in_bit;
      scan_in[chain] = in_bit;
    end
    $display("shifting %0d cycles at %0.0f ns, chain lengths %0d %0d %0d", cycles, SHIFT_PERIOD_NS, length[0],
             length[1], length[2]);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SHIFT_PERIOD_NS / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];

        // Before cycle L the chain shows its start state, which may be unknown.
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end else if (scan_out[chain] !== 1'(shifted_in[chain][cycle - length[chain]])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
      end
      #1.0;
      clk = 1'b1;
      adc_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0 - 1.0);
      clk = 1'b0;
      adc_clk = 1'b0;
      #1.0;
      if (cycle + 1 < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          in_bit = next_bit(chain);
          shifted_in[chain][cycle + 1] = in_bit;
          scan_in[chain] = in_bit;
        end
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknowns[chain] == 0 && checked[chain] >= length[chain] + EXTRA_BITS) begin
        $display("chain %0d: %0d flops, %0d bits out after exactly %0d cycles, all match", chain, length[chain],
                 checked[chain], length[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches and %0d unknown from cycle %0d",
                 chain, length[chain], checked[chain], mismatches[chain], unknowns[chain], first_mismatch[chain]);
        apparent = apparent_length(chain);
        if (apparent > 0) $display("chain %0d: the last bits out are the bits in %0d cycles earlier", chain, apparent);
        else $display("chain %0d: the last bits out follow the bits in at no delay", chain);
        failures++;
      end
    end
    if (failures == 0) $display("SCAN SHIFT PASS");
    else $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
