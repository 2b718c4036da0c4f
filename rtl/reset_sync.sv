module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage_0;
    logic stage_1;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage_0 <= 1'b0;
            stage_1 <= 1'b0;
        end else begin
            stage_0 <= 1'b1;
            stage_1 <= stage_0;
        end
    end

    // The bypass is a mux cell, so that the raw reset reaches the output only
    // through the input that test_mode selects.
    sg13g2_mux2_1 u_bypass (
        .A0(stage_1),
        .A1(rst_n_in),
        .S (test_mode),
        .X (rst_n_out)
    );

endmodule
