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

    // scan bypass
    assign rst_n_out = test_mode ? rst_n_in : stage_1;

endmodule
