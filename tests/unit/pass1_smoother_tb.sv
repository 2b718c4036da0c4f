`timescale 1ns/1ps

module pass1_smoother_tb;

    localparam int MAX_CLOCKS = 1 << 18;
    localparam int MAX_STATS = 1 << 13;
    localparam int MAX_FIELD = 1 << 11;

    logic clk;
    logic rst_n;
    logic pad_valid;
    logic [15:0] pad_data;

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // receiver
    logic        line_start;
    logic [11:0] line_time;
    logic [4:0]  line_slot;
    logic        line_blank;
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
    logic        status_update;
    logic [13:0] status_frame_count;
    logic [6:0]  status_width_tiles;
    logic [6:0]  status_height_tiles;
    logic [6:0]  status_errors;
    logic [6:0]  status_writes;
    logic        cfg_write;
    logic [5:0]  cfg_address;
    logic [15:0] cfg_data;

    pix_rx u_rx (.*);

    // configuration
    logic        load_smoother;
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
        .clk                     (clk),
        .rst_n                   (rst_n),
        .cfg_write               (cfg_write),
        .cfg_address             (cfg_address),
        .cfg_data                (cfg_data),
        .load_pass1              (frame_start),
        .load_smoother           (load_smoother),
        .load_pass2              (1'b0),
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

    // pass one and the statistics rams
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
    logic        unused_fail_1;
    logic        unused_fail_2;

    tile_accum u_accum (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (1'b0),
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
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .req         (stats_1_req),
        .we          (stats_1_we),
        .addr        (stats_1_addr),
        .wdata       (stats_1_wdata),
        .rdata       (stats_1_rdata),
        .rvalid      (stats_1_rvalid),
        .bist_sel    (1'b0),
        .bist_req    (1'b0),
        .bist_we     (1'b0),
        .bist_addr   (10'd0),
        .bist_data   (1'b0),
        .bist_compare(1'b0),
        .bist_clear  (1'b0),
        .bist_fail   (unused_fail_1)
    );

    sram_256x64 u_stats_2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .req         (stats_2_req),
        .we          (stats_2_we),
        .addr        (stats_2_addr),
        .wdata       (stats_2_wdata),
        .rdata       (stats_2_rdata),
        .rvalid      (stats_2_rvalid),
        .bist_sel    (1'b0),
        .bist_req    (1'b0),
        .bist_we     (1'b0),
        .bist_addr   (10'd0),
        .bist_data   (1'b0),
        .bist_compare(1'b0),
        .bist_clear  (1'b0),
        .bist_fail   (unused_fail_2)
    );

    // descriptor history as pass2_timing keeps it, entry k is line n - k
    logic [15:0]       history_active;
    logic [15:0][8:0]  history_y;
    logic [15:0][2:0]  history_tile_row;
    logic [15:0][6:0]  history_width_tiles;
    logic              pending_active;
    logic [8:0]        pending_y;
    logic [2:0]        pending_tile_row;
    logic [6:0]        pending_width_tiles;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_active <= '0;
            history_y <= '0;
            history_tile_row <= '0;
            history_width_tiles <= '0;
            pending_active <= 1'b0;
            pending_y <= '0;
            pending_tile_row <= '0;
            pending_width_tiles <= '0;
        end else begin
            if (line_end) begin
                pending_active <= desc_active;
                pending_y <= desc_y;
                pending_tile_row <= desc_tile_row;
                pending_width_tiles <= desc_width_tiles;
            end else if (line_start) begin
                pending_active <= 1'b0;
            end
            if (line_start) begin
                history_active <= {history_active[14:0], line_end ? desc_active : pending_active};
                history_y <= {history_y[14:0], line_end ? desc_y : pending_y};
                history_tile_row <= {history_tile_row[14:0], line_end ? desc_tile_row : pending_tile_row};
                history_width_tiles <= {history_width_tiles[14:0],
                                        line_end ? desc_width_tiles : pending_width_tiles};
            end
        end
    end

    // smoother
    logic        field_req;
    logic [7:0]  field_addr;
    logic [63:0] field_wdata;

    field_smoother u_smooth (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (1'b0),
        .line_start         (line_start),
        .line_time          (line_time),
        .desc15_active      (history_active[14]),
        .desc15_y           (history_y[14]),
        .desc15_tile_row    (history_tile_row[14]),
        .desc15_width_tiles (history_width_tiles[14]),
        .desc7_active       (history_active[6]),
        .desc7_y            (history_y[6]),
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

    // case files
    logic [16:0]  stream [0:MAX_CLOCKS-1];
    logic [151:0] stats [0:MAX_STATS-1];
    logic [87:0]  field [0:MAX_FIELD-1];
    logic         checked [0:MAX_FIELD-1];
    logic [31:0]  counts [0:2];
    string        cases;
    int           clocks;
    int           stats_total;
    int           field_total;

    int errors;
    int line_number;
    int next_stats;
    int next_field;
    int tentative;

    task automatic fail(input string text);
        $error("line %0d: %s", line_number, text);
        errors++;
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            if (line_start) begin
                line_number++;
            end
            // the tentative row 0 of a rejected frame writes entries that are never read
            if (stats_1_req && stats_1_we && checked[line_number]) begin
                if (!stats_2_req || !stats_2_we || stats_2_addr != stats_1_addr) fail("statistics rams apart");
                if ({16'(line_number), stats_1_addr, stats_1_wdata, stats_2_wdata} !== stats[next_stats]) begin
                    fail($sformatf("statistics write %h %h %h, expected %h", stats_1_addr,
                                   stats_1_wdata, stats_2_wdata, stats[next_stats]));
                end
                next_stats++;
            end
            if (stats_1_req && stats_1_we && !checked[line_number]) begin
                tentative++;
            end
            if (smoother_read && (u_accum.read_now || u_accum.write_now)) begin
                fail($sformatf("smoother read meets pass one at line time %0d", line_time));
            end
            if (field_req) begin
                if (line_time[1:0] != 2'd1) fail($sformatf("field write at line time %0d", line_time));
                if ({16'(line_number), field_addr, field_wdata} !== field[next_field]) begin
                    fail($sformatf("field write %h %h, expected %h", field_addr, field_wdata,
                                   field[next_field]));
                end
                next_field++;
            end
        end
    end

    initial begin
        if (!$value$plusargs("cases=%s", cases)) begin
            $fatal(1, "no +cases=DIR given");
        end
        $readmemh({cases, "/counts.hex"}, counts);
        $readmemh({cases, "/stream.hex"}, stream);
        $readmemh({cases, "/stats.hex"}, stats);
        $readmemh({cases, "/field.hex"}, field);
        $readmemh({cases, "/checked.hex"}, checked);
        clocks = counts[0];
        stats_total = counts[1];
        field_total = counts[2];
        if (clocks == 0 || field_total == 0) begin
            $fatal(1, "no cases in %s", cases);
        end

        errors = 0;
        line_number = -1;
        next_stats = 0;
        next_field = 0;
        tentative = 0;
        rst_n = 1'b0;
        pad_valid = 1'b0;
        pad_data = 16'd0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        for (int k = 0; k < clocks; k++) begin
            pad_valid <= stream[k][16];
            pad_data <= stream[k][15:0];
            @(posedge clk);
        end
        repeat (8) @(posedge clk);

        if (next_stats != stats_total) begin
            $error("%0d statistics writes, expected %0d", next_stats, stats_total);
            errors++;
        end
        if (next_field != field_total) begin
            $error("%0d field writes, expected %0d", next_field, field_total);
            errors++;
        end
        $display("pass1_smoother_tb: %0d clocks, %0d lines, %0d statistics writes (%0d more of rejected rows), %0d field writes, %0d errors",
                 clocks, line_number + 1, next_stats, tentative, next_field, errors);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
            $fatal(1, "pass1_smoother_tb failed");
        end
        $finish;
    end

endmodule
