// Capture registers for the ADC sample bus on the forwarded ADC clock.
module adc_capture (
    input  logic        adc_clk,
    input  logic        adc_rst_n,
    input  logic        scan_enable,
    input  logic        adc_scan_in,
    output logic        adc_scan_out,
    input  logic [7:0]  adc_i,
    input  logic [7:0]  adc_q,
    output logic        capture_valid,
    output logic [15:0] capture_data    // {I, Q}
);

    always_ff @(posedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            capture_valid <= 1'b0;
            capture_data <= '0;
        end else if (scan_enable) begin
            {capture_valid, capture_data} <= {capture_data, adc_scan_in};
        end else begin
            capture_valid <= 1'b1;
            capture_data <= {adc_i, adc_q};
        end
    end

    assign adc_scan_out = capture_valid;

endmodule
