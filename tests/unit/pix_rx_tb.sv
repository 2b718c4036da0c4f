`timescale 1ns/1ps

module pix_rx_tb;

    localparam int MAX_CLOCKS = 1 << 19;
    localparam int MAX_LINES = 4096;
    localparam int MAX_WORDS = 1 << 16;

    logic        clk;
    logic        rst_n;
    logic        pad_valid;
    logic [15:0] pad_data;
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

    pix_rx dut (.*);

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // case files
    logic [16:0] stream [0:MAX_CLOCKS-1];
    logic [31:0] lines [0:MAX_LINES-1];
    logic [75:0] words [0:MAX_WORDS-1];
    logic [47:0] statuses [0:63];
    logic [23:0] writes [0:63];
    string       cases;

    logic [31:0] counts [0:4];

    int clocks;
    int line_total;
    int word_total;
    int status_total;
    int write_total;

    int errors;
    int line_number;
    int next_word;
    int next_status;
    int next_write;
    int ends;
    int lines_ended;
    int words_seen;

    task automatic fail(input string text);
        $error("line %0d: %s", line_number, text);
        errors++;
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            logic [31:0] expect_line;

            if (line_start) begin
                line_number++;
                if (line_time != 12'd0) fail("line time not 0 at line start");
                if (int'(line_slot) != line_number % 17) fail($sformatf("slot %0d", line_slot));
            end
            expect_line = lines[line_number];

            if (line_end) begin
                lines_ended++;
                if (desc_active !== expect_line[31]) fail($sformatf("desc_active %b", desc_active));
                if (expect_line[30] && desc_y !== expect_line[24:16]) fail($sformatf("desc_y %0d", desc_y));
                if (expect_line[31] && desc_tile_row !== expect_line[14:12]) fail($sformatf("desc_tile_row %0d", desc_tile_row));
                if (expect_line[29] && desc_width_tiles !== expect_line[10:4]) fail($sformatf("desc_width_tiles %0d", desc_width_tiles));
                if (desc_frame_end !== expect_line[28]) fail($sformatf("desc_frame_end %b", desc_frame_end));
                if (desc_slot != line_slot) fail("desc_slot");
            end

            if (word_valid) begin
                words_seen++;
                if (line_time != 12'(4 * word_x + 4)) fail($sformatf("word %0d at line time %0d", word_x, line_time));
                if (!expect_line[30] || line_blank) fail("word outside a frame row");
                if (expect_line[27]) begin
                    if ({2'b00, word_x, word} !== words[next_word]) begin
                        fail($sformatf("word %0d %h, expected %h", word_x, word, words[next_word]));
                    end
                    if (word_y !== expect_line[24:16] || word_tile_row !== expect_line[14:12]
                        || word_first_row !== (expect_line[18:16] == 3'd0)) begin
                        fail("word row fields");
                    end
                    next_word++;
                end
            end

            if (status_update) begin
                if ({2'b00, status_frame_count, 1'b0, status_width_tiles, 1'b0, status_height_tiles,
                     1'b0, status_errors, 1'b0, status_writes} !== statuses[next_status]) begin
                    fail($sformatf("status %0d %0d %0d %h %0d, expected %h", status_frame_count,
                                   status_width_tiles, status_height_tiles, status_errors,
                                   status_writes, statuses[next_status]));
                end
                next_status++;
            end

            if (cfg_write) begin
                if ({2'b00, cfg_address, cfg_data} !== writes[next_write]) begin
                    fail($sformatf("write %h %h, expected %h", cfg_address, cfg_data, writes[next_write]));
                end
                next_write++;
            end
        end
    end

    initial begin
        if (!$value$plusargs("cases=%s", cases)) begin
            $fatal(1, "no +cases=DIR given");
        end
        $readmemh({cases, "/counts.hex"}, counts);
        $readmemh({cases, "/stream.hex"}, stream);
        $readmemh({cases, "/lines.hex"}, lines);
        $readmemh({cases, "/words.hex"}, words);
        $readmemh({cases, "/status.hex"}, statuses);
        $readmemh({cases, "/writes.hex"}, writes);
        clocks = counts[0];
        line_total = counts[1];
        word_total = counts[2];
        status_total = counts[3];
        write_total = counts[4];
        if (clocks == 0 || line_total == 0) begin
            $fatal(1, "no cases in %s", cases);
        end

        errors = 0;
        line_number = -1;
        next_word = 0;
        next_status = 0;
        next_write = 0;
        lines_ended = 0;
        words_seen = 0;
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

        if (line_number + 1 != line_total) begin
            $error("%0d lines, expected %0d", line_number + 1, line_total);
            errors++;
        end
        if (next_word != word_total) begin
            $error("%0d checked words, expected %0d", next_word, word_total);
            errors++;
        end
        if (next_status != status_total) begin
            $error("%0d status updates, expected %0d", next_status, status_total);
            errors++;
        end
        if (next_write != write_total) begin
            $error("%0d register writes, expected %0d", next_write, write_total);
            errors++;
        end
        $display("pix_rx_tb: %0d clocks, %0d lines, %0d line ends, %0d words (%0d checked), %0d status, %0d writes, %0d errors",
                 clocks, line_number + 1, lines_ended, words_seen, next_word, next_status, next_write, errors);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
            $fatal(1, "pix_rx_tb failed");
        end
        $finish;
    end

endmodule
