`timescale 1ns/1ps

module field_smoother_tb;

    localparam int MAX_LINES = 256;
    localparam int PERIOD = 4 * 640 + 72;

    logic        clk;
    logic        rst_n;
    logic        line_start;
    logic [11:0] line_time;
    logic        desc15_active;
    logic [8:0]  desc15_y;
    logic [2:0]  desc15_tile_row;
    logic [6:0]  desc15_width_tiles;
    logic        desc7_active;
    logic [8:0]  desc7_y;
    logic [7:0]  gain_1;
    logic [7:0]  gain_2;
    logic [3:0]  weight_center;
    logic [3:0]  weight_edge;
    logic [3:0]  weight_corner;
    logic        load_smoother;
    logic        smoother_read;
    logic [7:0]  smoother_address;
    logic [63:0] smoother_data_1;
    logic [63:0] smoother_data_2;
    logic        smoother_data_valid;
    logic        field_req;
    logic [7:0]  field_addr;
    logic [63:0] field_wdata;

    field_smoother dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (1'b0),
        .line_start         (line_start),
        .line_time          (line_time),
        .desc15_active      (desc15_active),
        .desc15_y           (desc15_y),
        .desc15_tile_row    (desc15_tile_row),
        .desc15_width_tiles (desc15_width_tiles),
        .desc7_active       (desc7_active),
        .desc7_y            (desc7_y),
        .gain_1             (gain_1),
        .gain_2             (gain_2),
        .weight_center      (weight_center),
        .weight_edge        (weight_edge),
        .weight_corner      (weight_corner),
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

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // case files
    logic [63:0] settings [0:MAX_LINES-1];
    logic [63:0] images [0:MAX_LINES*512-1];
    logic [71:0] expected [0:MAX_LINES*80-1];
    logic [31:0] counts [0:0];
    string       cases;
    int          lines;

    // statistics rams behind tile_accum, data two clocks after the read
    logic [63:0] stats_1 [0:255];
    logic [63:0] stats_2 [0:255];
    logic [1:0]  read_pipe;
    logic [7:0]  read_address;
    logic [63:0] read_1;
    logic [63:0] read_2;

    always_ff @(posedge clk) begin
        read_pipe    <= {read_pipe[0], smoother_read};
        read_address <= smoother_address;
        read_1       <= read_pipe[0] ? stats_1[read_address] : 64'd0;
        read_2       <= read_pipe[0] ? stats_2[read_address] : 64'd0;
    end

    assign smoother_data_1 = read_1;
    assign smoother_data_2 = read_2;
    assign smoother_data_valid = read_pipe[1];

    // field writes
    int errors;
    int checked;
    int next_write;
    int line_number;
    int line_writes;

    always @(posedge clk) begin
        if (rst_n && field_req) begin
            int column;
            column = field_addr % 80;
            if (line_time[1:0] != 2'd1 || line_time != 12'(32 * column + 93)) begin
                $error("line %0d: field write of column %0d at line time %0d", line_number, column, line_time);
                errors++;
            end
            if ({field_addr, field_wdata} !== expected[next_write]) begin
                $error("line %0d: field write %h %h, expected %h", line_number, field_addr,
                       field_wdata, expected[next_write]);
                errors++;
            end
            next_write++;
            line_writes++;
            checked++;
        end
        if (rst_n && smoother_read && (line_time % 32 == 31 || line_time % 32 == 2)) begin
            $error("line %0d: smoother read at pass-one line time %0d", line_number, line_time);
            errors++;
        end
    end

    initial begin
        if (!$value$plusargs("cases=%s", cases)) begin
            $fatal(1, "no +cases=DIR given");
        end
        $readmemh({cases, "/counts.hex"}, counts);
        $readmemh({cases, "/settings.hex"}, settings);
        $readmemh({cases, "/images.hex"}, images);
        $readmemh({cases, "/expected.hex"}, expected);
        lines = counts[0];
        if (lines == 0) begin
            $fatal(1, "no cases in %s", cases);
        end

        errors = 0;
        checked = 0;
        next_write = 0;
        rst_n = 1'b0;
        line_start = 1'b0;
        line_time = 12'd0;
        desc15_active = 1'b0;
        desc15_y = 9'd0;
        desc15_tile_row = 3'd0;
        desc15_width_tiles = 7'd0;
        desc7_active = 1'b0;
        desc7_y = 9'd0;
        gain_1 = 8'd0;
        gain_2 = 8'd0;
        weight_center = 4'd0;
        weight_edge = 4'd0;
        weight_corner = 4'd0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        for (int n = 0; n < lines; n++) begin
            logic [63:0] setting;
            int          expected_writes;
            setting = settings[n];
            for (int a = 0; a < 256; a++) begin
                stats_1[a] = images[512 * n + a];
                stats_2[a] = images[512 * n + 256 + a];
            end
            line_number = n;
            line_writes = 0;
            expected_writes = int'(setting[63:56]);
            desc15_active <= 1'b1;
            desc15_width_tiles <= setting[62:56];
            desc15_tile_row <= setting[54:52];
            desc15_y <= setting[48:40];
            desc7_active <= 1'b1;
            desc7_y <= setting[36:28];
            weight_center <= setting[19:16];
            weight_edge <= setting[23:20];
            weight_corner <= setting[27:24];
            gain_1 <= setting[15:8];
            gain_2 <= setting[7:0];
            line_start <= 1'b1;
            line_time <= 12'd0;
            @(posedge clk);
            line_start <= 1'b0;
            for (int t = 1; t < PERIOD; t++) begin
                line_time <= 12'(t);
                @(posedge clk);
            end
            if (line_writes != expected_writes) begin
                $error("line %0d: %0d field writes, expected %0d", n, line_writes, expected_writes);
                errors++;
            end
        end

        $display("field_smoother_tb: %0d lines, %0d field entries checked, %0d errors", lines, checked, errors);
        if (errors == 0 && checked > 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
            $fatal(1, "field_smoother_tb failed");
        end
        $finish;
    end

endmodule
