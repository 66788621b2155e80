module port_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       test_mode,
  input logic       syn_clk,
  input logic       syn_data,
  input logic       syn_le,
  input logic       fe_rx_en,
  input logic       fe_hop,
  input logic [1:0] fe_gain,
  input logic       spi_cs_n,
  input logic       spi_miso,
  input logic       irq,
  input logic [2:0] scan_out,
  input int         tx_slot,
  input int         tx_j,
  input real        spi_last_fall_ns
);
  import pager_tb_pkg::*;

  bit    enabled      = 1'b0;
  longint cycle       = 0;
  real   edge_ns      = 0.0;
  int    strobe_phase = -1;

  // SYNTHESIZER FRAMES AND RETUNE PULSES SEEN
  int          frame_slot [$];
  int          frame_j    [$];
  logic [23:0] frame_word [$];
  int          hop_slot   [$];
  int          hop_j      [$];
  logic [1:0]  hop_gain   [$];
  real         hop_ns     [$];

  always @(posedge clk) begin
    cycle++;
    edge_ns = $realtime;
  end

  always @(negedge rst_n) strobe_phase = -1;

  // STROBE PHASE FROM THE RESET RELEASE
  // With test_mode low the clk reset is released at the second rising edge after rst_n rises, and the
  // free-running strobe then loads the strobed pad registers at the edges numbered 11 + 8k, counting the
  // first edge after the rise as 1 (specification, Output timing). The edge count here is 'cycle', so
  // edge 11 after a rise with 'cycle' at c is cycle c + 11. In test mode the phase is learned instead.
  real rst_rise_ns = -1.0;

  always @(posedge rst_n) begin
    rst_rise_ns = $realtime;
    if (test_mode === 1'b0) strobe_phase = int'((cycle + 11) % 8);
    else strobe_phase = -1;
  end

  // A release in the time step of a clk edge would leave the count one edge uncertain.
  always @(posedge clk) begin
    if (enabled && $realtime - rst_rise_ns < 0.001) fail("rst_n rose in the time step of a clk edge");
  end

  // ONCE IN 8 CYCLES, ON A CLK EDGE
  // Each pad-registered output may change only at a clk edge and at most once in 8 cycles.
  // The strobed ones (syn_*, fe_*, irq) must also keep one phase of the 8-cycle strobe.
  longint last_change [8];

  initial for (int i = 0; i < 8; i++) last_change[i] = -100;

  function automatic void output_changed(input int id, input string name, input bit strobed);
    if (!enabled || !rst_n) return;
    if ($realtime - edge_ns > 0.001 || $realtime < edge_ns)
      fail($sformatf("%s changed %.3f ns after the clk edge", name, $realtime - edge_ns));
    if (cycle - last_change[id] < 8)
      fail($sformatf("%s changed twice within %0d clk cycles", name, cycle - last_change[id]));
    last_change[id] = cycle;
    if (strobed) begin
      if (strobe_phase < 0) strobe_phase = int'(cycle % 8);
      else if (int'(cycle % 8) != strobe_phase)
        fail($sformatf("%s changed off the 8-cycle strobe that the clk reset release sets (phase %0d, expected %0d)",
                       name, cycle % 8, strobe_phase));
    end
  endfunction

  always @(syn_clk)  output_changed(0, "syn_clk", 1'b1);
  always @(syn_data) output_changed(1, "syn_data", 1'b1);
  always @(syn_le)   output_changed(2, "syn_le", 1'b1);
  always @(fe_rx_en) output_changed(3, "fe_rx_en", 1'b1);
  always @(fe_hop)   output_changed(4, "fe_hop", 1'b1);
  always @(fe_gain)  output_changed(5, "fe_gain", 1'b1);
  always @(irq)      output_changed(6, "irq", 1'b1);
  always @(spi_miso) output_changed(7, "spi_miso", 1'b0);

  // MISO VALID WITHIN 40 ns OF THE SCK FALL
  always @(spi_miso) begin
    if (enabled && rst_n && !spi_cs_n && $realtime - spi_last_fall_ns > 40.0)
      fail($sformatf("spi_miso changed %.1f ns after the last SCK fall", $realtime - spi_last_fall_ns));
  end

  // SCAN OUTPUTS LOW OUTSIDE TEST MODE
  always @(posedge clk) begin
    if (enabled && rst_n && !test_mode && scan_out !== 3'b000)
      fail($sformatf("scan_out %b with test_mode low", scan_out));
  end

  // SYNTHESIZER PORT DECODE
  // Bits are taken at the rising syn_clk edge, MSB first, and the frame ends with syn_le.
  logic [23:0] shift_value;
  int          shift_count  = 0;
  int          start_slot;
  int          start_j;
  longint      clk_rise_cycle;
  longint      clk_fall_cycle;
  longint      le_rise_cycle;

  always @(posedge syn_clk) begin
    if (enabled && rst_n) begin
      if (shift_count == 0) begin
        start_slot = tx_slot;
        start_j = tx_j;
      end else if (cycle - clk_rise_cycle != 16) begin
        fail($sformatf("syn_clk bit period %0d cycles, expected 16", cycle - clk_rise_cycle));
      end
      if (syn_le) fail("syn_clk rose while syn_le was high");
      shift_value = {shift_value[22:0], syn_data};
      shift_count++;
      clk_rise_cycle = cycle;
    end
  end

  always @(negedge syn_clk) begin
    if (enabled && rst_n) begin
      if (cycle - clk_rise_cycle != 8) fail($sformatf("syn_clk high for %0d cycles, expected 8", cycle - clk_rise_cycle));
      clk_fall_cycle = cycle;
    end
  end

  // syn_data may change with the falling syn_clk edge but not while it is high.
  real data_change_ns = -1.0;

  always @(syn_data) begin
    data_change_ns = $realtime;
    if (enabled && rst_n && shift_count > 0 && cycle - clk_rise_cycle < 8 && clk_rise_cycle > clk_fall_cycle)
      fail("syn_data changed while syn_clk was high");
  end

  always @(posedge syn_clk) begin
    real rise_ns;
    rise_ns = $realtime;
    #0.01;
    if (enabled && rst_n && data_change_ns >= rise_ns) fail("syn_data changed with the rising syn_clk edge");
  end

  always @(posedge syn_le) begin
    if (enabled && rst_n) begin
      le_rise_cycle = cycle;
      if (shift_count != 24) fail($sformatf("synthesizer frame of %0d bits", shift_count));
      if (cycle - clk_fall_cycle != 8) fail($sformatf("syn_le rose %0d cycles after the last syn_clk fall, expected 8", cycle - clk_fall_cycle));
      frame_slot.push_back(start_slot);
      frame_j.push_back(start_j);
      frame_word.push_back(shift_value);
      shift_count = 0;
    end
  end

  always @(negedge syn_le) begin
    if (enabled && rst_n && cycle - le_rise_cycle != 8) fail($sformatf("syn_le high for %0d cycles, expected 8", cycle - le_rise_cycle));
  end

  always @(negedge rst_n) shift_count = 0;

  // RETUNE PULSES
  longint hop_rise_cycle;

  always @(posedge fe_hop) begin
    if (enabled && rst_n) begin
      hop_rise_cycle = cycle;
      hop_slot.push_back(tx_slot);
      hop_j.push_back(tx_j);
      hop_ns.push_back($realtime);
      #0.01;
      hop_gain.push_back(fe_gain);
    end
  end

  always @(negedge fe_hop) begin
    if (enabled && rst_n && cycle - hop_rise_cycle != 8) fail($sformatf("fe_hop high for %0d cycles, expected 8", cycle - hop_rise_cycle));
  end

  function automatic void clear_queues();
    frame_slot.delete();
    frame_j.delete();
    frame_word.delete();
    hop_slot.delete();
    hop_j.delete();
    hop_gain.delete();
    hop_ns.delete();
  endfunction

endmodule
