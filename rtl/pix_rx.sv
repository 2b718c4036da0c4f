module pix_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pad_valid,
    input  logic [15:0] pad_data,
    output logic        line_start,
    output logic [11:0] line_time,
    output logic [4:0]  line_slot,
    output logic        line_blank,
    output logic        word_valid,
    output logic [63:0] word,
    output logic [9:0]  word_x,
    output logic [8:0]  word_y,
    output logic [2:0]  word_tile_row,
    output logic        word_first_row,
    output logic        frame_start,
    output logic        line_end,
    output logic        desc_active,
    output logic [8:0]  desc_y,
    output logic [2:0]  desc_tile_row,
    output logic [4:0]  desc_slot,
    output logic [6:0]  desc_width_tiles,
    output logic        desc_frame_end,
    output logic        status_update,
    output logic [13:0] status_frame_count,
    output logic [6:0]  status_width_tiles,
    output logic [6:0]  status_height_tiles,
    output logic [6:0]  status_errors,
    output logic [6:0]  status_writes,
    output logic        cfg_write,
    output logic [5:0]  cfg_address,
    output logic [15:0] cfg_data
);

    localparam logic [4:0] ERROR_PROTECTION = 5'b00001;
    localparam logic [4:0] ERROR_MISMATCH = 5'b00010;
    localparam logic [4:0] ERROR_GEOMETRY = 5'b00100;
    localparam logic [4:0] ERROR_PACKET = 5'b01000;
    localparam logic [4:0] ERROR_GAP = 5'b10000;

    localparam logic [1:0] PACKET_IDLE = 2'd0;
    localparam logic [1:0] PACKET_HEADER = 2'd1;
    localparam logic [1:0] PACKET_FIRST = 2'd2;
    localparam logic [1:0] PACKET_SECOND = 2'd3;

    // pad capture
    logic        beat_valid;
    logic [15:0] beat;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat       <= 16'd0;
        end else begin
            beat_valid <= pad_valid;
            beat       <= pad_data;
        end
    end

    // preamble search, state = preamble beats seen
    logic [1:0] sync_state;
    logic       beat_ones;
    logic       beat_zero;
    logic       code_beat;

    assign beat_ones = beat == 16'hFFFF;
    assign beat_zero = beat == 16'h0000;
    assign code_beat = beat_valid & (sync_state == 2'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_state <= 2'd0;
        end else if (beat_valid) begin
            if (beat_ones) begin
                sync_state <= 2'd1;
            end else if (beat_zero && sync_state != 2'd0 && sync_state != 2'd3) begin
                sync_state <= sync_state + 2'd1;
            end else begin
                sync_state <= 2'd0;
            end
        end
    end

    // code check
    logic [7:0] xy;
    logic       code_f;
    logic       code_v;
    logic       code_h;
    logic       code_good;
    logic       sav;
    logic       eav;

    assign xy = beat[7:0];
    assign code_f = xy[6];
    assign code_v = xy[5];
    assign code_h = xy[4];
    assign code_good = (beat[15:8] == xy) & xy[7]
                     & (xy[3] == (code_v ^ code_h))
                     & (xy[2] == (code_f ^ code_h))
                     & (xy[1] == (code_f ^ code_v))
                     & (xy[0] == (code_f ^ code_v ^ code_h));
    assign sav = code_beat & code_good & ~code_h;
    assign eav = code_beat & code_good & code_h;

    // line state
    logic        line_open;
    logic        intact;
    logic [11:0] beat_count;
    logic        data_beat;
    logic        gap;

    assign data_beat = line_open & beat_valid & ~code_beat & ~beat_ones & ~beat_zero;
    assign gap = line_open & ~beat_valid;

    // current line
    logic       line_row;
    logic       line_first_row;
    logic       line_active;
    logic [8:0] line_y;
    logic [2:0] line_tile_row;
    logic       line_frame_end;

    // frame state
    logic        in_frame;
    logic        accepted;
    logic [8:0]  row_count;
    logic [9:0]  frame_width;
    logic [2:0]  next_tile_row;
    logic [13:0] frame_count;

    // end of a line, at its eav or at an sav that comes first
    logic       finish;
    logic [9:0] pixel_count;
    logic       pixel_rest;
    logic       legal_width;
    logic       reject;
    logic       mismatch;
    logic [6:0] width_tiles_now;

    assign finish = line_open & (eav | sav);
    assign pixel_count = beat_count[11:2];
    assign pixel_rest = beat_count[1:0] != 2'd0;
    assign legal_width = ~pixel_rest & (pixel_count[2:0] == 3'd0)
                       & (pixel_count >= 10'd64) & (pixel_count <= 10'd640);
    assign reject = finish & line_row & line_first_row & ~legal_width;
    assign mismatch = finish & line_row & ~line_first_row
                    & (pixel_rest | (pixel_count != frame_width));
    assign width_tiles_now = (finish & line_row & line_first_row) ? pixel_count[9:3] : frame_width[9:3];

    // next line, decided at its sav after the last one is finished
    logic       frame_begin;
    logic       frame_abort;
    logic       frame_finish;
    logic       next_row;
    logic [8:0] next_y;
    logic       next_active;
    logic       next_tile;
    logic [2:0] tile_base;
    logic       keep_accepted;

    assign frame_begin = sav & ~code_v & code_f;
    assign frame_abort = frame_begin & in_frame;
    assign frame_finish = sav & code_v & in_frame;
    assign next_row = sav & ~code_v & (in_frame | code_f);
    assign next_y = frame_begin ? 9'd0 : row_count;
    assign keep_accepted = accepted & ~reject;
    assign next_active = next_row & (next_y < 9'd480) & (frame_begin | keep_accepted);
    assign next_tile = next_active & (next_y[2:0] == 3'd0);
    assign tile_base = !reject ? next_tile_row
                     : (next_tile_row == 3'd0) ? 3'd5 : next_tile_row - 3'd1;

    // frame height
    logic       height_bad;
    logic [5:0] height_tiles;

    assign height_bad = (row_count < 9'd16) | (row_count[2:0] != 3'd0) | (row_count > 9'd480);
    assign height_tiles = (row_count > 9'd480) ? 6'd60 : row_count[8:3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_open  <= 1'b0;
            intact     <= 1'b0;
            beat_count <= 12'd0;
        end else if (sav) begin
            line_open  <= 1'b1;
            intact     <= 1'b1;
            beat_count <= 12'd0;
        end else begin
            if (eav) begin
                line_open <= 1'b0;
            end
            if (line_open && !data_beat) begin
                intact <= 1'b0;
            end
            if (data_beat && beat_count != 12'hFFF) begin
                beat_count <= beat_count + 12'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_row       <= 1'b0;
            line_first_row <= 1'b0;
            line_active    <= 1'b0;
            line_y         <= 9'd0;
            line_tile_row  <= 3'd0;
            line_frame_end <= 1'b0;
            line_blank     <= 1'b0;
            line_slot      <= 5'd16;
            in_frame       <= 1'b0;
            accepted       <= 1'b0;
            row_count      <= 9'd0;
            frame_width    <= 10'd0;
            next_tile_row  <= 3'd0;
            frame_count    <= 14'd0;
        end else begin
            if (finish && line_row && line_first_row) begin
                frame_width <= pixel_count;
            end
            if (reject) begin
                line_active <= 1'b0;
                accepted    <= 1'b0;
            end
            next_tile_row <= tile_base;

            if (sav) begin
                line_row       <= next_row;
                line_first_row <= frame_begin;
                line_active    <= next_active;
                line_y         <= next_y;
                line_frame_end <= frame_finish;
                line_blank     <= code_v;
                line_slot      <= (line_slot == 5'd16) ? 5'd0 : line_slot + 5'd1;
                if (next_tile) begin
                    line_tile_row <= tile_base;
                    next_tile_row <= (tile_base == 3'd5) ? 3'd0 : tile_base + 3'd1;
                end
                if (frame_begin) begin
                    in_frame    <= 1'b1;
                    accepted    <= 1'b1;
                    row_count   <= 9'd1;
                    frame_count <= frame_count + 14'd1;
                end else if (frame_finish) begin
                    in_frame <= 1'b0;
                end else if (next_row && row_count <= 9'd480) begin
                    row_count <= row_count + 9'd1;
                end
            end
        end
    end

    // line time
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_start <= 1'b0;
            line_time  <= 12'd0;
        end else begin
            line_start <= sav;
            if (sav) begin
                line_time <= 12'd0;
            end else if (line_time != 12'hFFF) begin
                line_time <= line_time + 12'd1;
            end
        end
    end

    // The word shifts on every clock and holds the last four beats. It is
    // presented only while the line has had one beat a clock since its sav,
    // which keeps pixel x at line time 4x + 4.
    logic [9:0] word_limit;
    logic       word_next;

    assign word_limit = line_first_row ? 10'd640 : frame_width;
    assign word_next = data_beat & intact & (beat_count[1:0] == 2'd3) & line_active
                     & (pixel_count < word_limit);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word       <= 64'd0;
            word_x     <= 10'd0;
            word_valid <= 1'b0;
        end else begin
            word       <= {beat, word[63:16]};
            word_x     <= pixel_count;
            word_valid <= word_next;
        end
    end

    assign word_y = line_y;
    assign word_tile_row = line_tile_row;
    assign word_first_row = line_y[2:0] == 3'd0;

    // descriptor, combinational when an sav ends the line
    logic line_end_eav;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_end_eav <= 1'b0;
            frame_start  <= 1'b0;
        end else begin
            line_end_eav <= finish & eav;
            frame_start  <= frame_begin;
        end
    end

    assign line_end = line_end_eav | (finish & sav);
    assign desc_active = line_active & ~reject;
    assign desc_y = line_y;
    assign desc_tile_row = line_tile_row;
    assign desc_slot = line_slot;
    assign desc_width_tiles = width_tiles_now;
    assign desc_frame_end = line_frame_end;

    // configuration packet
    logic [1:0] packet_state;
    logic       first_formed;
    logic       beat_formed;
    logic       pair_good;
    logic       write_next;
    logic       packet_error;

    assign beat_formed = (beat[15] != beat[14]) & (beat[7] != beat[6]);
    assign pair_good = first_formed & beat_formed & (beat[5:0] == 6'b101010);
    assign write_next = data_beat & line_blank & (packet_state == PACKET_SECOND) & pair_good;
    assign packet_error = (data_beat & line_blank & (packet_state == PACKET_SECOND) & ~pair_good)
                        | (finish & line_blank & (packet_state == PACKET_SECOND));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_state <= PACKET_IDLE;
            first_formed <= 1'b0;
            cfg_address  <= 6'd0;
            cfg_data     <= 16'd0;
            cfg_write    <= 1'b0;
        end else begin
            cfg_write <= write_next;
            if (sav) begin
                packet_state <= code_v ? PACKET_HEADER : PACKET_IDLE;
            end else if (data_beat && line_blank) begin
                case (packet_state)
                    PACKET_HEADER: begin
                        packet_state <= (beat == 16'h4350) ? PACKET_FIRST : PACKET_IDLE;
                    end
                    PACKET_FIRST: begin
                        packet_state   <= PACKET_SECOND;
                        first_formed   <= beat_formed;
                        cfg_address    <= beat[14:9];
                        cfg_data[15:8] <= {beat[8], beat[6:0]};
                    end
                    PACKET_SECOND: begin
                        packet_state  <= PACKET_FIRST;
                        cfg_data[7:0] <= {beat[14:8], beat[6]};
                    end
                    default: begin
                        packet_state <= PACKET_IDLE;
                    end
                endcase
            end
        end
    end

    // errors and frame status
    logic [4:0] error_flags;
    logic [4:0] error_next;
    logic [6:0] write_count;

    assign error_next = (code_beat & ~code_good ? ERROR_PROTECTION : 5'd0)
                      | (mismatch ? ERROR_MISMATCH : 5'd0)
                      | (reject | ((frame_finish | frame_abort) & height_bad) ? ERROR_GEOMETRY : 5'd0)
                      | (packet_error ? ERROR_PACKET : 5'd0)
                      | (gap ? ERROR_GAP : 5'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_flags         <= 5'd0;
            write_count         <= 7'd0;
            status_update       <= 1'b0;
            status_frame_count  <= 14'd0;
            status_width_tiles  <= 7'd0;
            status_height_tiles <= 7'd0;
            status_errors       <= 7'd0;
            status_writes       <= 7'd0;
        end else begin
            status_update <= frame_finish;
            if (frame_finish) begin
                status_frame_count  <= frame_count;
                status_width_tiles  <= width_tiles_now;
                status_height_tiles <= {1'b0, height_tiles};
                status_errors       <= {2'b00, error_flags | error_next};
                status_writes       <= write_count;
            end
            if (frame_finish || frame_abort) begin
                error_flags <= 5'd0;
                write_count <= 7'd0;
            end else begin
                error_flags <= error_flags | error_next;
                if (cfg_write && cfg_address[5:3] == 3'd0) begin
                    write_count <= write_count + 7'd1;
                end
            end
        end
    end

endmodule
