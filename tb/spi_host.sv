module spi_host (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);
  import pager_tb_pkg::*;

  real sck_period_ns = 100.0;
  real cs_lead_ns    = 100.0;    // chip select low to the first rising SCK edge
  real cs_lag_ns     = 100.0;
  real cs_gap_ns     = 150.0;    // chip select high between frames
  real last_fall_ns  = -1.0e9;   // last falling SCK or chip select edge, for the MISO valid check
  bit  in_use        = 1'b0;
  bit  in_frame      = 1'b0;
  real frame_start_ns = 0.0;
  logic [7:0]  last_status;
  logic [15:0] words [0:63];

  initial begin
    spi_sck  = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  task automatic acquire();
    while (in_use) #10;
    in_use = 1'b1;
  endtask

  task automatic release_bus();
    in_use = 1'b0;
  endtask

  // One bit: MOSI is set while SCK is low, MISO is taken at the rising edge.
  task automatic shift_bit(input logic out_bit, output logic in_bit);
    spi_mosi = out_bit;
    #(sck_period_ns / 2.0);
    spi_sck = 1'b1;
    in_bit = spi_miso;
    #(sck_period_ns / 2.0);
    spi_sck = 1'b0;
    last_fall_ns = $realtime;
  endtask

  task automatic shift_byte(input logic [7:0] out_byte, output logic [7:0] in_byte);
    for (int i = 7; i >= 0; i--) shift_bit(out_byte[i], in_byte[i]);
  endtask

  task automatic shift_word(input logic [15:0] out_word, output logic [15:0] in_word);
    for (int i = 15; i >= 0; i--) shift_bit(out_word[i], in_word[i]);
  endtask

  task automatic open_frame();
    #0;
    spi_cs_n = 1'b0;
    last_fall_ns = $realtime;
    frame_start_ns = $realtime;
    in_frame = 1'b1;
    #(cs_lead_ns - sck_period_ns / 2.0);
  endtask

  task automatic close_frame();
    #(cs_lag_ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    in_frame = 1'b0;
    #(cs_gap_ns);
  endtask

  // FRAMES
  // Write frame: command 0x00, address, then count words from the buffer.
  task automatic write_frame(input logic [15:0] address, input int count, output logic [7:0] status);
    logic [15:0] ignored;
    logic [15:0] ignored_address;
    acquire();
    open_frame();
    shift_byte(8'h00, status);
    shift_word(address, ignored_address);
    if (ignored_address !== 16'h0000) fail($sformatf("SPI MISO not low in the address of a write at %h", address));
    for (int w = 0; w < count; w++) begin
      shift_word(words[w], ignored);
      if (ignored !== 16'h0000) fail($sformatf("SPI MISO not low in the data of a write at %h", address));
    end
    close_frame();
    last_status = status;
    release_bus();
  endtask

  // Read frame: command 0x80, address, dummy byte, then count words into the buffer.
  task automatic read_frame(input logic [15:0] address, input int count, output logic [7:0] status);
    logic [7:0]  dummy;
    logic [15:0] ignored_address;
    acquire();
    open_frame();
    shift_byte(8'h80, status);
    shift_word(address, ignored_address);
    if (ignored_address !== 16'h0000) fail($sformatf("SPI MISO not low in the address of a read at %h", address));
    shift_byte(8'h00, dummy);
    if (dummy !== 8'h00) fail($sformatf("SPI MISO not low in the dummy byte of a read at %h: %h", address, dummy));
    for (int w = 0; w < count; w++) shift_word(16'h0000, words[w]);
    close_frame();
    last_status = status;
    release_bus();
  endtask

  task automatic write_word(input logic [15:0] address, input logic [15:0] data, output logic [7:0] status);
    words[0] = data;
    write_frame(address, 1, status);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [15:0] data, output logic [7:0] status);
    read_frame(address, 1, status);
    data = words[0];
  endtask

  // Raw frame from a bit list, for frames cut by a reset.
  task automatic raw_frame(input logic [255:0] bits, input int count);
    logic ignored;
    acquire();
    open_frame();
    for (int i = 0; i < count; i++) shift_bit(bits[255 - i], ignored);
    close_frame();
    release_bus();
  endtask

endmodule
