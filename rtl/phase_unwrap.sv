module phase_unwrap #(
    parameter int SIDE_WIDTH = 8,
    parameter int CORDIC_ITERATIONS = 16
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,
    input  logic [3:0]            freq_ratio,
    input  logic [15:0]           amp_threshold,
    input  logic [14:0]           residual_threshold,
    input  logic [15:0]           depth_scale,
    input  logic                  in_valid,
    input  logic [SIDE_WIDTH-1:0] in_side,
    input  logic [17:0]           in_amplitude_1,
    input  logic [15:0]           in_phase_1,
    input  logic [17:0]           in_amplitude_2,
    input  logic [15:0]           in_phase_2,
    input  logic                  in_saturated,
    output logic                  out_valid,
    output logic [SIDE_WIDTH-1:0] out_side,
    output logic [27:0]           out_payload
);

    localparam int LATENCY = 5;

    // stage counts of field_interp, mpi_subtract, cordic_vector and this unit
    localparam int INTERP_LATENCY = 2;
    localparam int SUBTRACT_LATENCY = 2;
    localparam int CORDIC_LATENCY = CORDIC_ITERATIONS + 3;
    /* verilator lint_off UNUSEDPARAM */
    localparam int PASS2_LATENCY = INTERP_LATENCY + SUBTRACT_LATENCY + CORDIC_LATENCY + LATENCY;
    /* verilator lint_on UNUSEDPARAM */

    // valid and side-band
    logic [LATENCY:1]                 valid_delay;
    logic [LATENCY:1][SIDE_WIDTH-1:0] side_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay <= '0;
            side_delay <= '0;
        end else begin
            valid_delay <= {valid_delay[LATENCY-1:1], in_valid};
            side_delay <= {side_delay[LATENCY-1:1], in_side};
        end
    end

    assign out_valid = valid_delay[LATENCY];
    assign out_side = side_delay[LATENCY];

    // M + 1, where M = 0 acts as 1. The setting is static, so a register takes it off the
    // multiplier path.
    logic [4:0] ratio_plus_one;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ratio_plus_one <= 5'd2;
        end else begin
            ratio_plus_one <= (freq_ratio == 4'd0) ? 5'd2 : {1'b0, freq_ratio} + 5'd1;
        end
    end

    // amplitude and low signal
    logic [18:0] amplitude_sum;
    logic [10:0] amplitude_next;
    logic        low_signal_next;

    assign amplitude_sum = {1'b0, in_amplitude_1} + {1'b0, in_amplitude_2};
    assign amplitude_next = amplitude_sum[18] ? 11'd2047 : 11'(amplitude_sum >> 7);
    assign low_signal_next = ({2'b00, in_amplitude_1[17:4]} < amp_threshold)
                           | ({2'b00, in_amplitude_2[17:4]} < amp_threshold);

    logic        mix_clk;
    logic [16:0] mix_difference;
    logic [15:0] mix_phase;
    logic [10:0] mix_amplitude;
    logic        mix_low_signal;
    logic        mix_saturated;

    clock_gate u_mix_gate (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(test_enable),
        .gated_clk  (mix_clk)
    );

    always_ff @(posedge mix_clk) begin
        if (in_valid) begin
            mix_difference <= {1'b0, in_phase_1} - {1'b0, in_phase_2};
            mix_phase <= in_phase_2;
            mix_amplitude <= amplitude_next;
            mix_low_signal <= low_signal_next;
            mix_saturated <= in_saturated;
        end
    end

    // E = (M + 1) P1 - M P2 = (M + 1) (P1 - P2) + P2
    logic [20:0] mix_sum_next;
    logic        sum_clk;
    logic [20:0] mix_sum;

    assign mix_sum_next = 21'($signed(mix_difference)) * 21'(ratio_plus_one) + 21'(mix_phase);

    clock_gate u_sum_gate (
        .clk        (clk),
        .enable     (valid_delay[1]),
        .test_enable(test_enable),
        .gated_clk  (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        if (valid_delay[1]) begin
            mix_sum <= mix_sum_next;
        end
    end

    // wrap count n2 from K = (E + 32768) >> 16, residual e = E - 65536 K
    logic signed [5:0]  wrap_turns;
    logic               wrap_down;
    logic [3:0]         wrap_count_next;
    logic signed [15:0] residual;
    logic signed [16:0] residual_margin;
    logic               unwrap_error_next;

    assign wrap_turns = $signed({mix_sum[20], mix_sum[20:16]}) + $signed({5'd0, mix_sum[15]});
    assign wrap_down = wrap_turns <= 6'sd0;
    assign wrap_count_next = 4'(wrap_down ? -wrap_turns
                                          : $signed({1'b0, ratio_plus_one}) - wrap_turns);
    assign residual = mix_sum[15:0];
    assign residual_margin = residual + $signed({2'b00, residual_threshold});
    assign unwrap_error_next = residual[15] ? (residual_margin < 0)
                                            : (residual[14:0] > residual_threshold);

    logic [3:0] wrap_count;
    logic       wrap_unwrap_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wrap_count <= '0;
            wrap_unwrap_error <= 1'b0;
        end else if (valid_delay[2]) begin
            wrap_count <= wrap_count_next;
            wrap_unwrap_error <= unwrap_error_next;
        end
    end

    // (P2 DEPTH_SCALE) >> 16, by a nibble of the scale on each of four clocks. Each step adds
    // P2 times the nibble and drops four bits, which are final product bits.
    logic        scale_held;
    logic        scale_enable;
    logic [1:0]  scale_index;
    logic [15:0] scale_phase;
    logic [3:0]  scale_nibble;
    logic [15:0] scale_carry;
    logic [19:0] scale_step;

    assign scale_held = valid_delay[1] | valid_delay[2] | valid_delay[3];
    assign scale_enable = in_valid | scale_held;
    assign scale_index = {valid_delay[2] | valid_delay[3], valid_delay[1] | valid_delay[3]};
    assign scale_phase = scale_held ? mix_phase : in_phase_2;
    assign scale_nibble = depth_scale[4*scale_index+:4];

    logic        scaled_clk;
    logic [15:0] scaled_phase;

    assign scale_carry = scale_held ? scaled_phase : 16'd0;
    assign scale_step = 20'(scale_phase) * 20'(scale_nibble) + 20'(scale_carry);

    clock_gate u_scaled_gate (
        .clk        (clk),
        .enable     (scale_enable),
        .test_enable(test_enable),
        .gated_clk  (scaled_clk)
    );

    always_ff @(posedge scaled_clk) begin
        if (scale_enable) begin
            scaled_phase <= 16'(scale_step >> 4);
        end
    end

    // depth = min(n2 DEPTH_SCALE + ((P2 DEPTH_SCALE) >> 16), 16383)
    logic [19:0] depth_sum;
    logic [13:0] depth_next;

    assign depth_sum = 20'(wrap_count) * 20'(depth_scale) + 20'(scaled_phase);
    assign depth_next = (depth_sum[19:14] != 6'd0) ? 14'd16383 : depth_sum[13:0];

    logic payload_clk;

    clock_gate u_payload_gate (
        .clk        (clk),
        .enable     (valid_delay[4]),
        .test_enable(test_enable),
        .gated_clk  (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
        if (valid_delay[4]) begin
            out_payload <= {wrap_unwrap_error, mix_low_signal, mix_saturated,
                            mix_amplitude, depth_next};
        end
    end

endmodule
