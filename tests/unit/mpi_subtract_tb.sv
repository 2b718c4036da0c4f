module mpi_subtract_tb;

    localparam int SIDE_WIDTH = 8;
    localparam int LATENCY = 2;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic test_enable = 1'b0;

    always #5 clk = ~clk;

    // design under test
    logic                  correct = 1'b1;
    logic                  in_valid = 1'b0;
    logic [SIDE_WIDTH-1:0] in_side = '0;
    logic [15:0]           in_field = '0;
    logic [11:0]           in_sample = '0;
    logic                  in_saturated = 1'b0;
    logic                  out_valid;
    logic [SIDE_WIDTH-1:0] out_side;
    logic [35:0]           out_vector;
    logic                  out_saturated;

    mpi_subtract #(.SIDE_WIDTH(SIDE_WIDTH)) u_dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .correct      (correct),
        .in_valid     (in_valid),
        .in_side      (in_side),
        .in_field     (in_field),
        .in_sample    (in_sample),
        .in_saturated (in_saturated),
        .out_valid    (out_valid),
        .out_side     (out_side),
        .out_vector   (out_vector),
        .out_saturated(out_saturated)
    );

    // expected results and the history of valid and side-band
    logic [72:0]           expected [$];
    logic                  valid_history [$];
    logic [SIDE_WIDTH-1:0] side_history [$];
    logic [72:0]           current;
    int                    clocks_since = 4;
    logic                  current_good;
    int                    passed = 0;
    int                    failed = 0;

    // frequency 1 comes with out_valid and frequency 2 two clocks later
    task automatic check_outputs();
        logic                  valid_then;
        logic [SIDE_WIDTH-1:0] side_then;

        if (valid_history.size() == LATENCY) begin
            valid_then = valid_history.pop_front();
            side_then = side_history.pop_front();
            if (out_valid !== valid_then || out_side !== side_then) begin
                failed++;
                $error("valid or side-band off: valid %b side %h, expected %b %h",
                       out_valid, out_side, valid_then, side_then);
            end
        end
        if (out_valid === 1'b1) begin
            if (clocks_since < 3) begin
                failed++;
                $error("result %0d clocks after the previous one", clocks_since);
            end
            if (expected.size() == 0) begin
                failed++;
                $error("result without a pixel");
                clocks_since = 4;
            end else begin
                current = expected.pop_front();
                current_good = 1'b1;
                clocks_since = 0;
            end
        end
        if (clocks_since == 0 || clocks_since == 2) begin
            if (out_vector !== current[18*clocks_since+:36] || out_saturated !== current[72]) begin
                current_good = 1'b0;
                $error("frequency %0d: vector %h saturated %b, expected %h %b",
                       clocks_since / 2 + 1, out_vector, out_saturated,
                       current[18*clocks_since+:36], current[72]);
            end
            if (clocks_since == 2) begin
                if (current_good) begin
                    passed++;
                end else begin
                    failed++;
                end
            end
        end
        if (clocks_since < 4) begin
            clocks_since++;
        end
    endtask

    task automatic next_clock(input logic valid);
        @(negedge clk);
        check_outputs();
        in_valid = valid;
        in_side = SIDE_WIDTH'($urandom);
        in_field = 16'($urandom);
        in_sample = 12'($urandom);
        in_saturated = 1'($urandom);
        valid_history.push_back(in_valid);
        side_history.push_back(in_side);
    endtask

    initial begin
        string       path;
        int          file;
        int          items;
        int          minimum;
        logic        correct_next;
        logic [47:0] sample;
        logic        saturated;
        logic [63:0] field;
        logic [71:0] vector;

        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors=FILE");
        end
        if (!$value$plusargs("minimum=%d", minimum)) begin
            minimum = 1000;
        end
        if ($test$plusargs("gate_open")) begin
            test_enable = 1'b1;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // components on four clocks, one pixel every four clocks or more
        forever begin
            items = $fscanf(file, "%h %h %h %h %h\n", correct_next, sample, saturated, field,
                            vector);
            if (items != 5) begin
                if (items != -1 || !$feof(file)) begin
                    $fatal(1, "unreadable line in %s", path);
                end
                break;
            end
            expected.push_back({saturated, vector});
            for (int component = 0; component < 4; component++) begin
                next_clock(component == 0);
                if (component == 0) begin
                    correct = correct_next;
                    in_saturated = saturated;
                end
                in_field = field[16*component+:16];
                in_sample = sample[12*component+:12];
            end
            repeat (($urandom_range(0, 7) == 0) ? $urandom_range(1, 5) : 0) next_clock(1'b0);
        end
        $fclose(file);

        repeat (LATENCY + 4) next_clock(1'b0);
        if (expected.size() != 0) begin
            failed++;
            $error("%0d results missing", expected.size());
        end

        $display("mpi_subtract: %0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed < minimum) begin
            $fatal(1, "mpi_subtract failed (%0d results, at least %0d expected)", passed, minimum);
        end
        $finish;
    end

endmodule
