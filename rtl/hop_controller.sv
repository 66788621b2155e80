// Hop controller: pattern walk, synthesizer frames, state load and write-back, init sweep, front-end pads.
module hop_controller (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        scan_in,
    output logic        scan_out,
    input  logic        srst,
    input  logic        strobe8,
    input  logic        mbist_done,

    // SLOT TIMING
    input  logic        slot_start,
    input  logic        write_strobe,
    input  logic [8:0]  write_index,

    // HOST CONTROL
    input  logic        enable,
    input  logic        pattern_valid,
    input  logic [9:0]  pattern_len,
    input  logic [15:0] syn_high,
    input  logic        parity_invert,
    input  logic [5:0]  checker_clear,     // CHECKER bits 11:6 written with 1

    // PADS
    output logic        syn_clk,
    output logic        syn_data,
    output logic        syn_le,
    output logic        fe_rx_en,
    output logic        fe_hop,
    output logic [1:0]  fe_gain,

    // SLOT STATE
    output logic        hopping,
    output logic        init_busy,
    output logic        slot_active,
    output logic        slot_void,
    output logic [7:0]  slot_index,
    output logic [15:0] slot_number,
    output logic        state_read_strobe,
    output logic        nco_load,
    output logic [23:0] nco_freq,
    output logic [7:0]  state_mu,
    output logic        state_reset_flag,
    output logic        pattern_error,
    output logic        state_error,
    output logic [11:0] checker_status,    // CHECKER register layout

    // WRITE-BACK
    input  logic        wb_req,
    input  logic [7:0]  wb_index,
    input  logic [55:0] wb_carrier,
    input  logic [55:0] wb_timing,
    output logic        wb_done,

    // HOST PATTERN ACCESS
    input  logic        host_pattern_req,
    input  logic        host_pattern_we,
    input  logic [8:0]  host_pattern_addr,
    input  logic [13:0] host_pattern_wdata,   // bits 14:8 and 6:0 of the written word
    output logic        host_pattern_ack,
    output logic [15:0] host_pattern_rdata,

    // HOST STATE ACCESS
    input  logic        host_state_req,
    input  logic        host_state_we,
    input  logic [10:0] host_state_addr,   // timing select, entry, half
    input  logic [13:0] host_state_wdata,     // bits 14:8 and 6:0 of the written half
    output logic        host_state_ack,
    output logic [15:0] host_state_rdata,

    // HOP PATTERN RAM
    output logic        pattern_men,
    output logic        pattern_wen,
    output logic        pattern_ren,
    output logic [8:0]  pattern_addr,
    output logic [15:0] pattern_din,
    input  logic [15:0] pattern_dout,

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

    localparam logic [8:0] PATTERN_READ_INDEX = 9'd384;

    function automatic logic [63:0] pack_state(input logic [55:0] data);
        logic [63:0] word;
        for (int i = 0; i < 8; i++) begin
            word[8*i +: 7] = data[7*i +: 7];
            word[8*i+7] = ~^data[7*i +: 7];
        end
        return word;
    endfunction

    function automatic logic [15:0] pack_host_half(input logic [13:0] data, input logic invert);
        return {~^data[13:7] ^ invert, data[13:7], ~^data[6:0] ^ invert, data[6:0]};
    endfunction

    // SCAN
    logic [20:0] scan_link;

    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[20];

    // ENABLE
    logic hopping_now;
    logic srst_held;
    logic clear_start;

    // CLEAR START
    // A gate opens for the first cycle of srst only, since its registers then hold their clear values, so
    // the gates stay closed through an MBIST run, which holds srst.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            srst_held <= 1'b0;
        end else if (scan_enable) begin
            srst_held <= scan_link[0];
        end else begin
            srst_held <= srst;
        end
    end

    assign scan_link[1] = srst_held;

    assign clear_start = srst && !srst_held;

    assign hopping_now = enable & pattern_valid & ~init_busy;
    assign hopping = hopping_now;

    // PATTERN WALK
    logic        pattern_trigger;
    logic [8:0]  pattern_index;
    logic [2:0]  pattern_stage;
    logic [9:0]  pattern_data;      // frequency index and gain
    logic        pattern_rail0;
    logic        pattern_rail1;
    logic        pattern_checked;
    logic        pattern_good;
    logic        pattern_seen01;
    logic        pattern_seen10;
    logic        pattern_data_enable;
    logic        pattern_data_clk;

    assign pattern_trigger = write_strobe & (write_index == PATTERN_READ_INDEX) & hopping_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pattern_index <= '0;
        end else if (scan_enable) begin
            pattern_index <= {pattern_index[7:0], scan_link[1]};
        end else if (srst || !hopping_now) begin
            pattern_index <= '0;
        end else if (pattern_trigger) begin
            if ({1'b0, pattern_index} + 10'd1 >= pattern_len)
                pattern_index <= '0;
            else
                pattern_index <= pattern_index + 9'd1;
        end
    end

    assign scan_link[2] = pattern_index[8];

    // pattern_data keeps its last word when hopping stops instead of being cleared. It is
    // read only in the cycle after a load, so the old word is never used.
    assign pattern_data_enable = pattern_stage[2] | clear_start;

    clock_gate u_pattern_data_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (pattern_data_enable),
        .scan_enable(scan_enable),
        .gated_clk  (pattern_data_clk)
    );

    always_ff @(posedge pattern_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            pattern_data <= '0;
        end else if (scan_enable) begin
            pattern_data <= {pattern_data[8:0], scan_link[2]};
        end else if (srst || !hopping_now) begin
            pattern_data <= '0;
        end else begin
            pattern_data <= {pattern_dout[10:8], pattern_dout[6:0]};
        end
    end

    assign scan_link[3] = pattern_data[9];

    two_rail_tree #(.BYTES(2)) u_pattern_tree (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .scan_in     (scan_link[3]),
        .scan_out    (scan_link[4]),
        .srst        (srst),
        .word        (pattern_dout),
        .check       (pattern_stage[2]),
        .rail0       (pattern_rail0),
        .rail1       (pattern_rail1),
        .checked     (pattern_checked)
    );

    checker_monitor u_pattern_monitor (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_enable  (scan_enable),
        .scan_in      (scan_link[4]),
        .scan_out     (scan_link[5]),
        .srst         (srst),
        .rail0        (pattern_rail0),
        .rail1        (pattern_rail1),
        .check        (pattern_checked),
        .clear_seen01 (checker_clear[0]),
        .clear_seen10 (checker_clear[1]),
        .code_valid   (pattern_good),
        .seen01       (pattern_seen01),
        .seen10       (pattern_seen10)
    );

    // PATTERN RAM PORT
    // The hop read takes the port in the cycle after the trigger, ahead of any host access.
    logic       host_pattern_grant;
    logic       host_pattern_busy;
    logic       host_pattern_write_q;
    logic [2:0] host_pattern_stage;
    logic       pattern_port_enable;
    logic       pattern_port_clk;

    assign host_pattern_grant = host_pattern_req & ~host_pattern_busy & ~pattern_trigger;

    // The hop read comes only with write_strobe and the host access only with its request.
    assign pattern_port_enable = write_strobe | host_pattern_req | clear_start;

    clock_gate u_pattern_port_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (pattern_port_enable),
        .scan_enable(scan_enable),
        .gated_clk  (pattern_port_clk)
    );

    always_ff @(posedge pattern_port_clk or negedge rst_n) begin
        if (!rst_n) begin
            pattern_addr <= '0;
            pattern_din <= '0;
        end else if (scan_enable) begin
            {pattern_addr, pattern_din} <= {pattern_addr[7:0], pattern_din, scan_link[5]};
        end else if (srst) begin
            pattern_addr <= '0;
            pattern_din <= '0;
        end else if (pattern_trigger) begin
            pattern_addr <= pattern_index;
        end else if (host_pattern_grant) begin
            pattern_addr <= host_pattern_addr;
            pattern_din <= pack_host_half(host_pattern_wdata, parity_invert);
        end
    end

    assign scan_link[6] = pattern_addr[8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pattern_men <= 1'b0;
            pattern_wen <= 1'b0;
            pattern_ren <= 1'b0;
            pattern_stage <= '0;
            host_pattern_busy <= 1'b0;
            host_pattern_write_q <= 1'b0;
            host_pattern_stage <= '0;
        end else if (scan_enable) begin
            {pattern_men, pattern_wen, pattern_ren, pattern_stage, host_pattern_busy, host_pattern_write_q, host_pattern_stage} <=
                {pattern_wen, pattern_ren, pattern_stage, host_pattern_busy, host_pattern_write_q, host_pattern_stage, scan_link[6]};
        end else if (srst) begin
            pattern_men <= 1'b0;
            pattern_wen <= 1'b0;
            pattern_ren <= 1'b0;
            pattern_stage <= '0;
            host_pattern_busy <= 1'b0;
            host_pattern_write_q <= 1'b0;
            host_pattern_stage <= '0;
        end else begin
            pattern_men <= pattern_trigger | host_pattern_grant;
            pattern_wen <= host_pattern_grant & host_pattern_we;
            pattern_ren <= pattern_trigger | (host_pattern_grant & ~host_pattern_we);
            pattern_stage <= {pattern_stage[1:0], pattern_trigger};
            host_pattern_stage <= {host_pattern_stage[1:0], host_pattern_grant};
            if (host_pattern_grant) begin
                host_pattern_busy <= 1'b1;
                host_pattern_write_q <= host_pattern_we;
            end else if (host_pattern_ack) begin
                host_pattern_busy <= 1'b0;
            end
        end
    end

    assign scan_link[7] = pattern_men;

    assign host_pattern_ack = host_pattern_write_q ? host_pattern_stage[0] : host_pattern_stage[2];
    assign host_pattern_rdata = pattern_dout;

    // NEXT SLOT PLAN
    // Decided from the pattern word read at j = 384 of the slot before.
    logic       next_planned;
    logic       next_good;
    logic [7:0] next_index;
    logic [1:0] next_gain;
    logic       next_enable;
    logic       next_clk;
    logic       synth_start;

    assign synth_start = pattern_checked & pattern_good & hopping_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_planned <= 1'b0;
            next_good <= 1'b0;
        end else if (scan_enable) begin
            {next_planned, next_good} <= {next_good, scan_link[7]};
        end else if (srst || !hopping_now) begin
            next_planned <= 1'b0;
            next_good <= 1'b0;
        end else if (pattern_checked) begin
            next_planned <= 1'b1;
            next_good <= pattern_good;
        end else if (slot_start) begin
            next_planned <= 1'b0;
        end
    end

    assign scan_link[8] = next_planned;

    // next_index and next_gain keep their values when hopping stops instead of being
    // cleared. They are read only while next_planned is set, and are loaded with it.
    assign next_enable = pattern_checked | clear_start;

    clock_gate u_next_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (next_enable),
        .scan_enable(scan_enable),
        .gated_clk  (next_clk)
    );

    always_ff @(posedge next_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_index <= '0;
            next_gain <= '0;
        end else if (scan_enable) begin
            {next_index, next_gain} <= {next_index[6:0], next_gain, scan_link[8]};
        end else if (srst || !hopping_now) begin
            next_index <= '0;
            next_gain <= '0;
        end else begin
            next_index <= pattern_data[7:0];
            next_gain <= pattern_data[9:8];
        end
    end

    assign scan_link[9] = next_index[7];

    synth_serial u_synth_serial (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_enable  (scan_enable),
        .scan_in      (scan_link[9]),
        .scan_out     (scan_link[10]),
        .srst         (srst),
        .strobe8      (strobe8),
        .start        (synth_start),
        .start_window (pattern_checked),
        .word         ({syn_high, pattern_data[7:0]}),
        .syn_clk      (syn_clk),
        .syn_data     (syn_data),
        .syn_le       (syn_le)
    );

    // START WINDOW ASSERTION
    // The port's shift register is clocked in every start window, and the equivalence proof of its clear
    // assumes that start comes only inside one. The disable goes through its own net, because a property
    // that reads the asynchronous reset itself counts as a synchronous use of it.
    logic checks_enabled;

    assign checks_enabled = rst_n && !scan_enable;

    synth_start_in_window: assert property (@(posedge clk) disable iff (!checks_enabled)
        synth_start |-> pattern_checked)
        else $error("synthesizer frame started outside a start window");

    // SLOT BOUNDARY
    logic slot_begins;
    logic load_request;
    logic first_slot;
    logic slot_rx;
    logic retune_pending;
    logic [1:0] slot_gain;
    logic slot_enable;
    logic slot_clk;

    assign slot_begins = slot_start & next_planned & hopping_now;
    assign load_request = slot_begins & next_good;

    // SLOT NUMBER AND INDEX
    assign slot_enable = slot_start | clear_start;

    clock_gate u_slot_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (slot_enable),
        .scan_enable(scan_enable),
        .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_index <= '0;
            slot_number <= '0;
            slot_gain <= '0;
        end else if (scan_enable) begin
            {slot_index, slot_number, slot_gain} <= {slot_index[6:0], slot_number, slot_gain, scan_link[10]};
        end else if (srst) begin
            slot_index <= '0;
            slot_number <= '0;
            slot_gain <= '0;
        end else if (slot_begins) begin
            slot_number <= first_slot ? 16'd0 : slot_number + 16'd1;
            if (next_good) begin
                slot_index <= next_index;
                slot_gain <= next_gain;
            end
        end
    end

    assign scan_link[11] = slot_index[7];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active <= 1'b0;
            slot_void <= 1'b0;
            first_slot <= 1'b1;
            slot_rx <= 1'b0;
            retune_pending <= 1'b0;
            pattern_error <= 1'b0;
        end else if (scan_enable) begin
            {slot_active, slot_void, first_slot, slot_rx, retune_pending, pattern_error} <=
                {slot_void, first_slot, slot_rx, retune_pending, pattern_error, scan_link[11]};
        end else if (srst) begin
            slot_active <= 1'b0;
            slot_void <= 1'b0;
            first_slot <= 1'b1;
            slot_rx <= 1'b0;
            retune_pending <= 1'b0;
            pattern_error <= 1'b0;
        end else begin
            pattern_error <= slot_begins & ~next_good;

            if (!hopping_now)
                first_slot <= 1'b1;

            if (slot_begins) begin
                first_slot <= 1'b0;
                slot_active <= next_good;
                slot_void <= ~next_good;
                slot_rx <= next_good;
            end else if (slot_start) begin
                slot_active <= 1'b0;
                slot_void <= 1'b0;
                slot_rx <= 1'b0;
            end

            if (load_request)
                retune_pending <= 1'b1;
            else if (strobe8)
                retune_pending <= 1'b0;
        end
    end

    assign scan_link[12] = slot_active;

    // FRONT-END PAD REGISTERS
    // They change only in a strobe cycle, which is what the output timing exception assumes.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_rx_en <= 1'b0;
            fe_hop <= 1'b0;
            fe_gain <= '0;
        end else if (scan_enable) begin
            {fe_rx_en, fe_hop, fe_gain} <= {fe_hop, fe_gain, scan_link[12]};
        end else if (strobe8) begin
            if (srst) begin
                fe_rx_en <= 1'b0;
                fe_hop <= 1'b0;
                fe_gain <= '0;
            end else begin
                fe_rx_en <= slot_rx;
                fe_hop <= retune_pending;
                fe_gain <= slot_gain;
            end
        end
    end

    assign scan_link[13] = fe_rx_en;

    // STATE LOAD
    // Address in cycle c (state_read_strobe), read registers in c+2, checked rails and
    // nco_load in c+3, so the NCO holds the new word after the fourth edge.
    logic        load_data_valid;
    logic [23:0] load_freq;
    logic [7:0]  load_mu;
    logic        carrier_rail0;
    logic        carrier_rail1;
    logic        carrier_checked;
    logic        carrier_good;
    logic        carrier_seen01;
    logic        carrier_seen10;
    logic        timing_rail0;
    logic        timing_rail1;
    logic        timing_checked;
    logic        timing_good;
    logic        timing_seen01;
    logic        timing_seen10;
    logic        state_good;
    logic        load_enable;
    logic        load_clk;

    assign load_enable = load_data_valid | clear_start;

    clock_gate u_load_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (load_enable),
        .scan_enable(scan_enable),
        .gated_clk  (load_clk)
    );

    always_ff @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_freq <= '0;
            load_mu <= '0;
        end else if (scan_enable) begin
            {load_freq, load_mu} <= {load_freq[22:0], load_mu, scan_link[13]};
        end else if (srst) begin
            load_freq <= '0;
            load_mu <= '0;
        end else begin
            load_freq <= {carrier_dout[26:24], carrier_dout[22:16], carrier_dout[14:8], carrier_dout[6:0]};
            load_mu <= {timing_dout[8], timing_dout[6:0]};
        end
    end

    assign scan_link[14] = load_freq[23];

    two_rail_tree #(.BYTES(8)) u_carrier_tree (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .scan_in     (scan_link[14]),
        .scan_out    (scan_link[15]),
        .srst        (srst),
        .word        (carrier_dout),
        .check       (load_data_valid),
        .rail0       (carrier_rail0),
        .rail1       (carrier_rail1),
        .checked     (carrier_checked)
    );

    checker_monitor u_carrier_monitor (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_enable  (scan_enable),
        .scan_in      (scan_link[15]),
        .scan_out     (scan_link[16]),
        .srst         (srst),
        .rail0        (carrier_rail0),
        .rail1        (carrier_rail1),
        .check        (carrier_checked),
        .clear_seen01 (checker_clear[2]),
        .clear_seen10 (checker_clear[3]),
        .code_valid   (carrier_good),
        .seen01       (carrier_seen01),
        .seen10       (carrier_seen10)
    );

    two_rail_tree #(.BYTES(8)) u_timing_tree (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .scan_in     (scan_link[16]),
        .scan_out    (scan_link[17]),
        .srst        (srst),
        .word        (timing_dout),
        .check       (load_data_valid),
        .rail0       (timing_rail0),
        .rail1       (timing_rail1),
        .checked     (timing_checked)
    );

    checker_monitor u_timing_monitor (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_enable  (scan_enable),
        .scan_in      (scan_link[17]),
        .scan_out     (scan_link[18]),
        .srst         (srst),
        .rail0        (timing_rail0),
        .rail1        (timing_rail1),
        .check        (timing_checked),
        .clear_seen01 (checker_clear[4]),
        .clear_seen10 (checker_clear[5]),
        .code_valid   (timing_good),
        .seen01       (timing_seen01),
        .seen10       (timing_seen10)
    );

    // Either word failing puts both back to the reset state.
    assign state_good = carrier_good & timing_good;
    assign nco_load = carrier_checked;
    assign nco_freq = state_good ? load_freq : 24'd0;
    assign state_mu = state_good ? load_mu : 8'd0;
    assign state_reset_flag = ~state_good;
    assign state_error = carrier_checked & ~state_good;

    assign checker_status = {timing_seen10, timing_seen01, carrier_seen10, carrier_seen01,
                             pattern_seen10, pattern_seen01,
                             timing_rail0, timing_rail1, carrier_rail0, carrier_rail1,
                             pattern_rail0, pattern_rail1};

    // WRITE-BACK AND INIT SWEEP
    logic        writeback_request;
    logic        writeback_grant;
    logic        init_request;
    logic        init_grant;
    logic [7:0]  init_index;
    logic [63:0] init_word;
    logic        state_port_enable;

    // A write-back in a void slot is acknowledged and dropped.
    assign writeback_request = wb_req & ~slot_void;
    assign wb_done = writeback_grant | (wb_req & slot_void);

    // A hop load comes only with slot_start, and every other request is a flop held until
    // it is served.
    assign state_port_enable = slot_start | wb_req | init_request | host_state_req | clear_start;

    state_init u_state_init (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .scan_in     (scan_link[18]),
        .scan_out    (scan_link[19]),
        .srst        (srst),
        .restart     (mbist_done),
        .grant       (init_grant),
        .request     (init_request),
        .index       (init_index),
        .word        (init_word),
        .busy        (init_busy)
    );

    state_arbiter u_state_arbiter (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_enable       (scan_enable),
        .scan_in           (scan_link[19]),
        .scan_out          (scan_link[20]),
        .srst              (srst),
        .port_enable       (state_port_enable),
        .load_request      (load_request),
        .load_index        (next_index),
        .state_read_strobe (state_read_strobe),
        .load_data_valid   (load_data_valid),
        .writeback_request (writeback_request),
        .writeback_index   (wb_index),
        .writeback_carrier (pack_state(wb_carrier)),
        .writeback_timing  (pack_state(wb_timing)),
        .writeback_grant   (writeback_grant),
        .init_request      (init_request),
        .init_index        (init_index),
        .init_word         (init_word),
        .init_grant        (init_grant),
        .host_request      (host_state_req),
        .host_write        (host_state_we),
        .host_timing       (host_state_addr[10]),
        .host_index        (host_state_addr[9:2]),
        .host_half         (host_state_addr[1:0]),
        .host_wdata        (pack_host_half(host_state_wdata, parity_invert)),
        .host_ack          (host_state_ack),
        .host_rdata        (host_state_rdata),
        .carrier_men       (carrier_men),
        .carrier_wen       (carrier_wen),
        .carrier_ren       (carrier_ren),
        .carrier_addr      (carrier_addr),
        .carrier_din       (carrier_din),
        .carrier_bm        (carrier_bm),
        .carrier_dout      (carrier_dout),
        .timing_men        (timing_men),
        .timing_wen        (timing_wen),
        .timing_ren        (timing_ren),
        .timing_addr       (timing_addr),
        .timing_din        (timing_din),
        .timing_bm         (timing_bm),
        .timing_dout       (timing_dout)
    );

endmodule
