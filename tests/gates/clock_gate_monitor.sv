// Watches one latch clock gate cell against the enable and the internal scan enable.
module clock_gate_monitor #(
    parameter string CELL = "",
    parameter bit    SCAN = 1'b1   // the cell has a scan enable pin
) (
    input logic clk,
    input logic enable,
    input logic gated_clk
);

    // The scan enable is taken at its source, the test control gate, and not at the cell pin, so
    // that a cell whose own scan enable pin is wrong is still judged against what it should see.
    logic scan_enable;
    logic functional;

    assign scan_enable = SCAN ? pager_chip_tb.u_gate_monitor.scan_enable : 1'b0;
    assign functional = pager_chip_tb.u_gate_monitor.functional;

    // EXPECTED LATCH
    // What the cell's latch must hold: the enables while clk is low, kept while it is high.
    logic expect_open;

    always_latch begin
        if (!clk)
            expect_open = enable | scan_enable;
    end

    // EDGES
    // Counting starts at the first falling clk edge, once the expected latch has seen a low phase.
    bit     started = 1'b0;
    longint edges = 0;
    longint open_edges = 0;
    longint closed_edges = 0;
    longint skipped_edges = 0;
    longint rises = 0;
    longint violations = 0;
    real    first_violation_ns = -1.0;

    always @(negedge clk) started = 1'b1;

    always @(posedge clk) begin
        if (started && functional) begin
            edges++;
            if (expect_open)
                open_edges++;
            else
                closed_edges++;
        end else begin
            skipped_edges++;
        end
    end

    always @(posedge gated_clk) begin
        if (started && functional) begin
            rises++;
            if (!clk || !expect_open) begin
                violations++;
                if (violations == 1)
                    first_violation_ns = $realtime;
                if (violations <= 5)
                    $display("gate_check: error gate %m: gated clock rose at %.3f ns with %s", $realtime,
                             clk ? "the enable and the scan enable low before the clk edge" : "clk low");
            end
        end
    end

    final begin
        $display("gate_check: gate %m cell %s edges %0d open %0d closed %0d rises %0d violations %0d skipped %0d first_violation_ns %.3f",
                 CELL, edges, open_edges, closed_edges, rises, violations, skipped_edges, first_violation_ns);
    end

endmodule
