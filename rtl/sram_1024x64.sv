module sram_1024x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        req,
    input  logic        we,
    input  logic [9:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata,
    output logic        rvalid,
    input  logic        bist_sel,
    input  logic        bist_req,
    input  logic        bist_we,
    input  logic [9:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_compare,
    input  logic        bist_clear,
    output logic        bist_fail
);

    logic        access;
    logic        write;
    logic [9:0]  macro_addr;
    logic [63:0] macro_din;
    logic [63:0] macro_dout;

    // port select
    assign access     = bist_sel ? bist_req : req;
    assign write      = bist_sel ? bist_we : we;
    assign macro_addr = bist_sel ? bist_addr : addr;
    assign macro_din  = bist_sel ? {64{bist_data}} : wdata;

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (access),
        .A_WEN      (write),
        .A_REN      (~write),
        .A_ADDR     (macro_addr),
        .A_DIN      (macro_din),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_dout),
        .A_BM       ({64{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(10'd0),
        .A_BIST_DIN (64'd0),
        .A_BIST_BM  (64'd0)
    );

    // read pipeline
    logic        read_pending;
    logic        compare_pending;
    logic        expected_pending;
    logic        compare_valid;
    logic        expected;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending     <= 1'b0;
            rvalid           <= 1'b0;
            compare_pending  <= 1'b0;
            expected_pending <= 1'b0;
            compare_valid    <= 1'b0;
            expected         <= 1'b0;
        end else begin
            read_pending     <= access & ~write;
            rvalid           <= read_pending;
            compare_pending  <= bist_sel & bist_req & bist_compare;
            expected_pending <= bist_data;
            compare_valid    <= compare_pending;
            expected         <= expected_pending;
        end
    end

    // capture register
    logic        capture_clk;
    logic [63:0] capture;

    clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (read_pending),
        .test_enable(test_enable),
        .gated_clk  (capture_clk)
    );

    // loaded on every gated edge with no enable mux and no reset, to keep the
    // 7.4 ns macro output path free of logic. this is safe because A_DOUT only
    // changes on reads and rvalid qualifies the content
    always_ff @(posedge capture_clk) begin
        capture <= macro_dout;
    end

    assign rdata = capture & {64{rvalid}};

    // sticky comparator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (compare_valid && capture != {64{expected}}) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
