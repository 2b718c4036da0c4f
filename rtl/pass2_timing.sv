module pass2_timing (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        line_start,
    input  logic [11:0] line_time,
    input  logic        line_end,
    input  logic        desc_active,
    input  logic [8:0]  desc_y,
    input  logic [2:0]  desc_tile_row,
    input  logic [4:0]  desc_slot,
    input  logic [6:0]  desc_width_tiles,
    input  logic        desc_frame_end,
    output logic        desc15_active,
    output logic [8:0]  desc15_y,
    output logic [2:0]  desc15_tile_row,
    output logic [6:0]  desc15_width_tiles,
    output logic        desc7_active,
    output logic [8:0]  desc7_y,
    output logic        rd_valid,
    output logic [4:0]  rd_slot,
    output logic [9:0]  rd_x,
    output logic        fr_req,
    output logic [7:0]  fr_addr,
    input  logic [63:0] fr_rdata,
    input  logic        fr_rvalid,
    output logic        in_valid,
    output logic [63:0] in_field_a,
    output logic [63:0] in_field_b,
    output logic [63:0] in_field_c,
    output logic [63:0] in_field_d,
    output logic [3:0]  in_ax,
    output logic [2:0]  in_ay,
    output logic [3:0]  in_side,
    output logic        load_pass2
);

    // side-band events
    localparam logic [1:0] EVENT_NONE = 2'd0;
    localparam logic [1:0] EVENT_SAV = 2'd1;
    localparam logic [1:0] EVENT_EAV = 2'd2;
    localparam logic [1:0] EVENT_STATUS = 2'd3;

    // descriptor of the line in progress
    logic       pending_active;
    logic [8:0] pending_y;
    logic [2:0] pending_tile_row;
    logic [4:0] pending_slot;
    logic [6:0] pending_width_tiles;
    logic       pending_frame_end;
    logic       pending_clk;

    clock_gate u_pending_gate (
        .clk        (clk),
        .enable     (line_end),
        .test_enable(test_enable),
        .gated_clk  (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_y           <= 9'd0;
            pending_tile_row    <= 3'd0;
            pending_slot        <= 5'd0;
            pending_width_tiles <= 7'd0;
        end else if (line_end) begin
            pending_y           <= desc_y;
            pending_tile_row    <= desc_tile_row;
            pending_slot        <= desc_slot;
            pending_width_tiles <= desc_width_tiles;
        end
    end

    // A line without a descriptor by the next line start is inactive. A
    // descriptor given in the line start clock goes straight to entry 1.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_active <= 1'b0;
        end else if (line_start) begin
            pending_active <= 1'b0;
        end else if (line_end) begin
            pending_active <= desc_active;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_frame_end <= 1'b0;
        end else if (line_end) begin
            pending_frame_end <= desc_frame_end;
        end
    end

    // history, entry k is line n - k
    logic [16:1]       history_active;
    logic [16:1][8:0]  history_y;
    logic [16:1][2:0]  history_tile_row;
    logic [16:1][4:0]  history_slot;
    logic [16:1][6:0]  history_width_tiles;
    logic [16:1]       history_frame_end;
    logic              history_clk;

    clock_gate u_history_gate (
        .clk        (clk),
        .enable     (line_start),
        .test_enable(test_enable),
        .gated_clk  (history_clk)
    );

    // The active bits qualify the rest. The frame-end bits mark inactive lines,
    // where nothing qualifies them, so they stay on the free-running clock here
    // and in the pending descriptor. Behind the gate, which is closed throughout
    // reset, they keep their start value when the reset has no falling edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_active    <= '0;
            history_frame_end <= '0;
        end else if (line_start) begin
            history_active    <= {history_active[15:1], line_end ? desc_active : pending_active};
            history_frame_end <= {history_frame_end[15:1], line_end ? desc_frame_end : pending_frame_end};
        end
    end

    always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            history_y           <= '0;
            history_tile_row    <= '0;
            history_slot        <= '0;
            history_width_tiles <= '0;
        end else if (line_start) begin
            history_y           <= {history_y[15:1], line_end ? desc_y : pending_y};
            history_tile_row    <= {history_tile_row[15:1], line_end ? desc_tile_row : pending_tile_row};
            history_slot        <= {history_slot[15:1], line_end ? desc_slot : pending_slot};
            history_width_tiles <= {history_width_tiles[15:1], line_end ? desc_width_tiles : pending_width_tiles};
        end
    end

    // smoother entries, shifted from line time 1
    assign desc15_active      = history_active[15];
    assign desc15_y           = history_y[15];
    assign desc15_tile_row    = history_tile_row[15];
    assign desc15_width_tiles = history_width_tiles[15];
    assign desc7_active       = history_active[7];
    assign desc7_y            = history_y[7];

    // replayed line
    logic       started;
    logic       replay_active;
    logic       replay_blank;
    logic [8:0] replay_y;
    logic [9:0] width;
    logic       first_row;
    logic       below_first_tile_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
        end else if (line_start) begin
            started <= 1'b1;
        end
    end

    assign replay_active = started & history_active[16];
    assign replay_blank = started & ~history_active[16];
    assign replay_y = history_y[16];
    assign width = {history_width_tiles[16], 3'b000};
    assign first_row = replay_y == 9'd0;
    assign below_first_tile_row = replay_y[8:3] != 6'd0;

    // Every output below is registered, so each decode looks at the line time
    // one clock before its event.
    logic [9:0] pixel_slot;
    logic [1:0] phase;

    assign pixel_slot = line_time[11:2];
    assign phase = line_time[1:0];

    // line-buffer read of pixel x at 4x + 6
    logic       read_next;
    logic [9:0] read_x_next;

    assign read_next = replay_active & (phase == 2'd1)
                     & (pixel_slot != 10'd0) & (pixel_slot <= width);
    assign read_x_next = pixel_slot - 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            rd_x     <= 10'd0;
        end else begin
            rd_valid <= read_next;
            rd_x     <= read_x_next;
        end
    end

    assign rd_slot = history_slot[16];

    // interpolator input of pixel x at 4x + 14, with ax clamped at both ends
    logic       feed_next;
    logic [2:0] feed_step;
    logic       feed_inside;
    logic [3:0] ax_next;

    assign feed_next = replay_active & (phase == 2'd1)
                     & (pixel_slot >= 10'd3) & (pixel_slot <= width + 10'd2);
    assign feed_step = pixel_slot[2:0] - 3'd3;
    assign feed_inside = (pixel_slot >= 10'd7) & (pixel_slot + 10'd2 <= width);
    assign ax_next = feed_inside ? {~feed_step[2], feed_step[1:0], 1'b1} : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_ax    <= 4'd0;
        end else begin
            in_valid <= feed_next;
            in_ax    <= ax_next;
        end
    end

    assign in_ay = below_first_tile_row ? replay_y[2:0] : 3'd0;

    // Field fetch slots j come at line time 4j + 3. Column 0 takes j = 0 for
    // t0 and j = 1 and 2 for t1, the second t1 read shifting column 0 into the
    // c0 position. Column c >= 1 reads t0 at j = 8c - 4 and t1 at j = 8c - 2.
    logic [6:0] fetch_group;
    logic [2:0] fetch_step;
    logic [6:0] tiles;
    logic       fetch_t0;
    logic       fetch_t1;
    logic [6:0] fetch_column;
    logic       fetch_slot;
    logic [7:0] fetch_address;

    assign fetch_group = pixel_slot[9:3];
    assign fetch_step = pixel_slot[2:0];
    assign tiles = history_width_tiles[16];

    always_comb begin
        fetch_t0 = 1'b0;
        fetch_t1 = 1'b0;
        fetch_column = fetch_group + 7'd1;
        if (replay_active && phase == 2'd2) begin
            if (fetch_group == 7'd0 && fetch_step == 3'd0) begin
                fetch_t0 = 1'b1;
                fetch_column = 7'd0;
            end else if (fetch_group == 7'd0 && (fetch_step == 3'd1 || fetch_step == 3'd2)) begin
                fetch_t1 = 1'b1;
                fetch_column = 7'd0;
            end else if (fetch_step == 3'd4 && {1'b0, fetch_group} + 8'd1 < {1'b0, tiles}) begin
                fetch_t0 = 1'b1;
            end else if (fetch_step == 3'd6 && fetch_group < tiles) begin
                fetch_t1 = 1'b1;
            end
        end
    end

    // Column C does not exist, but its t1 slot still shifts the window so
    // that c0 reaches column C - 1. The read is left out and zeros shift in.
    logic fetch_read;

    assign fetch_read = fetch_t0 | (fetch_t1 & (fetch_column != tiles));

    // for y < 8 both rows are field row s, otherwise t0 is s - 1
    assign fetch_slot = fetch_t0 ? (history_tile_row[16][0] ^ below_first_tile_row)
                                 : history_tile_row[16][0];
    assign fetch_address = (fetch_slot ? 8'd80 : 8'd0) + {1'b0, fetch_column};

    // fetch kind, two clocks to the read data
    logic [2:0] shift_pipe;
    logic [2:0] load_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fr_req     <= 1'b0;
            fr_addr    <= 8'd0;
            shift_pipe <= 3'd0;
            load_pipe  <= 3'd0;
        end else begin
            fr_req     <= fetch_read;
            fr_addr    <= fetch_address;
            shift_pipe <= {shift_pipe[1:0], fetch_t1};
            load_pipe  <= {load_pipe[1:0], fetch_t0};
        end
    end

    // field window: t0 data waits in the prefetch register, t1 data shifts
    logic        prefetch_load;
    logic        window_shift;
    logic [63:0] prefetch;
    logic        prefetch_clk;
    logic        window_clk;

    assign prefetch_load = fr_rvalid & load_pipe[2];
    assign window_shift = shift_pipe[2];

    clock_gate u_prefetch_gate (
        .clk        (clk),
        .enable     (prefetch_load),
        .test_enable(test_enable),
        .gated_clk  (prefetch_clk)
    );

    clock_gate u_window_gate (
        .clk        (clk),
        .enable     (window_shift),
        .test_enable(test_enable),
        .gated_clk  (window_clk)
    );

    always_ff @(posedge prefetch_clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch <= 64'd0;
        end else if (prefetch_load) begin
            prefetch <= fr_rdata;
        end
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_field_a <= 64'd0;
            in_field_b <= 64'd0;
            in_field_c <= 64'd0;
            in_field_d <= 64'd0;
        end else if (window_shift) begin
            in_field_a <= in_field_b;
            in_field_b <= prefetch;
            in_field_c <= in_field_d;
            in_field_d <= fr_rdata;
        end
    end

    // formatter events, at the interpolator input
    logic [1:0] event_next;

    always_comb begin
        event_next = EVENT_NONE;
        if (line_time == 12'd9 && started) begin
            event_next = EVENT_SAV;
        end else if (line_time == 12'd13 && replay_blank) begin
            event_next = history_frame_end[16] ? EVENT_STATUS : EVENT_EAV;
        end else if (line_time == 12'd20 && replay_blank && history_frame_end[16]) begin
            event_next = EVENT_EAV;
        end else if (replay_active && phase == 2'd1 && pixel_slot == width + 10'd3) begin
            event_next = EVENT_EAV;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_side <= 4'd0;
        end else begin
            in_side <= {~replay_active, replay_active & first_row, event_next};
        end
    end

    // pass-two shadow load as the replay of row 0 starts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pass2 <= 1'b0;
        end else begin
            load_pass2 <= replay_active & first_row & (line_time == 12'd1);
        end
    end

endmodule
