// Host interface: SPI slave, register file and interrupt, and the 8-cycle pad strobe.
module host_interface (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,
    input  logic         scan_in,
    output logic         scan_out,

    // SPI AND INTERRUPT PINS
    input  logic         spi_sck,
    input  logic         spi_cs_n,
    input  logic         spi_mosi,
    output logic         spi_miso,
    output logic         irq,

    // PAD STROBE
    output logic         strobe8,

    // CONTROL
    output logic         enable,
    output logic         parity_invert,
    output logic         pattern_valid,
    output logic [9:0]   pattern_len,
    output logic [15:0]  syn_high,
    output logic [15:0]  bin_step,
    output logic [15:0]  detect_threshold,
    output logic [3:0]   kp_shift,
    output logic [3:0]   ki_shift,
    output logic [3:0]   soft_shift,
    output logic [127:0] uw,
    output logic [1:0]   bank_release,
    output logic [5:0]   checker_clear,

    // UNIT STATUS
    input  logic         mbist_active,
    input  logic         mbist_done,
    input  logic         init_busy,
    input  logic         hopping,
    input  logic         pattern_error,
    input  logic         state_error,
    input  logic [15:0]  slot_number,
    input  logic [11:0]  checker_status,
    input  logic [1:0]   bank_ready,
    input  logic         overflow_event,
    input  logic         symbol_fill_bank,
    input  logic         search_done,
    input  logic [8:0]   search_result,
    input  logic [11:0]  search_cycles,
    input  logic         slip_drop,
    input  logic         slip_repeat,

    // HOP PATTERN RAM ACCESS
    output logic         host_pattern_req,
    output logic         host_pattern_we,
    output logic [8:0]   host_pattern_addr,
    output logic [13:0]  host_pattern_wdata,
    input  logic         host_pattern_ack,
    input  logic [15:0]  host_pattern_rdata,

    // STATE RAM ACCESS
    output logic         host_state_req,
    output logic         host_state_we,
    output logic [10:0]  host_state_addr,
    output logic [13:0]  host_state_wdata,
    input  logic         host_state_ack,
    input  logic [15:0]  host_state_rdata,

    // SYMBOL RAM ACCESS
    output logic         symbol_ram_req,
    output logic [9:0]   symbol_ram_addr,
    input  logic         symbol_ram_ack,
    input  logic [31:0]  symbol_ram_rdata
);

    // SCAN CHAIN
    logic [3:0] scan_link;

    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[3];

    // PAD STROBE
    // Free running from rst_n alone, so the pad registers keep their timing through MBIST.
    logic [2:0] strobe_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_count <= '0;
            strobe8 <= 1'b0;
        end else if (scan_enable) begin
            {strobe_count, strobe8} <= {strobe_count[1:0], strobe8, scan_link[0]};
        end else begin
            strobe_count <= strobe_count + 3'd1;
            strobe8 <= strobe_count == 3'd7;
        end
    end

    assign scan_link[1] = strobe_count[2];

    // SPI SLAVE
    logic        access_req;
    logic        access_write;
    logic [15:0] access_addr;
    logic [15:0] access_wdata;
    logic        access_ack;
    logic [15:0] access_rdata;
    logic [7:0]  status_byte;
    logic        busy;

    spi_slave u_spi_slave (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_enable  (scan_enable),
        .scan_in      (scan_link[1]),
        .scan_out     (scan_link[2]),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .status       (status_byte),
        .busy         (busy),
        .access_req   (access_req),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_ack   (access_ack),
        .access_rdata (access_rdata)
    );

    // REGISTERS
    host_registers u_host_registers (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_enable        (scan_enable),
        .scan_in            (scan_link[2]),
        .scan_out           (scan_link[3]),
        .strobe8            (strobe8),
        .access_req         (access_req),
        .access_write       (access_write),
        .access_addr        (access_addr),
        .access_wdata       (access_wdata),
        .access_ack         (access_ack),
        .access_rdata       (access_rdata),
        .status_byte        (status_byte),
        .busy               (busy),
        .irq                (irq),
        .enable             (enable),
        .parity_invert      (parity_invert),
        .pattern_valid      (pattern_valid),
        .pattern_len        (pattern_len),
        .syn_high           (syn_high),
        .bin_step           (bin_step),
        .detect_threshold   (detect_threshold),
        .kp_shift           (kp_shift),
        .ki_shift           (ki_shift),
        .soft_shift         (soft_shift),
        .uw                 (uw),
        .bank_release       (bank_release),
        .checker_clear      (checker_clear),
        .mbist_active       (mbist_active),
        .mbist_done         (mbist_done),
        .init_busy          (init_busy),
        .hopping            (hopping),
        .pattern_error      (pattern_error),
        .state_error        (state_error),
        .slot_number        (slot_number),
        .checker_status     (checker_status),
        .bank_ready         (bank_ready),
        .overflow_event     (overflow_event),
        .symbol_fill_bank   (symbol_fill_bank),
        .search_done        (search_done),
        .search_result      (search_result),
        .search_cycles      (search_cycles),
        .slip_drop          (slip_drop),
        .slip_repeat        (slip_repeat),
        .host_pattern_req   (host_pattern_req),
        .host_pattern_we    (host_pattern_we),
        .host_pattern_addr  (host_pattern_addr),
        .host_pattern_wdata (host_pattern_wdata),
        .host_pattern_ack   (host_pattern_ack),
        .host_pattern_rdata (host_pattern_rdata),
        .host_state_req     (host_state_req),
        .host_state_we      (host_state_we),
        .host_state_addr    (host_state_addr),
        .host_state_wdata   (host_state_wdata),
        .host_state_ack     (host_state_ack),
        .host_state_rdata   (host_state_rdata),
        .symbol_ram_req     (symbol_ram_req),
        .symbol_ram_addr    (symbol_ram_addr),
        .symbol_ram_ack     (symbol_ram_ack),
        .symbol_ram_rdata   (symbol_ram_rdata)
    );

endmodule
