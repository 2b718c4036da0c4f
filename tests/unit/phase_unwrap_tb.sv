module phase_unwrap_tb;

    localparam int SIDE_WIDTH = 8;
    localparam int LATENCY = 5;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic test_enable = 1'b0;

    always #5 clk = ~clk;

    // design under test
    logic [3:0]            freq_ratio = '0;
    logic [15:0]           amp_threshold = '0;
    logic [14:0]           residual_threshold = '0;
    logic [15:0]           depth_scale = '0;
    logic                  in_valid = 1'b0;
    logic [SIDE_WIDTH-1:0] in_side = '0;
    logic [17:0]           in_amplitude_1 = '0;
    logic [15:0]           in_phase_1 = '0;
    logic [17:0]           in_amplitude_2 = '0;
    logic [15:0]           in_phase_2 = '0;
    logic                  in_saturated = 1'b0;
    logic                  out_valid;
    logic [SIDE_WIDTH-1:0] out_side;
    logic [27:0]           out_payload;

    phase_unwrap #(.SIDE_WIDTH(SIDE_WIDTH)) u_dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (test_enable),
        .freq_ratio        (freq_ratio),
        .amp_threshold     (amp_threshold),
        .residual_threshold(residual_threshold),
        .depth_scale       (depth_scale),
        .in_valid          (in_valid),
        .in_side           (in_side),
        .in_amplitude_1    (in_amplitude_1),
        .in_phase_1        (in_phase_1),
        .in_amplitude_2    (in_amplitude_2),
        .in_phase_2        (in_phase_2),
        .in_saturated      (in_saturated),
        .out_valid         (out_valid),
        .out_side          (out_side),
        .out_payload       (out_payload)
    );

    // expected results and the history of valid and side-band
    logic [27:0]           expected [$];
    logic                  valid_history [$];
    logic [SIDE_WIDTH-1:0] side_history [$];
    int                    passed = 0;
    int                    failed = 0;

    task automatic check_outputs();
        logic                  valid_then;
        logic [SIDE_WIDTH-1:0] side_then;
        logic [27:0]           result;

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
            if (expected.size() == 0) begin
                failed++;
                $error("result without a pixel");
            end else begin
                result = expected.pop_front();
                if (out_payload === result) begin
                    passed++;
                end else begin
                    failed++;
                    $error("payload %h, expected %h (M %0d, DEPTH_SCALE %0d)",
                           out_payload, result, freq_ratio, depth_scale);
                end
            end
        end
    endtask

    task automatic next_clock(input logic valid);
        @(negedge clk);
        check_outputs();
        in_valid = valid;
        in_side = SIDE_WIDTH'($urandom);
        if (!valid) begin
            in_amplitude_2 = 18'($urandom);
            in_phase_2 = 16'($urandom);
        end
        valid_history.push_back(in_valid);
        side_history.push_back(in_side);
    endtask

    initial begin
        string       path;
        int          file;
        int          items;
        int          minimum;
        logic [3:0]  ratio;
        logic [15:0] amp_limit;
        logic [14:0] residual_limit;
        logic [15:0] scale;
        logic [17:0] amplitude_1;
        logic [15:0] phase_1;
        logic [17:0] amplitude_2;
        logic [15:0] phase_2;
        logic        saturated;
        logic [27:0] payload;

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

        forever begin
            items = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n", ratio, amp_limit,
                            residual_limit, scale, amplitude_1, phase_1, amplitude_2, phase_2,
                            saturated, payload);
            if (items != 10) begin
                if (items != -1 || !$feof(file)) begin
                    $fatal(1, "unreadable line in %s", path);
                end
                break;
            end

            // static settings change only while the pipeline is empty
            if ({ratio, amp_limit, residual_limit, scale}
                    !== {freq_ratio, amp_threshold, residual_threshold, depth_scale}) begin
                repeat (LATENCY + 1) next_clock(1'b0);
                freq_ratio = ratio;
                amp_threshold = amp_limit;
                residual_threshold = residual_limit;
                depth_scale = scale;
            end

            // one pixel every four clocks or more
            in_amplitude_1 = amplitude_1;
            in_phase_1 = phase_1;
            in_amplitude_2 = amplitude_2;
            in_phase_2 = phase_2;
            in_saturated = saturated;
            next_clock(1'b1);
            expected.push_back(payload);
            repeat (($urandom_range(0, 7) == 0) ? $urandom_range(3, 8) : 3) next_clock(1'b0);
        end
        $fclose(file);

        repeat (LATENCY + 2) next_clock(1'b0);
        if (expected.size() != 0) begin
            failed++;
            $error("%0d results missing", expected.size());
        end

        $display("phase_unwrap: %0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed < minimum) begin
            $fatal(1, "phase_unwrap failed (%0d results, at least %0d expected)", passed, minimum);
        end
        $finish;
    end

endmodule
