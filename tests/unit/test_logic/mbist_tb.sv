// MBIST bench: TAP-driven March C- runs over the seven wrappers with the kit's SRAM models.
`timescale 1ns/1ps

module mbist_tb;

    localparam real CLK_HALF = 4.2553;
    localparam real TCK_HALF = 50.0;
    localparam int  PORTS = 9;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic tck = 1'b0;
    logic trst_n = 1'b0;
    logic tms = 1'b1;
    logic tdi = 1'b0;
    logic tdo;

    logic mbist_run;
    logic mbist_active;
    logic mbist_done;
    logic status_done;
    logic status_fail;
    logic status_running;
    logic bsr_capture;
    logic bsr_shift;
    logic bsr_update;
    logic extest;

    logic [3:0]       sample_bist_en;
    logic [3:0]       sample_bist_men;
    logic [3:0]       sample_bist_wen;
    logic [3:0]       sample_bist_ren;
    logic [3:0][8:0]  sample_bist_addr;
    logic [3:0]       sample_bist_data;
    logic [3:0][31:0] sample_dout;
    logic [1:0]       state_bist_en;
    logic [1:0]       state_bist_men;
    logic [1:0]       state_bist_wen;
    logic [1:0]       state_bist_ren;
    logic [1:0][7:0]  state_bist_addr;
    logic [1:0]       state_bist_data;
    logic [1:0][63:0] state_dout;
    logic             pattern_bist_en;
    logic             pattern_bist_men;
    logic             pattern_bist_wen;
    logic             pattern_bist_ren;
    logic [8:0]       pattern_bist_addr;
    logic             pattern_bist_data;
    logic [15:0]      pattern_dout;
    logic [1:0]       symbol_bist_en;
    logic [1:0]       symbol_bist_men;
    logic [1:0]       symbol_bist_wen;
    logic [1:0]       symbol_bist_ren;
    logic [1:0][8:0]  symbol_bist_addr;
    logic [1:0]       symbol_bist_data;
    logic [1:0][31:0] symbol_dout;

    logic [PORTS-1:0] port_en;
    logic [PORTS-1:0] port_men;
    logic [PORTS-1:0] port_wen;
    logic [PORTS-1:0] port_ren;

    int errors = 0;
    int active_cycles = 0;
    int done_pulses = 0;
    int writes [PORTS];
    int reads [PORTS];
    int fault_in_pass_case = 0;

    always #(CLK_HALF) clk = ~clk;
    always #(TCK_HALF) tck = ~tck;

    // TAP AND CONTROLLER
    jtag_tap tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .bsr_capture  (bsr_capture),
        .bsr_shift    (bsr_shift),
        .bsr_update   (bsr_update),
        .extest       (extest),
        .bsr_tdo      (1'b0),
        .mbist_run    (mbist_run),
        .mbist_done   (status_done),
        .mbist_fail   (status_fail),
        .mbist_running(status_running)
    );

    mbist_controller controller (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_enable      (1'b0),
        .scan_in          (1'b0),
        .scan_out         (),
        .run_level        (mbist_run),
        .mbist_active     (mbist_active),
        .mbist_done       (mbist_done),
        .status_done      (status_done),
        .status_fail      (status_fail),
        .status_running   (status_running),
        .sample_bist_en   (sample_bist_en),
        .sample_bist_men  (sample_bist_men),
        .sample_bist_wen  (sample_bist_wen),
        .sample_bist_ren  (sample_bist_ren),
        .sample_bist_addr (sample_bist_addr),
        .sample_bist_data (sample_bist_data),
        .sample_dout      (sample_dout),
        .state_bist_en    (state_bist_en),
        .state_bist_men   (state_bist_men),
        .state_bist_wen   (state_bist_wen),
        .state_bist_ren   (state_bist_ren),
        .state_bist_addr  (state_bist_addr),
        .state_bist_data  (state_bist_data),
        .state_dout       (state_dout),
        .pattern_bist_en  (pattern_bist_en),
        .pattern_bist_men (pattern_bist_men),
        .pattern_bist_wen (pattern_bist_wen),
        .pattern_bist_ren (pattern_bist_ren),
        .pattern_bist_addr(pattern_bist_addr),
        .pattern_bist_data(pattern_bist_data),
        .pattern_dout     (pattern_dout),
        .symbol_bist_en   (symbol_bist_en),
        .symbol_bist_men  (symbol_bist_men),
        .symbol_bist_wen  (symbol_bist_wen),
        .symbol_bist_ren  (symbol_bist_ren),
        .symbol_bist_addr (symbol_bist_addr),
        .symbol_bist_data (symbol_bist_data),
        .symbol_dout      (symbol_dout)
    );

    // WRAPPERS
    sram_2p_512x32 sample_ram_0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_enable(1'b0),
        .a_men      (1'b0),
        .a_wen      (1'b0),
        .a_ren      (1'b0),
        .a_addr     (9'd0),
        .a_din      (32'd0),
        .a_dout     (sample_dout[0]),
        .b_men      (1'b0),
        .b_wen      (1'b0),
        .b_ren      (1'b0),
        .b_addr     (9'd0),
        .b_din      (32'd0),
        .b_dout     (sample_dout[1]),
        .a_bist_en  (sample_bist_en[0]),
        .a_bist_men (sample_bist_men[0]),
        .a_bist_wen (sample_bist_wen[0]),
        .a_bist_ren (sample_bist_ren[0]),
        .a_bist_addr(sample_bist_addr[0]),
        .a_bist_din ({32{sample_bist_data[0]}}),
        .b_bist_en  (sample_bist_en[1]),
        .b_bist_men (sample_bist_men[1]),
        .b_bist_wen (sample_bist_wen[1]),
        .b_bist_ren (sample_bist_ren[1]),
        .b_bist_addr(sample_bist_addr[1]),
        .b_bist_din ({32{sample_bist_data[1]}})
    );

    sram_2p_512x32 sample_ram_1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_enable(1'b0),
        .a_men      (1'b0),
        .a_wen      (1'b0),
        .a_ren      (1'b0),
        .a_addr     (9'd0),
        .a_din      (32'd0),
        .a_dout     (sample_dout[2]),
        .b_men      (1'b0),
        .b_wen      (1'b0),
        .b_ren      (1'b0),
        .b_addr     (9'd0),
        .b_din      (32'd0),
        .b_dout     (sample_dout[3]),
        .a_bist_en  (sample_bist_en[2]),
        .a_bist_men (sample_bist_men[2]),
        .a_bist_wen (sample_bist_wen[2]),
        .a_bist_ren (sample_bist_ren[2]),
        .a_bist_addr(sample_bist_addr[2]),
        .a_bist_din ({32{sample_bist_data[2]}}),
        .b_bist_en  (sample_bist_en[3]),
        .b_bist_men (sample_bist_men[3]),
        .b_bist_wen (sample_bist_wen[3]),
        .b_bist_ren (sample_bist_ren[3]),
        .b_bist_addr(sample_bist_addr[3]),
        .b_bist_din ({32{sample_bist_data[3]}})
    );

    sram_1p_256x64 carrier_state_ram (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_enable(1'b0),
        .men        (1'b0),
        .wen        (1'b0),
        .ren        (1'b0),
        .addr       (8'd0),
        .din        (64'd0),
        .bm         (64'd0),
        .dout       (state_dout[0]),
        .bist_en    (state_bist_en[0]),
        .bist_men   (state_bist_men[0]),
        .bist_wen   (state_bist_wen[0]),
        .bist_ren   (state_bist_ren[0]),
        .bist_addr  (state_bist_addr[0]),
        .bist_din   ({64{state_bist_data[0]}}),
        .bist_bm    ({64{1'b1}})
    );

    sram_1p_256x64 timing_state_ram (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_enable(1'b0),
        .men        (1'b0),
        .wen        (1'b0),
        .ren        (1'b0),
        .addr       (8'd0),
        .din        (64'd0),
        .bm         (64'd0),
        .dout       (state_dout[1]),
        .bist_en    (state_bist_en[1]),
        .bist_men   (state_bist_men[1]),
        .bist_wen   (state_bist_wen[1]),
        .bist_ren   (state_bist_ren[1]),
        .bist_addr  (state_bist_addr[1]),
        .bist_din   ({64{state_bist_data[1]}}),
        .bist_bm    ({64{1'b1}})
    );

    sram_1p_512x16 hop_pattern_ram (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_enable(1'b0),
        .men        (1'b0),
        .wen        (1'b0),
        .ren        (1'b0),
        .addr       (9'd0),
        .din        (16'd0),
        .dout       (pattern_dout),
        .bist_en    (pattern_bist_en),
        .bist_men   (pattern_bist_men),
        .bist_wen   (pattern_bist_wen),
        .bist_ren   (pattern_bist_ren),
        .bist_addr  (pattern_bist_addr),
        .bist_din   ({16{pattern_bist_data}})
    );

    sram_1p_512x32 symbol_ram_0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_enable(1'b0),
        .men        (1'b0),
        .wen        (1'b0),
        .ren        (1'b0),
        .addr       (9'd0),
        .din        (32'd0),
        .dout       (symbol_dout[0]),
        .bist_en    (symbol_bist_en[0]),
        .bist_men   (symbol_bist_men[0]),
        .bist_wen   (symbol_bist_wen[0]),
        .bist_ren   (symbol_bist_ren[0]),
        .bist_addr  (symbol_bist_addr[0]),
        .bist_din   ({32{symbol_bist_data[0]}})
    );

    sram_1p_512x32 symbol_ram_1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_enable(1'b0),
        .men        (1'b0),
        .wen        (1'b0),
        .ren        (1'b0),
        .addr       (9'd0),
        .din        (32'd0),
        .dout       (symbol_dout[1]),
        .bist_en    (symbol_bist_en[1]),
        .bist_men   (symbol_bist_men[1]),
        .bist_wen   (symbol_bist_wen[1]),
        .bist_ren   (symbol_bist_ren[1]),
        .bist_addr  (symbol_bist_addr[1]),
        .bist_din   ({32{symbol_bist_data[1]}})
    );

    // MONITORS
    assign port_en = {symbol_bist_en, pattern_bist_en, state_bist_en, sample_bist_en};
    assign port_men = {symbol_bist_men, pattern_bist_men, state_bist_men, sample_bist_men};
    assign port_wen = {symbol_bist_wen, pattern_bist_wen, state_bist_wen, sample_bist_wen};
    assign port_ren = {symbol_bist_ren, pattern_bist_ren, state_bist_ren, sample_bist_ren};

    task automatic check(input logic condition, input string what);
        if (!condition) begin
            errors++;
            $display("FAIL %s at %0t", what, $time);
        end
    endtask

    // The macros allow no access in the cycle before or after BIST_EN changes. An rst_n in a run
    // clears BIST_EN at once, which is accepted because RAM contents are not kept across rst_n.
    logic             reset_seen = 1'b0;
    logic [PORTS-1:0] en_previous = '0;
    logic [PORTS-1:0] men_previous = '0;
    logic [PORTS-1:0] en_changed = '0;
    always @(negedge clk) begin
        for (int p = 0; p < PORTS; p++) begin
            if (en_changed[p] && port_men[p]) begin
                check(1'b0, $sformatf("port %0d access in the cycle after BIST_EN changed", p));
            end
            if (port_en[p] != en_previous[p] && (men_previous[p] || port_men[p]) && rst_n && !reset_seen) begin
                check(1'b0, $sformatf("port %0d access around a BIST_EN change", p));
            end
            if (port_men[p] && !port_en[p]) begin
                check(1'b0, $sformatf("port %0d BIST access without BIST_EN", p));
            end
            if (port_en[p] && !mbist_active) begin
                check(1'b0, $sformatf("port %0d BIST_EN outside a run", p));
            end
            if (port_men[p] && port_wen[p]) begin
                writes[p]++;
            end
            if (port_men[p] && port_ren[p]) begin
                reads[p]++;
            end
        end
        check($countones(port_en) <= 1, "more than one macro port under test");
        reset_seen <= !rst_n;
        en_changed <= port_en ^ en_previous;
        en_previous <= port_en;
        men_previous <= port_men;
        if (mbist_active) begin
            active_cycles++;
        end
        if (mbist_done) begin
            done_pulses++;
        end
    end

    // JTAG MASTER
    task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    task automatic move(input logic tms_value);
        logic unused;
        step(tms_value, 1'b0, unused);
    endtask

    task automatic load_ir(input logic [3:0] code);
        logic unused;
        move(1'b1);
        move(1'b1);
        move(1'b0);
        move(1'b0);
        for (int i = 0; i < 4; i++) begin
            step(i == 3, code[i], unused);
        end
        move(1'b1);
        move(1'b0);
    endtask

    // Writes the run bit and returns the captured status {running, fail, done, run}.
    task automatic mbist_access(input logic run, output logic [3:0] status);
        logic [7:0] captured;
        logic       bit_out;
        move(1'b1);
        move(1'b0);
        move(1'b0);
        for (int i = 0; i < 8; i++) begin
            step(i == 7, (i == 0) ? run : 1'b0, bit_out);
            captured[i] = bit_out;
        end
        move(1'b1);
        move(1'b0);
        status = captured[3:0];
    endtask

    task automatic clear_counts();
        active_cycles = 0;
        done_pulses = 0;
        for (int p = 0; p < PORTS; p++) begin
            writes[p] = 0;
            reads[p] = 0;
        end
    endtask

    task automatic wait_idle(input int limit_cycles, output int waited);
        waited = 0;
        while (mbist_active && waited < limit_cycles) begin
            @(posedge clk);
            waited++;
        end
    endtask

    task automatic expect_no_start(input int cycles, input string what);
        int started = 0;
        repeat (cycles) begin
            @(negedge clk);
            if (mbist_active) begin
                started = 1;
            end
        end
        check(started == 0, what);
    endtask

    task automatic pulse_rst_n();
        @(negedge clk);
        rst_n = 1'b0;
        #(200.0);
        rst_n = 1'b1;
    endtask

    task automatic inject_fault(input int port);
        case (port)
            0: force sample_ram_0.macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX[4] = 1'b0;
            1: force sample_ram_0.b_macro_dout[9] = 1'b1;
            2: force sample_ram_1.a_macro_dout[30] = 1'b0;
            3: force sample_ram_1.macro.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX[8] = 1'b1;
            4: force carrier_state_ram.macro_dout[63] = 1'b0;
            5: force timing_state_ram.macro.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX[0] = 1'b1;
            6: force hop_pattern_ram.macro_dout[0] = 1'b1;
            7: force symbol_ram_0.macro.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX[7] = 1'b0;
            default: force symbol_ram_1.macro_dout[16] = 1'b0;
        endcase
    endtask

    task automatic release_fault(input int port);
        case (port)
            0: release sample_ram_0.macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX[4];
            1: release sample_ram_0.b_macro_dout[9];
            2: release sample_ram_1.a_macro_dout[30];
            3: release sample_ram_1.macro.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX[8];
            4: release carrier_state_ram.macro_dout[63];
            5: release timing_state_ram.macro.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX[0];
            6: release hop_pattern_ram.macro_dout[0];
            7: release symbol_ram_0.macro.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX[7];
            default: release symbol_ram_1.macro_dout[16];
        endcase
    endtask

    // A full run of one port is 10 accesses per word.
    function automatic int port_words(input int port);
        return (port == 4 || port == 5) ? 256 : 512;
    endfunction

    task automatic full_run(input int fault_port, input logic expect_fail);
        logic [3:0] status;
        int         waited;
        int         full_cycles;
        clear_counts();
        mbist_access(1'b0, status);
        if (fault_port >= 0) begin
            inject_fault(fault_port);
        end
        mbist_access(1'b1, status);
        wait (mbist_active);
        wait_idle(60000, waited);
        check(!mbist_active, "run did not finish");
        repeat (4) @(posedge clk);
        if (fault_port >= 0) begin
            release_fault(fault_port);
        end
        full_cycles = active_cycles;
        mbist_access(1'b1, status);
        check(status == {1'b0, expect_fail, 1'b1, 1'b1}, $sformatf("status %b after run with fault on port %0d", status, fault_port));
        check(done_pulses == 1, $sformatf("%0d done pulses", done_pulses));
        if (fault_port < 0) begin
            $display("FIGURE mbist_cycles %0d", full_cycles);
            for (int p = 0; p < PORTS; p++) begin
                check(writes[p] == 5 * port_words(p), $sformatf("port %0d writes %0d", p, writes[p]));
                check(reads[p] == 5 * port_words(p), $sformatf("port %0d reads %0d", p, reads[p]));
            end
            for (int a = 0; a < 512; a++) begin
                check(sample_ram_0.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] == '0, "sample bank 0 left clear");
                check(sample_ram_1.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] == '0, "sample bank 1 left clear");
                check(hop_pattern_ram.macro.i_SRAM_1P_behavioral_bm_bist.memory[a] == '0, "pattern RAM left clear");
                check(symbol_ram_0.macro.i_SRAM_1P_behavioral_bm_bist.memory[a] == '0, "symbol bank 0 left clear");
                check(symbol_ram_1.macro.i_SRAM_1P_behavioral_bm_bist.memory[a] == '0, "symbol bank 1 left clear");
            end
            for (int a = 0; a < 256; a++) begin
                check(carrier_state_ram.macro.i_SRAM_1P_behavioral_bm_bist.memory[a] == '0, "carrier state left clear");
                check(timing_state_ram.macro.i_SRAM_1P_behavioral_bm_bist.memory[a] == '0, "timing state left clear");
            end
        end
    endtask

    // TESTS
    initial begin
        logic [3:0] status;
        int         waited;
        int         start_time;

        if ($test$plusargs("fault_in_pass_case")) begin
            fault_in_pass_case = 1;
        end

        // Power-up with both resets low
        #(200.0);
        rst_n = 1'b1;
        trst_n = 1'b1;
        move(1'b0);
        load_ir(4'b1000);

        // Pass case
        full_run(fault_in_pass_case ? 8 : -1, 1'b0);

        // Level held high: no second run
        expect_no_start(20000, "run restarted without the level going low");

        // rst_n alone with the level high
        pulse_rst_n();
        expect_no_start(20000, "rst_n alone started a run");
        mbist_access(1'b1, status);
        check(status == 4'b0001, $sformatf("status %b after rst_n", status));

        // Fault on each macro port
        for (int p = 0; p < PORTS; p++) begin
            full_run(p, 1'b1);
        end

        // Abort by clearing the level
        clear_counts();
        mbist_access(1'b0, status);
        mbist_access(1'b1, status);
        wait (mbist_active);
        repeat (3000) @(posedge clk);
        mbist_access(1'b0, status);
        check(status[3] == 1'b1, "running seen during the run");
        wait_idle(100, waited);
        check(!mbist_active, "abort by level did not stop the run");
        repeat (4) @(posedge clk);
        check(done_pulses == 1, $sformatf("%0d done pulses after abort", done_pulses));
        check(port_en == '0, "BIST_EN left on after abort");
        mbist_access(1'b0, status);
        check(status == 4'b0000, $sformatf("status %b after abort", status));

        // Abort by another instruction
        clear_counts();
        mbist_access(1'b1, status);
        wait (mbist_active);
        repeat (20000) @(posedge clk);
        load_ir(4'b1111);
        wait_idle(100, waited);
        check(!mbist_active, "abort by instruction did not stop the run");
        repeat (4) @(posedge clk);
        check(done_pulses == 1, "done pulse after instruction abort");
        load_ir(4'b1000);

        // trst_n alone during a run
        clear_counts();
        mbist_access(1'b1, status);
        wait (mbist_active);
        repeat (5000) @(posedge clk);
        @(negedge tck);
        trst_n = 1'b0;
        #(100.0);
        trst_n = 1'b1;
        start_time = active_cycles;
        wait_idle(100, waited);
        check(!mbist_active, "trst_n did not stop the run");
        check(done_pulses == 1, "done pulse after trst_n abort");
        expect_no_start(2000, "trst_n alone started a run");
        move(1'b0);
        load_ir(4'b1000);

        // rst_n alone during a run
        clear_counts();
        mbist_access(1'b1, status);
        wait (mbist_active);
        repeat (5000) @(posedge clk);
        pulse_rst_n();
        check(!mbist_active, "rst_n did not stop the run");
        check(port_en == '0, "BIST_EN left on after rst_n");
        expect_no_start(20000, "rst_n alone restarted a run");

        // A low level after rst_n arms the controller again
        full_run(-1, 1'b0);

        if (errors != 0) begin
            $fatal(1, "mbist_tb: %0d errors", errors);
        end
        $display("PASS mbist_tb");
        $finish;
    end

endmodule
