module field_smoother (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        line_start,
    input  logic [11:0] line_time,
    input  logic        desc15_active,
    input  logic [8:0]  desc15_y,
    input  logic [2:0]  desc15_tile_row,
    input  logic [6:0]  desc15_width_tiles,
    input  logic        desc7_active,
    input  logic [8:0]  desc7_y,
    input  logic [7:0]  gain_1,
    input  logic [7:0]  gain_2,
    input  logic [3:0]  weight_center,
    input  logic [3:0]  weight_edge,
    input  logic [3:0]  weight_corner,
    output logic        load_smoother,
    output logic        smoother_read,
    output logic [7:0]  smoother_address,
    input  logic [63:0] smoother_data_1,
    input  logic [63:0] smoother_data_2,
    input  logic        smoother_data_valid,
    output logic        field_req,
    output logic [7:0]  field_addr,
    output logic [63:0] field_wdata
);

    localparam logic [1:0] CLASS_CENTER = 2'd0;
    localparam logic [1:0] CLASS_EDGE = 2'd1;
    localparam logic [1:0] CLASS_CORNER = 2'd2;

    // line set-up, descriptors are stable from the line start
    logic       run;
    logic       has_above;
    logic       has_below;
    logic [1:0] slot_mid;
    logic [1:0] slot_up;
    logic [1:0] slot_down;
    logic       field_slot;
    logic [6:0] columns;
    logic [1:0] tile_slot;
    logic       setup;

    assign setup = line_time == 12'd2;
    assign tile_slot = (desc15_tile_row >= 3'd3) ? desc15_tile_row[1:0] - 2'd3 : desc15_tile_row[1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run           <= 1'b0;
            has_above     <= 1'b0;
            has_below     <= 1'b0;
            slot_mid      <= 2'd0;
            field_slot    <= 1'b0;
            columns       <= 7'd0;
            load_smoother <= 1'b0;
        end else begin
            load_smoother <= setup & desc15_active & (desc15_y == 9'd0);
            if (line_start) begin
                run <= 1'b0;
            end else if (setup) begin
                run        <= desc15_active & (desc15_y[2:0] == 3'd0);
                has_above  <= desc15_y[8:3] != 6'd0;
                has_below  <= desc7_active & (desc7_y == desc15_y + 9'd8);
                slot_mid   <= tile_slot;
                field_slot <= desc15_tile_row[0];
                columns    <= desc15_width_tiles;
            end
        end
    end

    assign slot_up = !has_above ? slot_mid : (slot_mid == 2'd0) ? 2'd2 : slot_mid - 2'd1;
    assign slot_down = !has_below ? slot_mid : (slot_mid == 2'd2) ? 2'd0 : slot_mid + 2'd1;

    // Field column c reads its nine neighbours at line time 32c + 41 + 3i for
    // i = 0 .. 7 and the one below right at 32c + 67, after pass one has written
    // that tile at 32c + 66. The entry is written at 32c + 93 (phase 1), which
    // is 4W + 61 for the last column, before the next line can start.
    logic [12:0] read_time;
    logic [6:0]  column;
    logic        read_hit;
    logic [1:0]  read_offset;
    logic [1:0]  read_row;
    logic        read_first;
    logic        read_last;
    logic        read_next;
    logic [6:0]  read_column;
    logic [1:0]  read_slot;
    logic [7:0]  read_base;
    logic [1:0]  read_class;

    assign read_time = {1'b0, line_time} - 13'd40;
    assign column = read_time[11:5];

    always_comb begin
        read_hit    = 1'b1;
        read_offset = 2'd0;
        read_row    = 2'd0;
        case (read_time[4:0])
            5'd0: begin read_offset = 2'd0; read_row = 2'd0; end
            5'd3: begin read_offset = 2'd0; read_row = 2'd1; end
            5'd6: begin read_offset = 2'd0; read_row = 2'd2; end
            5'd9: begin read_offset = 2'd1; read_row = 2'd0; end
            5'd12: begin read_offset = 2'd1; read_row = 2'd1; end
            5'd15: begin read_offset = 2'd1; read_row = 2'd2; end
            5'd18: begin read_offset = 2'd2; read_row = 2'd0; end
            5'd21: begin read_offset = 2'd2; read_row = 2'd1; end
            5'd26: begin read_offset = 2'd2; read_row = 2'd2; end
            default: read_hit = 1'b0;
        endcase
    end

    assign read_first = read_time[4:0] == 5'd0;
    assign read_last = read_time[4:0] == 5'd26;
    assign read_next = run & ~read_time[12] & read_hit & (column < columns);

    always_comb begin
        case (read_offset)
            2'd0: read_column = (column == 7'd0) ? column : column - 7'd1;
            2'd2: read_column = (column + 7'd1 == columns) ? column : column + 7'd1;
            default: read_column = column;
        endcase
        case (read_row)
            2'd0: read_slot = slot_up;
            2'd2: read_slot = slot_down;
            default: read_slot = slot_mid;
        endcase
    end

    assign read_base = (read_slot == 2'd1) ? 8'd80 : (read_slot == 2'd2) ? 8'd160 : 8'd0;
    assign read_class = ((read_offset == 2'd1) && (read_row == 2'd1)) ? CLASS_CENTER
                      : ((read_offset == 2'd1) || (read_row == 2'd1)) ? CLASS_EDGE : CLASS_CORNER;

    // tags follow each read to its data three clocks later
    logic [2:0][3:0] tag;
    logic [6:0]      last_column;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smoother_read    <= 1'b0;
            smoother_address <= 8'd0;
            tag              <= '0;
            last_column      <= 7'd0;
        end else begin
            smoother_read    <= read_next & ~line_start;
            smoother_address <= read_base + {1'b0, read_column};
            tag              <= {tag[1:0], {read_class, read_first, read_last}};
            if (read_next && read_last) begin
                last_column <= column;
            end
        end
    end

    // weighting, one entry in three clocks: count, then I, then Q
    logic [3:0]  weight_next;
    logic        hold_clk;
    logic        operand_clk;
    logic        operand_load;
    logic [3:0]  weight;
    logic        entry_first;
    logic        entry_last;
    logic        step_count;
    logic        step_i;
    logic        step_q;

    logic [1:0][35:0]        hold;
    logic [1:0][17:0]        operand;
    logic [1:0][17:0]        operand_next;
    logic [1:0][19:0]        triple;
    logic [1:0][25:0]        mac_sum;
    logic [1:0][13:0]        acc_count;
    logic [1:0][25:0]        acc_i;
    logic [1:0][25:0]        acc_q;
    logic [1:0][63:0]        entry_data;

    assign entry_data[0] = smoother_data_1;
    assign entry_data[1] = smoother_data_2;

    always_comb begin
        case (tag[2][3:2])
            CLASS_CENTER: weight_next = weight_center;
            CLASS_EDGE: weight_next = weight_edge;
            default: weight_next = weight_corner;
        endcase
    end

    assign operand_load = smoother_data_valid | step_count | step_i;

    clock_gate u_hold_gate (
        .clk        (clk),
        .enable     (smoother_data_valid),
        .test_enable(test_enable),
        .gated_clk  (hold_clk)
    );

    clock_gate u_operand_gate (
        .clk        (clk),
        .enable     (operand_load),
        .test_enable(test_enable),
        .gated_clk  (operand_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold        <= '0;
            weight      <= 4'd0;
            entry_first <= 1'b0;
            entry_last  <= 1'b0;
        end else if (smoother_data_valid) begin
            hold        <= {entry_data[1][35:0], entry_data[0][35:0]};
            weight      <= weight_next;
            entry_first <= tag[2][1];
            entry_last  <= tag[2][0];
        end
    end

    always_comb begin
        for (int f = 0; f < 2; f++) begin
            if (smoother_data_valid) begin
                operand_next[f] = {11'd0, entry_data[f][42:36]};
            end else if (step_count) begin
                operand_next[f] = hold[f][17:0];
            end else begin
                operand_next[f] = hold[f][35:18];
            end
        end
    end

    // 3x kept beside the operand, so that the weight takes two radix-4 digits
    always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand <= '0;
            triple  <= '0;
        end else if (operand_load) begin
            for (int f = 0; f < 2; f++) begin
                operand[f] <= operand_next[f];
                triple[f]  <= {operand_next[f][17], operand_next[f], 1'b0}
                            + {{2{operand_next[f][17]}}, operand_next[f]};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_count <= 1'b0;
            step_i     <= 1'b0;
            step_q     <= 1'b0;
        end else begin
            step_count <= smoother_data_valid & ~line_start;
            step_i     <= step_count & ~line_start;
            step_q     <= step_i & ~line_start;
        end
    end

    // acc + operand * weight
    logic [1:0][25:0] mac_base;
    logic [1:0][25:0] mac_low;
    logic [1:0][25:0] mac_high;

    function automatic logic [25:0] digit_term(input logic [1:0] digit, input logic [17:0] value,
                                               input logic [19:0] value_triple);
        case (digit)
            2'd0: digit_term = 26'd0;
            2'd1: digit_term = {{8{value[17]}}, value};
            2'd2: digit_term = {{7{value[17]}}, value, 1'b0};
            default: digit_term = {{6{value_triple[19]}}, value_triple};
        endcase
    endfunction

    always_comb begin
        for (int f = 0; f < 2; f++) begin
            if (entry_first) begin
                mac_base[f] = 26'd0;
            end else if (step_count) begin
                mac_base[f] = {12'd0, acc_count[f]};
            end else if (step_i) begin
                mac_base[f] = acc_i[f];
            end else begin
                mac_base[f] = acc_q[f];
            end
            mac_low[f] = digit_term(weight[1:0], operand[f], triple[f]);
            mac_high[f] = digit_term(weight[3:2], operand[f], triple[f]);
            mac_sum[f] = mac_base[f] + mac_low[f] + {mac_high[f][23:0], 2'b00};
        end
    end

    logic count_clk;
    logic i_clk;
    logic q_clk;

    clock_gate u_count_gate (
        .clk        (clk),
        .enable     (step_count),
        .test_enable(test_enable),
        .gated_clk  (count_clk)
    );

    clock_gate u_i_gate (
        .clk        (clk),
        .enable     (step_i),
        .test_enable(test_enable),
        .gated_clk  (i_clk)
    );

    clock_gate u_q_gate (
        .clk        (clk),
        .enable     (step_q),
        .test_enable(test_enable),
        .gated_clk  (q_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_count <= '0;
        end else if (step_count) begin
            acc_count <= {mac_sum[1][13:0], mac_sum[0][13:0]};
        end
    end

    always_ff @(posedge i_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_i <= '0;
        end else if (step_i) begin
            acc_i <= mac_sum;
        end
    end

    always_ff @(posedge q_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_q <= '0;
        end else if (step_q) begin
            acc_q <= mac_sum;
        end
    end

    // quotient pipeline, step p = 0 in the clock after the last I term
    logic       post_active;
    logic [4:0] post_step;
    logic [6:0] post_column;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_active <= 1'b0;
            post_step   <= 5'd0;
            post_column <= 7'd0;
        end else if (line_start) begin
            post_active <= 1'b0;
        end else if (step_i && entry_last) begin
            post_active <= 1'b1;
            post_step   <= 5'd0;
            post_column <= last_column;
        end else if (post_active) begin
            post_step <= post_step + 5'd1;
            if (post_step == 5'd21) begin
                post_active <= 1'b0;
            end
        end
    end

    // magnitude and gain of lane p, lanes FI1, FQ1, FI2, FQ2
    logic        magnitude_clk;
    logic        magnitude_load;
    logic [25:0] lane_value;
    logic [24:0] magnitude;
    logic [7:0]  gain;
    logic [3:0]  negative;

    assign magnitude_load = post_active & (post_step <= 5'd3);

    always_comb begin
        case (post_step[1:0])
            2'd0: lane_value = acc_i[0];
            2'd1: lane_value = acc_q[0];
            2'd2: lane_value = acc_i[1];
            default: lane_value = acc_q[1];
        endcase
    end

    clock_gate u_magnitude_gate (
        .clk        (clk),
        .enable     (magnitude_load),
        .test_enable(test_enable),
        .gated_clk  (magnitude_clk)
    );

    always_ff @(posedge magnitude_clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude <= 25'd0;
            gain      <= 8'd0;
            negative  <= 4'd0;
        end else if (magnitude_load) begin
            magnitude <= lane_value[25] ? 25'(-lane_value) : lane_value[24:0];
            gain      <= post_step[1] ? gain_2 : gain_1;
            negative[post_step[1:0]] <= lane_value[25];
        end
    end

    // divisors
    logic             divisor_clk;
    logic             divisor_load;
    logic [1:0][13:0] divisor;
    logic [1:0]       divisor_zero;

    assign divisor_load = post_active & (post_step == 5'd0);

    clock_gate u_divisor_gate (
        .clk        (clk),
        .enable     (divisor_load),
        .test_enable(test_enable),
        .gated_clk  (divisor_clk)
    );

    always_ff @(posedge divisor_clk or negedge rst_n) begin
        if (!rst_n) begin
            divisor      <= '0;
            divisor_zero <= 2'd0;
        end else if (divisor_load) begin
            divisor      <= acc_count;
            divisor_zero <= {acc_count[1] == 14'd0, acc_count[0] == 14'd0};
        end
    end

    // |N| * GAIN / 16 of lane p - 1
    logic [32:0] product;
    logic [28:0] dividend;

    assign product = magnitude * gain;
    assign dividend = product[32:4];

    // Four restoring dividers, lane j loading at p = j + 1. Valid sums keep
    // |N| * GAIN / 16 below 2^15 D, so the top 14 dividend bits start below D
    // and 15 steps give the quotient.
    logic [3:0][15:0] quotient;

    for (genvar lane = 0; lane < 4; lane++) begin : g_divider
        logic        divider_clk;
        logic        divider_load;
        logic        divider_step;
        logic        divider_pack;
        logic        divider_enable;
        logic [13:0] remainder;
        logic [15:0] shift;
        logic [13:0] lane_divisor;
        logic        lane_zero;
        logic [14:0] partial;
        logic [15:0] difference;
        logic        fits;
        logic        unused_difference;

        assign divider_load = post_active & (post_step == 5'(lane + 1));
        assign divider_step = post_active & (post_step >= 5'(lane + 2)) & (post_step <= 5'(lane + 16));
        assign divider_pack = post_active & (post_step == 5'(lane + 17));
        assign divider_enable = divider_load | divider_step | divider_pack;
        assign lane_divisor = divisor[lane / 2];
        assign lane_zero = divisor_zero[lane / 2];
        assign partial = {remainder, shift[14]};
        assign difference = {1'b0, partial} - {2'b00, lane_divisor};
        assign fits = ~difference[15];
        assign unused_difference = difference[14];

        clock_gate u_divider_gate (
            .clk        (clk),
            .enable     (divider_enable),
            .test_enable(test_enable),
            .gated_clk  (divider_clk)
        );

        always_ff @(posedge divider_clk or negedge rst_n) begin
            if (!rst_n) begin
                remainder <= 14'd0;
                shift     <= 16'd0;
            end else if (divider_load) begin
                remainder <= dividend[28:15];
                shift     <= {1'b0, dividend[14:0]};
            end else if (divider_step) begin
                remainder <= fits ? difference[13:0] : partial[13:0];
                shift     <= {shift[14:0], fits};
            end else if (divider_pack) begin
                if (lane_zero) begin
                    shift <= 16'd0;
                end else if (negative[lane]) begin
                    shift <= -{1'b0, shift[14:0]};
                end else begin
                    shift <= {1'b0, shift[14:0]};
                end
            end
        end

        assign quotient[lane] = shift;
    end

    // field write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_req  <= 1'b0;
            field_addr <= 8'd0;
        end else begin
            field_req  <= post_active & (post_step == 5'd20) & ~line_start;
            field_addr <= (field_slot ? 8'd80 : 8'd0) + {1'b0, post_column};
        end
    end

    assign field_wdata = quotient;

    logic unused_bits;

    assign unused_bits = ^{smoother_data_1[63:43], smoother_data_2[63:43], product[3:0]};

endmodule
