module line_buffer_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        wr_valid = 1'b0;
    logic [4:0]  wr_slot = '0;
    logic [9:0]  wr_x = '0;
    logic [63:0] wr_data = '0;
    logic        rd_valid = 1'b0;
    logic [4:0]  rd_slot = '0;
    logic [9:0]  rd_x = '0;
    logic [63:0] rd_data;
    logic        rd_data_valid;
    logic [10:0] bist_fail;

    always #5 clk = ~clk;

    line_buffer u_dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (1'b0),
        .wr_valid     (wr_valid),
        .wr_slot      (wr_slot),
        .wr_x         (wr_x),
        .wr_data      (wr_data),
        .rd_valid     (rd_valid),
        .rd_slot      (rd_slot),
        .rd_x         (rd_x),
        .rd_data      (rd_data),
        .rd_data_valid(rd_data_valid),
        .bist_sel     (1'b0),
        .bist_req     (1'b0),
        .bist_we      (1'b0),
        .bist_addr    (10'd0),
        .bist_data    (1'b0),
        .bist_compare (1'b0),
        .bist_clear   (1'b0),
        .bist_fail    (bist_fail)
    );

    // reference contents, by linear address
    localparam int WORDS = 17 * 640;

    logic [63:0] reference [WORDS];
    bit          written [WORDS];

    // reads in flight
    logic [63:0] expected [$];
    logic [8:0]  issued = '0;
    int          checked = 0;
    int          errors = 0;
    int          reads_per_bank [11];

    // addresses next to every bank boundary
    int          edge_address [$];

    function automatic int random_written();
        int address;
        do begin
            address = $urandom_range(WORDS - 1);
        end while (!written[address]);
        return address;
    endfunction

    task automatic write_word(input int address, input logic [63:0] data);
        wr_valid <= 1'b1;
        wr_slot  <= 5'(address / 640);
        wr_x     <= 10'(address % 640);
        wr_data  <= data;
        reference[address] = data;
        written[address] = 1'b1;
    endtask

    task automatic read_word(input int address);
        rd_valid <= 1'b1;
        rd_slot  <= 5'(address / 640);
        rd_x     <= 10'(address % 640);
        expected.push_back(reference[address]);
        reads_per_bank[address / 1024]++;
    endtask

    // a read sampled at one edge must come back sampled 8 edges later
    always @(posedge clk) begin
        if (rst_n) begin
            issued <= {issued[7:0], rd_valid};
            if (issued[7]) begin
                if (!rd_data_valid) begin
                    $error("rd_data_valid missing");
                    errors++;
                end else if (rd_data !== expected[0]) begin
                    $error("read %h, expected %h", rd_data, expected[0]);
                    errors++;
                end
                checked++;
                void'(expected.pop_front());
            end else if (rd_data_valid) begin
                $error("rd_data_valid without a read 8 clocks before");
                errors++;
            end
        end
    end

    int edge_index;
    int address;

    // inputs change on the falling edge, clear of the gated clocks
    initial begin
        for (int bank = 1; bank < 11; bank++) begin
            edge_address.push_back(1024 * bank - 1);
            edge_address.push_back(1024 * bank);
        end
        edge_address.push_back(0);
        edge_address.push_back(WORDS - 1);

        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n <= 1'b1;

        // phase 0 writes, phase 2 reads, 4 clocks a pixel
        edge_index = 0;
        for (int pixel = 0; pixel < 6000; pixel++) begin
            @(negedge clk);
            rd_valid <= 1'b0;
            if (edge_index < edge_address.size()) begin
                write_word(edge_address[edge_index], {$urandom, $urandom});
            end else if ($urandom_range(3) != 0) begin
                write_word($urandom_range(WORDS - 1), {$urandom, $urandom});
            end

            @(negedge clk);
            wr_valid <= 1'b0;

            @(negedge clk);
            if (edge_index < edge_address.size()) begin
                read_word(edge_address[edge_index]);
                edge_index++;
            end else if (pixel > 40 && $urandom_range(4) != 0) begin
                read_word(random_written());
            end

            @(negedge clk);
            rd_valid <= 1'b0;
        end

        // boundary words again, reads only
        foreach (edge_address[i]) begin
            @(negedge clk);
            wr_valid <= 1'b0;
            @(negedge clk);
            @(negedge clk);
            read_word(edge_address[i]);
            @(negedge clk);
            rd_valid <= 1'b0;
        end

        repeat (12) @(negedge clk);

        for (int bank = 0; bank < 11; bank++) begin
            if (reads_per_bank[bank] < 100) begin
                $error("bank %0d read only %0d times", bank, reads_per_bank[bank]);
                errors++;
            end
        end
        if (expected.size() != 0) begin
            $error("%0d reads never returned", expected.size());
            errors++;
        end

        if (errors == 0) begin
            $display("line_buffer_tb: %0d reads returned after 8 clocks, PASS", checked);
        end else begin
            $display("line_buffer_tb: %0d errors, FAIL", errors);
        end
        $finish;
    end

endmodule
