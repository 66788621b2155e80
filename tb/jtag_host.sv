module jtag_host (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);
  import pager_tb_pkg::*;

  real period_ns = 100.0;
  bit  in_use    = 1'b0;
  bit  abort     = 1'b0;     // ends a scan at once, for a scan cut by trst_n
  event tck_fall;

  initial begin
    tck    = 1'b0;
    tms    = 1'b1;
    tdi    = 1'b0;
    trst_n = 1'b0;
  end

  // FREE-RUNNING TCK, phase unrelated to clk
  initial begin
    #37.3;
    forever begin
      tck = 1'b1;
      #(period_ns / 2.0);
      tck = 1'b0;
      ->tck_fall;
      #(period_ns / 2.0);
    end
  end

  task automatic acquire();
    while (in_use) #10;
    in_use = 1'b1;
  endtask

  task automatic release_bus();
    in_use = 1'b0;
  endtask

  // One TCK cycle: TMS and TDI change after the falling edge, TDO is taken at the rising edge.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tdo_value = 1'b0;
    if (abort) return;
    @(negedge tck);
    #1;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle(input int cycles);
    logic ignored;
    for (int i = 0; i < cycles; i++) step(1'b0, 1'b0, ignored);
  endtask

  task automatic reset_by_tms();
    logic ignored;
    acquire();
    for (int i = 0; i < 5; i++) step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    release_bus();
  endtask

  // From Run-Test/Idle back to Run-Test/Idle.
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic ignored;
    acquire();
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++) step(i == 3, instruction[i], captured[i]);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    release_bus();
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic ignored;
    acquire();
    data_out = '0;
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++) step(i == length - 1, data_in[i], data_out[i]);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    release_bus();
  endtask

  task automatic check_idcode(input string context_text);
    logic [3:0]  captured;
    logic [63:0] value;
    shift_ir(IR_IDCODE, captured);
    if (captured !== 4'b0001 && !abort) fail($sformatf("%s: IR capture %b, expected 0001", context_text, captured));
    shift_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE && !abort) fail($sformatf("%s: IDCODE %h", context_text, value[31:0]));
  endtask

  // IDCODE is the instruction after a TAP reset, so the first scan reads it without an IR scan.
  task automatic check_idcode_after_reset(input string context_text);
    logic [63:0] value;
    logic        ignored;
    acquire();
    step(1'b0, 1'b0, ignored);
    release_bus();
    shift_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE) fail($sformatf("%s: IDCODE after TAP reset %h", context_text, value[31:0]));
  endtask

  task automatic check_bypass(input string context_text);
    logic [3:0]  captured;
    logic [63:0] value;
    logic [63:0] pattern;
    pattern = {$urandom, $urandom};
    shift_ir(IR_BYPASS, captured);
    if (captured !== 4'b0001 && !abort) fail($sformatf("%s: IR capture %b in BYPASS", context_text, captured));
    shift_dr(40, pattern, value);
    if ((value[0] !== 1'b0 || value[39:1] !== pattern[38:0]) && !abort)
      fail($sformatf("%s: BYPASS returned %h for %h", context_text, value[39:0], pattern[39:0]));
  endtask

  // MBIST data register: bit0 run, bit1 done, bit2 fail, bit3 running.
  task automatic mbist_scan(input logic run, output logic [7:0] status);
    logic [63:0] value;
    shift_dr(8, {63'h0, run}, value);
    status = value[7:0];
  endtask

endmodule
