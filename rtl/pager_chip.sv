// Chip top: the 60-pad ring around the receiver core.
module pager_chip (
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

    logic       core_adc_clk;
    logic [7:0] core_adc_i;
    logic [7:0] core_adc_q;
    logic       core_clk;
    logic       core_rst_n;
    logic       core_tck;
    logic       core_tms;
    logic       core_tdi;
    logic       core_trst_n;
    logic       core_tdo;
    logic       core_spi_sck;
    logic       core_spi_cs_n;
    logic       core_spi_mosi;
    logic       core_spi_miso;
    logic       core_irq;
    logic       core_syn_clk;
    logic       core_syn_data;
    logic       core_syn_le;
    logic       core_fe_rx_en;
    logic       core_fe_hop;
    logic [1:0] core_fe_gain;
    logic       core_test_mode;
    logic       core_scan_en;
    logic [2:0] core_scan_in;
    logic [2:0] core_scan_out;

    // WEST PADS
    sg13g2_IOPadIn pad_adc_clk (
        .pad(adc_clk),
        .p2c(core_adc_clk)
    );

    sg13g2_IOPadIn pad_adc_i_7 (
        .pad(adc_i[7]),
        .p2c(core_adc_i[7])
    );

    sg13g2_IOPadIn pad_adc_i_6 (
        .pad(adc_i[6]),
        .p2c(core_adc_i[6])
    );

    sg13g2_IOPadIn pad_adc_i_5 (
        .pad(adc_i[5]),
        .p2c(core_adc_i[5])
    );

    sg13g2_IOPadIn pad_adc_i_4 (
        .pad(adc_i[4]),
        .p2c(core_adc_i[4])
    );

    sg13g2_IOPadIn pad_adc_i_3 (
        .pad(adc_i[3]),
        .p2c(core_adc_i[3])
    );

    sg13g2_IOPadIn pad_adc_i_2 (
        .pad(adc_i[2]),
        .p2c(core_adc_i[2])
    );

    sg13g2_IOPadIn pad_adc_i_1 (
        .pad(adc_i[1]),
        .p2c(core_adc_i[1])
    );

    sg13g2_IOPadIn pad_adc_i_0 (
        .pad(adc_i[0]),
        .p2c(core_adc_i[0])
    );

    sg13g2_IOPadIn pad_adc_q_7 (
        .pad(adc_q[7]),
        .p2c(core_adc_q[7])
    );

    sg13g2_IOPadIn pad_adc_q_6 (
        .pad(adc_q[6]),
        .p2c(core_adc_q[6])
    );

    sg13g2_IOPadIn pad_adc_q_5 (
        .pad(adc_q[5]),
        .p2c(core_adc_q[5])
    );

    (* keep *)
    sg13g2_IOPadVdd pad_vdd_w0 ();

    (* keep *)
    sg13g2_IOPadVss pad_vss_w0 ();

    (* keep *)
    sg13g2_IOPadVdd pad_vdd_w1 ();

    // SOUTH PADS
    sg13g2_IOPadIn pad_adc_q_4 (
        .pad(adc_q[4]),
        .p2c(core_adc_q[4])
    );

    sg13g2_IOPadIn pad_adc_q_3 (
        .pad(adc_q[3]),
        .p2c(core_adc_q[3])
    );

    sg13g2_IOPadIn pad_adc_q_2 (
        .pad(adc_q[2]),
        .p2c(core_adc_q[2])
    );

    sg13g2_IOPadIn pad_adc_q_1 (
        .pad(adc_q[1]),
        .p2c(core_adc_q[1])
    );

    sg13g2_IOPadIn pad_adc_q_0 (
        .pad(adc_q[0]),
        .p2c(core_adc_q[0])
    );

    sg13g2_IOPadIn pad_clk (
        .pad(clk),
        .p2c(core_clk)
    );

    sg13g2_IOPadIn pad_rst_n (
        .pad(rst_n),
        .p2c(core_rst_n)
    );

    sg13g2_IOPadIn pad_tck (
        .pad(tck),
        .p2c(core_tck)
    );

    sg13g2_IOPadOut30mA pad_tdo (
        .pad(tdo),
        .c2p(core_tdo)
    );

    sg13g2_IOPadIn pad_tms (
        .pad(tms),
        .p2c(core_tms)
    );

    sg13g2_IOPadIn pad_tdi (
        .pad(tdi),
        .p2c(core_tdi)
    );

    sg13g2_IOPadIn pad_trst_n (
        .pad(trst_n),
        .p2c(core_trst_n)
    );

    (* keep *)
    sg13g2_IOPadIOVdd pad_iovdd_s ();

    (* keep *)
    sg13g2_IOPadIOVss pad_iovss_s ();

    (* keep *)
    sg13g2_IOPadVss pad_vss_s0 ();

    (* keep *)
    sg13g2_IOPadVdd pad_vdd_s0 ();

    (* keep *)
    sg13g2_IOPadVss pad_vss_s1 ();

    // EAST PADS
    sg13g2_IOPadOut16mA pad_syn_clk (
        .pad(syn_clk),
        .c2p(core_syn_clk)
    );

    sg13g2_IOPadOut16mA pad_syn_data (
        .pad(syn_data),
        .c2p(core_syn_data)
    );

    sg13g2_IOPadOut16mA pad_syn_le (
        .pad(syn_le),
        .c2p(core_syn_le)
    );

    sg13g2_IOPadOut16mA pad_fe_rx_en (
        .pad(fe_rx_en),
        .c2p(core_fe_rx_en)
    );

    sg13g2_IOPadOut16mA pad_fe_hop (
        .pad(fe_hop),
        .c2p(core_fe_hop)
    );

    sg13g2_IOPadOut16mA pad_fe_gain_1 (
        .pad(fe_gain[1]),
        .c2p(core_fe_gain[1])
    );

    sg13g2_IOPadOut16mA pad_fe_gain_0 (
        .pad(fe_gain[0]),
        .c2p(core_fe_gain[0])
    );

    sg13g2_IOPadOut16mA pad_scan_out_2 (
        .pad(scan_out[2]),
        .c2p(core_scan_out[2])
    );

    sg13g2_IOPadOut16mA pad_scan_out_1 (
        .pad(scan_out[1]),
        .c2p(core_scan_out[1])
    );

    sg13g2_IOPadOut16mA pad_scan_out_0 (
        .pad(scan_out[0]),
        .c2p(core_scan_out[0])
    );

    (* keep *)
    sg13g2_IOPadVdd pad_vdd_e0 ();

    (* keep *)
    sg13g2_IOPadVss pad_vss_e0 ();

    (* keep *)
    sg13g2_IOPadVdd pad_vdd_e1 ();

    // NORTH PADS
    sg13g2_IOPadIn pad_spi_sck (
        .pad(spi_sck),
        .p2c(core_spi_sck)
    );

    sg13g2_IOPadIn pad_spi_cs_n (
        .pad(spi_cs_n),
        .p2c(core_spi_cs_n)
    );

    sg13g2_IOPadIn pad_spi_mosi (
        .pad(spi_mosi),
        .p2c(core_spi_mosi)
    );

    sg13g2_IOPadOut16mA pad_spi_miso (
        .pad(spi_miso),
        .c2p(core_spi_miso)
    );

    sg13g2_IOPadOut16mA pad_irq (
        .pad(irq),
        .c2p(core_irq)
    );

    sg13g2_IOPadIn pad_test_mode (
        .pad(test_mode),
        .p2c(core_test_mode)
    );

    sg13g2_IOPadIn pad_scan_en (
        .pad(scan_en),
        .p2c(core_scan_en)
    );

    sg13g2_IOPadIn pad_scan_in_2 (
        .pad(scan_in[2]),
        .p2c(core_scan_in[2])
    );

    sg13g2_IOPadIn pad_scan_in_1 (
        .pad(scan_in[1]),
        .p2c(core_scan_in[1])
    );

    sg13g2_IOPadIn pad_scan_in_0 (
        .pad(scan_in[0]),
        .p2c(core_scan_in[0])
    );

    (* keep *)
    sg13g2_IOPadIOVdd pad_iovdd_n ();

    (* keep *)
    sg13g2_IOPadIOVss pad_iovss_n ();

    (* keep *)
    sg13g2_IOPadVss pad_vss_n0 ();

    (* keep *)
    sg13g2_IOPadVdd pad_vdd_n0 ();

    (* keep *)
    sg13g2_IOPadVss pad_vss_n1 ();

    // CORE
    pager_core core (
        .adc_clk  (core_adc_clk),
        .adc_i    (core_adc_i),
        .adc_q    (core_adc_q),
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .tck      (core_tck),
        .tms      (core_tms),
        .tdi      (core_tdi),
        .trst_n   (core_trst_n),
        .tdo      (core_tdo),
        .spi_sck  (core_spi_sck),
        .spi_cs_n (core_spi_cs_n),
        .spi_mosi (core_spi_mosi),
        .spi_miso (core_spi_miso),
        .irq      (core_irq),
        .syn_clk  (core_syn_clk),
        .syn_data (core_syn_data),
        .syn_le   (core_syn_le),
        .fe_rx_en (core_fe_rx_en),
        .fe_hop   (core_fe_hop),
        .fe_gain  (core_fe_gain),
        .test_mode(core_test_mode),
        .scan_en  (core_scan_en),
        .scan_in  (core_scan_in),
        .scan_out (core_scan_out)
    );

endmodule
