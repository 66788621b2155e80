// Two-port 512 x 32 SRAM with read registers at the macro pins and both BIST ports.
module sram_2p_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        scan_in,
    output logic        scan_out,

    // PORT A
    input  logic        a_men,
    input  logic        a_wen,
    input  logic        a_ren,
    input  logic [8:0]  a_addr,
    input  logic [31:0] a_din,
    output logic [31:0] a_dout,

    // PORT B
    input  logic        b_men,
    input  logic        b_wen,
    input  logic        b_ren,
    input  logic [8:0]  b_addr,
    input  logic [31:0] b_din,
    output logic [31:0] b_dout,

    // BIST PORT A
    input  logic        a_bist_en,
    input  logic        a_bist_men,
    input  logic        a_bist_wen,
    input  logic        a_bist_ren,
    input  logic [8:0]  a_bist_addr,
    input  logic [31:0] a_bist_din,

    // BIST PORT B
    input  logic        b_bist_en,
    input  logic        b_bist_men,
    input  logic        b_bist_wen,
    input  logic        b_bist_ren,
    input  logic [8:0]  b_bist_addr,
    input  logic [31:0] b_bist_din
);

    logic [31:0] a_macro_dout;
    logic [31:0] b_macro_dout;
    logic        a_dout_enable;    // port A read at the last edge
    logic        b_dout_enable;    // port B read at the last edge
    logic        a_dout_clk;
    logic        b_dout_clk;

    // MACRO
    // Both clock pins share clk because the macro's read timing is characterized from the functional clock only.
    RM_IHPSG13_2P_512x32_c2_bm_bist macro (
        .A_CLK      (clk),
        .A_MEN      (a_men),
        .A_WEN      (a_wen),
        .A_REN      (a_ren),
        .A_ADDR     (a_addr),
        .A_DIN      (a_din),
        .A_DLY      (1'b1),
        .A_DOUT     (a_macro_dout),
        .A_BM       ({32{1'b1}}),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (a_bist_en),
        .A_BIST_MEN (a_bist_men),
        .A_BIST_WEN (a_bist_wen),
        .A_BIST_REN (a_bist_ren),
        .A_BIST_ADDR(a_bist_addr),
        .A_BIST_DIN (a_bist_din),
        .A_BIST_BM  ({32{1'b1}}),
        .B_CLK      (clk),
        .B_MEN      (b_men),
        .B_WEN      (b_wen),
        .B_REN      (b_ren),
        .B_ADDR     (b_addr),
        .B_DIN      (b_din),
        .B_DLY      (1'b1),
        .B_DOUT     (b_macro_dout),
        .B_BM       ({32{1'b1}}),
        .B_BIST_CLK (clk),
        .B_BIST_EN  (b_bist_en),
        .B_BIST_MEN (b_bist_men),
        .B_BIST_WEN (b_bist_wen),
        .B_BIST_REN (b_bist_ren),
        .B_BIST_ADDR(b_bist_addr),
        .B_BIST_DIN (b_bist_din),
        .B_BIST_BM  ({32{1'b1}})
    );

    assign scan_out = b_dout[31];

    // READ REGISTERS
    // Each macro output changes only at a read of its port and holds until the next, so
    // each register is clocked only in the cycle after a functional or BIST read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_dout_enable <= 1'b0;
            b_dout_enable <= 1'b0;
        end else if (scan_enable) begin
            {b_dout_enable, a_dout_enable} <= {a_dout_enable, scan_in};
        end else begin
            a_dout_enable <= a_bist_en ? (a_bist_men & a_bist_ren) : (a_men & a_ren);
            b_dout_enable <= b_bist_en ? (b_bist_men & b_bist_ren) : (b_men & b_ren);
        end
    end

    clock_gate u_a_dout_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (a_dout_enable),
        .scan_enable(scan_enable),
        .gated_clk  (a_dout_clk)
    );

    clock_gate u_b_dout_gate (
        .clk        (clk),
        .reset_n    (rst_n),
        .enable     (b_dout_enable),
        .scan_enable(scan_enable),
        .gated_clk  (b_dout_clk)
    );

    always_ff @(posedge a_dout_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_dout <= '0;
        end else if (scan_enable) begin
            a_dout <= {a_dout[30:0], b_dout_enable};
        end else begin
            a_dout <= a_macro_dout;
        end
    end

    always_ff @(posedge b_dout_clk or negedge rst_n) begin
        if (!rst_n) begin
            b_dout <= '0;
        end else if (scan_enable) begin
            b_dout <= {b_dout[30:0], a_dout[31]};
        end else begin
            b_dout <= b_macro_dout;
        end
    end

endmodule
