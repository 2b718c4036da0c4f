module pix_tx_tb;

    // pass-two latency stand-in, the datapath between the two units
    localparam int LATENCY = 35;
    localparam int PERIOD = 4 * 64 + 72;
    localparam int LINES = 44;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        line_start = 1'b0;
    logic [11:0] line_time = 12'd4095;
    logic        line_end = 1'b0;
    logic        desc_active = 1'b0;
    logic [8:0]  desc_y = '0;
    logic [4:0]  desc_slot = '0;
    logic [6:0]  desc_width_tiles = '0;
    logic        desc_frame_end = 1'b0;
    logic        pass2_status = 1'b1;

    logic        rd_valid;
    logic [4:0]  rd_slot;
    logic [9:0]  rd_x;
    logic        in_valid;
    logic [3:0]  in_side;
    logic        pix_out_valid;
    logic [7:0]  pix_out_data;

    always #5 clk = ~clk;

    pass2_timing u_timing (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (1'b0),
        .line_start        (line_start),
        .line_time         (line_time),
        .line_end          (line_end),
        .desc_active       (desc_active),
        .desc_y            (desc_y),
        .desc_tile_row     (3'd0),
        .desc_slot         (desc_slot),
        .desc_width_tiles  (desc_width_tiles),
        .desc_frame_end    (desc_frame_end),
        .desc15_active     (),
        .desc15_y          (),
        .desc15_tile_row   (),
        .desc15_width_tiles(),
        .desc7_active      (),
        .desc7_y           (),
        .rd_valid          (rd_valid),
        .rd_slot           (rd_slot),
        .rd_x              (rd_x),
        .fr_req            (),
        .fr_addr           (),
        .fr_rdata          (64'd0),
        .fr_rvalid         (1'b0),
        .in_valid          (in_valid),
        .in_field_a        (),
        .in_field_b        (),
        .in_field_c        (),
        .in_field_d        (),
        .in_ax             (),
        .in_ay             (),
        .in_side           (in_side),
        .load_pass2        ()
    );

    // the payload carries the pixel and its slot through the delay
    logic [LATENCY:1]        delay_valid = '0;
    logic [LATENCY:1][3:0]   delay_side = '0;
    logic [LATENCY:1][27:0]  delay_payload = '0;
    logic [8:0][27:0]        read_payload = '0;

    always @(posedge clk) begin
        read_payload  <= {read_payload[7:0], {13'd0, rd_slot, rd_x}};
        delay_valid   <= {delay_valid[LATENCY-1:1], in_valid};
        delay_side    <= {delay_side[LATENCY-1:1], in_side};
        delay_payload <= {delay_payload[LATENCY-1:1], read_payload[7]};
    end

    pix_tx u_dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (1'b0),
        .result_valid       (delay_valid[LATENCY]),
        .result_side        (delay_side[LATENCY]),
        .result_payload     (delay_payload[LATENCY]),
        .status_frame_count (14'h2A5B),
        .status_width_tiles (7'd8),
        .status_height_tiles(7'd3),
        .status_errors      (7'h12),
        .status_writes      (7'h7F),
        .pass2_status       (pass2_status),
        .pix_out_valid      (pix_out_valid),
        .pix_out_data       (pix_out_data)
    );

    function automatic logic [7:0] guard(input logic [6:0] value);
        return {~value[6], value};
    endfunction

    function automatic logic [7:0] code(input bit f, input bit v, input bit h);
        return {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h};
    endfunction

    // raster: one frame of 24 rows, its end line, more blanking
    bit raster_active [LINES];
    int raster_y [LINES];
    bit raster_end [LINES];

    logic [7:0] expected [$];
    int         expected_time [$];
    int         line = -1;
    int         errors = 0;
    int         bytes = 0;
    int         clock_in_line = 0;
    int         position = 0;

    // expected bytes of line n and the line time of each
    task automatic push(input logic [7:0] value, input int time_in_line);
        expected.push_back(value);
        expected_time.push_back(time_in_line);
    endtask

    task automatic expect_line(input int n);
        int  source;
        bit  active;
        bit  f;
        int  eav;
        source = n - 16;
        active = source >= 0 && raster_active[source];
        f = active && raster_y[source] == 0;
        expected.delete();
        expected_time.delete();
        push(8'hFF, LATENCY + 12);
        push(8'h00, LATENCY + 13);
        push(8'h00, LATENCY + 14);
        push(code(f, !active, 0), LATENCY + 15);
        eav = LATENCY + 16;
        if (active) begin
            for (int x = 0; x < 64; x++) begin
                logic [27:0] payload;
                payload = {13'd0, 5'(source % 17), 10'(x)};
                for (int k = 0; k < 4; k++) begin
                    push(guard(payload[7 * k +: 7]), LATENCY + 16 + 4 * x + k);
                end
            end
            eav = LATENCY + 16 + 4 * 64;
        end else if (source >= 0 && raster_end[source]) begin
            if (pass2_status) begin
                push(8'hA5, LATENCY + 16);
                push(guard(7'h5B), LATENCY + 17);
                push(guard(7'h54), LATENCY + 18);
                push(guard(7'd8), LATENCY + 19);
                push(guard(7'd3), LATENCY + 20);
                push(guard(7'h12), LATENCY + 21);
                push(guard(7'h7F), LATENCY + 22);
            end
            eav = LATENCY + 23;
        end
        push(8'hFF, eav);
        push(8'h00, eav + 1);
        push(8'h00, eav + 2);
        push(code(f, !active, 1), eav + 3);
    endtask

    // host side: every byte in order, consecutive, SAV at its fixed time
    always @(posedge clk) begin
        if (rst_n && line >= 0) begin
            if (pix_out_valid) begin
                if (position < expected.size() && clock_in_line != expected_time[position]) begin
                    $error("line %0d byte %0d: at %0d, expected %0d", line, position, clock_in_line,
                           expected_time[position]);
                    errors++;
                end
                if (position >= expected.size()) begin
                    $error("line %0d: extra byte %h", line, pix_out_data);
                    errors++;
                end else if (pix_out_data !== expected[position]) begin
                    $error("line %0d byte %0d: %h, expected %h", line, position, pix_out_data, expected[position]);
                    errors++;
                end
                position++;
                bytes++;
            end
        end
    end

    // inputs change on the falling edge, clear of the gated clocks
    initial begin
        for (int n = 0; n < LINES; n++) begin
            raster_active[n] = n < 24 || n == 25 || n == 26;
            raster_y[n] = (n < 24) ? n : n - 25;
            raster_end[n] = n == 24 || n == 27;
        end

        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n <= 1'b1;
        repeat (5) @(negedge clk);

        for (int n = 0; n < LINES; n++) begin
            if (n == 41) begin
                pass2_status <= 1'b0;
            end
            for (int t = 0; t < PERIOD; t++) begin
                @(negedge clk);
                line_start <= (t == 0);
                line_time <= 12'(t);
                line_end <= 1'b0;
                clock_in_line <= t;
                if (t == 0) begin
                    if (line >= 0 && position != expected.size()) begin
                        $error("line %0d: %0d bytes, expected %0d", line, position, expected.size());
                        errors++;
                    end
                    line <= n;
                    position <= 0;
                    expect_line(n);
                end
                if (t == 4 * 64 + 8) begin
                    line_end         <= 1'b1;
                    desc_active      <= raster_active[n];
                    desc_y           <= 9'(raster_y[n]);
                    desc_slot        <= 5'(n % 17);
                    desc_width_tiles <= raster_active[n] ? 7'd8 : 7'd0;
                    desc_frame_end   <= raster_end[n];
                end
            end
        end
        @(negedge clk);

        if (errors == 0) begin
            $display("pix_tx_tb: %0d host bytes in %0d lines, PASS", bytes, LINES);
        end else begin
            $display("pix_tx_tb: %0d errors, FAIL", errors);
        end
        $finish;
    end

endmodule
