module pass2_timing_tb;

    localparam int PERIOD = 4 * 640 + 72;
    localparam int LINES = 80;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        line_start = 1'b0;
    logic [11:0] line_time = 12'd4095;
    logic        line_end = 1'b0;
    logic        desc_active = 1'b0;
    logic [8:0]  desc_y = '0;
    logic [2:0]  desc_tile_row = '0;
    logic [4:0]  desc_slot = '0;
    logic [6:0]  desc_width_tiles = '0;
    logic        desc_frame_end = 1'b0;

    logic        desc15_active;
    logic [8:0]  desc15_y;
    logic [2:0]  desc15_tile_row;
    logic [6:0]  desc15_width_tiles;
    logic        desc7_active;
    logic [8:0]  desc7_y;
    logic        rd_valid;
    logic [4:0]  rd_slot;
    logic [9:0]  rd_x;
    logic        fr_req;
    logic [7:0]  fr_addr;
    logic [63:0] fr_rdata;
    logic        fr_rvalid;
    logic        in_valid;
    logic [63:0] in_field_a;
    logic [63:0] in_field_b;
    logic [63:0] in_field_c;
    logic [63:0] in_field_d;
    logic [3:0]  in_ax;
    logic [2:0]  in_ay;
    logic [3:0]  in_side;
    logic        load_pass2;

    always #5 clk = ~clk;

    pass2_timing u_dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (1'b0),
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
        .in_valid          (in_valid),
        .in_field_a        (in_field_a),
        .in_field_b        (in_field_b),
        .in_field_c        (in_field_c),
        .in_field_d        (in_field_d),
        .in_ax             (in_ax),
        .in_ay             (in_ay),
        .in_side           (in_side),
        .load_pass2        (load_pass2)
    );

    // raster: descriptors of every input line
    typedef struct {
        bit       given;
        bit       late;
        bit       active;
        int       y;
        int       tile_row;
        int       slot;
        int       width_tiles;
        bit       frame_end;
    } descriptor_t;

    descriptor_t raster [LINES];

    int frame_width [3] = '{64, 640, 128};
    int frame_height [3] = '{24, 16, 16};
    int frame_blank [3] = '{2, 1, 40};

    function automatic void build_raster();
        int line = 0;
        int tile_index = 0;
        for (int frame = 0; frame < 3; frame++) begin
            for (int y = 0; y < frame_height[frame]; y++) begin
                if (y % 8 == 0) begin
                    tile_index++;
                end
                raster[line] = '{1, 0, 1, y, tile_index % 6, line % 17, frame_width[frame] / 8, 0};
                line++;
            end
            for (int b = 0; b < frame_blank[frame] && line < LINES; b++) begin
                raster[line] = '{1, 0, 0, 0, 0, line % 17, 0, b == 0};
                line++;
            end
        end
        // lines whose descriptor never comes, one given with the next line start
        raster[45].given = 0;
        raster[45].active = 1;
        raster[50].late = 1;
        raster[51].given = 0;
    endfunction

    function automatic descriptor_t replayed(input int line);
        descriptor_t none = '{0, 0, 0, 0, 0, 0, 0, 0};
        if (line < 0 || !raster[line].given) begin
            return none;
        end
        return raster[line];
    endfunction

    // field ram: old contents at every line start, t0 row overwritten after
    // the last read that may see it, at the earliest smoother phase
    logic [63:0] field [256];
    logic [63:0] read_data [2];
    logic [1:0]  read_valid;

    function automatic logic [63:0] field_value(input int line, input int address, input bit fresh);
        return {fresh ? 8'hEE : 8'h11, 8'(line), 8'(address), 8'h5A, 32'(address * 32'h9E3779B1)};
    endfunction

    assign fr_rdata = read_valid[1] ? read_data[1] : 64'd0;
    assign fr_rvalid = read_valid[1];

    int          line = -1;
    int          errors = 0;
    int          checked_reads = 0;
    int          checked_fetches = 0;
    int          checked_pixels = 0;
    int          checked_events = 0;
    int          latest_t0_fetch [81];

    // expected outputs of the clock that ends at this edge
    descriptor_t entry;
    int          tau;
    int          width;
    int          tiles;
    int          s_slot;
    int          t0_slot;
    int          t1_slot;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors++;
            if (errors < 20) begin
                $error("line %0d time %0d: %s", line, tau, what);
            end
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && line >= 0) begin
            tau = int'(line_time);
            entry = replayed(line - 16);
            width = entry.width_tiles * 8;
            tiles = entry.width_tiles;
            s_slot = entry.tile_row % 2;
            t1_slot = s_slot;
            t0_slot = (entry.y >= 8) ? 1 - s_slot : s_slot;

            // smoother entries, from line time 1
            if (tau >= 1) begin
                check(desc15_active == replayed(line - 15).active, "desc15_active");
                if (replayed(line - 15).active) begin
                    check(desc15_y == 9'(replayed(line - 15).y), "desc15_y");
                    check(desc15_tile_row == 3'(replayed(line - 15).tile_row), "desc15_tile_row");
                    check(desc15_width_tiles == 7'(replayed(line - 15).width_tiles), "desc15_width_tiles");
                end
                check(desc7_active == replayed(line - 7).active, "desc7_active");
                if (replayed(line - 7).active) begin
                    check(desc7_y == 9'(replayed(line - 7).y), "desc7_y");
                end
            end

            // line-buffer reads
            if (entry.active && tau % 4 == 2 && tau >= 6 && (tau - 6) / 4 < width) begin
                check(rd_valid == 1'b1, "rd_valid missing");
                check(rd_x == 10'((tau - 6) / 4), "rd_x");
                check(rd_slot == 5'(entry.slot), "rd_slot");
                checked_reads++;
            end else begin
                check(rd_valid == 1'b0, "rd_valid unexpected");
            end

            // field fetches: column 0 at j = 0 (t0), 1 and 2 (t1), column c
            // at j = 8c - 4 (t0) and 8c - 2 (t1), slot j at line time 4j + 3
            begin
                bit fetch;
                int address;
                int j;
                int column;
                fetch = 0;
                address = 0;
                j = (tau - 3) / 4;
                column = 0;
                if (entry.active && tau % 4 == 3) begin
                    if (j == 0) begin
                        fetch = 1;
                        address = t0_slot * 80;
                    end else if (j == 1 || j == 2) begin
                        fetch = 1;
                        address = t1_slot * 80;
                    end else if (j % 8 == 4 && (j + 4) / 8 <= tiles - 1) begin
                        column = (j + 4) / 8;
                        fetch = 1;
                        address = t0_slot * 80 + column;
                        if (entry.y >= 8) begin
                            latest_t0_fetch[column] = tau;
                        end
                    end else if (j % 8 == 6 && (j + 2) / 8 <= tiles - 1) begin
                        fetch = 1;
                        address = t1_slot * 80 + (j + 2) / 8;
                    end
                end
                check(fr_req == fetch, $sformatf("fr_req %0d, expected %0d", fr_req, fetch));
                if (fetch) begin
                    check(fr_addr == 8'(address), $sformatf("fr_addr %0d, expected %0d", fr_addr, address));
                    checked_fetches++;
                end
            end

            // interpolator inputs
            if (entry.active && tau % 4 == 2 && tau >= 14 && (tau - 14) / 4 < width) begin
                int x;
                int u;
                int c0;
                int c1;
                int ax;
                int ay;
                x = (tau - 14) / 4;
                u = 2 * x - 7;
                if (u < 0) begin
                    c0 = 0;
                    ax = 0;
                end else begin
                    c0 = u >> 4;
                    ax = u & 15;
                end
                if (c0 >= tiles - 1) begin
                    c0 = tiles - 1;
                    ax = 0;
                end
                c1 = (c0 + 1 < tiles) ? c0 + 1 : tiles - 1;
                ay = (entry.y < 8) ? 0 : (entry.y - 8) & 7;
                check(in_valid == 1'b1, "in_valid missing");
                check(in_ax == 4'(ax), $sformatf("in_ax %0d, expected %0d at x %0d", in_ax, ax, x));
                check(in_ay == 3'(ay), "in_ay");
                check(in_field_a == field_value(line, t0_slot * 80 + c0, 0), $sformatf("in_field_a at x %0d", x));
                if (ax != 0) begin
                    check(in_field_b == field_value(line, t0_slot * 80 + c1, 0), $sformatf("in_field_b at x %0d", x));
                end
                if (ay != 0) begin
                    check(in_field_c == field_value(line, t1_slot * 80 + c0, 0), $sformatf("in_field_c at x %0d", x));
                end
                if (ax != 0 && ay != 0) begin
                    check(in_field_d == field_value(line, t1_slot * 80 + c1, 0), $sformatf("in_field_d at x %0d", x));
                end
                checked_pixels++;
            end else begin
                check(in_valid == 1'b0, "in_valid unexpected");
            end

            // formatter events
            begin
                logic [1:0] kind;
                kind = 2'd0;
                if (tau == 10) begin
                    kind = 2'd1;
                end
                if (!entry.active && tau == 14) begin
                    kind = entry.frame_end ? 2'd3 : 2'd2;
                end
                if (!entry.active && entry.frame_end && tau == 21) begin
                    kind = 2'd2;
                end
                if (entry.active && tau == 4 * width + 14) begin
                    kind = 2'd2;
                end
                check(in_side[1:0] == kind, $sformatf("event %0d, expected %0d", in_side[1:0], kind));
                if (kind == 2'd1 || kind == 2'd2) begin
                    check(in_side[2] == (entry.active && entry.y == 0), "F bit");
                    check(in_side[3] == !entry.active, "V bit");
                    checked_events++;
                end
            end

            check(load_pass2 == (entry.active && entry.y == 0 && tau == 2), "load_pass2");
        end
    end

    // field ram and its overwrites
    always @(posedge clk) begin
        read_valid <= {read_valid[0], fr_req};
        read_data[0] <= field[fr_addr];
        read_data[1] <= read_data[0];
        if (line >= 0) begin
            descriptor_t current;
            int          step;
            current = replayed(line - 16);
            if (current.active && current.y >= 8 && line_time % 4 == 1) begin
                step = int'(line_time);
                for (int column = 0; column < current.width_tiles; column++) begin
                    if (step == ((column == 0) ? 5 : 32 * column - 11)) begin
                        field[((current.y >= 8) ? 1 - current.tile_row % 2 : current.tile_row % 2) * 80 + column]
                            = field_value(line, 0, 1);
                    end
                end
            end
        end
    end

    task automatic give(input descriptor_t descriptor);
        line_end         <= 1'b1;
        desc_active      <= descriptor.active;
        desc_y           <= 9'(descriptor.y);
        desc_tile_row    <= 3'(descriptor.tile_row);
        desc_slot        <= 5'(descriptor.slot);
        desc_width_tiles <= 7'(descriptor.width_tiles);
        desc_frame_end   <= descriptor.frame_end;
    endtask

    // Line start, line time and descriptors at the end of each line. Inputs
    // change on the falling edge, clear of the gated clocks.
    initial begin
        build_raster();
        read_valid = '0;
        foreach (latest_t0_fetch[i]) begin
            latest_t0_fetch[i] = -1;
        end

        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n <= 1'b1;
        repeat (5) @(negedge clk);

        for (int n = 0; n < LINES; n++) begin
            for (int t = 0; t < PERIOD; t++) begin
                @(negedge clk);
                line_start <= (t == 0);
                line_time <= 12'(t);
                line_end <= 1'b0;
                if (t == 0) begin
                    line <= n;
                    for (int address = 0; address < 256; address++) begin
                        field[address] = field_value(n, address, 0);
                    end
                end
                if (t == 4 * raster[n].width_tiles * 8 + 8 && raster[n].given && !raster[n].late) begin
                    give(raster[n]);
                end
                if (t == 0 && n > 0 && raster[n - 1].late) begin
                    give(raster[n - 1]);
                end
            end
        end
        @(negedge clk);

        $display("pass2_timing_tb: t0 fetch of columns 1, 2, 79 at %0d %0d %0d",
                 latest_t0_fetch[1], latest_t0_fetch[2], latest_t0_fetch[79]);

        if (errors == 0) begin
            $display("pass2_timing_tb: %0d reads, %0d fetches, %0d pixels, %0d codes, PASS",
                     checked_reads, checked_fetches, checked_pixels, checked_events);
        end else begin
            $display("pass2_timing_tb: %0d errors, FAIL", errors);
        end
        $finish;
    end

endmodule
