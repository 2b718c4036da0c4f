module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    wire unused_dly = A_DLY;

    sram_macro_model #(
        .ADDR_WIDTH(8),
        .DATA_WIDTH(64)
    ) u_model (
        .clk (A_BIST_EN ? A_BIST_CLK : A_CLK),
        .men (A_BIST_EN ? A_BIST_MEN : A_MEN),
        .wen (A_BIST_EN ? A_BIST_WEN : A_WEN),
        .ren (A_BIST_EN ? A_BIST_REN : A_REN),
        .addr(A_BIST_EN ? A_BIST_ADDR : A_ADDR),
        .din (A_BIST_EN ? A_BIST_DIN : A_DIN),
        .bm  (A_BIST_EN ? A_BIST_BM : A_BM),
        .dout(A_DOUT)
    );

endmodule
