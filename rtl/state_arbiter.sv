// Port mux of the carrier and timing state RAMs: hop load, then write-back, then init sweep, then host.
module state_arbiter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        scan_in,
    output logic        scan_out,
    input  logic        srst,
    input  logic        port_enable,         // high in every cycle that can carry a request or srst

    // HOP LOAD (both RAMs, never waits)
    input  logic        load_request,
    input  logic [7:0]  load_index,
    output logic        state_read_strobe,   // load address at the RAMs in this cycle
    output logic        load_data_valid,     // both read registers hold the load in this cycle

    // WRITE-BACK (both RAMs)
    input  logic        writeback_request,
    input  logic [7:0]  writeback_index,
    input  logic [63:0] writeback_carrier,
    input  logic [63:0] writeback_timing,
    output logic        writeback_grant,

    // INIT SWEEP (both RAMs)
    input  logic        init_request,
    input  logic [7:0]  init_index,
    input  logic [63:0] init_word,
    output logic        init_grant,

    // HOST (one RAM, one 16-bit half)
    input  logic        host_request,        // held until host_ack
    input  logic        host_write,
    input  logic        host_timing,         // timing RAM, else carrier RAM
    input  logic [7:0]  host_index,
    input  logic [1:0]  host_half,           // half 0 is bits 63:48
    input  logic [15:0] host_wdata,
    output logic        host_ack,
    output logic [15:0] host_rdata,

    // CARRIER STATE RAM
    output logic        carrier_men,
    output logic        carrier_wen,
    output logic        carrier_ren,
    output logic [7:0]  carrier_addr,
    output logic [63:0] carrier_din,
    output logic [63:0] carrier_bm,
    input  logic [63:0] carrier_dout,

    // TIMING STATE RAM
    output logic        timing_men,
    output logic        timing_wen,
    output logic        timing_ren,
    output logic [7:0]  timing_addr,
    output logic [63:0] timing_din,
    output logic [63:0] timing_bm,
    input  logic [63:0] timing_dout
);

    logic        host_grant;
    logic        host_busy;
    logic        host_write_q;
    logic        host_timing_q;
    logic [1:0]  host_half_q;
    logic [2:0]  host_stage;
    logic [1:0]  load_stage;
    logic [63:0] host_mask;
    logic [63:0] host_word;
    logic        carrier_clk;
    logic        timing_clk;
    logic [4:0]  scan_link;

    // SCAN
    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[4];

    // GRANTS
    assign writeback_grant = writeback_request & ~load_request;
    assign init_grant = init_request & ~load_request & ~writeback_request;
    assign host_grant = host_request & ~host_busy & ~load_request & ~writeback_request & ~init_request;

    assign host_mask = {16'hffff, 48'd0} >> {host_half, 4'd0};
    assign host_word = {4{host_wdata}};

    // RAM PORT STROBES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_men <= 1'b0;
            carrier_wen <= 1'b0;
            carrier_ren <= 1'b0;
            timing_men <= 1'b0;
            timing_wen <= 1'b0;
            timing_ren <= 1'b0;
        end else if (scan_enable) begin
            {carrier_men, carrier_wen, carrier_ren, timing_men, timing_wen, timing_ren} <=
                {carrier_wen, carrier_ren, timing_men, timing_wen, timing_ren, scan_link[0]};
        end else if (srst) begin
            carrier_men <= 1'b0;
            carrier_wen <= 1'b0;
            carrier_ren <= 1'b0;
            timing_men <= 1'b0;
            timing_wen <= 1'b0;
            timing_ren <= 1'b0;
        end else begin
            carrier_men <= 1'b0;
            carrier_wen <= 1'b0;
            carrier_ren <= 1'b0;
            timing_men <= 1'b0;
            timing_wen <= 1'b0;
            timing_ren <= 1'b0;

            if (load_request) begin
                carrier_men <= 1'b1;
                carrier_ren <= 1'b1;
                timing_men <= 1'b1;
                timing_ren <= 1'b1;
            end else if (writeback_request || init_request) begin
                carrier_men <= 1'b1;
                carrier_wen <= 1'b1;
                timing_men <= 1'b1;
                timing_wen <= 1'b1;
            end else if (host_grant) begin
                if (host_timing) begin
                    timing_men <= 1'b1;
                    timing_wen <= host_write;
                    timing_ren <= ~host_write;
                end else begin
                    carrier_men <= 1'b1;
                    carrier_wen <= host_write;
                    carrier_ren <= ~host_write;
                end
            end
        end
    end

    assign scan_link[1] = carrier_men;

    // RAM PORT ADDRESS AND DATA
    // Each RAM's address, data and mask registers hold between requests, which also keeps
    // the macro inputs still.
    clock_gate u_carrier_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (port_enable),
        .scan_enable(scan_enable),
        .gated_clk  (carrier_clk)
    );

    clock_gate u_timing_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (port_enable),
        .scan_enable(scan_enable),
        .gated_clk  (timing_clk)
    );

    always_ff @(posedge carrier_clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_addr <= '0;
            carrier_din <= '0;
            carrier_bm <= '0;
        end else if (scan_enable) begin
            {carrier_addr, carrier_din, carrier_bm} <= {carrier_addr[6:0], carrier_din, carrier_bm, scan_link[1]};
        end else if (srst) begin
            carrier_addr <= '0;
            carrier_din <= '0;
            carrier_bm <= '0;
        end else if (load_request) begin
            carrier_addr <= load_index;
        end else if (writeback_request) begin
            carrier_addr <= writeback_index;
            carrier_din <= writeback_carrier;
            carrier_bm <= '1;
        end else if (init_request) begin
            carrier_addr <= init_index;
            carrier_din <= init_word;
            carrier_bm <= '1;
        end else if (host_grant && !host_timing) begin
            carrier_addr <= host_index;
            carrier_din <= host_word;
            carrier_bm <= host_mask;
        end
    end

    assign scan_link[2] = carrier_addr[7];

    always_ff @(posedge timing_clk or negedge rst_n) begin
        if (!rst_n) begin
            timing_addr <= '0;
            timing_din <= '0;
            timing_bm <= '0;
        end else if (scan_enable) begin
            {timing_addr, timing_din, timing_bm} <= {timing_addr[6:0], timing_din, timing_bm, scan_link[2]};
        end else if (srst) begin
            timing_addr <= '0;
            timing_din <= '0;
            timing_bm <= '0;
        end else if (load_request) begin
            timing_addr <= load_index;
        end else if (writeback_request) begin
            timing_addr <= writeback_index;
            timing_din <= writeback_timing;
            timing_bm <= '1;
        end else if (init_request) begin
            timing_addr <= init_index;
            timing_din <= init_word;
            timing_bm <= '1;
        end else if (host_grant && host_timing) begin
            timing_addr <= host_index;
            timing_din <= host_word;
            timing_bm <= host_mask;
        end
    end

    assign scan_link[3] = timing_addr[7];

    // READ TRACKING
    // host_stage[0] marks the cycle at the RAM and host_stage[2] the cycle of read data.
    // host_busy covers the ack cycle too, so a request still high then is not granted twice.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_read_strobe <= 1'b0;
            load_stage <= '0;
            host_busy <= 1'b0;
            host_write_q <= 1'b0;
            host_timing_q <= 1'b0;
            host_half_q <= '0;
            host_stage <= '0;
        end else if (scan_enable) begin
            {state_read_strobe, load_stage, host_busy, host_write_q, host_timing_q, host_half_q, host_stage} <=
                {load_stage, host_busy, host_write_q, host_timing_q, host_half_q, host_stage, scan_link[3]};
        end else if (srst) begin
            state_read_strobe <= 1'b0;
            load_stage <= '0;
            host_busy <= 1'b0;
            host_write_q <= 1'b0;
            host_timing_q <= 1'b0;
            host_half_q <= '0;
            host_stage <= '0;
        end else begin
            state_read_strobe <= load_request;
            load_stage <= {load_stage[0], state_read_strobe};
            host_stage <= {host_stage[1:0], host_grant};

            if (host_grant) begin
                host_busy <= 1'b1;
                host_write_q <= host_write;
                host_timing_q <= host_timing;
                host_half_q <= host_half;
            end else if (host_ack) begin
                host_busy <= 1'b0;
            end
        end
    end

    assign scan_link[4] = state_read_strobe;

    assign load_data_valid = load_stage[1];
    assign host_ack = host_write_q ? host_stage[0] : host_stage[2];

    // HOST READ DATA
    always_comb begin
        logic [63:0] selected;
        selected = host_timing_q ? timing_dout : carrier_dout;
        host_rdata = selected[63 - 16*host_half_q -: 16];
    end

endmodule
