// Receiver core: the units, their RAMs, boundary scan and the test logic.
module pager_core #(
    parameter int LANES = 8
) (
    input  logic       adc_clk,
    input  logic [7:0] adc_i,
    input  logic [7:0] adc_q,
    input  logic       clk,
    input  logic       rst_n,
    input  logic       tck,
    input  logic       tms,
    input  logic       tdi,
    input  logic       trst_n,
    output logic       tdo,
    input  logic       spi_sck,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       irq,
    output logic       syn_clk,
    output logic       syn_data,
    output logic       syn_le,
    output logic       fe_rx_en,
    output logic       fe_hop,
    output logic [1:0] fe_gain,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [2:0] scan_in,
    output logic [2:0] scan_out
);

    localparam logic [8:0] SEARCH_START_INDEX = 9'd292;

    // RESETS AND TEST CONTROL
    logic rst_n_clk;
    logic rst_n_adc;
    logic scan_enable;

    // TAP AND BOUNDARY SCAN
    logic bsr_capture;
    logic bsr_shift;
    logic bsr_update;
    logic extest;
    logic bsr_tdo;
    logic mbist_run;
    logic spi_miso_core;
    logic irq_core;
    logic syn_clk_core;
    logic syn_data_core;
    logic syn_le_core;
    logic fe_rx_en_core;
    logic fe_hop_core;
    logic [1:0] fe_gain_core;

    // MBIST
    logic             mbist_active;
    logic             mbist_done;
    logic             mbist_status_done;
    logic             mbist_status_fail;
    logic             mbist_status_running;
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
    logic [1:0]       symbol_bist_en;
    logic [1:0]       symbol_bist_men;
    logic [1:0]       symbol_bist_wen;
    logic [1:0]       symbol_bist_ren;
    logic [1:0][8:0]  symbol_bist_addr;
    logic [1:0]       symbol_bist_data;
    logic [1:0][31:0] symbol_dout;

    // INPUT STAGE
    logic        bank0_a_men;
    logic        bank0_a_wen;
    logic [8:0]  bank0_a_addr;
    logic [31:0] bank0_a_din;
    logic        bank1_a_men;
    logic        bank1_a_wen;
    logic [8:0]  bank1_a_addr;
    logic [31:0] bank1_a_din;
    logic [8:0]  write_index;
    logic        write_bank;
    logic        write_strobe;
    logic        slot_start;
    logic        slip_applied;
    logic [15:0] adc_captured;     // ADC pins one adc_clk edge later, for the observe cells

    // HOP CONTROLLER
    logic        hopping;
    logic        init_busy;
    logic        slot_active;
    logic        slot_void;
    logic [7:0]  slot_index;
    logic [15:0] slot_number;
    logic        state_read_strobe;
    logic        nco_load;
    logic [23:0] nco_freq;
    logic [7:0]  state_mu;
    logic        state_reset_flag;
    logic        pattern_error;
    logic        state_error;
    logic [11:0] checker_status;
    logic        wb_done;
    logic        pattern_men;
    logic        pattern_wen;
    logic        pattern_ren;
    logic [8:0]  pattern_addr;
    logic [15:0] pattern_din;
    logic [15:0] pattern_dout;
    logic        carrier_men;
    logic        carrier_wen;
    logic        carrier_ren;
    logic [7:0]  carrier_addr;
    logic [63:0] carrier_din;
    logic [63:0] carrier_bm;
    logic        timing_men;
    logic        timing_wen;
    logic        timing_ren;
    logic [7:0]  timing_addr;
    logic [63:0] timing_din;
    logic [63:0] timing_bm;

    // CORRELATOR BANK AND PEAK SEARCH
    logic                  search_start;
    logic                  search_first_read;
    logic [15:0]           search_bin_step;
    logic                  correlator_read_enable;
    logic [8:0]            correlator_read_address;
    logic                  correlator_read_bank;
    logic                  magnitude_valid;
    logic [LANES*17-1:0]   lane_magnitudes;
    logic                  search_active;
    logic                  search_done;
    logic [11:0]           search_cycles;
    logic                  wb_req;
    logic [7:0]            wb_index;
    logic [55:0]           wb_carrier;
    logic [55:0]           wb_timing;
    logic                  slip_drop;
    logic                  slip_repeat;
    logic [3:0]            result_b_best;
    logic signed [3:0]     result_t_best;
    logic signed [1:0]     result_dq;
    logic signed [7:0]     result_mu_new;
    logic                  result_detected;
    logic [7:0]            result_index;
    logic [15:0]           result_slot_number;
    logic                  result_state_reset;
    logic [8:0]            search_result;

    // DEMODULATOR
    logic [1:0]  demod_read_enable;
    logic [8:0]  demod_read_address;
    logic        demod_symbol0_men;
    logic        demod_symbol0_wen;
    logic [8:0]  demod_symbol0_addr;
    logic [31:0] demod_symbol0_din;
    logic        demod_symbol1_men;
    logic        demod_symbol1_wen;
    logic [8:0]  demod_symbol1_addr;
    logic [31:0] demod_symbol1_din;
    logic        demod_active;
    logic        fill_bank;
    logic [1:0]  bank_ready;
    logic        overflow;
    logic        carrier_error_valid;
    logic        carrier_phase_update;

    // HOST INTERFACE
    logic         strobe8;
    logic         enable;
    logic         parity_invert;
    logic         pattern_valid;
    logic [9:0]   pattern_len;
    logic [15:0]  syn_high;
    logic [15:0]  bin_step;
    logic [15:0]  detect_threshold;
    logic [3:0]   kp_shift;
    logic [3:0]   ki_shift;
    logic [3:0]   soft_shift;
    logic [127:0] unique_word;
    logic [1:0]   bank_release;
    logic [5:0]   checker_clear;
    logic         host_pattern_req;
    logic         host_pattern_we;
    logic [8:0]   host_pattern_addr;
    logic [13:0]  host_pattern_wdata;
    logic         host_pattern_ack;
    logic [15:0]  host_pattern_rdata;
    logic         host_state_req;
    logic         host_state_we;
    logic [10:0]  host_state_addr;
    logic [13:0]  host_state_wdata;
    logic         host_state_ack;
    logic [15:0]  host_state_rdata;
    logic         symbol_ram_req;
    logic [9:0]   symbol_ram_addr;
    logic         symbol_ram_ack;
    logic [31:0]  symbol_ram_rdata;

    // SAMPLE BANK PORT B
    logic [1:0]  sample_b_men;
    logic [1:0]  sample_b_addr_select;
    logic [8:0]  sample_b_addr [2];

    // SYMBOL BANK ACCESS
    logic        host_symbol_grant;
    logic [1:0]  host_symbol_read;
    logic        host_symbol_pending;
    logic [1:0]  host_symbol_stage;
    logic        host_symbol_bank;
    logic        symbol0_men;
    logic [8:0]  symbol0_addr;
    logic        symbol1_men;
    logic [8:0]  symbol1_addr;

    // SCAN CHAINS
    // Chain 0 holds the adc_clk registers. Chain 1 holds the SRAM read registers and the
    // correlator bank, and chain 2 the other clk registers, so that the two are about equal.
    logic [2:0] chain_head;
    logic [2:0] chain_tail;
    logic [2:0] chain0_link;
    logic [8:0] chain1_link;
    logic [8:0] chain2_link;

    assign chain0_link[0] = chain_head[0];
    assign chain1_link[0] = chain_head[1];
    assign chain2_link[0] = chain_head[2];
    assign chain_tail = {chain2_link[8], chain1_link[8], chain0_link[2]};

    // RESET SYNCHRONIZERS
    reset_sync u_clk_reset_sync (
        .clk        (clk),
        .rst_n_in   (rst_n),
        .test_mode  (test_mode),
        .scan_enable(scan_enable),
        .scan_in    (chain2_link[0]),
        .scan_out   (chain2_link[1]),
        .rst_n_out  (rst_n_clk)
    );

    reset_sync u_adc_reset_sync (
        .clk        (adc_clk),
        .rst_n_in   (rst_n),
        .test_mode  (test_mode),
        .scan_enable(scan_enable),
        .scan_in    (chain0_link[0]),
        .scan_out   (chain0_link[1]),
        .rst_n_out  (rst_n_adc)
    );

    // TEST CONTROL
    test_control u_test_control (
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .chain_tail (chain_tail),
        .scan_enable(scan_enable),
        .chain_head (chain_head),
        .scan_out   (scan_out)
    );

    // TAP
    jtag_tap u_jtag_tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .bsr_capture  (bsr_capture),
        .bsr_shift    (bsr_shift),
        .bsr_update   (bsr_update),
        .extest       (extest),
        .bsr_tdo      (bsr_tdo),
        .mbist_run    (mbist_run),
        .mbist_done   (mbist_status_done),
        .mbist_fail   (mbist_status_fail),
        .mbist_running(mbist_status_running)
    );

    // BOUNDARY SCAN
    boundary_scan u_boundary_scan (
        .tck          (tck),
        .trst_n       (trst_n),
        .capture      (bsr_capture),
        .shift        (bsr_shift),
        .update       (bsr_update),
        .extest       (extest),
        .tdi          (tdi),
        .tdo          (bsr_tdo),
        .adc_i        (adc_captured[15:8]),
        .adc_q        (adc_captured[7:0]),
        .rst_n        (rst_n),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso_core(spi_miso_core),
        .irq_core     (irq_core),
        .syn_clk_core (syn_clk_core),
        .syn_data_core(syn_data_core),
        .syn_le_core  (syn_le_core),
        .fe_rx_en_core(fe_rx_en_core),
        .fe_hop_core  (fe_hop_core),
        .fe_gain_core (fe_gain_core),
        .spi_miso     (spi_miso),
        .irq          (irq),
        .syn_clk      (syn_clk),
        .syn_data     (syn_data),
        .syn_le       (syn_le),
        .fe_rx_en     (fe_rx_en),
        .fe_hop       (fe_hop),
        .fe_gain      (fe_gain)
    );

    // MBIST CONTROLLER
    mbist_controller u_mbist_controller (
        .clk              (clk),
        .rst_n            (rst_n_clk),
        .scan_enable      (scan_enable),
        .scan_in          (chain2_link[1]),
        .scan_out         (chain2_link[2]),
        .run_level        (mbist_run),
        .mbist_active     (mbist_active),
        .mbist_done       (mbist_done),
        .status_done      (mbist_status_done),
        .status_fail      (mbist_status_fail),
        .status_running   (mbist_status_running),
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

    // INPUT STAGE
    input_stage u_input_stage (
        .adc_clk     (adc_clk),
        .adc_rst_n   (rst_n_adc),
        .clk         (clk),
        .rst_n       (rst_n_clk),
        .scan_enable (scan_enable),
        .scan_in     (chain2_link[2]),
        .scan_out    (chain2_link[3]),
        .adc_scan_in (chain0_link[1]),
        .adc_scan_out(chain0_link[2]),
        .srst        (mbist_active),
        .adc_i       (adc_i),
        .adc_q       (adc_q),
        .nco_load    (nco_load),
        .nco_freq    (nco_freq),
        .slip_drop   (slip_drop),
        .slip_repeat (slip_repeat),
        .sample_valid(),
        .sample_i    (),
        .sample_q    (),
        .bank0_a_men (bank0_a_men),
        .bank0_a_wen (bank0_a_wen),
        .bank0_a_addr(bank0_a_addr),
        .bank0_a_din (bank0_a_din),
        .bank1_a_men (bank1_a_men),
        .bank1_a_wen (bank1_a_wen),
        .bank1_a_addr(bank1_a_addr),
        .bank1_a_din (bank1_a_din),
        .write_index (write_index),
        .write_bank  (write_bank),
        .write_strobe(write_strobe),
        .slot_start  (slot_start),
        .slip_applied(slip_applied),
        .adc_captured(adc_captured)
    );

    // HOP CONTROLLER
    hop_controller u_hop_controller (
        .clk               (clk),
        .rst_n             (rst_n_clk),
        .scan_enable       (scan_enable),
        .scan_in           (chain2_link[3]),
        .scan_out          (chain2_link[4]),
        .srst              (mbist_active),
        .strobe8           (strobe8),
        .mbist_done        (mbist_done),
        .slot_start        (slot_start),
        .write_strobe      (write_strobe),
        .write_index       (write_index),
        .enable            (enable),
        .pattern_valid     (pattern_valid),
        .pattern_len       (pattern_len),
        .syn_high          (syn_high),
        .parity_invert     (parity_invert),
        .checker_clear     (checker_clear),
        .syn_clk           (syn_clk_core),
        .syn_data          (syn_data_core),
        .syn_le            (syn_le_core),
        .fe_rx_en          (fe_rx_en_core),
        .fe_hop            (fe_hop_core),
        .fe_gain           (fe_gain_core),
        .hopping           (hopping),
        .init_busy         (init_busy),
        .slot_active       (slot_active),
        .slot_void         (slot_void),
        .slot_index        (slot_index),
        .slot_number       (slot_number),
        .state_read_strobe (state_read_strobe),
        .nco_load          (nco_load),
        .nco_freq          (nco_freq),
        .state_mu          (state_mu),
        .state_reset_flag  (state_reset_flag),
        .pattern_error     (pattern_error),
        .state_error       (state_error),
        .checker_status    (checker_status),
        .wb_req            (wb_req),
        .wb_index          (wb_index),
        .wb_carrier        (wb_carrier),
        .wb_timing         (wb_timing),
        .wb_done           (wb_done),
        .host_pattern_req  (host_pattern_req),
        .host_pattern_we   (host_pattern_we),
        .host_pattern_addr (host_pattern_addr),
        .host_pattern_wdata(host_pattern_wdata),
        .host_pattern_ack  (host_pattern_ack),
        .host_pattern_rdata(host_pattern_rdata),
        .host_state_req    (host_state_req),
        .host_state_we     (host_state_we),
        .host_state_addr   (host_state_addr),
        .host_state_wdata  (host_state_wdata),
        .host_state_ack    (host_state_ack),
        .host_state_rdata  (host_state_rdata),
        .pattern_men       (pattern_men),
        .pattern_wen       (pattern_wen),
        .pattern_ren       (pattern_ren),
        .pattern_addr      (pattern_addr),
        .pattern_din       (pattern_din),
        .pattern_dout      (pattern_dout),
        .carrier_men       (carrier_men),
        .carrier_wen       (carrier_wen),
        .carrier_ren       (carrier_ren),
        .carrier_addr      (carrier_addr),
        .carrier_din       (carrier_din),
        .carrier_bm        (carrier_bm),
        .carrier_dout      (state_dout[0]),
        .timing_men        (timing_men),
        .timing_wen        (timing_wen),
        .timing_ren        (timing_ren),
        .timing_addr       (timing_addr),
        .timing_din        (timing_din),
        .timing_bm         (timing_bm),
        .timing_dout       (state_dout[1])
    );

    // SEARCH START
    // The search of an active slot starts once sample 292 is in the current bank.
    assign search_start = write_strobe && (write_index == SEARCH_START_INDEX) && slot_active;

    // CORRELATOR BANK
    correlator_bank #(
        .LANES(LANES)
    ) u_correlator_bank (
        .clk                (clk),
        .rst_n              (rst_n_clk),
        .srst               (mbist_active),
        .scan_enable        (scan_enable),
        .scan_in            (chain1_link[7]),
        .scan_out           (chain1_link[8]),
        .search_start       (search_start),
        .bank_select        (write_bank),
        .unique_word        (unique_word),
        .bin_step           (bin_step),
        .search_first_read  (search_first_read),
        .lanes_busy         (),
        .search_bin_step    (search_bin_step),
        .sample_read_enable (correlator_read_enable),
        .sample_read_address(correlator_read_address),
        .sample_read_bank   (correlator_read_bank),
        .sample_data_0      (sample_dout[1]),
        .sample_data_1      (sample_dout[3]),
        .magnitude_valid    (magnitude_valid),
        .lane_magnitudes    (lane_magnitudes)
    );

    // PEAK SEARCH
    peak_search #(
        .LANES(LANES)
    ) u_peak_search (
        .clk               (clk),
        .rst_n             (rst_n_clk),
        .srst              (mbist_active),
        .scan_enable       (scan_enable),
        .scan_in           (chain2_link[4]),
        .scan_out          (chain2_link[5]),
        .search_begin      (search_first_read),
        .magnitude_valid   (magnitude_valid),
        .lane_magnitudes   (lane_magnitudes),
        .bin_step          (search_bin_step),
        .detect_threshold  (detect_threshold),
        .search_active     (search_active),
        .search_done       (search_done),
        .state_freq        (nco_freq),
        .state_mu          (state_mu),
        .slot_index        (slot_index),
        .slot_number       (slot_number),
        .slot_void         (slot_void),
        .state_reset_flag  (state_reset_flag),
        .wb_req            (wb_req),
        .wb_index          (wb_index),
        .wb_carrier        (wb_carrier),
        .wb_timing         (wb_timing),
        .wb_done           (wb_done),
        .search_writeback  (),
        .search_cycles     (search_cycles),
        .slip_drop         (slip_drop),
        .slip_repeat       (slip_repeat),
        .result_b_best     (result_b_best),
        .result_t_best     (result_t_best),
        .result_dq         (result_dq),
        .result_mu_new     (result_mu_new),
        .result_detected   (result_detected),
        .result_index      (result_index),
        .result_slot_number(result_slot_number),
        .result_state_reset(result_state_reset)
    );

    assign search_result = {result_detected, 4'(result_t_best + 4'sd4), result_b_best};

    // DEMODULATOR
    demodulator u_demodulator (
        .clk                 (clk),
        .rst_n               (rst_n_clk),
        .srst                (mbist_active),
        .scan_enable         (scan_enable),
        .scan_in             (chain2_link[5]),
        .scan_out            (chain2_link[6]),
        .slot_start          (slot_start),
        .write_strobe        (write_strobe),
        .write_index         (write_index),
        .write_bank          (write_bank),
        .slip_applied        (slip_applied),
        .result_valid        (search_done),
        .b_best              (result_b_best),
        .t_best              (result_t_best),
        .dq                  (result_dq),
        .mu_new              (result_mu_new),
        .detected            (result_detected),
        .slot_number         (result_slot_number),
        .freq_index          (result_index),
        .state_reset_flag    (result_state_reset),
        .slot_void           (slot_void),
        .uw                  (unique_word),
        .bin_step            (search_bin_step),
        .loop_gain           ({soft_shift, ki_shift, kp_shift}),
        .symbol_ack          (|bank_release),
        .symbol_ack_bank     (bank_release[1]),
        .sample_read_enable  (demod_read_enable),
        .sample_read_address (demod_read_address),
        .sample_read_data_0  (sample_dout[1]),
        .sample_read_data_1  (sample_dout[3]),
        .symbol_ram0_men     (demod_symbol0_men),
        .symbol_ram0_wen     (demod_symbol0_wen),
        .symbol_ram0_addr    (demod_symbol0_addr),
        .symbol_ram0_din     (demod_symbol0_din),
        .symbol_ram1_men     (demod_symbol1_men),
        .symbol_ram1_wen     (demod_symbol1_wen),
        .symbol_ram1_addr    (demod_symbol1_addr),
        .symbol_ram1_din     (demod_symbol1_din),
        .demod_active        (demod_active),
        .fill_bank           (fill_bank),
        .bank_ready          (bank_ready),
        .overflow            (overflow),
        .carrier_error_valid (carrier_error_valid),
        .carrier_phase_update(carrier_phase_update)
    );

    // HOST INTERFACE
    host_interface u_host_interface (
        .clk               (clk),
        .rst_n             (rst_n_clk),
        .scan_enable       (scan_enable),
        .scan_in           (chain2_link[6]),
        .scan_out          (chain2_link[7]),
        .spi_sck           (spi_sck),
        .spi_cs_n          (spi_cs_n),
        .spi_mosi          (spi_mosi),
        .spi_miso          (spi_miso_core),
        .irq               (irq_core),
        .strobe8           (strobe8),
        .enable            (enable),
        .parity_invert     (parity_invert),
        .pattern_valid     (pattern_valid),
        .pattern_len       (pattern_len),
        .syn_high          (syn_high),
        .bin_step          (bin_step),
        .detect_threshold  (detect_threshold),
        .kp_shift          (kp_shift),
        .ki_shift          (ki_shift),
        .soft_shift        (soft_shift),
        .uw                (unique_word),
        .bank_release      (bank_release),
        .checker_clear     (checker_clear),
        .mbist_active      (mbist_active),
        .mbist_done        (mbist_done),
        .init_busy         (init_busy),
        .hopping           (hopping),
        .pattern_error     (pattern_error),
        .state_error       (state_error),
        .slot_number       (slot_number),
        .checker_status    (checker_status),
        .bank_ready        (bank_ready),
        .overflow_event    (overflow),
        .symbol_fill_bank  (fill_bank),
        .search_done       (search_done),
        .search_result     (search_result),
        .search_cycles     (search_cycles),
        .slip_drop         (slip_drop),
        .slip_repeat       (slip_repeat),
        .host_pattern_req  (host_pattern_req),
        .host_pattern_we   (host_pattern_we),
        .host_pattern_addr (host_pattern_addr),
        .host_pattern_wdata(host_pattern_wdata),
        .host_pattern_ack  (host_pattern_ack),
        .host_pattern_rdata(host_pattern_rdata),
        .host_state_req    (host_state_req),
        .host_state_we     (host_state_we),
        .host_state_addr   (host_state_addr),
        .host_state_wdata  (host_state_wdata),
        .host_state_ack    (host_state_ack),
        .host_state_rdata  (host_state_rdata),
        .symbol_ram_req    (symbol_ram_req),
        .symbol_ram_addr   (symbol_ram_addr),
        .symbol_ram_ack    (symbol_ram_ack),
        .symbol_ram_rdata  (symbol_ram_rdata)
    );

    // SAMPLE BANK PORT B OWNERSHIP
    // The correlator owns port B of the bank being written and the demodulator that of the other bank.
    assign sample_b_addr_select[0] = !write_bank;
    assign sample_b_addr_select[1] = write_bank;
    assign sample_b_men[0] = sample_b_addr_select[0] ? (correlator_read_enable && !correlator_read_bank) : demod_read_enable[0];
    assign sample_b_men[1] = sample_b_addr_select[1] ? (correlator_read_enable && correlator_read_bank) : demod_read_enable[1];
    assign sample_b_addr[0] = sample_b_addr_select[0] ? correlator_read_address : demod_read_address;
    assign sample_b_addr[1] = sample_b_addr_select[1] ? correlator_read_address : demod_read_address;

    // SYMBOL BANK ACCESS
    // A demodulator write takes the bank; the host read goes in the first cycle the bank is free
    // and is answered from the read register two cycles later.
    assign host_symbol_grant = symbol_ram_req && !host_symbol_pending && !(symbol_ram_addr[9] ? demod_symbol1_men : demod_symbol0_men);
    assign host_symbol_read[0] = host_symbol_grant && !symbol_ram_addr[9];
    assign host_symbol_read[1] = host_symbol_grant && symbol_ram_addr[9];

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            host_symbol_pending <= 1'b0;
            host_symbol_stage <= 2'b00;
            host_symbol_bank <= 1'b0;
        end else if (scan_enable) begin
            {host_symbol_pending, host_symbol_stage, host_symbol_bank} <=
                {host_symbol_stage, host_symbol_bank, chain2_link[7]};
        end else if (mbist_active) begin
            host_symbol_pending <= 1'b0;
            host_symbol_stage <= 2'b00;
            host_symbol_bank <= 1'b0;
        end else begin
            host_symbol_stage <= {host_symbol_stage[0], host_symbol_grant};
            if (host_symbol_grant) begin
                host_symbol_pending <= 1'b1;
                host_symbol_bank <= symbol_ram_addr[9];
            end else if (host_symbol_stage[1]) begin
                host_symbol_pending <= 1'b0;
            end
        end
    end

    assign chain2_link[8] = host_symbol_pending;
    assign symbol_ram_ack = host_symbol_stage[1];
    assign symbol_ram_rdata = host_symbol_bank ? symbol_dout[1] : symbol_dout[0];

    assign symbol0_men = demod_symbol0_men || host_symbol_read[0];
    assign symbol1_men = demod_symbol1_men || host_symbol_read[1];
    assign symbol0_addr = demod_symbol0_men ? demod_symbol0_addr : symbol_ram_addr[8:0];
    assign symbol1_addr = demod_symbol1_men ? demod_symbol1_addr : symbol_ram_addr[8:0];

    // SAMPLE BANKS
    sram_2p_512x32 sample_ram_0 (
        .clk        (clk),
        .rst_n      (rst_n_clk),
        .scan_enable (scan_enable),
        .scan_in     (chain1_link[0]),
        .scan_out    (chain1_link[1]),
        .a_men      (bank0_a_men),
        .a_wen      (bank0_a_wen),
        .a_ren      (1'b0),
        .a_addr     (bank0_a_addr),
        .a_din      (bank0_a_din),
        .a_dout     (sample_dout[0]),
        .b_men      (sample_b_men[0]),
        .b_wen      (1'b0),
        .b_ren      (sample_b_men[0]),
        .b_addr     (sample_b_addr[0]),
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
        .rst_n      (rst_n_clk),
        .scan_enable (scan_enable),
        .scan_in     (chain1_link[1]),
        .scan_out    (chain1_link[2]),
        .a_men      (bank1_a_men),
        .a_wen      (bank1_a_wen),
        .a_ren      (1'b0),
        .a_addr     (bank1_a_addr),
        .a_din      (bank1_a_din),
        .a_dout     (sample_dout[2]),
        .b_men      (sample_b_men[1]),
        .b_wen      (1'b0),
        .b_ren      (sample_b_men[1]),
        .b_addr     (sample_b_addr[1]),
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

    // STATE RAMS
    sram_1p_256x64 carrier_state_ram (
        .clk      (clk),
        .rst_n    (rst_n_clk),
        .scan_enable (scan_enable),
        .scan_in     (chain1_link[2]),
        .scan_out    (chain1_link[3]),
        .men      (carrier_men),
        .wen      (carrier_wen),
        .ren      (carrier_ren),
        .addr     (carrier_addr),
        .din      (carrier_din),
        .bm       (carrier_bm),
        .dout     (state_dout[0]),
        .bist_en  (state_bist_en[0]),
        .bist_men (state_bist_men[0]),
        .bist_wen (state_bist_wen[0]),
        .bist_ren (state_bist_ren[0]),
        .bist_addr(state_bist_addr[0]),
        .bist_din ({64{state_bist_data[0]}}),
        .bist_bm  ({64{1'b1}})
    );

    sram_1p_256x64 timing_state_ram (
        .clk      (clk),
        .rst_n    (rst_n_clk),
        .scan_enable (scan_enable),
        .scan_in     (chain1_link[3]),
        .scan_out    (chain1_link[4]),
        .men      (timing_men),
        .wen      (timing_wen),
        .ren      (timing_ren),
        .addr     (timing_addr),
        .din      (timing_din),
        .bm       (timing_bm),
        .dout     (state_dout[1]),
        .bist_en  (state_bist_en[1]),
        .bist_men (state_bist_men[1]),
        .bist_wen (state_bist_wen[1]),
        .bist_ren (state_bist_ren[1]),
        .bist_addr(state_bist_addr[1]),
        .bist_din ({64{state_bist_data[1]}}),
        .bist_bm  ({64{1'b1}})
    );

    // PATTERN RAM
    sram_1p_512x16 hop_pattern_ram (
        .clk      (clk),
        .rst_n    (rst_n_clk),
        .scan_enable (scan_enable),
        .scan_in     (chain1_link[4]),
        .scan_out    (chain1_link[5]),
        .men      (pattern_men),
        .wen      (pattern_wen),
        .ren      (pattern_ren),
        .addr     (pattern_addr),
        .din      (pattern_din),
        .dout     (pattern_dout),
        .bist_en  (pattern_bist_en),
        .bist_men (pattern_bist_men),
        .bist_wen (pattern_bist_wen),
        .bist_ren (pattern_bist_ren),
        .bist_addr(pattern_bist_addr),
        .bist_din ({16{pattern_bist_data}})
    );

    // SYMBOL BANKS
    sram_1p_512x32 symbol_ram_0 (
        .clk      (clk),
        .rst_n    (rst_n_clk),
        .scan_enable (scan_enable),
        .scan_in     (chain1_link[5]),
        .scan_out    (chain1_link[6]),
        .men      (symbol0_men),
        .wen      (demod_symbol0_wen),
        .ren      (host_symbol_read[0]),
        .addr     (symbol0_addr),
        .din      (demod_symbol0_din),
        .dout     (symbol_dout[0]),
        .bist_en  (symbol_bist_en[0]),
        .bist_men (symbol_bist_men[0]),
        .bist_wen (symbol_bist_wen[0]),
        .bist_ren (symbol_bist_ren[0]),
        .bist_addr(symbol_bist_addr[0]),
        .bist_din ({32{symbol_bist_data[0]}})
    );

    sram_1p_512x32 symbol_ram_1 (
        .clk      (clk),
        .rst_n    (rst_n_clk),
        .scan_enable (scan_enable),
        .scan_in     (chain1_link[6]),
        .scan_out    (chain1_link[7]),
        .men      (symbol1_men),
        .wen      (demod_symbol1_wen),
        .ren      (host_symbol_read[1]),
        .addr     (symbol1_addr),
        .din      (demod_symbol1_din),
        .dout     (symbol_dout[1]),
        .bist_en  (symbol_bist_en[1]),
        .bist_men (symbol_bist_men[1]),
        .bist_wen (symbol_bist_wen[1]),
        .bist_ren (symbol_bist_ren[1]),
        .bist_addr(symbol_bist_addr[1]),
        .bist_din ({32{symbol_bist_data[1]}})
    );

    // SCHEDULE AND LATENCY ASSERTIONS
    // The properties are disabled through their own net, because one that reads the asynchronous reset
    // itself counts as a synchronous use of it. Latency windows look back with $past, since the simulator
    // takes no ranged delay. The two slot flags are read only by the properties, so they stay off the
    // scan chains and synthesis leaves no cells for them. Test mode turns the properties off, since a
    // shift loads any state.
    logic checks_enabled;
    logic slot_searched;            // a search of this slot has ended
    logic previous_slot_searched;   // the slot before this one was active and searched

    assign checks_enabled = rst_n_clk && !mbist_active && !test_mode;

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            slot_searched <= 1'b0;
            previous_slot_searched <= 1'b0;
        end else if (mbist_active) begin
            slot_searched <= 1'b0;
            previous_slot_searched <= 1'b0;
        end else if (slot_start) begin
            slot_searched <= 1'b0;
            previous_slot_searched <= slot_searched && !slot_void;
        end else if (search_done) begin
            slot_searched <= 1'b1;
        end
    end

    hop_state_load: assert property (@(posedge clk) disable iff (!checks_enabled)
        $past(state_read_strobe, 4) |-> nco_load || $past(nco_load) || $past(nco_load, 2) || $past(nco_load, 3))
        else $error("NCO load register not written 1 to 4 cycles after the hop-state read");

    carrier_loop_latency: assert property (@(posedge clk) disable iff (!checks_enabled)
        $past(carrier_error_valid, 6) |-> carrier_phase_update || $past(carrier_phase_update)
            || $past(carrier_phase_update, 2) || $past(carrier_phase_update, 3)
            || $past(carrier_phase_update, 4) || $past(carrier_phase_update, 5))
        else $error("carrier phase not updated 1 to 6 cycles after the fine de-rotator output");

    demodulator_covers_search: assert property (@(posedge clk) disable iff (!checks_enabled)
        search_active && previous_slot_searched |-> demod_active)
        else $error("demodulator idle during a search that follows an active, searched slot");

    bank0_ports_apart: assert property (@(posedge clk) disable iff (!checks_enabled)
        !(bank0_a_men && sample_b_men[0] && (bank0_a_addr == sample_b_addr[0])))
        else $error("ports A and B of sample bank 0 address one word in one cycle");

    bank1_ports_apart: assert property (@(posedge clk) disable iff (!checks_enabled)
        !(bank1_a_men && sample_b_men[1] && (bank1_a_addr == sample_b_addr[1])))
        else $error("ports A and B of sample bank 1 address one word in one cycle");

    // EQUIVALENCE PROOF CONDITIONS
    // The module proofs of three clock gates assume these of the inputs that this level gives. They also
    // read the chip reset itself, so that they stay off until the first reset has acted in a simulation
    // that starts from random values, and stay off in test mode.
    logic reset_released;

    assign reset_released = rst_n && rst_n_clk && !test_mode;

    // The slot bank loads only with search_begin, and the proof of its gate assumes that its inputs
    // then hold for the rest of the search, which the slot schedule gives.
    peak_search_slot_held: assert property (@(posedge clk) disable iff (!reset_released)
        search_active && !search_first_read && !mbist_active
            |-> $stable({nco_freq, state_mu, slot_index, slot_number, slot_void, state_reset_flag}))
        else $error("peak search slot inputs changed while a search was active");

    // A symbol bank's read register holds 0 from reset until the edge after its first read, while the
    // macro keeps its word through the reset, and the proof of the register's gate compares dout only
    // from that edge on. So neither the host nor the MBIST controller may take dout before it. The checks
    // stay on in an MBIST run, which resets neither bank, and the flags are read only by the properties.
    logic [1:0] symbol_read;            // a read at this edge
    logic [1:0] symbol_read_pending;    // a read at the last edge
    logic [1:0] symbol_word_loaded;     // a read's word has reached dout since reset

    assign symbol_read[0] = symbol_bist_en[0] ? (symbol_bist_men[0] && symbol_bist_ren[0]) : (symbol0_men && host_symbol_read[0]);
    assign symbol_read[1] = symbol_bist_en[1] ? (symbol_bist_men[1] && symbol_bist_ren[1]) : (symbol1_men && host_symbol_read[1]);

    always_ff @(posedge clk or negedge rst_n_clk) begin
        if (!rst_n_clk) begin
            symbol_read_pending <= 2'b00;
            symbol_word_loaded <= 2'b00;
        end else begin
            symbol_read_pending <= symbol_read;
            symbol_word_loaded <= symbol_word_loaded | symbol_read_pending;
        end
    end

    symbol_read_before_host: assert property (@(posedge clk) disable iff (!reset_released)
        symbol_ram_ack |-> symbol_word_loaded[host_symbol_bank])
        else $error("host took a symbol bank's read register before the bank's first read since reset");

    // The controller compares the selected port's read register when check_pipe[2] is set.
    symbol_read_before_bist: assert property (@(posedge clk) disable iff (!reset_released)
        u_mbist_controller.check_pipe[2] |-> (u_mbist_controller.port_select[8:7] & ~symbol_word_loaded) == 2'b00)
        else $error("MBIST checked a symbol bank's read register before the bank's first read since reset");

endmodule
