module cordic_vector #(
    parameter int SIDE_WIDTH = 8,
    parameter int CORDIC_ITERATIONS = 16
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,
    input  logic                  in_valid,
    input  logic [SIDE_WIDTH-1:0] in_side,
    input  logic [35:0]           in_vector,
    input  logic                  in_saturated,
    output logic                  out_valid,
    output logic [SIDE_WIDTH-1:0] out_side,
    output logic [17:0]           out_amplitude_1,
    output logic [15:0]           out_phase_1,
    output logic [17:0]           out_amplitude_2,
    output logic [15:0]           out_phase_2,
    output logic                  out_saturated
);

    localparam int LATENCY = CORDIC_ITERATIONS + 3;

    function automatic logic [17:0] angle(input int step);
        case (step)
            0: angle = 18'd32768;
            1: angle = 18'd19344;
            2: angle = 18'd10221;
            3: angle = 18'd5188;
            4: angle = 18'd2604;
            5: angle = 18'd1303;
            6: angle = 18'd652;
            7: angle = 18'd326;
            8: angle = 18'd163;
            9: angle = 18'd81;
            10: angle = 18'd41;
            11: angle = 18'd20;
            12: angle = 18'd10;
            13: angle = 18'd5;
            14: angle = 18'd3;
            15: angle = 18'd1;
            16: angle = 18'd1;
            default: angle = 18'd0;
        endcase
    endfunction

    // Z_N + 2 with every rotation taken as negative
    function automatic logic [17:0] phase_base();
        phase_base = 18'd2;
        for (int step = 0; step < CORDIC_ITERATIONS; step++) begin
            phase_base = phase_base - angle(step);
        end
    endfunction

    // Y narrows with the residual angle, which stays below 2^(1-s) radians after s iterations,
    // so |Y| stays under 1.65 * 92682 * 2^(1-s) plus at most 151 from rounding. Up to stage 3
    // the step bound |Y'| <= max(|Y|, X >> i) keeps it below 2^16 instead.
    function automatic int y_width(input int stage);
        if (stage <= 3) begin
            y_width = 17;
        end else if (stage <= 10) begin
            y_width = 20 - stage;
        end else if (stage == 11) begin
            y_width = 10;
        end else begin
            y_width = 9;
        end
    endfunction

    // pixel valid and side-band
    logic [LATENCY:1]                 pixel_valid;
    logic [LATENCY:1][SIDE_WIDTH-1:0] pixel_side;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid <= '0;
            pixel_side <= '0;
        end else begin
            pixel_valid <= {pixel_valid[LATENCY-1:1], in_valid};
            pixel_side <= {pixel_side[LATENCY-1:1], in_side};
        end
    end

    assign out_valid = pixel_valid[LATENCY];
    assign out_side = pixel_side[LATENCY];

    // Frequency 1 enters with the pixel and frequency 2 two clocks later, so stage s holds a
    // vector one and three clocks after the pixel reached it.
    logic [CORDIC_ITERATIONS-1:0] stage_full;

    for (genvar s = 0; s < CORDIC_ITERATIONS; s++) begin : g_occupancy
        assign stage_full[s] = pixel_valid[s+1] | pixel_valid[s+3];
    end

    // fold into the right half plane
    logic        start;
    logic [17:0] start_i;
    logic [17:0] start_q;
    logic        start_flip;
    logic [15:0] start_x;
    logic [16:0] start_y;

    assign start = in_valid | pixel_valid[2];
    assign start_i = in_vector[17:0];
    assign start_q = in_vector[35:18];
    assign start_flip = start_i[17];
    assign start_x = 16'(start_flip ? -start_i : start_i);
    assign start_y = 17'(start_flip ? -start_q : start_q);

    logic                  first_clk;
    logic [15:0]           first_x;
    logic [y_width(0)-1:0] first_y;
    logic                  first_flip;
    logic                  first_saturated;

    clock_gate u_first_gate (
        .clk        (clk),
        .enable     (start),
        .test_enable(test_enable),
        .gated_clk  (first_clk)
    );

    always_ff @(posedge first_clk) begin
        if (start) begin
            first_x <= start_x;
            first_y <= start_y;
            first_flip <= start_flip;
            first_saturated <= in_saturated;
        end
    end

    // X never decreases, so it is kept unsigned, and the gain of 1.65 keeps it below 2^18.
    // Stage s keeps its s rotation directions in place of Z, which the last stage sums up.
    logic [17:0]                  stage_x [CORDIC_ITERATIONS];
    logic [17:0]                  stage_y [CORDIC_ITERATIONS];
    logic [CORDIC_ITERATIONS-1:0] stage_turns [CORDIC_ITERATIONS];
    logic                         stage_flip [CORDIC_ITERATIONS];
    logic                         stage_saturated [CORDIC_ITERATIONS];

    assign stage_x[0] = 18'(first_x);
    assign stage_y[0] = 18'($signed(first_y));
    assign stage_turns[0] = '0;
    assign stage_flip[0] = first_flip;
    assign stage_saturated[0] = first_saturated;

    // iterations
    logic [17:0] last_amplitude;
    logic [15:0] last_phase;
    logic        last_saturated;

    for (genvar i = 0; i < CORDIC_ITERATIONS; i++) begin : g_iteration
        logic signed [17:0]           y;
        logic signed [17:0]           y_shifted;
        logic                         clockwise;
        logic [17:0]                  x_next;
        logic                         step_clk;

        assign y = stage_y[i];
        assign y_shifted = y >>> i;
        assign clockwise = ~y[17];
        assign x_next = clockwise ? stage_x[i] + y_shifted : stage_x[i] - y_shifted;

        clock_gate u_step_gate (
            .clk        (clk),
            .enable     (stage_full[i]),
            .test_enable(test_enable),
            .gated_clk  (step_clk)
        );

        if (i < CORDIC_ITERATIONS - 1) begin : g_inner
            localparam int WIDTH = y_width(i + 1);

            logic [i:0]       turns_next;
            logic [WIDTH-1:0] x_shifted;
            logic [WIDTH-1:0] y_now;
            logic [WIDTH-1:0] y_next;
            logic [17:0]      x_register;
            logic [WIDTH-1:0] y_register;
            logic [i:0]       turns_register;
            logic             flip_register;
            logic             saturated_register;

            assign turns_next = (i + 1)'(stage_turns[i] | (CORDIC_ITERATIONS'(clockwise) << i));
            assign x_shifted = WIDTH'(stage_x[i] >> i);
            assign y_now = WIDTH'(stage_y[i]);
            assign y_next = clockwise ? y_now - x_shifted : y_now + x_shifted;

            always_ff @(posedge step_clk) begin
                if (stage_full[i]) begin
                    x_register <= x_next;
                    y_register <= y_next;
                    turns_register <= turns_next;
                    flip_register <= stage_flip[i];
                    saturated_register <= stage_saturated[i];
                end
            end

            assign stage_x[i+1] = x_register;
            assign stage_y[i+1] = 18'($signed(y_register));
            assign stage_turns[i+1] = CORDIC_ITERATIONS'(turns_register);
            assign stage_flip[i+1] = flip_register;
            assign stage_saturated[i+1] = saturated_register;
        end else begin : g_last
            logic [CORDIC_ITERATIONS-1:0] turns_next;
            logic [17:0]                  phase_sum;

            assign turns_next = stage_turns[i] | (CORDIC_ITERATIONS'(clockwise) << i);

            // Z_N + 2 = base + half a turn if folded + 2 A(i) for every clockwise rotation
            always_comb begin
                phase_sum = phase_base() + {stage_flip[i], 17'd0};
                for (int step = 0; step < CORDIC_ITERATIONS; step++) begin
                    phase_sum = phase_sum + (turns_next[step] ? angle(step) << 1 : 18'd0);
                end
            end

            always_ff @(posedge step_clk) begin
                if (stage_full[i]) begin
                    last_amplitude <= x_next;
                    last_phase <= 16'(phase_sum >> 2);
                    last_saturated <= stage_saturated[i];
                end
            end
        end
    end

    // frequency 1 result waits for frequency 2
    logic result_clk;

    clock_gate u_result_gate (
        .clk        (clk),
        .enable     (pixel_valid[CORDIC_ITERATIONS+1]),
        .test_enable(test_enable),
        .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
        if (pixel_valid[CORDIC_ITERATIONS+1]) begin
            out_amplitude_1 <= last_amplitude;
            out_phase_1 <= last_phase;
        end
    end

    assign out_amplitude_2 = last_amplitude;
    assign out_phase_2 = last_phase;
    assign out_saturated = last_saturated;

endmodule
