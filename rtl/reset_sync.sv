// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    input  logic scan_enable,
    input  logic scan_in,
    output logic rst_n_out,
    output logic scan_out
);

    logic meta;    // first stage, may go metastable
    logic stable;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta <= 1'b0;
            stable <= 1'b0;
        end else if (scan_enable) begin
            {stable, meta} <= {meta, scan_in};
        end else begin
            meta <= 1'b1;
            stable <= meta;
        end
    end

    assign scan_out = stable;

    // Scan needs the pin reset directly, so test_mode bypasses both stages. The
    // bypass is a library multiplexer kept as drawn: with test_mode held low, the pin
    // reset then reaches the registers only through the two stages, and synthesis
    // cannot merge the pin into the logic behind the multiplexer.
    (* keep *)
    sg13g2_mux2_1 bypass_mux (
        .X (rst_n_out),
        .A0(stable),
        .A1(rst_n_in),
        .S (test_mode)
    );

endmodule
