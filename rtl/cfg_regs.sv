module cfg_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_write,
    input  logic [5:0]  cfg_address,
    input  logic [15:0] cfg_data,
    input  logic        load_pass1,
    input  logic        load_smoother,
    input  logic        load_pass2,
    output logic        pass1_sat_exclude,
    output logic [7:0]  smoother_gain_1,
    output logic [7:0]  smoother_gain_2,
    output logic [3:0]  smoother_weight_center,
    output logic [3:0]  smoother_weight_edge,
    output logic [3:0]  smoother_weight_corner,
    output logic [3:0]  pass2_freq_ratio,
    output logic [15:0] pass2_amp_threshold,
    output logic [14:0] pass2_residual_threshold,
    output logic [15:0] pass2_depth_scale,
    output logic        pass2_correct,
    output logic        pass2_status
);

    // master registers
    logic [3:0]  freq_ratio;
    logic [7:0]  gain_1;
    logic [7:0]  gain_2;
    logic [11:0] weights;
    logic [15:0] amp_threshold;
    logic [14:0] residual_threshold;
    logic [15:0] depth_scale;
    logic [2:0]  control;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_ratio         <= 4'd4;
            gain_1             <= 8'd64;
            gain_2             <= 8'd64;
            weights            <= 12'h124;
            amp_threshold      <= 16'd32;
            residual_threshold <= 15'd8192;
            depth_scale        <= 16'd1499;
            control            <= 3'h7;
        end else if (cfg_write) begin
            case (cfg_address)
                6'h00: freq_ratio <= cfg_data[3:0];
                6'h01: gain_1 <= cfg_data[7:0];
                6'h02: gain_2 <= cfg_data[7:0];
                6'h03: weights <= cfg_data[11:0];
                6'h04: amp_threshold <= cfg_data;
                6'h05: residual_threshold <= cfg_data[14:0];
                6'h06: depth_scale <= cfg_data;
                6'h07: control <= cfg_data[2:0];
                default: ;
            endcase
        end
    end

    // shadow copies
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass1_sat_exclude <= 1'b1;
        end else if (load_pass1) begin
            pass1_sat_exclude <= control[1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smoother_gain_1        <= 8'd64;
            smoother_gain_2        <= 8'd64;
            smoother_weight_center <= 4'd4;
            smoother_weight_edge   <= 4'd2;
            smoother_weight_corner <= 4'd1;
        end else if (load_smoother) begin
            smoother_gain_1        <= gain_1;
            smoother_gain_2        <= gain_2;
            smoother_weight_center <= weights[3:0];
            smoother_weight_edge   <= weights[7:4];
            smoother_weight_corner <= weights[11:8];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass2_freq_ratio         <= 4'd4;
            pass2_amp_threshold      <= 16'd32;
            pass2_residual_threshold <= 15'd8192;
            pass2_depth_scale        <= 16'd1499;
            pass2_correct            <= 1'b1;
            pass2_status             <= 1'b1;
        end else if (load_pass2) begin
            pass2_freq_ratio         <= freq_ratio;
            pass2_amp_threshold      <= amp_threshold;
            pass2_residual_threshold <= residual_threshold;
            pass2_depth_scale        <= depth_scale;
            pass2_correct            <= control[0];
            pass2_status             <= control[2];
        end
    end

endmodule
