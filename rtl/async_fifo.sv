// Dual-clock FIFO with Gray-coded pointers for the ADC sample stream.
module async_fifo #(
    parameter int WIDTH = 16,
    parameter int ADDR_BITS = 3
) (
    // SCAN
    input  logic             scan_enable,
    input  logic             wr_scan_in,
    output logic             wr_scan_out,
    input  logic             rd_scan_in,
    output logic             rd_scan_out,

    // WRITE SIDE
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,

    // READ SIDE
    input  logic             rd_clk,
    input  logic             rd_rst_n,
    output logic             rd_valid,
    output logic [WIDTH-1:0] rd_data
);

    localparam int DEPTH = 1 << ADDR_BITS;

    logic [WIDTH-1:0]   storage [DEPTH];
    logic [ADDR_BITS:0] wr_binary;
    logic [ADDR_BITS:0] wr_binary_next;
    logic [ADDR_BITS:0] wr_gray;
    logic [ADDR_BITS:0] rd_gray_synced;
    logic               wr_full;
    logic               wr_accept;

    logic [ADDR_BITS:0] rd_binary;
    logic [ADDR_BITS:0] rd_binary_next;
    logic [ADDR_BITS:0] rd_gray;
    logic [ADDR_BITS:0] wr_gray_synced;
    logic               rd_empty;
    logic               rd_take;
    logic [1:0]         rd_gap;                // cycles until the next read may start

    logic [DEPTH*WIDTH-1:0] storage_chain;
    logic [DEPTH*WIDTH-1:0] storage_shifted;
    logic [3:0]             wr_scan_link;
    logic [3:0]             rd_scan_link;

    // SCAN
    assign wr_scan_link[0] = wr_scan_in;
    assign wr_scan_out = wr_scan_link[3];
    assign rd_scan_link[0] = rd_scan_in;
    assign rd_scan_out = rd_scan_link[3];

    // WRITE POINTER AND STORAGE
    // A write into a full FIFO is dropped. At 20 Msps against at most 29 Msps
    // of reads this happens only while the read side is held in reset.
    assign wr_full = (wr_gray == {~rd_gray_synced[ADDR_BITS:ADDR_BITS-1], rd_gray_synced[ADDR_BITS-2:0]});
    assign wr_accept = wr_en & ~wr_full;
    assign wr_binary_next = wr_binary + 1'b1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= '0;
            wr_gray <= '0;
        end else if (scan_enable) begin
            {wr_binary, wr_gray} <= {wr_binary[ADDR_BITS-1:0], wr_gray, wr_scan_link[0]};
        end else if (wr_accept) begin
            wr_binary <= wr_binary_next;
            wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    assign wr_scan_link[1] = wr_binary[ADDR_BITS];

    always_comb begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            storage_chain[entry*WIDTH +: WIDTH] = storage[entry];
        end
    end

    assign storage_shifted = {storage_chain[DEPTH*WIDTH-2:0], wr_scan_link[1]};

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                storage[entry] <= '0;
            end
        end else if (scan_enable) begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                storage[entry] <= storage_shifted[entry*WIDTH +: WIDTH];
            end
        end else if (wr_accept) begin
            storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
        end
    end

    assign wr_scan_link[2] = storage_chain[DEPTH*WIDTH-1];

    // POINTER CROSSINGS
    sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_rd_pointer_sync (
        .clk         (wr_clk),
        .rst_n       (wr_rst_n),
        .scan_enable (scan_enable),
        .scan_in     (wr_scan_link[2]),
        .scan_out    (wr_scan_link[3]),
        .d           (rd_gray),
        .q           (rd_gray_synced)
    );

    sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_wr_pointer_sync (
        .clk         (rd_clk),
        .rst_n       (rd_rst_n),
        .scan_enable (scan_enable),
        .scan_in     (rd_scan_link[0]),
        .scan_out    (rd_scan_link[1]),
        .d           (wr_gray),
        .q           (wr_gray_synced)
    );

    // READ POINTER AND PACING
    // Reads are at least four cycles apart, because the derotator and the
    // halfband stages take I and Q in turn. That still drains 29 Msps.
    assign rd_empty = (rd_gray == wr_gray_synced);
    assign rd_take = ~rd_empty & (rd_gap == '0);
    assign rd_binary_next = rd_binary + 1'b1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= '0;
            rd_gray <= '0;
            rd_gap <= '0;
        end else if (scan_enable) begin
            {rd_binary, rd_gray, rd_gap} <= {rd_binary[ADDR_BITS-1:0], rd_gray, rd_gap, rd_scan_link[1]};
        end else begin
            if (rd_take) begin
                rd_binary <= rd_binary_next;
                rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
                rd_gap <= 2'd3;
            end else if (rd_gap != '0) begin
                rd_gap <= rd_gap - 1'b1;
            end
        end
    end

    assign rd_scan_link[2] = rd_binary[ADDR_BITS];

    // READ DATA REGISTER
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_valid <= 1'b0;
            rd_data <= '0;
        end else if (scan_enable) begin
            {rd_valid, rd_data} <= {rd_data, rd_scan_link[2]};
        end else begin
            rd_valid <= rd_take;
            if (rd_take) begin
                rd_data <= storage[rd_binary[ADDR_BITS-1:0]];
            end
        end
    end

    assign rd_scan_link[3] = rd_valid;

endmodule
