// Two-port SRAM 256x32

module fsc_sram_2p_256x32 (
    input  wire        a_clk,
    input  wire        a_we,
    input  wire [7:0]  a_addr,
    input  wire [31:0] a_wdata,
    input  wire        b_clk,
    input  wire        b_re,
    input  wire [7:0]  b_addr,
    output wire [31:0] b_rdata
);

    // Port A writes only, port B reads only
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (a_clk),
        .A_MEN       (a_we),
        .A_WEN       (a_we),
        .A_REN       (1'b0),
        .A_ADDR      (a_addr),
        .A_DIN       (a_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (b_clk),
        .B_MEN       (b_re),
        .B_WEN       (1'b0),
        .B_REN       (b_re),
        .B_ADDR      (b_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (b_rdata),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
