// IEEE 1149.1 test access port with IDCODE, boundary-scan and MBIST data registers.
module jtag_tap (
    input  logic tck,
    input  logic trst_n,
    input  logic tms,
    input  logic tdi,
    output logic tdo,

    // BOUNDARY SCAN
    output logic bsr_capture,
    output logic bsr_shift,
    output logic bsr_update,
    output logic extest,
    input  logic bsr_tdo,

    // MBIST
    output logic mbist_run,
    input  logic mbist_done,      // clk domain
    input  logic mbist_fail,      // clk domain
    input  logic mbist_running    // clk domain
);

    localparam logic [3:0]  EXTEST_CODE = 4'b0000;
    localparam logic [3:0]  IDCODE_CODE = 4'b0001;
    localparam logic [3:0]  SAMPLE_CODE = 4'b0010;
    localparam logic [3:0]  MBIST_CODE  = 4'b1000;
    localparam logic [31:0] IDCODE      = 32'h15047001;

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } tap_state_t;

    tap_state_t state;
    tap_state_t state_next;

    logic [3:0]  instruction;
    logic [3:0]  instruction_next;
    logic [3:0]  ir_shift;
    logic        bypass_shift;
    logic [31:0] idcode_shift;
    logic [7:0]  mbist_shift;
    logic [2:0]  mbist_status;
    logic        select_bsr;
    logic        select_idcode;
    logic        select_mbist;
    logic        dr_serial;
    logic        tdo_next;

    // STATE MACHINE
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // INSTRUCTION REGISTER
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= IDCODE_CODE;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    always_comb begin
        if (state == TEST_LOGIC_RESET) begin
            instruction_next = IDCODE_CODE;
        end else if (state == UPDATE_IR) begin
            instruction_next = ir_shift;
        end else begin
            instruction_next = instruction;
        end
    end

    // The instruction and the decoded EXTEST select are both registered so the output pin muxes never see a decode glitch.
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE_CODE;
            extest <= 1'b0;
        end else begin
            instruction <= instruction_next;
            extest <= (instruction_next == EXTEST_CODE);
        end
    end

    // DATA REGISTER SELECT
    assign select_bsr = (instruction == EXTEST_CODE) || (instruction == SAMPLE_CODE);
    assign select_idcode = (instruction == IDCODE_CODE);
    assign select_mbist = (instruction == MBIST_CODE);

    assign bsr_capture = select_bsr && (state == CAPTURE_DR);
    assign bsr_shift = select_bsr && (state == SHIFT_DR);
    assign bsr_update = select_bsr && (state == UPDATE_DR);

    // BYPASS AND IDCODE
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bypass_shift <= 1'b0;
            idcode_shift <= '0;
        end else if (state == CAPTURE_DR) begin
            bypass_shift <= 1'b0;
            idcode_shift <= IDCODE;
        end else if (state == SHIFT_DR) begin
            bypass_shift <= tdi;
            idcode_shift <= {tdi, idcode_shift[31:1]};
        end
    end

    // MBIST STATUS SYNCHRONIZER
    sync_2ff #(
        .WIDTH(3)
    ) mbist_status_sync (
        .clk        (tck),
        .rst_n      (trst_n),
        .scan_enable(1'b0),
        .scan_in    (1'b0),
        .d          ({mbist_running, mbist_fail, mbist_done}),
        .q          (mbist_status),
        .scan_out   ()
    );

    // MBIST DATA REGISTER
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            mbist_shift <= '0;
        end else if (select_mbist && (state == CAPTURE_DR)) begin
            mbist_shift <= {4'b0000, mbist_status, mbist_run};
        end else if (select_mbist && (state == SHIFT_DR)) begin
            mbist_shift <= {tdi, mbist_shift[7:1]};
        end
    end

    // The run level is cleared in the same edge that makes another instruction current.
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            mbist_run <= 1'b0;
        end else if (instruction_next != MBIST_CODE) begin
            mbist_run <= 1'b0;
        end else if (select_mbist && (state == UPDATE_DR)) begin
            mbist_run <= mbist_shift[0];
        end
    end

    // TDO
    always_comb begin
        if (select_bsr) begin
            dr_serial = bsr_tdo;
        end else if (select_idcode) begin
            dr_serial = idcode_shift[0];
        end else if (select_mbist) begin
            dr_serial = mbist_shift[0];
        end else begin
            dr_serial = bypass_shift;
        end
    end

    always_comb begin
        if (state == SHIFT_IR) begin
            tdo_next = ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo_next = dr_serial;
        end else begin
            tdo_next = 1'b0;
        end
    end

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else begin
            tdo <= tdo_next;
        end
    end

endmodule
