module power_bench;

  pager_chip_tb bench ();

  // RESET EDGE
  // The bench holds both resets low from time 0, which gives the flops' asynchronous
  // resets no edge, so a flop behind a stopped clock gate would keep its random start
  // value. Test mode bypasses the reset synchronizers, so a short pulse on both reset
  // pins in test mode, before the bench's own power-up, reaches every flop.
  initial begin
    #0.1;
    bench.test_mode = 1'b1;
    bench.rst_n = 1'b1;
    bench.jtag.trst_n = 1'b1;
    #0.2;
    bench.rst_n = 1'b0;
    bench.jtag.trst_n = 1'b0;
    #0.2;
    bench.test_mode = 1'b0;
  end

  // CLOCKS
  initial begin
    #10;
    $display("CLOCK clk %.4f ns", bench.clk_period_ns);
    $display("CLOCK adc_clk %.4f ns", bench.adc.period_ns / (1.0 + bench.adc.ppm * 1.0e-6));
    $display("CLOCK tck %.4f ns", bench.jtag.period_ns);
  end

  // MBIST PORTS
  // The BIST enable of every macro port, in the controller's order of a run.
  wire [8:0] bist_enable = {
    bench.dut.\core.symbol_ram_1.macro .A_BIST_EN ,
    bench.dut.\core.symbol_ram_0.macro .A_BIST_EN ,
    bench.dut.\core.hop_pattern_ram.macro .A_BIST_EN ,
    bench.dut.\core.timing_state_ram.macro .A_BIST_EN ,
    bench.dut.\core.carrier_state_ram.macro .A_BIST_EN ,
    bench.dut.\core.sample_ram_1.macro .B_BIST_EN ,
    bench.dut.\core.sample_ram_1.macro .A_BIST_EN ,
    bench.dut.\core.sample_ram_0.macro .B_BIST_EN ,
    bench.dut.\core.sample_ram_0.macro .A_BIST_EN
  };

  localparam string PORT_NAMES [9] = '{
    "sample_ram_0.A", "sample_ram_0.B", "sample_ram_1.A", "sample_ram_1.B", "carrier_state_ram",
    "timing_state_ram", "hop_pattern_ram", "symbol_ram_0", "symbol_ram_1"
  };

  logic [8:0] bist_seen = '0;

  // Edges before the bench's power-up come from the random start state.
  always @(bist_enable) begin
    for (int port = 0; port < 9; port++) begin
      if (bench.monitor.enabled && bist_enable[port] !== bist_seen[port])
        $display("BIST %s %s %.3f ns", PORT_NAMES[port], bist_enable[port] ? "on" : "off", $realtime);
    end
    bist_seen = bist_enable;
  end

endmodule
