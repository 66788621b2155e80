package pager_tb_pkg;

  // SLOT LAYOUT AND LIMITS
  localparam int SLOT_SAMPLES    = 512;
  localparam int ADC_PER_SAMPLE  = 4;
  localparam int ADC_PER_SLOT    = SLOT_SAMPLES * ADC_PER_SAMPLE;
  localparam int UW_SYMBOLS      = 64;
  localparam int PAYLOAD_SYMBOLS = 52;
  localparam int BURST_SYMBOLS   = UW_SYMBOLS + PAYLOAD_SYMBOLS;
  localparam int FIRST_SYMBOL    = 32;
  localparam int SEARCH_START_J  = 292;
  localparam int SYN_START_J     = 384;
  localparam int WORDS_PER_SLOT  = 14;
  localparam int SLOTS_PER_BANK  = 36;
  localparam int MAX_SLOTS       = 96;     // slots that a run plans, unless it sets plan_slots
  localparam int SLOT_CAPACITY   = 128;    // size of the slot plan; the bank run plans all of it

  // REGISTER MAP
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CTRL         = 16'h0001;
  localparam logic [15:0] REG_STATUS       = 16'h0002;
  localparam logic [15:0] REG_PATTERN_LEN  = 16'h0003;
  localparam logic [15:0] REG_SYN_HIGH     = 16'h0004;
  localparam logic [15:0] REG_BIN_STEP     = 16'h0005;
  localparam logic [15:0] REG_DETECT       = 16'h0006;
  localparam logic [15:0] REG_LOOP_GAIN    = 16'h0007;
  localparam logic [15:0] REG_IRQ_STATUS   = 16'h0008;
  localparam logic [15:0] REG_IRQ_MASK     = 16'h0009;
  localparam logic [15:0] REG_SYMBOL_ACK   = 16'h000A;
  localparam logic [15:0] REG_PATTERN_ERR  = 16'h000B;
  localparam logic [15:0] REG_STATE_ERR    = 16'h000C;
  localparam logic [15:0] REG_CHECKER      = 16'h000D;
  localparam logic [15:0] REG_SLOT_COUNT   = 16'h000E;
  localparam logic [15:0] REG_LAST_RESULT  = 16'h000F;
  localparam logic [15:0] REG_SLIP_COUNT   = 16'h0010;
  localparam logic [15:0] REG_SEARCH_CYCLES = 16'h0011;
  localparam logic [15:0] REG_UW           = 16'h0020;
  localparam logic [15:0] PATTERN_BASE     = 16'h0800;
  localparam logic [15:0] CARRIER_BASE     = 16'h1000;
  localparam logic [15:0] TIMING_BASE      = 16'h1400;
  localparam logic [15:0] SYMBOL_BASE      = 16'h2000;

  localparam logic [15:0] CHIP_ID          = 16'h5047;
  localparam logic [31:0] IDCODE           = 32'h15047001;
  localparam logic [15:0] BIN_STEP_DEFAULT = 16'h0200;
  localparam logic [15:0] DETECT_DEFAULT   = 16'h0400;
  localparam logic [15:0] LOOP_GAIN_DEFAULT = 16'h0593;

  // STATUS BYTE AND STATUS REGISTER BITS
  localparam int SB_BUSY       = 0;
  localparam int SB_IRQ        = 1;
  localparam int SB_MBIST      = 2;
  localparam int SB_INIT       = 3;
  localparam int ST_INIT_BUSY  = 0;
  localparam int ST_MBIST      = 1;
  localparam int ST_PATTERN_OK = 2;
  localparam int ST_HOPPING    = 3;
  localparam int ST_FILLING    = 4;
  localparam int ST_OVERFLOW   = 5;

  // IRQ_STATUS BITS
  localparam int IRQ_BANK0     = 0;
  localparam int IRQ_BANK1     = 1;
  localparam int IRQ_OVERFLOW  = 2;
  localparam int IRQ_PATTERN   = 3;
  localparam int IRQ_STATE     = 4;
  localparam int IRQ_MBIST     = 5;

  // SCAN CHAIN LENGTHS
  // Flip-flops on each chain (Integration notes, Test access). Chain 0 is clocked by adc_clk, chains 1 and 2 by clk.
  localparam int SCAN_CHAIN_0_LENGTH = 163;
  localparam int SCAN_CHAIN_1_LENGTH = 3116;
  localparam int SCAN_CHAIN_2_LENGTH = 3163;

  // TAP
  localparam logic [3:0] IR_EXTEST  = 4'b0000;
  localparam logic [3:0] IR_IDCODE  = 4'b0001;
  localparam logic [3:0] IR_SAMPLE  = 4'b0010;
  localparam logic [3:0] IR_MBIST   = 4'b1000;
  localparam logic [3:0] IR_BYPASS  = 4'b1111;

  // ERROR COUNT
  int error_count = 0;
  int error_limit = 40;

  function automatic void fail(input string message);
    error_count++;
    $display("%t ERROR %s", $realtime, message);
  endfunction

  // HOST-SIDE REGISTER COPIES
  logic [15:0] syn_high     = 16'h0000;
  logic [15:0] bin_step     = BIN_STEP_DEFAULT;
  logic [1:0]  uw_symbol [UW_SYMBOLS];          // {uI, uQ}, bit 1 means -1

  // HOP PATTERN AS WRITTEN BY THE HOST
  int          pattern_len = 0;
  logic [7:0]  pattern_index [512];
  logic [1:0]  pattern_gain  [512];
  bit          pattern_bad   [512];             // written with inverted parity

  // CHANNEL MODEL (per frequency index)
  real         channel_offset_bins [256];       // carrier offset in units of BIN_STEP per symbol
  real         channel_phase_deg   [256];

  // SLOT PLAN, indexed by transmitter slot number since the last chip reset
  int          plan_slots = MAX_SLOTS;      // slots planned and checked
  bit          plan_hop     [SLOT_CAPACITY];        // the hop controller is expected to run this slot
  bit          plan_void    [SLOT_CAPACITY];
  bit          plan_burst   [SLOT_CAPACITY];        // the transmitter sends a burst
  int          plan_entry   [SLOT_CAPACITY];        // pattern entry
  int          plan_channel [SLOT_CAPACITY];
  logic [1:0]  plan_gain    [SLOT_CAPACITY];
  real         plan_phase   [SLOT_CAPACITY];
  real         plan_offset  [SLOT_CAPACITY];        // carrier offset in bins
  logic [1:0]  plan_payload [SLOT_CAPACITY][PAYLOAD_SYMBOLS];
  int          plan_position[SLOT_CAPACITY];        // slot position in the symbol buffer, -1 for none
  int          plan_result  [SLOT_CAPACITY];        // LAST_RESULT seen for the slot, -1 if unread

  function automatic void clear_plan();
    for (int s = 0; s < SLOT_CAPACITY; s++) begin
      plan_hop[s] = 0;
      plan_void[s] = 0;
      plan_burst[s] = 0;
      plan_entry[s] = 0;
      plan_channel[s] = 0;
      plan_gain[s] = 0;
      plan_phase[s] = 0.0;
      plan_offset[s] = 0.0;
      plan_position[s] = -1;
      plan_result[s] = -1;
    end
  endfunction

  // PARITY (odd per byte, bit 7 of each byte)
  function automatic logic [7:0] odd_byte(input logic [6:0] data, input bit invert);
    odd_byte = {~(^data) ^ invert, data};
  endfunction

  function automatic logic [15:0] pattern_word(input logic [7:0] index, input logic [1:0] gain, input bit invert);
    logic [13:0] data;
    data = {4'b0000, gain, index};
    pattern_word = {odd_byte(data[13:7], invert), odd_byte(data[6:0], invert)};
  endfunction

  function automatic logic [63:0] state_word(input logic [55:0] data);
    for (int i = 0; i < 8; i++) state_word[8*i +: 8] = odd_byte(data[7*i +: 7], 1'b0);
  endfunction

  function automatic logic [55:0] state_data(input logic [63:0] word);
    for (int i = 0; i < 8; i++) state_data[7*i +: 7] = word[8*i +: 7];
  endfunction

  function automatic bit state_parity_ok(input logic [63:0] word);
    state_parity_ok = 1'b1;
    for (int i = 0; i < 8; i++) if (^word[8*i +: 8] == 1'b0) state_parity_ok = 1'b0;
  endfunction

  // UW REGISTER PACKING: word w holds symbols 8w..8w+7, symbol 8w at [15:14]
  function automatic logic [15:0] uw_register(input int w);
    for (int i = 0; i < 8; i++) uw_register[15 - 2*i -: 2] = uw_symbol[8*w + i];
  endfunction

endpackage
