module cordic_vector_tb #(
    parameter int CORDIC_ITERATIONS = 16
);

    localparam int SIDE_WIDTH = 8;
    localparam int LATENCY = CORDIC_ITERATIONS + 3;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic test_enable = 1'b0;

    always #5 clk = ~clk;

    // design under test
    logic                  in_valid = 1'b0;
    logic [SIDE_WIDTH-1:0] in_side = '0;
    logic [35:0]           in_vector = '0;
    logic                  in_saturated = 1'b0;
    logic                  out_valid;
    logic [SIDE_WIDTH-1:0] out_side;
    logic [17:0]           out_amplitude_1;
    logic [15:0]           out_phase_1;
    logic [17:0]           out_amplitude_2;
    logic [15:0]           out_phase_2;
    logic                  out_saturated;

    cordic_vector #(
        .SIDE_WIDTH       (SIDE_WIDTH),
        .CORDIC_ITERATIONS(CORDIC_ITERATIONS)
    ) u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .in_valid       (in_valid),
        .in_side        (in_side),
        .in_vector      (in_vector),
        .in_saturated   (in_saturated),
        .out_valid      (out_valid),
        .out_side       (out_side),
        .out_amplitude_1(out_amplitude_1),
        .out_phase_1    (out_phase_1),
        .out_amplitude_2(out_amplitude_2),
        .out_phase_2    (out_phase_2),
        .out_saturated  (out_saturated)
    );

    // expected results and the history of valid and side-band
    logic [68:0]           expected [$];
    logic                  valid_history [$];
    logic [SIDE_WIDTH-1:0] side_history [$];
    int                    passed = 0;
    int                    failed = 0;

    task automatic check_outputs();
        logic                  valid_then;
        logic [SIDE_WIDTH-1:0] side_then;
        logic [68:0]           result;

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
                if ({out_saturated, out_amplitude_1, out_phase_1, out_amplitude_2, out_phase_2}
                        === result) begin
                    passed++;
                end else begin
                    failed++;
                    $error("A1 %h P1 %h A2 %h P2 %h saturated %b, expected %h %h %h %h %b",
                           out_amplitude_1, out_phase_1, out_amplitude_2, out_phase_2,
                           out_saturated, result[67:50], result[49:34], result[33:16],
                           result[15:0], result[68]);
                end
            end
        end
    endtask

    task automatic next_clock(input logic valid);
        @(negedge clk);
        check_outputs();
        in_valid = valid;
        in_side = SIDE_WIDTH'($urandom);
        in_vector = {$urandom, $urandom};
        in_saturated = 1'($urandom);
        valid_history.push_back(in_valid);
        side_history.push_back(in_side);
    endtask

    initial begin
        string       path;
        int          file;
        int          items;
        int          minimum;
        logic [71:0] vector;
        logic        saturated;
        logic [17:0] amplitude_1;
        logic [15:0] phase_1;
        logic [17:0] amplitude_2;
        logic [15:0] phase_2;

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

        // frequency 2 two clocks after frequency 1, one pixel every four clocks or more
        forever begin
            items = $fscanf(file, "%h %h %h %h %h %h\n", vector, saturated, amplitude_1,
                            phase_1, amplitude_2, phase_2);
            if (items != 6) begin
                if (items != -1 || !$feof(file)) begin
                    $fatal(1, "unreadable line in %s", path);
                end
                break;
            end
            expected.push_back({saturated, amplitude_1, phase_1, amplitude_2, phase_2});
            for (int clock = 0; clock < 4; clock++) begin
                next_clock(clock == 0);
                if (clock == 0 || clock == 2) begin
                    in_vector = vector[18*clock+:36];
                    in_saturated = saturated;
                end
            end
            repeat (($urandom_range(0, 7) == 0) ? $urandom_range(1, 5) : 0) next_clock(1'b0);
        end
        $fclose(file);

        repeat (LATENCY + 2) next_clock(1'b0);
        if (expected.size() != 0) begin
            failed++;
            $error("%0d results missing", expected.size());
        end

        $display("cordic_vector_%0d: %0d passed, %0d failed", CORDIC_ITERATIONS, passed, failed);
        if (failed != 0 || passed < minimum) begin
            $fatal(1, "cordic_vector failed (%0d results, at least %0d expected)", passed, minimum);
        end
        $finish;
    end

endmodule
