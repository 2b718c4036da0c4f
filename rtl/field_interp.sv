module field_interp #(
    parameter int SIDE_WIDTH = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,
    input  logic                  in_valid,
    input  logic [SIDE_WIDTH-1:0] in_side,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]           in_word,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [63:0]           in_field_a,
    input  logic [63:0]           in_field_b,
    input  logic [63:0]           in_field_c,
    input  logic [63:0]           in_field_d,
    input  logic [3:0]            in_ax,
    input  logic [2:0]            in_ay,
    output logic                  out_valid,
    output logic [SIDE_WIDTH-1:0] out_side,
    output logic [15:0]           out_field,
    output logic [11:0]           out_sample,
    output logic                  out_saturated
);

    localparam int LATENCY = 2;

    // valid and side-band
    logic [4:1]                       valid_delay;
    logic [LATENCY:1][SIDE_WIDTH-1:0] side_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay <= '0;
            side_delay <= '0;
        end else begin
            valid_delay <= {valid_delay[3:1], in_valid};
            side_delay <= {side_delay[LATENCY-1:1], in_side};
        end
    end

    assign out_valid = valid_delay[LATENCY];
    assign out_side = side_delay[LATENCY];

    // The components I1, Q1, I2 and Q2 share one datapath on four clocks. The horizontal
    // blend takes component 0 from the ports and the others from the held pixel, and only the
    // delayed valid bits steer it, to keep in_valid off the multiplier path.
    logic       blend_enable;
    logic       blend_held;
    logic [1:0] blend_index;
    logic       field_enable;
    logic [1:0] field_index;

    assign blend_held = valid_delay[1] | valid_delay[2] | valid_delay[3];
    assign blend_enable = in_valid | blend_held;
    assign blend_index = {valid_delay[2] | valid_delay[3], valid_delay[1] | valid_delay[3]};
    assign field_enable = |valid_delay;
    assign field_index = {valid_delay[3] | valid_delay[4], valid_delay[2] | valid_delay[4]};

    // held pixel
    logic        held_clk;
    logic [47:0] held_a;
    logic [47:0] held_b;
    logic [47:0] held_c;
    logic [47:0] held_d;
    logic [3:0]  held_ax;
    logic [2:0]  held_ay;
    logic [47:0] held_sample;
    logic        held_saturated;

    clock_gate u_held_gate (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(test_enable),
        .gated_clk  (held_clk)
    );

    always_ff @(posedge held_clk) begin
        if (in_valid) begin
            held_a <= in_field_a[63:16];
            held_b <= in_field_b[63:16];
            held_c <= in_field_c[63:16];
            held_d <= in_field_d[63:16];
            held_ax <= in_ax;
            held_ay <= in_ay;
            held_sample <= in_word[47:0];
            held_saturated <= in_word[62] | in_word[63];
        end
    end

    // horizontal blend of both field rows
    logic [63:0]        pixel_a;
    logic [63:0]        pixel_b;
    logic [63:0]        pixel_c;
    logic [63:0]        pixel_d;
    logic signed [15:0] field_a;
    logic signed [15:0] field_b;
    logic signed [15:0] field_c;
    logic signed [15:0] field_d;
    logic signed [5:0]  weight_right;
    logic signed [5:0]  weight_left;
    logic signed [19:0] upper_next;
    logic signed [19:0] lower_next;

    assign pixel_a = {held_a, in_field_a[15:0]};
    assign pixel_b = {held_b, in_field_b[15:0]};
    assign pixel_c = {held_c, in_field_c[15:0]};
    assign pixel_d = {held_d, in_field_d[15:0]};
    assign field_a = pixel_a[16*blend_index+:16];
    assign field_b = pixel_b[16*blend_index+:16];
    assign field_c = pixel_c[16*blend_index+:16];
    assign field_d = pixel_d[16*blend_index+:16];

    assign weight_right = $signed({2'b00, blend_held ? held_ax : in_ax});
    assign weight_left = 6'sd16 - weight_right;
    assign upper_next = weight_left * field_a + weight_right * field_b;
    assign lower_next = weight_left * field_c + weight_right * field_d;

    logic               blend_clk;
    logic signed [19:0] blend_upper;
    logic signed [19:0] blend_lower;

    clock_gate u_blend_gate (
        .clk        (clk),
        .enable     (blend_enable),
        .test_enable(test_enable),
        .gated_clk  (blend_clk)
    );

    always_ff @(posedge blend_clk) begin
        if (blend_enable) begin
            blend_upper <= upper_next;
            blend_lower <= lower_next;
        end
    end

    // vertical blend, scaled down by 128
    logic signed [4:0]  weight_down;
    logic signed [4:0]  weight_up;
    logic signed [22:0] blend;

    assign weight_down = $signed({2'b00, held_ay});
    assign weight_up = 5'sd8 - weight_down;
    assign blend = weight_up * blend_upper + weight_down * blend_lower;

    logic field_clk;

    clock_gate u_field_gate (
        .clk        (clk),
        .enable     (field_enable),
        .test_enable(test_enable),
        .gated_clk  (field_clk)
    );

    always_ff @(posedge field_clk) begin
        if (field_enable) begin
            out_field <= 16'(blend >>> 7);
            out_sample <= held_sample[12*field_index+:12];
            out_saturated <= held_saturated;
        end
    end

endmodule
