module sync_2ff #(
    parameter RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic stage_0;
    logic stage_1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_0 <= RESET_VALUE;
            stage_1 <= RESET_VALUE;
        end else begin
            stage_0 <= d;
            stage_1 <= stage_0;
        end
    end

    assign q = stage_1;

endmodule
