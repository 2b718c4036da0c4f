module pass2_chain_tb #(
    parameter int CORDIC_ITERATIONS = 16
);

    localparam int SIDE_WIDTH = 8;
    localparam int LATENCY = CORDIC_ITERATIONS + 12;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic test_enable = 1'b0;

    always #5 clk = ~clk;

    // settings
    logic        correct = 1'b0;
    logic [3:0]  freq_ratio = '0;
    logic [15:0] amp_threshold = '0;
    logic [14:0] residual_threshold = '0;
    logic [15:0] depth_scale = '0;

    // pixel input
    logic                  in_valid = 1'b0;
    logic [SIDE_WIDTH-1:0] in_side = '0;
    logic [63:0]           in_word = '0;
    logic [63:0]           in_field_a = '0;
    logic [63:0]           in_field_b = '0;
    logic [63:0]           in_field_c = '0;
    logic [63:0]           in_field_d = '0;
    logic [3:0]            in_ax = '0;
    logic [2:0]            in_ay = '0;

    // interpolation
    logic                  interp_valid;
    logic [SIDE_WIDTH-1:0] interp_side;
    logic [15:0]           interp_field;
    logic [11:0]           interp_sample;
    logic                  interp_saturated;

    field_interp #(.SIDE_WIDTH(SIDE_WIDTH)) u_interp (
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
        .out_valid    (interp_valid),
        .out_side     (interp_side),
        .out_field    (interp_field),
        .out_sample   (interp_sample),
        .out_saturated(interp_saturated)
    );

    // subtraction
    logic                  subtract_valid;
    logic [SIDE_WIDTH-1:0] subtract_side;
    logic [35:0]           subtract_vector;
    logic                  subtract_saturated;

    mpi_subtract #(.SIDE_WIDTH(SIDE_WIDTH)) u_subtract (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .correct      (correct),
        .in_valid     (interp_valid),
        .in_side      (interp_side),
        .in_field     (interp_field),
        .in_sample    (interp_sample),
        .in_saturated (interp_saturated),
        .out_valid    (subtract_valid),
        .out_side     (subtract_side),
        .out_vector   (subtract_vector),
        .out_saturated(subtract_saturated)
    );

    // CORDIC
    logic                  cordic_valid;
    logic [SIDE_WIDTH-1:0] cordic_side;
    logic [17:0]           cordic_amplitude_1;
    logic [15:0]           cordic_phase_1;
    logic [17:0]           cordic_amplitude_2;
    logic [15:0]           cordic_phase_2;
    logic                  cordic_saturated;

    cordic_vector #(
        .SIDE_WIDTH       (SIDE_WIDTH),
        .CORDIC_ITERATIONS(CORDIC_ITERATIONS)
    ) u_cordic (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .in_valid       (subtract_valid),
        .in_side        (subtract_side),
        .in_vector      (subtract_vector),
        .in_saturated   (subtract_saturated),
        .out_valid      (cordic_valid),
        .out_side       (cordic_side),
        .out_amplitude_1(cordic_amplitude_1),
        .out_phase_1    (cordic_phase_1),
        .out_amplitude_2(cordic_amplitude_2),
        .out_phase_2    (cordic_phase_2),
        .out_saturated  (cordic_saturated)
    );

    // unwrap
    logic                  out_valid;
    logic [SIDE_WIDTH-1:0] out_side;
    logic [27:0]           out_payload;

    phase_unwrap #(
        .SIDE_WIDTH       (SIDE_WIDTH),
        .CORDIC_ITERATIONS(CORDIC_ITERATIONS)
    ) u_unwrap (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (test_enable),
        .freq_ratio        (freq_ratio),
        .amp_threshold     (amp_threshold),
        .residual_threshold(residual_threshold),
        .depth_scale       (depth_scale),
        .in_valid          (cordic_valid),
        .in_side           (cordic_side),
        .in_amplitude_1    (cordic_amplitude_1),
        .in_phase_1        (cordic_phase_1),
        .in_amplitude_2    (cordic_amplitude_2),
        .in_phase_2        (cordic_phase_2),
        .in_saturated      (cordic_saturated),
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
                    $error("payload %h, expected %h", out_payload, result);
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
            in_word = {$urandom, $urandom};
            in_field_a = {$urandom, $urandom};
            in_field_d = {$urandom, $urandom};
            in_ax = 4'($urandom);
            in_ay = 3'($urandom);
        end
        valid_history.push_back(in_valid);
        side_history.push_back(in_side);
    endtask

    initial begin
        string       path;
        int          file;
        int          items;
        int          minimum;
        logic        correct_next;
        logic [3:0]  ratio;
        logic [15:0] amp_limit;
        logic [14:0] residual_limit;
        logic [15:0] scale;
        logic [63:0] word;
        logic [63:0] field_a;
        logic [63:0] field_b;
        logic [63:0] field_c;
        logic [63:0] field_d;
        logic [3:0]  ax;
        logic [2:0]  ay;
        logic [27:0] payload;

        if (u_unwrap.PASS2_LATENCY != LATENCY
                || u_interp.LATENCY + u_subtract.LATENCY + u_cordic.LATENCY + u_unwrap.LATENCY
                   != LATENCY) begin
            $fatal(1, "stage counts do not add up to %0d", LATENCY);
        end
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
            items = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", correct_next,
                            ratio, amp_limit, residual_limit, scale, word, field_a, field_b,
                            field_c, field_d, ax, ay, payload);
            if (items != 13) begin
                if (items != -1 || !$feof(file)) begin
                    $fatal(1, "unreadable line in %s", path);
                end
                break;
            end

            // static settings change only while the pipeline is empty
            if ({correct_next, ratio, amp_limit, residual_limit, scale}
                    !== {correct, freq_ratio, amp_threshold, residual_threshold, depth_scale}) begin
                repeat (LATENCY + 1) next_clock(1'b0);
                correct = correct_next;
                freq_ratio = ratio;
                amp_threshold = amp_limit;
                residual_threshold = residual_limit;
                depth_scale = scale;
            end

            // one pixel every four clocks or more
            in_word = word;
            in_field_a = field_a;
            in_field_b = field_b;
            in_field_c = field_c;
            in_field_d = field_d;
            in_ax = ax;
            in_ay = ay;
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

        $display("pass2_chain_%0d: %0d passed, %0d failed", CORDIC_ITERATIONS, passed, failed);
        if (failed != 0 || passed < minimum) begin
            $fatal(1, "pass2 chain failed (%0d results, at least %0d expected)", passed, minimum);
        end
        $finish;
    end

endmodule
