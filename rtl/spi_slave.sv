// SPI slave in mode 0, oversampled by clk, turning frames into 16-bit register and RAM accesses.
module spi_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        scan_in,
    output logic        scan_out,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,       // pad register, last stage of the shift register
    input  logic [7:0]  status,         // shifted out during the command byte
    input  logic        busy,           // refuse the accesses of the frame
    output logic        access_req,     // held until access_ack
    output logic        access_write,
    output logic [15:0] access_addr,
    output logic [15:0] access_wdata,
    input  logic        access_ack,
    input  logic [15:0] access_rdata
);

    localparam logic [2:0] PHASE_IDLE = 3'd0;
    localparam logic [2:0] PHASE_COMMAND = 3'd1;
    localparam logic [2:0] PHASE_ADDRESS = 3'd2;
    localparam logic [2:0] PHASE_DUMMY = 3'd3;
    localparam logic [2:0] PHASE_DATA = 3'd4;
    localparam logic [2:0] PHASE_IGNORE = 3'd5;

    // SCAN CHAIN
    logic [8:0] scan_link;

    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[8];

    // INPUT SYNCHRONIZERS
    logic sck_sync;
    logic cs_n_sync;
    logic mosi_sync;

    sync_2ff #(.WIDTH(3)) u_sync (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .scan_in     (scan_link[0]),
        .d           ({spi_sck, spi_cs_n, spi_mosi}),
        .q           ({sck_sync, cs_n_sync, mosi_sync}),
        .scan_out    (scan_link[1])
    );

    // EDGES
    // cs_n_last resets low, so a frame needs spi_cs_n seen high after reset before it starts.
    logic sck_last;
    logic cs_n_last;
    logic frame_start;
    logic in_frame;
    logic sck_rise;
    logic sck_fall;
    logic [2:0] phase;
    logic frame_enable;
    logic frame_clk;

    assign in_frame = (phase != PHASE_IDLE) & ~cs_n_sync;
    assign frame_start = cs_n_last & ~cs_n_sync;
    assign sck_rise = in_frame & sck_sync & ~sck_last;
    assign sck_fall = in_frame & ~sck_sync & sck_last;

    // FRAME CLOCK GATE
    // The frame, request and MISO registers move only in a cycle that sees a synchronized
    // edge of SCK or CS_N. While CS_N stays high they hold the idle values that its rising
    // edge set.
    assign frame_enable = (sck_sync ^ sck_last) | (cs_n_sync ^ cs_n_last);

    clock_gate u_frame_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (frame_enable),
        .scan_enable(scan_enable),
        .gated_clk  (frame_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sck_last <= 1'b0;
            cs_n_last <= 1'b0;
        end else if (scan_enable) begin
            {sck_last, cs_n_last} <= {cs_n_last, scan_link[1]};
        end else begin
            sck_last <= sck_sync;
            cs_n_last <= cs_n_sync;
        end
    end

    assign scan_link[2] = sck_last;

    // FRAME DECODE
    logic [3:0]  bit_count;
    logic [14:0] receive;
    logic [15:0] received_word;
    logic        read_frame;
    logic        refused;
    logic        load_pending;
    logic [15:0] next_addr;
    logic [15:0] read_word;
    logic        issue_read;
    logic        issue_write;
    logic        read_clk;

    assign received_word = {receive, mosi_sync};
    assign issue_read = (sck_rise && phase == PHASE_ADDRESS && bit_count == 4'd15 && read_frame)
                      || (sck_fall && load_pending);
    assign issue_write = sck_rise && phase == PHASE_DATA && bit_count == 4'd15 && !read_frame;

    // busy can rise in any cycle of a frame, so refused stays on clk.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused <= 1'b0;
        end else if (scan_enable) begin
            refused <= scan_link[2];
        end else if (frame_start) begin
            refused <= busy;
        end else if (busy && in_frame) begin
            refused <= 1'b1;
        end
    end

    assign scan_link[3] = refused;

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            bit_count <= '0;
            receive <= '0;
            read_frame <= 1'b0;
            load_pending <= 1'b0;
            next_addr <= '0;
        end else if (scan_enable) begin
            {phase, bit_count, receive, read_frame, load_pending, next_addr}
                <= {phase[1:0], bit_count, receive, read_frame, load_pending, next_addr, scan_link[3]};
        end else if (cs_n_sync) begin
            phase <= PHASE_IDLE;
            bit_count <= '0;
            load_pending <= 1'b0;
        end else if (frame_start) begin
            phase <= PHASE_COMMAND;
            bit_count <= '0;
            load_pending <= 1'b0;
        end else begin
            if (sck_rise) begin
                receive <= received_word[14:0];
                bit_count <= bit_count + 4'd1;
                case (phase)
                    PHASE_COMMAND: begin
                        if (bit_count == 4'd7) begin
                            bit_count <= '0;
                            read_frame <= received_word[7];
                            if (received_word[6:0] == 7'd0)
                                phase <= PHASE_ADDRESS;
                            else
                                phase <= PHASE_IGNORE;
                        end
                    end
                    PHASE_ADDRESS: begin
                        if (bit_count == 4'd15) begin
                            bit_count <= '0;
                            next_addr <= received_word;
                            if (read_frame) begin
                                phase <= PHASE_DUMMY;
                                next_addr <= received_word + 16'd1;
                            end else begin
                                phase <= PHASE_DATA;
                            end
                        end
                    end
                    PHASE_DUMMY: begin
                        if (bit_count == 4'd7) begin
                            bit_count <= '0;
                            phase <= PHASE_DATA;
                            load_pending <= 1'b1;
                        end
                    end
                    PHASE_DATA: begin
                        if (bit_count == 4'd15) begin
                            load_pending <= read_frame;
                            if (!read_frame)
                                next_addr <= next_addr + 16'd1;
                        end
                    end
                    default: begin
                    end
                endcase
            end

            if (sck_fall && load_pending) begin
                load_pending <= 1'b0;
                next_addr <= next_addr + 16'd1;
            end
        end
    end

    assign scan_link[4] = phase[2];

    // ACCESS REQUESTS
    // A read is issued once the address is in and again each time a word is loaded for
    // output, so every word is fetched 16 SCK periods ahead of its first bit.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_req <= 1'b0;
        end else if (scan_enable) begin
            access_req <= scan_link[4];
        end else if ((issue_read || issue_write) && !refused && !busy) begin
            access_req <= 1'b1;
        end else if (access_ack) begin
            access_req <= 1'b0;
        end
    end

    assign scan_link[5] = access_req;

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_write <= 1'b0;
            access_addr <= '0;
            access_wdata <= '0;
        end else if (scan_enable) begin
            {access_write, access_addr, access_wdata} <= {access_addr, access_wdata, scan_link[5]};
        end else if (issue_read && !refused && !busy) begin
            access_write <= 1'b0;
            access_addr <= (phase == PHASE_ADDRESS) ? received_word : next_addr;
        end else if (issue_write && !refused && !busy) begin
            access_write <= 1'b1;
            access_addr <= next_addr;
            access_wdata <= received_word;
        end
    end

    assign scan_link[6] = access_write;

    // READ DATA
    clock_gate u_read_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (access_ack),
        .scan_enable(scan_enable),
        .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= '0;
        end else if (scan_enable) begin
            read_word <= {read_word[14:0], scan_link[6]};
        end else if (!access_write) begin
            read_word <= access_rdata;
        end
    end

    assign scan_link[7] = read_word[15];

    // MISO SHIFT REGISTER
    // spi_miso changes only at a frame start and in the cycle after a synchronized SCK
    // fall, so at 10 MHz SCK it changes at most once in 8 cycles and holds between frames.
    logic [15:0] transmit;

    assign spi_miso = transmit[15];

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            transmit <= '0;
        end else if (scan_enable) begin
            transmit <= {transmit[14:0], scan_link[7]};
        end else if (frame_start) begin
            transmit <= {status, 8'd0};
        end else if (sck_fall) begin
            if (load_pending)
                transmit <= refused ? 16'd0 : read_word;
            else
                transmit <= {transmit[14:0], 1'b0};
        end
    end

    assign scan_link[8] = transmit[15];

endmodule
