// Single-port 512 x 32 SRAM with read register at the macro pins and BIST port.
module sram_1p_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        scan_in,
    output logic        scan_out,

    // FUNCTIONAL PORT
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [8:0]  addr,
    input  logic [31:0] din,
    output logic [31:0] dout,

    // BIST PORT
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic [31:0] bist_din
);

    logic [31:0] macro_dout;
    logic        dout_enable;    // macro read at the last edge
    logic        dout_clk;

    assign scan_out = dout[31];

    // MACRO
    // Both clock pins share clk because the macro's read timing is characterized from the functional clock only.
    RM_IHPSG13_1P_512x32_c2_bm_bist macro (
        .A_CLK      (clk),
        .A_MEN      (men),
        .A_WEN      (wen),
        .A_REN      (ren),
        .A_ADDR     (addr),
        .A_DIN      (din),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_dout),
        .A_BM       ({32{1'b1}}),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_en),
        .A_BIST_MEN (bist_men),
        .A_BIST_WEN (bist_wen),
        .A_BIST_REN (bist_ren),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN (bist_din),
        .A_BIST_BM  ({32{1'b1}})
    );

    // READ REGISTER
    // The macro output changes only at a read and holds until the next, so the register
    // is clocked only in the cycle after a functional or BIST read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout_enable <= 1'b0;
        end else if (scan_enable) begin
            dout_enable <= scan_in;
        end else begin
            dout_enable <= bist_en ? (bist_men & bist_ren) : (men & ren);
        end
    end

    clock_gate u_dout_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (dout_enable),
        .scan_enable(scan_enable),
        .gated_clk  (dout_clk)
    );

    always_ff @(posedge dout_clk or negedge rst_n) begin
        if (!rst_n) begin
            dout <= '0;
        end else if (scan_enable) begin
            dout <= {dout[30:0], dout_enable};
        end else begin
            dout <= macro_dout;
        end
    end

endmodule
