module dft_ctrl (
    input  logic pix_in_clk,
    input  logic tck,
    input  logic rst_n,
    input  logic trst_n,
    input  logic test_mode,
    input  logic tms,
    input  logic tdi,
    output logic pix_clk,
    output logic pix_rst_n,
    output logic tck_rst_n,
    output logic scan_enable,
    output logic tap_tms,
    output logic tap_tdi
);

    clock_mux u_clock_mux (
        .clk_0  (pix_in_clk),
        .clk_1  (tck),
        .select (test_mode),
        .clk_out(pix_clk)
    );

    reset_sync u_pix_reset (
        .clk      (pix_clk),
        .rst_n_in (rst_n),
        .test_mode(test_mode),
        .rst_n_out(pix_rst_n)
    );

    // the tap is held in reset for the whole of test mode
    reset_sync u_tck_reset (
        .clk      (tck),
        .rst_n_in (trst_n & ~test_mode),
        .test_mode(test_mode),
        .rst_n_out(tck_rst_n)
    );

    assign scan_enable = test_mode & tms;
    assign tap_tms     = tms & ~test_mode;
    assign tap_tdi     = tdi & ~test_mode;

endmodule
