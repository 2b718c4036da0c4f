module field_interp_tb;

    localparam int SIDE_WIDTH = 8;
    localparam int LATENCY = 2;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic test_enable = 1'b0;

    always #5 clk = ~clk;

    // design under test
    logic                  in_valid = 1'b0;
    logic [SIDE_WIDTH-1:0] in_side = '0;
    logic [63:0]           in_word = '0;
    logic [63:0]           in_field_a = '0;
    logic [63:0]           in_field_b = '0;
    logic [63:0]           in_field_c = '0;
    logic [63:0]           in_field_d = '0;
    logic [3:0]            in_ax = '0;
    logic [2:0]            in_ay = '0;
    logic                  out_valid;
    logic [SIDE_WIDTH-1:0] out_side;
    logic [15:0]           out_field;
    logic [11:0]           out_sample;
    logic                  out_saturated;

    field_interp #(.SIDE_WIDTH(SIDE_WIDTH)) u_dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .in_valid     (in_valid),
        .in_side      (in_side),
        .in_word      (in_word),
        .in_field_a   (in_field_a),
        .in_field_b   (in_field_b),
        .in_field_c   (in_field_c),
        .in_field_d   (in_field_d),
        .in_ax        (in_ax),
        .in_ay        (in_ay),
        .out_valid    (out_valid),
        .out_side     (out_side),
        .out_field    (out_field),
        .out_sample   (out_sample),
        .out_saturated(out_saturated)
    );

    // expected results and the history of valid and side-band
    logic [112:0]          expected [$];
    logic                  valid_history [$];
    logic [SIDE_WIDTH-1:0] side_history [$];
    logic [112:0]          current;
    int                    component = 4;
    logic                  current_good;
    int                    passed = 0;
    int                    failed = 0;

    // the components of a result follow on four clocks from out_valid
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
            if (component != 4) begin
                failed++;
                $error("result %0d clocks after the previous one", component);
            end
            if (expected.size() == 0) begin
                failed++;
                $error("result without a pixel");
                component = 4;
            end else begin
                current = expected.pop_front();
                current_good = 1'b1;
                component = 0;
            end
        end
        if (component < 4) begin
            if (out_field !== current[16*component+:16]
                    || out_sample !== current[64+12*component+:12]
                    || out_saturated !== current[112]) begin
                current_good = 1'b0;
                $error("component %0d: field %h sample %h saturated %b, expected %h %h %b",
                       component, out_field, out_sample, out_saturated,
                       current[16*component+:16], current[64+12*component+:12], current[112]);
            end
            component++;
            if (component == 4) begin
                if (current_good) begin
                    passed++;
                end else begin
                    failed++;
                end
            end
        end
    endtask

    initial begin
        string       path;
        int          file;
        int          items;
        int          gap;
        int          minimum;
        logic [63:0] word;
        logic [63:0] field_a;
        logic [63:0] field_b;
        logic [63:0] field_c;
        logic [63:0] field_d;
        logic [3:0]  ax;
        logic [2:0]  ay;
        logic [63:0] field;
        logic [47:0] sample;
        logic        saturated;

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

        // one pixel every four clocks or more
        gap = 0;
        forever begin
            @(negedge clk);
            check_outputs();
            in_valid = 1'b0;
            in_side = SIDE_WIDTH'($urandom);
            if (gap == 0) begin
                items = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n", word, field_a, field_b,
                                field_c, field_d, ax, ay, field, sample, saturated);
                if (items != 10) begin
                    if (items != -1 || !$feof(file)) begin
                        $fatal(1, "unreadable line in %s", path);
                    end
                    break;
                end
                in_valid = 1'b1;
                in_word = word;
                in_field_a = field_a;
                in_field_b = field_b;
                in_field_c = field_c;
                in_field_d = field_d;
                in_ax = ax;
                in_ay = ay;
                expected.push_back({saturated, sample, field});
                gap = ($urandom_range(0, 7) == 0) ? $urandom_range(4, 9) : 4;
            end else begin
                in_word = {$urandom, $urandom};
                in_field_a = {$urandom, $urandom};
                in_ax = 4'($urandom);
            end
            gap--;
            valid_history.push_back(in_valid);
            side_history.push_back(in_side);
        end
        $fclose(file);

        // drain
        in_valid = 1'b0;
        repeat (LATENCY + 5) begin
            valid_history.push_back(1'b0);
            side_history.push_back(in_side);
            @(negedge clk);
            check_outputs();
        end
        if (expected.size() != 0) begin
            failed++;
            $error("%0d results missing", expected.size());
        end

        $display("field_interp: %0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed < minimum) begin
            $fatal(1, "field_interp failed (%0d results, at least %0d expected)", passed, minimum);
        end
        $finish;
    end

endmodule
