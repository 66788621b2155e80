// Correlator bank: reads the unique word from the sample buffer and broadcasts it to the correlator lanes.
module correlator_bank #(
    parameter int LANES = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  srst,
    input  logic                  scan_enable,
    input  logic                  scan_in,
    output logic                  scan_out,

    // SEARCH CONTROL
    input  logic                  search_start,
    input  logic                  bank_select,
    input  logic [127:0]          unique_word,
    input  logic [15:0]           bin_step,
    output logic                  search_first_read,
    output logic                  lanes_busy,
    output logic [15:0]           search_bin_step,

    // SAMPLE BUFFER PORT B
    output logic                  sample_read_enable,
    output logic [8:0]            sample_read_address,
    output logic                  sample_read_bank,
    input  logic [31:0]           sample_data_0,
    input  logic [31:0]           sample_data_1,

    // MAGNITUDES
    output logic                  magnitude_valid,
    output logic [LANES*17-1:0]   lane_magnitudes
);

    localparam int GROUPS = (16 + LANES - 1) / LANES;
    localparam logic [3:0] DRAIN_CYCLES = 4'd8;   // lane stages after the broadcast register

    logic              search_accept;
    logic              clock_enable;
    logic [3:0]        drain_count;

    logic              setup_enable;
    logic              group_enable;
    logic              step_enable;
    logic              setup_clk;
    logic              group_clk;
    logic              step_clk;

    logic              pass_first;
    logic              pass_last;
    logic              search_last;
    logic [5:0]        symbol;
    logic [1:0]        group;

    logic              valid_1;
    logic              first_1;
    logic              last_1;
    logic              search_last_1;
    logic              symbol_i_1;
    logic              symbol_q_1;
    logic [1:0]        group_1;

    logic              valid_2;
    logic              first_2;
    logic              last_2;
    logic              search_last_2;
    logic              symbol_i_2;
    logic              symbol_q_2;
    logic [1:0]        group_2;
    logic [15:0]       group_step;     // step of the group's bin 0

    logic [15:0]       lanes_step;      // LANES * BIN_STEP
    logic [15:0]       group_offset_step;

    logic [31:0]       sample_word;
    logic signed [8:0] broadcast_i;
    logic signed [8:0] broadcast_q;
    logic              broadcast_valid;
    logic              broadcast_first;
    logic              broadcast_last;
    logic              broadcast_search_last;
    logic              broadcast_symbol_i;
    logic              broadcast_symbol_q;
    logic [3:0]        flag_count;
    logic              flag_window;     // the lanes' pass flags may move
    logic [15:0]       lane_offset_step [LANES];    // l * BIN_STEP
    logic [15:0]       lane_step [LANES];
    logic [LANES-1:0]  lane_active;

    logic [LANES-1:0]  lane_valid;
    logic [LANES-1:0]  gated_clk;
    logic              srst_held;
    logic              clear_start;

    logic [8:0]        scan_link;
    logic [3*LANES:0]  lane_link;       // one segment a lane, in lane order

    // SCAN
    assign scan_link[0] = scan_in;
    assign scan_link[1] = lanes_busy;
    assign scan_link[2] = srst_held;
    assign scan_link[3] = sample_read_bank;
    assign scan_link[5] = valid_1;
    assign scan_link[6] = group_step[15];
    assign scan_link[7] = broadcast_i[8];
    assign scan_link[8] = flag_count[3];
    assign lane_link[0] = scan_link[8];
    assign scan_out = lane_link[3*LANES];

    // SEARCH START
    // A start is taken only when the lanes have drained.
    assign search_accept = search_start && !lanes_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lanes_busy <= 1'b0;
            drain_count <= '0;
        end else if (scan_enable) begin
            {lanes_busy, drain_count} <= {drain_count, scan_link[0]};
        end else if (srst) begin
            lanes_busy <= 1'b0;
            drain_count <= '0;
        end else if (search_accept) begin
            lanes_busy <= 1'b1;
            drain_count <= '0;
        end else if (broadcast_search_last) begin
            drain_count <= DRAIN_CYCLES;
        end else if (drain_count != 4'd0) begin
            lanes_busy <= (drain_count != 4'd1);
            drain_count <= drain_count - 4'd1;
        end
    end

    // CLEAR START
    // A gate opens for the first cycle of srst only, since its registers then hold their clear values, so
    // the gates stay closed through an MBIST run, which holds srst.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            srst_held <= 1'b0;
        end else if (scan_enable) begin
            srst_held <= scan_link[1];
        end else begin
            srst_held <= srst;
        end
    end

    assign clear_start = srst && !srst_held;

    // SEARCH SETTINGS
    // The bin step and its multiples are held for the whole search, which also keeps a single adder in front
    // of each step register. They and the lane offsets load only on a start, which is taken only while the
    // lanes are idle, so they are clocked only then. The load keeps its condition, because the gate stays
    // open for the whole idle time.
    assign setup_enable = search_accept || clear_start;

    clock_gate u_setup_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (setup_enable),
        .scan_enable(scan_enable),
        .gated_clk  (setup_clk)
    );

    always_ff @(posedge setup_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_read_bank <= 1'b0;
            search_bin_step <= '0;
            lanes_step <= '0;
        end else if (scan_enable) begin
            {sample_read_bank, search_bin_step, lanes_step} <= {search_bin_step, lanes_step, scan_link[2]};
        end else if (srst) begin
            sample_read_bank <= 1'b0;
            search_bin_step <= '0;
            lanes_step <= '0;
        end else if (search_accept) begin
            sample_read_bank <= bank_select;
            search_bin_step <= bin_step;
            lanes_step <= 16'(LANES) * bin_step;
        end
    end

    // PASS SEQUENCER
    pass_sequencer #(
        .GROUPS(GROUPS)
    ) u_sequencer (
        .clk         (clk),
        .rst_n       (rst_n),
        .srst        (srst),
        .scan_enable (scan_enable),
        .scan_in     (scan_link[3]),
        .scan_out    (scan_link[4]),
        .start       (search_accept),
        .running     (sample_read_enable),
        .first_read  (search_first_read),
        .read_address(sample_read_address),
        .symbol      (symbol),
        .group       (group),
        .pass_first  (pass_first),
        .pass_last   (pass_last),
        .search_last (search_last)
    );

    // READ LATENCY
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            first_1 <= 1'b0;
            last_1 <= 1'b0;
            search_last_1 <= 1'b0;
            symbol_i_1 <= 1'b0;
            symbol_q_1 <= 1'b0;
            group_1 <= '0;
            valid_2 <= 1'b0;
            first_2 <= 1'b0;
            last_2 <= 1'b0;
            search_last_2 <= 1'b0;
            symbol_i_2 <= 1'b0;
            symbol_q_2 <= 1'b0;
            group_2 <= '0;
        end else if (scan_enable) begin
            {valid_1, first_1, last_1, search_last_1, symbol_i_1, symbol_q_1, group_1,
             valid_2, first_2, last_2, search_last_2, symbol_i_2, symbol_q_2, group_2}
                <= {first_1, last_1, search_last_1, symbol_i_1, symbol_q_1, group_1,
                    valid_2, first_2, last_2, search_last_2, symbol_i_2, symbol_q_2, group_2, scan_link[4]};
        end else if (srst) begin
            valid_1 <= 1'b0;
            first_1 <= 1'b0;
            last_1 <= 1'b0;
            search_last_1 <= 1'b0;
            symbol_i_1 <= 1'b0;
            symbol_q_1 <= 1'b0;
            group_1 <= '0;
            valid_2 <= 1'b0;
            first_2 <= 1'b0;
            last_2 <= 1'b0;
            search_last_2 <= 1'b0;
            symbol_i_2 <= 1'b0;
            symbol_q_2 <= 1'b0;
            group_2 <= '0;
        end else begin
            valid_1 <= sample_read_enable;
            first_1 <= pass_first;
            last_1 <= pass_last;
            search_last_1 <= search_last;
            symbol_i_1 <= unique_word[{symbol, 1'b1}];
            symbol_q_1 <= unique_word[{symbol, 1'b0}];
            group_1 <= group;
            valid_2 <= valid_1;
            first_2 <= first_1;
            last_2 <= last_1;
            search_last_2 <= search_last_1;
            symbol_i_2 <= symbol_i_1;
            symbol_q_2 <= symbol_q_1;
            group_2 <= group_1;
        end
    end

    // GROUP STEP
    // Bin b turns by (b - 8) * BIN_STEP a symbol, and bin 0 of group g is g * LANES.
    assign group_offset_step = group_1[1] ? (lanes_step << 1) : (group_1[0] ? lanes_step : 16'd0);

    // The group step and the lane steps change only when a new pass reaches them, so they load with the
    // pass's first flag, on first_1 and first_2. Between searches they keep the last pass's values, which no
    // lane uses.
    assign group_enable = first_1 || clear_start;
    assign step_enable = first_2 || clear_start;

    clock_gate u_group_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (group_enable),
        .scan_enable(scan_enable),
        .gated_clk  (group_clk)
    );

    clock_gate u_step_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (step_enable),
        .scan_enable(scan_enable),
        .gated_clk  (step_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
            group_step <= '0;
        end else if (scan_enable) begin
            group_step <= {group_step[14:0], scan_link[5]};
        end else if (srst) begin
            group_step <= '0;
        end else begin
            group_step <= group_offset_step - (search_bin_step << 3);
        end
    end

    // BROADCAST REGISTER
    assign sample_word = sample_read_bank ? sample_data_1 : sample_data_0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            broadcast_i <= '0;
            broadcast_q <= '0;
            broadcast_valid <= 1'b0;
            broadcast_first <= 1'b0;
            broadcast_last <= 1'b0;
            broadcast_search_last <= 1'b0;
            broadcast_symbol_i <= 1'b0;
            broadcast_symbol_q <= 1'b0;
        end else if (scan_enable) begin
            {broadcast_i, broadcast_q, broadcast_valid, broadcast_first, broadcast_last, broadcast_search_last,
             broadcast_symbol_i, broadcast_symbol_q}
                <= {broadcast_i[7:0], broadcast_q, broadcast_valid, broadcast_first, broadcast_last,
                    broadcast_search_last, broadcast_symbol_i, broadcast_symbol_q, scan_link[6]};
        end else if (srst) begin
            broadcast_i <= '0;
            broadcast_q <= '0;
            broadcast_valid <= 1'b0;
            broadcast_first <= 1'b0;
            broadcast_last <= 1'b0;
            broadcast_search_last <= 1'b0;
            broadcast_symbol_i <= 1'b0;
            broadcast_symbol_q <= 1'b0;
        end else begin
            broadcast_i <= sample_word[24:16];
            broadcast_q <= sample_word[8:0];
            broadcast_valid <= valid_2;
            broadcast_first <= first_2;
            broadcast_last <= last_2;
            broadcast_search_last <= search_last_2;
            broadcast_symbol_i <= symbol_i_2;
            broadcast_symbol_q <= symbol_q_2;
        end
    end

    // LANE FLAG WINDOW
    // A lane's pass flags move from the broadcast of a pass's first or last sample until its magnitude flag
    // falls, DRAIN_CYCLES later, so the lanes clock them only in that window.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_count <= '0;
            flag_window <= 1'b0;
        end else if (scan_enable) begin
            {flag_count, flag_window} <= {flag_count[2:0], flag_window, scan_link[7]};
        end else if (srst) begin
            flag_count <= '0;
            flag_window <= 1'b0;
        end else if (first_2 || last_2) begin
            flag_count <= DRAIN_CYCLES;
            flag_window <= 1'b1;
        end else if (flag_count != 4'd0) begin
            flag_count <= flag_count - 4'd1;
            flag_window <= 1'b1;
        end else begin
            flag_window <= 1'b0;
        end
    end

    // LANES
    // Every lane keeps its clock from the search start until its last magnitude is out, and srst opens the
    // gates so that the synchronous reset reaches the lanes.
    assign clock_enable = lanes_busy || clear_start;

    for (genvar l = 0; l < LANES; l++) begin : lanes
        assign lane_link[3*l+1] = lane_offset_step[l][15];
        assign lane_link[3*l+2] = lane_step[l][15];

        always_ff @(posedge setup_clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_offset_step[l] <= '0;
            end else if (scan_enable) begin
                lane_offset_step[l] <= {lane_offset_step[l][14:0], lane_link[3*l]};
            end else if (srst) begin
                lane_offset_step[l] <= '0;
            end else if (search_accept) begin
                lane_offset_step[l] <= 16'(l) * bin_step;
            end
        end

        always_ff @(posedge step_clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_step[l] <= '0;
                lane_active[l] <= 1'b0;
            end else if (scan_enable) begin
                {lane_step[l], lane_active[l]} <= {lane_step[l][14:0], lane_active[l], lane_link[3*l+1]};
            end else if (srst) begin
                lane_step[l] <= '0;
                lane_active[l] <= 1'b0;
            end else begin
                lane_step[l] <= group_step + lane_offset_step[l];
                lane_active[l] <= (6'(group_2) * 6'(LANES) + 6'(l)) < 6'd16;
            end
        end

        clock_gate u_clock_gate (
            .clk        (clk),
            .reset_n    (rst_n),
            .enable     (clock_enable),
            .scan_enable(scan_enable),
            .gated_clk  (gated_clk[l])
        );

        correlator_lane u_lane (
            .clk            (gated_clk[l]),
            .rst_n          (rst_n),
            .srst           (srst),
            .scan_enable    (scan_enable),
            .scan_in        (lane_link[3*l+2]),
            .scan_out       (lane_link[3*l+3]),
            .valid          (broadcast_valid),
            .first          (broadcast_first),
            .last           (broadcast_last),
            .flag_window    (flag_window),
            .active         (lane_active[l]),
            .sample_i       (broadcast_i),
            .sample_q       (broadcast_q),
            .symbol_i       (broadcast_symbol_i),
            .symbol_q       (broadcast_symbol_q),
            .step           (lane_step[l]),
            .magnitude      (lane_magnitudes[17*l +: 17]),
            .magnitude_valid(lane_valid[l])
        );
    end

    // Lane 0 holds a bin in every pass, so its flag marks each set of magnitudes.
    assign magnitude_valid = lane_valid[0];

endmodule
