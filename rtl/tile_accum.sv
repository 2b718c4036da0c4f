module tile_accum (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        word_valid,
    input  logic [63:0] word,
    input  logic [9:0]  word_x,
    input  logic [8:0]  word_y,
    input  logic [2:0]  word_tile_row,
    input  logic        word_first_row,
    input  logic [11:0] line_time,
    input  logic        sat_exclude,
    output logic        stats_1_req,
    output logic        stats_1_we,
    output logic [7:0]  stats_1_addr,
    output logic [63:0] stats_1_wdata,
    input  logic [63:0] stats_1_rdata,
    input  logic        stats_1_rvalid,
    output logic        stats_2_req,
    output logic        stats_2_we,
    output logic [7:0]  stats_2_addr,
    output logic [63:0] stats_2_wdata,
    input  logic [63:0] stats_2_rdata,
    input  logic        stats_2_rvalid,
    input  logic        smoother_read,
    input  logic [7:0]  smoother_address,
    output logic [63:0] smoother_data_1,
    output logic [63:0] smoother_data_2,
    output logic        smoother_data_valid
);

    // samples
    logic signed [11:0] sample_i1;
    logic signed [11:0] sample_q1;
    logic signed [11:0] sample_i2;
    logic signed [11:0] sample_q2;
    logic               take_1;
    logic               take_2;

    assign sample_i1 = word[11:0];
    assign sample_q1 = word[23:12];
    assign sample_i2 = word[35:24];
    assign sample_q2 = word[47:36];
    assign take_1 = ~(word[62] & sat_exclude);
    assign take_2 = ~(word[63] & sat_exclude);

    // Pixel x = 8c + k arrives at line time 32c + 4k + 4. The entry of column c
    // is read at 32c + 1 and loaded into the sums at 32c + 3, the eight pixels
    // are added on top and the entry is written back at 32c + 34. A first row
    // makes no read, so its sums start from the zero data of the wrapper. The
    // smoother keeps clear of line times 1 and 2 modulo 32.
    logic [6:0] column;
    logic [2:0] stats_slot;
    logic [7:0] read_entry;
    logic       update;
    logic       read_now;
    logic       load_now;
    logic       write_now;

    assign column = line_time[11:5];
    assign stats_slot = (word_tile_row >= 3'd3) ? word_tile_row - 3'd3 : word_tile_row;
    assign read_entry = ((stats_slot == 3'd1) ? 8'd80 : (stats_slot == 3'd2) ? 8'd160 : 8'd0)
                      + {1'b0, column};
    assign read_now = (line_time[4:0] == 5'd1) & (column < 7'd80) & ~word_first_row
                    & ((column == 7'd0) | update);
    assign load_now = line_time[4:0] == 5'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update    <= 1'b0;
            write_now <= 1'b0;
        end else begin
            update    <= word_valid & (word_x[2:0] == 3'd7);
            write_now <= update;
        end
    end

    // sums of a tile column, from the old entry
    logic               sum_clk;
    logic               sum_enable;
    logic [7:0]         write_entry;
    logic signed [17:0] sum_i1;
    logic signed [17:0] sum_q1;
    logic [6:0]         count_1;
    logic signed [17:0] sum_i2;
    logic signed [17:0] sum_q2;
    logic [6:0]         count_2;

    assign sum_enable = word_valid | load_now;

    clock_gate u_sum_gate (
        .clk        (clk),
        .enable     (sum_enable),
        .test_enable(test_enable),
        .gated_clk  (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_entry <= 8'd0;
            sum_i1      <= 18'sd0;
            sum_q1      <= 18'sd0;
            count_1     <= 7'd0;
            sum_i2      <= 18'sd0;
            sum_q2      <= 18'sd0;
            count_2     <= 7'd0;
        end else if (load_now) begin
            write_entry <= read_entry;
            sum_i1      <= stats_1_rdata[17:0];
            sum_q1      <= stats_1_rdata[35:18];
            count_1     <= stats_1_rdata[42:36];
            sum_i2      <= stats_2_rdata[17:0];
            sum_q2      <= stats_2_rdata[35:18];
            count_2     <= stats_2_rdata[42:36];
        end else if (word_valid) begin
            sum_i1  <= sum_i1 + (take_1 ? 18'(sample_i1) : 18'sd0);
            sum_q1  <= sum_q1 + (take_1 ? 18'(sample_q1) : 18'sd0);
            count_1 <= count_1 + {6'd0, take_1};
            sum_i2  <= sum_i2 + (take_2 ? 18'(sample_i2) : 18'sd0);
            sum_q2  <= sum_q2 + (take_2 ? 18'(sample_q2) : 18'sd0);
            count_2 <= count_2 + {6'd0, take_2};
        end
    end

    // ports, pass one before the smoother
    logic pass_one;
    logic smoother_wait;
    logic smoother_return;

    assign pass_one = read_now | write_now;

    assign stats_1_req = pass_one | smoother_read;
    assign stats_1_we = write_now;
    assign stats_1_addr = read_now ? read_entry : write_now ? write_entry : smoother_address;
    assign stats_1_wdata = {21'd0, count_1, sum_q1, sum_i1};
    assign stats_2_req = pass_one | smoother_read;
    assign stats_2_we = write_now;
    assign stats_2_addr = read_now ? read_entry : write_now ? write_entry : smoother_address;
    assign stats_2_wdata = {21'd0, count_2, sum_q2, sum_i2};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smoother_wait   <= 1'b0;
            smoother_return <= 1'b0;
        end else begin
            smoother_wait   <= smoother_read & ~pass_one;
            smoother_return <= smoother_wait;
        end
    end

    assign smoother_data_1 = stats_1_rdata;
    assign smoother_data_2 = stats_2_rdata;
    assign smoother_data_valid = smoother_return;

    logic unused_inputs;

    assign unused_inputs = ^{word_y, word[61:48], word_x[9:3], stats_1_rvalid, stats_2_rvalid};

endmodule
