// Read sequence of one search: timing offsets outside, lane groups inside, 64 unique-word samples a pass.
module pass_sequencer #(
    parameter int GROUPS = 2
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       srst,
    input  logic       scan_enable,
    input  logic       scan_in,
    output logic       scan_out,
    input  logic       start,
    output logic       running,
    output logic       first_read,
    output logic [8:0] read_address,
    output logic [5:0] symbol,
    output logic [1:0] group,
    output logic       pass_first,
    output logic       pass_last,
    output logic       search_last
);

    localparam logic [1:0] LAST_GROUP = 2'(GROUPS - 1);
    localparam logic [8:0] WINDOW_START = 9'd28;    // sample 32 at t = -4 is offset index 0

    logic [3:0] offset;         // t + 4
    logic       group_last;
    logic       offset_last;
    logic [3:0] next_offset;

    assign group_last = (group == LAST_GROUP);
    assign offset_last = (offset == 4'd8);
    assign next_offset = group_last ? offset + 4'd1 : offset;

    // PASS MARKERS
    assign pass_first = running && (symbol == 6'd0);
    assign pass_last = running && (symbol == 6'd63);
    assign search_last = pass_last && group_last && offset_last;

    // SCAN
    assign scan_out = running;

    // COUNTERS AND ADDRESS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            first_read <= 1'b0;
            read_address <= '0;
            symbol <= '0;
            group <= '0;
            offset <= '0;
        end else if (scan_enable) begin
            {running, first_read, read_address, symbol, group, offset}
                <= {first_read, read_address, symbol, group, offset, scan_in};
        end else if (srst) begin
            running <= 1'b0;
            first_read <= 1'b0;
            read_address <= '0;
            symbol <= '0;
            group <= '0;
            offset <= '0;
        end else if (!running) begin
            running <= start;
            first_read <= start;
            read_address <= WINDOW_START;
            symbol <= '0;
            group <= '0;
            offset <= '0;
        end else if (pass_last) begin
            running <= !search_last;
            first_read <= 1'b0;
            read_address <= WINDOW_START + 9'(next_offset);
            symbol <= '0;
            group <= group_last ? 2'd0 : group + 2'd1;
            offset <= next_offset;
        end else begin
            first_read <= 1'b0;
            read_address <= read_address + 9'd4;
            symbol <= symbol + 6'd1;
        end
    end

endmodule
