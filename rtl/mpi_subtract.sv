module mpi_subtract #(
    parameter int SIDE_WIDTH = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,
    input  logic                  correct,
    input  logic                  in_valid,
    input  logic [SIDE_WIDTH-1:0] in_side,
    input  logic [15:0]           in_field,
    input  logic [11:0]           in_sample,
    input  logic                  in_saturated,
    output logic                  out_valid,
    output logic [SIDE_WIDTH-1:0] out_side,
    output logic [35:0]           out_vector,
    output logic                  out_saturated
);

    localparam int LATENCY = 2;

    // valid and side-band
    logic [3:1]                       valid_delay;
    logic [LATENCY:1][SIDE_WIDTH-1:0] side_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay <= '0;
            side_delay <= '0;
        end else begin
            valid_delay <= {valid_delay[2:1], in_valid};
            side_delay <= {side_delay[LATENCY-1:1], in_side};
        end
    end

    assign out_valid = valid_delay[LATENCY];
    assign out_side = side_delay[LATENCY];

    // The components arrive as I1, Q1, I2, Q2 on four clocks, so each frequency's pair is
    // complete on the clock after its Q, and frequency 2 follows two clocks later.
    logic in_phase;
    logic quadrature;

    assign in_phase = in_valid | valid_delay[2];
    assign quadrature = valid_delay[1] | valid_delay[3];

    // scaled sample minus field
    logic signed [17:0] scaled;
    logic signed [17:0] field;
    logic signed [17:0] corrected;

    assign scaled = {{2{in_sample[11]}}, in_sample, 4'b0000};
    assign field = correct ? 18'($signed(in_field)) : 18'd0;
    assign corrected = scaled - field;

    logic in_phase_clk;
    logic quadrature_clk;

    clock_gate u_in_phase_gate (
        .clk        (clk),
        .enable     (in_phase),
        .test_enable(test_enable),
        .gated_clk  (in_phase_clk)
    );

    clock_gate u_quadrature_gate (
        .clk        (clk),
        .enable     (quadrature),
        .test_enable(test_enable),
        .gated_clk  (quadrature_clk)
    );

    logic [17:0] vector_i;
    logic [17:0] vector_q;

    always_ff @(posedge in_phase_clk) begin
        if (in_phase) begin
            vector_i <= corrected;
        end
    end

    always_ff @(posedge quadrature_clk) begin
        if (quadrature) begin
            vector_q <= corrected;
        end
    end

    assign out_vector = {vector_q, vector_i};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_saturated <= 1'b0;
        end else if (in_valid) begin
            out_saturated <= in_saturated;
        end
    end

endmodule
