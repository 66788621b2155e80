// March C- memory BIST over the BIST ports of the seven macros, one macro port at a time.
module mbist_controller (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_enable,
    input  logic             scan_in,
    output logic             scan_out,
    input  logic             run_level,          // tck domain

    // RUN CONTROL
    output logic             mbist_active,
    output logic             mbist_done,
    output logic             status_done,
    output logic             status_fail,
    output logic             status_running,

    // SAMPLE BANKS (bank 0 port A, bank 0 port B, bank 1 port A, bank 1 port B)
    output logic [3:0]       sample_bist_en,
    output logic [3:0]       sample_bist_men,
    output logic [3:0]       sample_bist_wen,
    output logic [3:0]       sample_bist_ren,
    output logic [3:0][8:0]  sample_bist_addr,
    output logic [3:0]       sample_bist_data,
    input  logic [3:0][31:0] sample_dout,

    // STATE RAMS (carrier, timing)
    output logic [1:0]       state_bist_en,
    output logic [1:0]       state_bist_men,
    output logic [1:0]       state_bist_wen,
    output logic [1:0]       state_bist_ren,
    output logic [1:0][7:0]  state_bist_addr,
    output logic [1:0]       state_bist_data,
    input  logic [1:0][63:0] state_dout,

    // PATTERN RAM
    output logic             pattern_bist_en,
    output logic             pattern_bist_men,
    output logic             pattern_bist_wen,
    output logic             pattern_bist_ren,
    output logic [8:0]       pattern_bist_addr,
    output logic             pattern_bist_data,
    input  logic [15:0]      pattern_dout,

    // SYMBOL BANKS (bank 0, bank 1)
    output logic [1:0]       symbol_bist_en,
    output logic [1:0]       symbol_bist_men,
    output logic [1:0]       symbol_bist_wen,
    output logic [1:0]       symbol_bist_ren,
    output logic [1:0][8:0]  symbol_bist_addr,
    output logic [1:0]       symbol_bist_data,
    input  logic [1:0][31:0] symbol_dout
);

    // Port order of a run: sample banks 0..3, state RAMs 4..5, pattern RAM 6, symbol banks 7..8.
    localparam int PORTS = 9;
    localparam logic [8:0] LAST_ADDRESS_512 = 9'd511;
    localparam logic [8:0] LAST_ADDRESS_256 = 9'd255;

    typedef enum logic [2:0] {
        IDLE,
        PREPARE,
        ENABLE,
        MARCH,
        DISABLE,
        FINISH
    } mbist_state_t;

    mbist_state_t state;

    logic             run_synced;
    logic [1:0]       flush;
    logic             armed;
    logic             aborting;
    logic [1:0]       wait_count;
    logic [PORTS-1:0] port_select;
    logic [2:0]       element;
    logic             second_op;
    logic [8:0]       address;
    logic [8:0]       last_address;
    logic             pair_element;
    logic             descending;
    logic             address_end;
    logic             step_done;
    logic             element_done;
    logic             march_done;
    logic             op_read;
    logic             op_write;
    logic             write_value;
    logic             read_expect;
    logic             issue;
    logic             bist_enable;

    logic [PORTS-1:0] port_en;
    logic [PORTS-1:0] port_men;
    logic [PORTS-1:0] port_wen;
    logic [PORTS-1:0] port_ren;
    logic [PORTS-1:0] port_data;

    logic [2:0]       check_pipe;
    logic [2:0]       expect_pipe;
    logic             controller_enable;
    logic             controller_clk;
    logic [PORTS-1:0] read_ones;
    logic [PORTS-1:0] read_zeros;
    logic             selected_ones;
    logic             selected_zeros;
    logic             mismatch;

    logic [9:0]       scan_link;

    // SCAN
    assign scan_link[0] = scan_in;
    assign scan_link[2] = flush[1];
    assign scan_link[3] = armed;
    assign scan_link[4] = state[2];
    assign scan_link[5] = mbist_active;
    assign scan_link[6] = port_en[PORTS-1];
    assign scan_link[7] = pattern_bist_addr[8];
    assign scan_link[8] = check_pipe[2];
    assign scan_link[9] = status_fail;
    assign scan_out = scan_link[9];

    // RUN LEVEL SYNCHRONIZER
    sync_2ff #(
        .WIDTH(1)
    ) run_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_enable(scan_enable),
        .scan_in    (scan_link[0]),
        .d          (run_level),
        .q          (run_synced),
        .scan_out   (scan_link[1])
    );

    // The synchronizer reads 0 for two cycles after reset whatever the level is, so a low
    // level counts only once those cycles have passed; otherwise rst_n alone could start a run.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush <= 2'b00;
        end else if (scan_enable) begin
            flush <= {flush[0], scan_link[1]};
        end else begin
            flush <= {flush[0], 1'b1};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (scan_enable) begin
            armed <= scan_link[2];
        end else if (flush[1] && !run_synced) begin
            armed <= 1'b1;
        end else if (state == IDLE && run_synced) begin
            armed <= 1'b0;
        end
    end

    // CLOCK GATE
    // The synchronizer, flush and armed stay on clk, so that a run request is seen while
    // the gate is closed. The run starts from run_synced, mbist_active covers PREPARE to
    // FINISH, and mbist_done the IDLE cycle after FINISH that clears aborting, wait_count
    // and the port strobes. By then check_pipe has emptied and expect_pipe has settled.
    assign controller_enable = run_synced | mbist_active | mbist_done;

    clock_gate u_controller_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (controller_enable),
        .scan_enable(scan_enable),
        .gated_clk  (controller_clk)
    );

    // MARCH ELEMENTS
    // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
    assign last_address = (|port_select[5:4]) ? LAST_ADDRESS_256 : LAST_ADDRESS_512;
    assign pair_element = (element != 3'd0) && (element != 3'd5);
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign address_end = descending ? (address == 9'd0) : (address == last_address);
    assign step_done = !pair_element || second_op;
    assign element_done = step_done && address_end;
    assign march_done = element_done && (element == 3'd5);
    assign op_read = (element == 3'd5) || (pair_element && !second_op);
    assign op_write = (element == 3'd0) || (pair_element && second_op);
    assign write_value = (element == 3'd1) || (element == 3'd3);
    assign read_expect = (element == 3'd2) || (element == 3'd4);
    assign issue = (state == MARCH) && run_synced;
    assign bist_enable = (state == ENABLE) || (state == MARCH) || (state == DISABLE && wait_count == 2'd0);

    // SEQUENCER
    always_ff @(posedge controller_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            aborting <= 1'b0;
            wait_count <= 2'd0;
            port_select <= '0;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 9'd0;
        end else if (scan_enable) begin
            state <= mbist_state_t'({state[1:0], aborting});
            {aborting, wait_count, port_select, element, second_op, address}
                <= {wait_count, port_select, element, second_op, address, scan_link[3]};
        end else begin
            case (state)
                IDLE: begin
                    aborting <= 1'b0;
                    wait_count <= 2'd0;
                    if (armed && run_synced) begin
                        state <= PREPARE;
                    end
                end

                // Functional RAM enables settle low under the unit reset before BIST_EN moves.
                PREPARE: begin
                    wait_count <= wait_count + 2'd1;
                    if (!run_synced) begin
                        aborting <= 1'b1;
                        state <= FINISH;
                    end else if (wait_count == 2'd3) begin
                        wait_count <= 2'd0;
                        port_select <= 9'b000000001;
                        state <= ENABLE;
                    end
                end

                // The macros forbid any access in the cycle before and after BIST_EN changes.
                ENABLE: begin
                    wait_count <= wait_count + 2'd1;
                    element <= 3'd0;
                    second_op <= 1'b0;
                    address <= 9'd0;
                    if (!run_synced) begin
                        aborting <= 1'b1;
                        wait_count <= 2'd0;
                        state <= DISABLE;
                    end else if (wait_count == 2'd1) begin
                        wait_count <= 2'd0;
                        state <= MARCH;
                    end
                end

                MARCH: begin
                    if (!run_synced) begin
                        aborting <= 1'b1;
                        state <= DISABLE;
                    end else begin
                        second_op <= pair_element && !second_op;
                        if (element_done) begin
                            element <= element + 3'd1;
                            address <= (element == 3'd2 || element == 3'd3) ? last_address : 9'd0;
                        end else if (step_done) begin
                            address <= descending ? address - 9'd1 : address + 9'd1;
                        end
                        if (march_done) begin
                            state <= DISABLE;
                        end
                    end
                end

                DISABLE: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd2) begin
                        wait_count <= 2'd0;
                        if (aborting || port_select[PORTS-1]) begin
                            state <= FINISH;
                        end else begin
                            port_select <= {port_select[PORTS-2:0], 1'b0};
                            state <= ENABLE;
                        end
                    end
                end

                FINISH: begin
                    port_select <= '0;
                    state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // RUN STATUS
    always_ff @(posedge controller_clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_active <= 1'b0;
            mbist_done <= 1'b0;
            status_done <= 1'b0;
            status_running <= 1'b0;
        end else if (scan_enable) begin
            {mbist_active, mbist_done, status_done, status_running}
                <= {mbist_done, status_done, status_running, scan_link[4]};
        end else begin
            mbist_done <= (state == FINISH);
            if (state == IDLE && armed && run_synced) begin
                mbist_active <= 1'b1;
                status_running <= 1'b1;
                status_done <= 1'b0;
            end else if (state == FINISH) begin
                mbist_active <= 1'b0;
                status_running <= 1'b0;
                status_done <= !aborting;
            end
        end
    end

    // PORT REGISTERS
    // Each macro port has its own output registers so they can be placed beside the macro.
    always_ff @(posedge controller_clk or negedge rst_n) begin
        if (!rst_n) begin
            port_en <= '0;
            port_men <= '0;
            port_wen <= '0;
            port_ren <= '0;
            port_data <= '0;
        end else if (scan_enable) begin
            {port_en, port_men, port_wen, port_ren, port_data}
                <= {port_en[PORTS-2:0], port_men, port_wen, port_ren, port_data, scan_link[5]};
        end else begin
            port_en <= port_select & {PORTS{bist_enable}};
            port_men <= port_select & {PORTS{issue}};
            port_wen <= port_select & {PORTS{issue && op_write}};
            port_ren <= port_select & {PORTS{issue && op_read}};
            for (int p = 0; p < PORTS; p++) begin
                if (port_select[p]) begin
                    port_data[p] <= write_value;
                end
            end
        end
    end

    always_ff @(posedge controller_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_bist_addr <= '0;
            state_bist_addr <= '0;
            pattern_bist_addr <= '0;
            symbol_bist_addr <= '0;
        end else if (scan_enable) begin
            {pattern_bist_addr, sample_bist_addr, state_bist_addr, symbol_bist_addr}
                <= {pattern_bist_addr[7:0], sample_bist_addr, state_bist_addr, symbol_bist_addr, scan_link[6]};
        end else begin
            for (int p = 0; p < 4; p++) begin
                if (port_select[p]) begin
                    sample_bist_addr[p] <= address;
                end
            end
            for (int p = 0; p < 2; p++) begin
                if (port_select[4 + p]) begin
                    state_bist_addr[p] <= address[7:0];
                end
            end
            if (port_select[6]) begin
                pattern_bist_addr <= address;
            end
            for (int p = 0; p < 2; p++) begin
                if (port_select[7 + p]) begin
                    symbol_bist_addr[p] <= address;
                end
            end
        end
    end

    assign sample_bist_en = port_en[3:0];
    assign sample_bist_men = port_men[3:0];
    assign sample_bist_wen = port_wen[3:0];
    assign sample_bist_ren = port_ren[3:0];
    assign sample_bist_data = port_data[3:0];
    assign state_bist_en = port_en[5:4];
    assign state_bist_men = port_men[5:4];
    assign state_bist_wen = port_wen[5:4];
    assign state_bist_ren = port_ren[5:4];
    assign state_bist_data = port_data[5:4];
    assign pattern_bist_en = port_en[6];
    assign pattern_bist_men = port_men[6];
    assign pattern_bist_wen = port_wen[6];
    assign pattern_bist_ren = port_ren[6];
    assign pattern_bist_data = port_data[6];
    assign symbol_bist_en = port_en[8:7];
    assign symbol_bist_men = port_men[8:7];
    assign symbol_bist_wen = port_wen[8:7];
    assign symbol_bist_ren = port_ren[8:7];
    assign symbol_bist_data = port_data[8:7];

    // READ CHECK
    // A read issued by the sequencer reaches the wrapper's read register three cycles later.
    always_ff @(posedge controller_clk or negedge rst_n) begin
        if (!rst_n) begin
            check_pipe <= 3'b000;
            expect_pipe <= 3'b000;
        end else if (scan_enable) begin
            {check_pipe, expect_pipe} <= {check_pipe[1:0], expect_pipe, scan_link[7]};
        end else begin
            check_pipe <= {check_pipe[1:0], issue && op_read};
            expect_pipe <= {expect_pipe[1:0], read_expect};
        end
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            read_ones[p] = &sample_dout[p];
            read_zeros[p] = ~|sample_dout[p];
        end
        for (int p = 0; p < 2; p++) begin
            read_ones[4 + p] = &state_dout[p];
            read_zeros[4 + p] = ~|state_dout[p];
        end
        read_ones[6] = &pattern_dout;
        read_zeros[6] = ~|pattern_dout;
        for (int p = 0; p < 2; p++) begin
            read_ones[7 + p] = &symbol_dout[p];
            read_zeros[7 + p] = ~|symbol_dout[p];
        end
    end

    assign selected_ones = |(port_select & read_ones);
    assign selected_zeros = |(port_select & read_zeros);
    assign mismatch = check_pipe[2] && (expect_pipe[2] ? !selected_ones : !selected_zeros);

    always_ff @(posedge controller_clk or negedge rst_n) begin
        if (!rst_n) begin
            status_fail <= 1'b0;
        end else if (scan_enable) begin
            status_fail <= scan_link[8];
        end else if (state == IDLE && armed && run_synced) begin
            status_fail <= 1'b0;
        end else if (mismatch) begin
            status_fail <= 1'b1;
        end
    end

endmodule
