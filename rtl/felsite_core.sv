module felsite_core #(
    parameter int CORDIC_ITERATIONS = 18
) (
    input  logic        pix_in_clk,
    input  logic        pix_in_valid,
    input  logic [15:0] pix_in_data,
    output logic        pix_out_clk,
    output logic        pix_out_valid,
    output logic [7:0]  pix_out_data,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        tdo_en,
    input  logic        trst_n,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int SIDE_WIDTH = 4;

    // clocks, resets and test control
    logic pix_clk;
    logic pix_rst_n;
    logic tck_rst_n;
    logic scan_enable;
    logic tap_tms;
    logic tap_tdi;

    dft_ctrl u_dft (
        .pix_in_clk (pix_in_clk),
        .tck        (tck),
        .rst_n      (rst_n),
        .trst_n     (trst_n),
        .test_mode  (test_mode),
        .tms        (tms),
        .tdi        (tdi),
        .pix_clk    (pix_clk),
        .pix_rst_n  (pix_rst_n),
        .tck_rst_n  (tck_rst_n),
        .scan_enable(scan_enable),
        .tap_tms    (tap_tms),
        .tap_tdi    (tap_tdi)
    );

    assign pix_out_clk = pix_clk;

    // scan chains are stitched into the netlist
    logic [7:0] unused_scan_in;

    assign unused_scan_in = scan_in;
    assign scan_out = 8'd0;

    // jtag and memory bist
    logic        bist_request;
    logic        bist_active;
    logic        bist_done;
    logic [13:0] bist_pass;
    logic [13:0] bist_fail;
    logic        bist_sel;
    logic        bist_req;
    logic        bist_we;
    logic [9:0]  bist_addr;
    logic        bist_data;
    logic        bist_compare;
    logic        bist_clear;

    jtag_tap u_tap (
        .tck       (tck),
        .rst_n     (tck_rst_n),
        .tms       (tap_tms),
        .tdi       (tap_tdi),
        .tdo       (tdo),
        .tdo_en    (tdo_en),
        .request   (bist_request),
        .done_async(bist_done),
        .pass_async(bist_pass)
    );

    mbist_ctrl u_mbist (
        .clk          (pix_clk),
        .rst_n        (pix_rst_n),
        .request_async(bist_request),
        .bist_active  (bist_active),
        .bist_sel     (bist_sel),
        .bist_req     (bist_req),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .fail         (bist_fail),
        .done         (bist_done),
        .pass         (bist_pass)
    );

    // The datapath reset has a synchronizer of its own on the pad reset and
    // bist_active. It leaves reset on the same edge as pix_rst_n, and the gate
    // that combines the two drives only the synchronizer's flops.
    logic datapath_rst_n;

    reset_sync u_datapath_reset (
        .clk      (pix_clk),
        .rst_n_in (rst_n & (~bist_active | test_mode)),
        .test_mode(test_mode),
        .rst_n_out(datapath_rst_n)
    );

    // receiver
    logic        line_start;
    logic [11:0] line_time;
    logic [4:0]  line_slot;
    logic        word_valid;
    logic [63:0] word;
    logic [9:0]  word_x;
    logic [8:0]  word_y;
    logic [2:0]  word_tile_row;
    logic        word_first_row;
    logic        frame_start;
    logic        line_end;
    logic        desc_active;
    logic [8:0]  desc_y;
    logic [2:0]  desc_tile_row;
    logic [4:0]  desc_slot;
    logic [6:0]  desc_width_tiles;
    logic        desc_frame_end;
    logic [13:0] status_frame_count;
    logic [6:0]  status_width_tiles;
    logic [6:0]  status_height_tiles;
    logic [6:0]  status_errors;
    logic [6:0]  status_writes;
    logic        cfg_write;
    logic [5:0]  cfg_address;
    logic [15:0] cfg_data;
    logic        unused_line_blank;
    logic        unused_status_update;

    pix_rx u_rx (
        .clk                (pix_clk),
        .rst_n              (datapath_rst_n),
        .pad_valid          (pix_in_valid),
        .pad_data           (pix_in_data),
        .line_start         (line_start),
        .line_time          (line_time),
        .line_slot          (line_slot),
        .line_blank         (unused_line_blank),
        .word_valid         (word_valid),
        .word               (word),
        .word_x             (word_x),
        .word_y             (word_y),
        .word_tile_row      (word_tile_row),
        .word_first_row     (word_first_row),
        .frame_start        (frame_start),
        .line_end           (line_end),
        .desc_active        (desc_active),
        .desc_y             (desc_y),
        .desc_tile_row      (desc_tile_row),
        .desc_slot          (desc_slot),
        .desc_width_tiles   (desc_width_tiles),
        .desc_frame_end     (desc_frame_end),
        .status_update      (unused_status_update),
        .status_frame_count (status_frame_count),
        .status_width_tiles (status_width_tiles),
        .status_height_tiles(status_height_tiles),
        .status_errors      (status_errors),
        .status_writes      (status_writes),
        .cfg_write          (cfg_write),
        .cfg_address        (cfg_address),
        .cfg_data           (cfg_data)
    );

    // configuration
    logic        load_smoother;
    logic        load_pass2;
    logic        pass1_sat_exclude;
    logic [7:0]  smoother_gain_1;
    logic [7:0]  smoother_gain_2;
    logic [3:0]  smoother_weight_center;
    logic [3:0]  smoother_weight_edge;
    logic [3:0]  smoother_weight_corner;
    logic [3:0]  pass2_freq_ratio;
    logic [15:0] pass2_amp_threshold;
    logic [14:0] pass2_residual_threshold;
    logic [15:0] pass2_depth_scale;
    logic        pass2_correct;
    logic        pass2_status;

    cfg_regs u_cfg (
        .clk                     (pix_clk),
        .rst_n                   (datapath_rst_n),
        .cfg_write               (cfg_write),
        .cfg_address             (cfg_address),
        .cfg_data                (cfg_data),
        .load_pass1              (frame_start),
        .load_smoother           (load_smoother),
        .load_pass2              (load_pass2),
        .pass1_sat_exclude       (pass1_sat_exclude),
        .smoother_gain_1         (smoother_gain_1),
        .smoother_gain_2         (smoother_gain_2),
        .smoother_weight_center  (smoother_weight_center),
        .smoother_weight_edge    (smoother_weight_edge),
        .smoother_weight_corner  (smoother_weight_corner),
        .pass2_freq_ratio        (pass2_freq_ratio),
        .pass2_amp_threshold     (pass2_amp_threshold),
        .pass2_residual_threshold(pass2_residual_threshold),
        .pass2_depth_scale       (pass2_depth_scale),
        .pass2_correct           (pass2_correct),
        .pass2_status            (pass2_status)
    );

    // The line buffer takes pix_rst_n alone because its wrappers take part in
    // bist. Its own pipeline sees no request while the datapath is in reset.
    logic        rd_valid;
    logic [4:0]  rd_slot;
    logic [9:0]  rd_x;
    logic [63:0] rd_data;
    logic        unused_rd_data_valid;

    line_buffer u_lbuf (
        .clk          (pix_clk),
        .rst_n        (pix_rst_n),
        .test_enable  (scan_enable),
        .wr_valid     (word_valid),
        .wr_slot      (line_slot),
        .wr_x         (word_x),
        .wr_data      (word),
        .rd_valid     (rd_valid),
        .rd_slot      (rd_slot),
        .rd_x         (rd_x),
        .rd_data      (rd_data),
        .rd_data_valid(unused_rd_data_valid),
        .bist_sel     (bist_sel),
        .bist_req     (bist_req),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[10:0])
    );

    // pass one
    logic        stats_1_req;
    logic        stats_1_we;
    logic [7:0]  stats_1_addr;
    logic [63:0] stats_1_wdata;
    logic [63:0] stats_1_rdata;
    logic        stats_1_rvalid;
    logic        stats_2_req;
    logic        stats_2_we;
    logic [7:0]  stats_2_addr;
    logic [63:0] stats_2_wdata;
    logic [63:0] stats_2_rdata;
    logic        stats_2_rvalid;
    logic        smoother_read;
    logic [7:0]  smoother_address;
    logic [63:0] smoother_data_1;
    logic [63:0] smoother_data_2;
    logic        smoother_data_valid;

    tile_accum u_accum (
        .clk                (pix_clk),
        .rst_n              (datapath_rst_n),
        .test_enable        (scan_enable),
        .word_valid         (word_valid),
        .word               (word),
        .word_x             (word_x),
        .word_y             (word_y),
        .word_tile_row      (word_tile_row),
        .word_first_row     (word_first_row),
        .line_time          (line_time),
        .sat_exclude        (pass1_sat_exclude),
        .stats_1_req        (stats_1_req),
        .stats_1_we         (stats_1_we),
        .stats_1_addr       (stats_1_addr),
        .stats_1_wdata      (stats_1_wdata),
        .stats_1_rdata      (stats_1_rdata),
        .stats_1_rvalid     (stats_1_rvalid),
        .stats_2_req        (stats_2_req),
        .stats_2_we         (stats_2_we),
        .stats_2_addr       (stats_2_addr),
        .stats_2_wdata      (stats_2_wdata),
        .stats_2_rdata      (stats_2_rdata),
        .stats_2_rvalid     (stats_2_rvalid),
        .smoother_read      (smoother_read),
        .smoother_address   (smoother_address),
        .smoother_data_1    (smoother_data_1),
        .smoother_data_2    (smoother_data_2),
        .smoother_data_valid(smoother_data_valid)
    );

    sram_256x64 u_stats_1 (
        .clk         (pix_clk),
        .rst_n       (pix_rst_n),
        .test_enable (scan_enable),
        .req         (stats_1_req),
        .we          (stats_1_we),
        .addr        (stats_1_addr),
        .wdata       (stats_1_wdata),
        .rdata       (stats_1_rdata),
        .rvalid      (stats_1_rvalid),
        .bist_sel    (bist_sel),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[11])
    );

    sram_256x64 u_stats_2 (
        .clk         (pix_clk),
        .rst_n       (pix_rst_n),
        .test_enable (scan_enable),
        .req         (stats_2_req),
        .we          (stats_2_we),
        .addr        (stats_2_addr),
        .wdata       (stats_2_wdata),
        .rdata       (stats_2_rdata),
        .rvalid      (stats_2_rvalid),
        .bist_sel    (bist_sel),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[12])
    );

    // smoother
    logic        desc15_active;
    logic [8:0]  desc15_y;
    logic [2:0]  desc15_tile_row;
    logic [6:0]  desc15_width_tiles;
    logic        desc7_active;
    logic [8:0]  desc7_y;
    logic        field_req;
    logic [7:0]  field_addr;
    logic [63:0] field_wdata;

    field_smoother u_smooth (
        .clk                (pix_clk),
        .rst_n              (datapath_rst_n),
        .test_enable        (scan_enable),
        .line_start         (line_start),
        .line_time          (line_time),
        .desc15_active      (desc15_active),
        .desc15_y           (desc15_y),
        .desc15_tile_row    (desc15_tile_row),
        .desc15_width_tiles (desc15_width_tiles),
        .desc7_active       (desc7_active),
        .desc7_y            (desc7_y),
        .gain_1             (smoother_gain_1),
        .gain_2             (smoother_gain_2),
        .weight_center      (smoother_weight_center),
        .weight_edge        (smoother_weight_edge),
        .weight_corner      (smoother_weight_corner),
        .load_smoother      (load_smoother),
        .smoother_read      (smoother_read),
        .smoother_address   (smoother_address),
        .smoother_data_1    (smoother_data_1),
        .smoother_data_2    (smoother_data_2),
        .smoother_data_valid(smoother_data_valid),
        .field_req          (field_req),
        .field_addr         (field_addr),
        .field_wdata        (field_wdata)
    );

    // field ram, smoother writes in phase 1 and pass-two reads in phase 3
    logic        fr_req;
    logic [7:0]  fr_addr;
    logic [63:0] fr_rdata;
    logic        fr_rvalid;

    sram_256x64 u_field (
        .clk         (pix_clk),
        .rst_n       (pix_rst_n),
        .test_enable (scan_enable),
        .req         (field_req | fr_req),
        .we          (field_req),
        .addr        (field_req ? field_addr : fr_addr),
        .wdata       (field_wdata),
        .rdata       (fr_rdata),
        .rvalid      (fr_rvalid),
        .bist_sel    (bist_sel),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[13])
    );

    // pass-two timing
    logic                  interp_in_valid;
    logic [63:0]           field_a;
    logic [63:0]           field_b;
    logic [63:0]           field_c;
    logic [63:0]           field_d;
    logic [3:0]            field_ax;
    logic [2:0]            field_ay;
    logic [SIDE_WIDTH-1:0] interp_in_side;

    pass2_timing u_p2t (
        .clk               (pix_clk),
        .rst_n             (datapath_rst_n),
        .test_enable       (scan_enable),
        .line_start        (line_start),
        .line_time         (line_time),
        .line_end          (line_end),
        .desc_active       (desc_active),
        .desc_y            (desc_y),
        .desc_tile_row     (desc_tile_row),
        .desc_slot         (desc_slot),
        .desc_width_tiles  (desc_width_tiles),
        .desc_frame_end    (desc_frame_end),
        .desc15_active     (desc15_active),
        .desc15_y          (desc15_y),
        .desc15_tile_row   (desc15_tile_row),
        .desc15_width_tiles(desc15_width_tiles),
        .desc7_active      (desc7_active),
        .desc7_y           (desc7_y),
        .rd_valid          (rd_valid),
        .rd_slot           (rd_slot),
        .rd_x              (rd_x),
        .fr_req            (fr_req),
        .fr_addr           (fr_addr),
        .fr_rdata          (fr_rdata),
        .fr_rvalid         (fr_rvalid),
        .in_valid          (interp_in_valid),
        .in_field_a        (field_a),
        .in_field_b        (field_b),
        .in_field_c        (field_c),
        .in_field_d        (field_d),
        .in_ax             (field_ax),
        .in_ay             (field_ay),
        .in_side           (interp_in_side),
        .load_pass2        (load_pass2)
    );

    // pass-two datapath
    logic                  interp_valid;
    logic [SIDE_WIDTH-1:0] interp_side;
    logic [15:0]           interp_field;
    logic [11:0]           interp_sample;
    logic                  interp_saturated;

    field_interp #(
        .SIDE_WIDTH(SIDE_WIDTH)
    ) u_interp (
        .clk          (pix_clk),
        .rst_n        (datapath_rst_n),
        .test_enable  (scan_enable),
        .in_valid     (interp_in_valid),
        .in_side      (interp_in_side),
        .in_word      (rd_data),
        .in_field_a   (field_a),
        .in_field_b   (field_b),
        .in_field_c   (field_c),
        .in_field_d   (field_d),
        .in_ax        (field_ax),
        .in_ay        (field_ay),
        .out_valid    (interp_valid),
        .out_side     (interp_side),
        .out_field    (interp_field),
        .out_sample   (interp_sample),
        .out_saturated(interp_saturated)
    );

    logic                  subtract_valid;
    logic [SIDE_WIDTH-1:0] subtract_side;
    logic [35:0]           subtract_vector;
    logic                  subtract_saturated;

    mpi_subtract #(
        .SIDE_WIDTH(SIDE_WIDTH)
    ) u_subtract (
        .clk          (pix_clk),
        .rst_n        (datapath_rst_n),
        .test_enable  (scan_enable),
        .correct      (pass2_correct),
        .in_valid     (interp_valid),
        .in_side      (interp_side),
        .in_field     (interp_field),
        .in_sample    (interp_sample),
        .in_saturated (interp_saturated),
        .out_valid    (subtract_valid),
        .out_side     (subtract_side),
        .out_vector   (subtract_vector),
        .out_saturated(subtract_saturated)
    );

    logic                  cordic_valid;
    logic [SIDE_WIDTH-1:0] cordic_side;
    logic [17:0]           amplitude_1;
    logic [15:0]           phase_1;
    logic [17:0]           amplitude_2;
    logic [15:0]           phase_2;
    logic                  cordic_saturated;

    cordic_vector #(
        .SIDE_WIDTH       (SIDE_WIDTH),
        .CORDIC_ITERATIONS(CORDIC_ITERATIONS)
    ) u_cordic (
        .clk            (pix_clk),
        .rst_n          (datapath_rst_n),
        .test_enable    (scan_enable),
        .in_valid       (subtract_valid),
        .in_side        (subtract_side),
        .in_vector      (subtract_vector),
        .in_saturated   (subtract_saturated),
        .out_valid      (cordic_valid),
        .out_side       (cordic_side),
        .out_amplitude_1(amplitude_1),
        .out_phase_1    (phase_1),
        .out_amplitude_2(amplitude_2),
        .out_phase_2    (phase_2),
        .out_saturated  (cordic_saturated)
    );

    logic                  result_valid;
    logic [SIDE_WIDTH-1:0] result_side;
    logic [27:0]           result_payload;

    phase_unwrap #(
        .SIDE_WIDTH       (SIDE_WIDTH),
        .CORDIC_ITERATIONS(CORDIC_ITERATIONS)
    ) u_unwrap (
        .clk               (pix_clk),
        .rst_n             (datapath_rst_n),
        .test_enable       (scan_enable),
        .freq_ratio        (pass2_freq_ratio),
        .amp_threshold     (pass2_amp_threshold),
        .residual_threshold(pass2_residual_threshold),
        .depth_scale       (pass2_depth_scale),
        .in_valid          (cordic_valid),
        .in_side           (cordic_side),
        .in_amplitude_1    (amplitude_1),
        .in_phase_1        (phase_1),
        .in_amplitude_2    (amplitude_2),
        .in_phase_2        (phase_2),
        .in_saturated      (cordic_saturated),
        .out_valid         (result_valid),
        .out_side          (result_side),
        .out_payload       (result_payload)
    );

    // formatter
    pix_tx u_tx (
        .clk                (pix_clk),
        .rst_n              (datapath_rst_n),
        .test_enable        (scan_enable),
        .result_valid       (result_valid),
        .result_side        (result_side),
        .result_payload     (result_payload),
        .status_frame_count (status_frame_count),
        .status_width_tiles (status_width_tiles),
        .status_height_tiles(status_height_tiles),
        .status_errors      (status_errors),
        .status_writes      (status_writes),
        .pass2_status       (pass2_status),
        .pix_out_valid      (pix_out_valid),
        .pix_out_data       (pix_out_data)
    );

endmodule
