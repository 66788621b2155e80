// Boundary-scan register on the functional signal pins, observe cells on inputs, control cells on outputs.
module boundary_scan (
    input  logic       tck,
    input  logic       trst_n,
    input  logic       capture,
    input  logic       shift,
    input  logic       update,
    input  logic       extest,
    input  logic       tdi,
    output logic       tdo,

    // INPUT PINS
    input  logic [7:0] adc_i,
    input  logic [7:0] adc_q,
    input  logic       rst_n,
    input  logic       spi_sck,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,

    // OUTPUTS FROM THE UNITS
    input  logic       spi_miso_core,
    input  logic       irq_core,
    input  logic       syn_clk_core,
    input  logic       syn_data_core,
    input  logic       syn_le_core,
    input  logic       fe_rx_en_core,
    input  logic       fe_hop_core,
    input  logic [1:0] fe_gain_core,

    // OUTPUT PINS
    output logic       spi_miso,
    output logic       irq,
    output logic       syn_clk,
    output logic       syn_data,
    output logic       syn_le,
    output logic       fe_rx_en,
    output logic       fe_hop,
    output logic [1:0] fe_gain
);

    localparam int CELLS = 29;
    localparam int OUTPUT_CELLS = 9;

    logic [CELLS-1:0]        capture_value;
    logic [CELLS-1:0]        shift_register;
    logic [OUTPUT_CELLS-1:0] core_outputs;
    logic [OUTPUT_CELLS-1:0] update_register;
    logic [OUTPUT_CELLS-1:0] pin_outputs;

    // CELL ORDER
    // The highest bit sits next to TDI (adc_i[7]) and bit 0 next to TDO (fe_gain[0]).
    assign core_outputs = {spi_miso_core, irq_core, syn_clk_core, syn_data_core, syn_le_core, fe_rx_en_core, fe_hop_core, fe_gain_core};
    assign capture_value = {adc_i, adc_q, rst_n, spi_sck, spi_cs_n, spi_mosi, core_outputs};

    // CAPTURE AND SHIFT
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            shift_register <= '0;
        end else if (capture) begin
            shift_register <= capture_value;
        end else if (shift) begin
            shift_register <= {tdi, shift_register[CELLS-1:1]};
        end
    end

    assign tdo = shift_register[0];

    // UPDATE
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            update_register <= '0;
        end else if (update) begin
            update_register <= shift_register[OUTPUT_CELLS-1:0];
        end
    end

    // OUTPUT DRIVE
    assign pin_outputs = extest ? update_register : core_outputs;
    assign spi_miso = pin_outputs[8];
    assign irq = pin_outputs[7];
    assign syn_clk = pin_outputs[6];
    assign syn_data = pin_outputs[5];
    assign syn_le = pin_outputs[4];
    assign fe_rx_en = pin_outputs[3];
    assign fe_hop = pin_outputs[2];
    assign fe_gain = pin_outputs[1:0];

endmodule
