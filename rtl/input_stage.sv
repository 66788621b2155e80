// Input stage from the ADC pins to the sample bank writes at 5 Msps.
module input_stage (
    // CLOCKS AND RESETS
    input  logic              adc_clk,
    input  logic              adc_rst_n,
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_enable,
    input  logic              scan_in,
    output logic              scan_out,
    input  logic              adc_scan_in,
    output logic              adc_scan_out,
    input  logic              srst,

    // ADC PINS
    input  logic [7:0]        adc_i,
    input  logic [7:0]        adc_q,

    // CARRIER AND SLIP CONTROL
    input  logic              nco_load,
    input  logic [23:0]       nco_freq,
    input  logic              slip_drop,
    input  logic              slip_repeat,

    // DECIMATED STREAM
    output logic              sample_valid,
    output logic signed [8:0] sample_i,
    output logic signed [8:0] sample_q,

    // SAMPLE BANK PORT A
    output logic              bank0_a_men,
    output logic              bank0_a_wen,
    output logic [8:0]        bank0_a_addr,
    output logic [31:0]       bank0_a_din,
    output logic              bank1_a_men,
    output logic              bank1_a_wen,
    output logic [8:0]        bank1_a_addr,
    output logic [31:0]       bank1_a_din,

    // SLOT POSITION
    output logic [8:0]        write_index,
    output logic              write_bank,
    output logic              write_strobe,
    output logic              slot_start,
    output logic              slip_applied,

    // ADC CAPTURE REGISTER FOR THE BOUNDARY SCAN
    output logic [15:0]       adc_captured
);

    logic              capture_valid;
    logic [15:0]       capture_data;
    logic              fifo_valid;
    logic [15:0]       fifo_data;

    logic              tagged_valid;
    logic [7:0]        tagged_index;
    logic signed [7:0] tagged_i;
    logic signed [7:0] tagged_q;

    logic              rotated_valid;
    logic signed [8:0] rotated_i;
    logic signed [8:0] rotated_q;

    logic              half_valid;
    logic signed [8:0] half_i;
    logic signed [8:0] half_q;

    logic [2:0]        adc_scan_link;
    logic [6:0]        scan_link;

    // SCAN
    assign adc_scan_link[0] = adc_scan_in;
    assign adc_scan_out = adc_scan_link[2];
    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[6];

    // ADC CLOCK DOMAIN
    adc_capture u_adc_capture (
        .adc_clk       (adc_clk),
        .adc_rst_n     (adc_rst_n),
        .scan_enable   (scan_enable),
        .adc_scan_in   (adc_scan_link[0]),
        .adc_scan_out  (adc_scan_link[1]),
        .adc_i         (adc_i),
        .adc_q         (adc_q),
        .capture_valid (capture_valid),
        .capture_data  (capture_data)
    );

    assign adc_captured = capture_data;

    async_fifo #(
        .WIDTH     (16),
        .ADDR_BITS (3)
    ) u_async_fifo (
        .scan_enable (scan_enable),
        .wr_scan_in  (adc_scan_link[1]),
        .wr_scan_out (adc_scan_link[2]),
        .rd_scan_in  (scan_link[0]),
        .rd_scan_out (scan_link[1]),
        .wr_clk      (adc_clk),
        .wr_rst_n    (adc_rst_n),
        .wr_en       (capture_valid),
        .wr_data     (capture_data),
        .rd_clk      (clk),
        .rd_rst_n    (rst_n),
        .rd_valid    (fifo_valid),
        .rd_data     (fifo_data)
    );

    // CARRIER REMOVAL AT 20 MSPS
    carrier_nco u_carrier_nco (
        .clk            (clk),
        .rst_n          (rst_n),
        .srst           (srst),
        .scan_enable    (scan_enable),
        .scan_in        (scan_link[1]),
        .scan_out       (scan_link[2]),
        .load           (nco_load),
        .load_frequency (nco_freq),
        .in_valid       (fifo_valid),
        .in_i           (fifo_data[15:8]),
        .in_q           (fifo_data[7:0]),
        .out_valid      (tagged_valid),
        .out_index      (tagged_index),
        .out_i          (tagged_i),
        .out_q          (tagged_q)
    );

    derotator u_derotator (
        .clk         (clk),
        .rst_n       (rst_n),
        .srst        (srst),
        .scan_enable (scan_enable),
        .scan_in     (scan_link[2]),
        .scan_out    (scan_link[3]),
        .in_valid    (tagged_valid),
        .phase_index (tagged_index),
        .in_i        (tagged_i),
        .in_q        (tagged_q),
        .out_valid   (rotated_valid),
        .out_i       (rotated_i),
        .out_q       (rotated_q)
    );

    // DECIMATION 20 TO 10 TO 5 MSPS
    halfband_decimator u_halfband_first (
        .clk         (clk),
        .rst_n       (rst_n),
        .srst        (srst),
        .scan_enable (scan_enable),
        .scan_in     (scan_link[3]),
        .scan_out    (scan_link[4]),
        .in_valid    (rotated_valid),
        .in_i        (rotated_i),
        .in_q        (rotated_q),
        .out_valid   (half_valid),
        .out_i       (half_i),
        .out_q       (half_q)
    );

    halfband_decimator u_halfband_second (
        .clk         (clk),
        .rst_n       (rst_n),
        .srst        (srst),
        .scan_enable (scan_enable),
        .scan_in     (scan_link[4]),
        .scan_out    (scan_link[5]),
        .in_valid    (half_valid),
        .in_i        (half_i),
        .in_q        (half_q),
        .out_valid   (sample_valid),
        .out_i       (sample_i),
        .out_q       (sample_q)
    );

    // SAMPLE BANK WRITES
    sample_writer u_sample_writer (
        .clk          (clk),
        .rst_n        (rst_n),
        .srst         (srst),
        .scan_enable  (scan_enable),
        .scan_in      (scan_link[5]),
        .scan_out     (scan_link[6]),
        .sample_valid (sample_valid),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .slip_drop    (slip_drop),
        .slip_repeat  (slip_repeat),
        .bank0_a_men  (bank0_a_men),
        .bank0_a_wen  (bank0_a_wen),
        .bank0_a_addr (bank0_a_addr),
        .bank0_a_din  (bank0_a_din),
        .bank1_a_men  (bank1_a_men),
        .bank1_a_wen  (bank1_a_wen),
        .bank1_a_addr (bank1_a_addr),
        .bank1_a_din  (bank1_a_din),
        .write_index  (write_index),
        .write_bank   (write_bank),
        .write_strobe (write_strobe),
        .slot_start   (slot_start),
        .slip_applied (slip_applied)
    );

endmodule
