// Dual-clock FIFO with Gray-coded pointers for the ADC sample stream.
module async_fifo #(
    parameter int WIDTH = 16,
    parameter int ADDR_BITS = 3
) (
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
        end else if (wr_accept) begin
            wr_binary <= wr_binary_next;
            wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                storage[entry] <= '0;
            end
        end else if (wr_accept) begin
            storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
        end
    end

    // POINTER CROSSINGS
    sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_rd_pointer_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_synced)
    );

    sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_wr_pointer_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_synced)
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

    // READ DATA REGISTER
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_valid <= 1'b0;
            rd_data <= '0;
        end else begin
            rd_valid <= rd_take;
            if (rd_take) begin
                rd_data <= storage[rd_binary[ADDR_BITS-1:0]];
            end
        end
    end

endmodule
