// Monitor of the reset releases and the clock gates, bound into the top-level bench.

// PATHS INTO THE DESIGN
// The routed netlist is flat and its names are escaped, so GATE_CHECK_NETLIST selects other paths.
`ifdef GATE_CHECK_NETLIST
`define GATE_CHECK_SCAN_ENABLE pager_chip_tb.dut.\core.u_test_control.scan_enable_gate.and_cell .X
`define GATE_CHECK_CLK_RESET pager_chip_tb.dut.\core.u_clk_reset_sync.bypass_mux .X
`define GATE_CHECK_ADC_RESET pager_chip_tb.dut.\core.u_adc_reset_sync.bypass_mux .X
`else
`define GATE_CHECK_SCAN_ENABLE pager_chip_tb.dut.core.u_test_control.scan_enable_gate.and_cell.X
`define GATE_CHECK_CLK_RESET pager_chip_tb.dut.core.u_clk_reset_sync.bypass_mux.X
`define GATE_CHECK_ADC_RESET pager_chip_tb.dut.core.u_adc_reset_sync.bypass_mux.X
`endif

module gate_monitor;

    // FUNCTIONAL MODE AT THE PINS
    logic functional;
    logic scan_enable;
    logic clk_reset_released;
    logic adc_reset_released;

    assign functional = (pager_chip_tb.test_mode === 1'b0) && (pager_chip_tb.scan_en === 1'b0);
    assign scan_enable = `GATE_CHECK_SCAN_ENABLE;
    assign clk_reset_released = `GATE_CHECK_CLK_RESET;
    assign adc_reset_released = `GATE_CHECK_ADC_RESET;

    // The internal scan enable is test_mode and scan_en, so it must be low in functional mode.
    longint scan_enable_errors = 0;

    always @(posedge pager_chip_tb.clk) begin
        if (functional && scan_enable !== 1'b0) begin
            scan_enable_errors++;
            if (scan_enable_errors <= 5)
                $display("gate_check: error internal scan enable high at %.3f ns in functional mode", $realtime);
        end
    end

    // RESET SYNCHRONIZERS
    reset_release_monitor #(
        .NAME ("core.u_clk_reset_sync"),
        .CLOCK("clk")
    ) u_clk_reset (
        .clock    (pager_chip_tb.clk),
        .rst_n    (pager_chip_tb.rst_n),
        .test_mode(pager_chip_tb.test_mode),
        .released (clk_reset_released)
    );

    reset_release_monitor #(
        .NAME ("core.u_adc_reset_sync"),
        .CLOCK("adc_clk")
    ) u_adc_reset (
        .clock    (pager_chip_tb.adc_clk),
        .rst_n    (pager_chip_tb.rst_n),
        .test_mode(pager_chip_tb.test_mode),
        .released (adc_reset_released)
    );

    final begin
        $display("gate_check: scan_enable errors %0d", scan_enable_errors);
    end

endmodule

// BINDINGS
// Every latch clock gate cell gets a monitor, wherever it is instantiated.
bind pager_chip_tb gate_monitor u_gate_monitor ();

bind sg13g2_slgcp_1 clock_gate_monitor #(
    .CELL("sg13g2_slgcp_1"),
    .SCAN(1'b1)
) u_clock_gate_monitor (
    .clk      (CLK),
    .enable   (GATE),
    .gated_clk(GCLK)
);

bind sg13g2_lgcp_1 clock_gate_monitor #(
    .CELL("sg13g2_lgcp_1"),
    .SCAN(1'b0)
) u_clock_gate_monitor (
    .clk      (CLK),
    .enable   (GATE),
    .gated_clk(GCLK)
);
