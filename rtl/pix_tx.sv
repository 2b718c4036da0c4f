module pix_tx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        result_valid,
    input  logic [3:0]  result_side,
    input  logic [27:0] result_payload,
    input  logic [13:0] status_frame_count,
    input  logic [6:0]  status_width_tiles,
    input  logic [6:0]  status_height_tiles,
    input  logic [6:0]  status_errors,
    input  logic [6:0]  status_writes,
    input  logic        pass2_status,
    output logic        pix_out_valid,
    output logic [7:0]  pix_out_data
);

    // side-band events
    localparam logic [1:0] EVENT_SAV = 2'd1;
    localparam logic [1:0] EVENT_EAV = 2'd2;
    localparam logic [1:0] EVENT_STATUS = 2'd3;

    localparam logic [1:0] MODE_IDLE = 2'd0;
    localparam logic [1:0] MODE_RESULT = 2'd1;
    localparam logic [1:0] MODE_CODE = 2'd2;
    localparam logic [1:0] MODE_STATUS = 2'd3;

    logic [1:0] event_kind;
    logic       event_f;
    logic       event_v;
    logic       event_h;

    assign event_kind = result_side[1:0];
    assign event_f = result_side[2];
    assign event_v = result_side[3];
    assign event_h = event_kind == EVENT_EAV;

    // sequence state
    logic [1:0] mode;
    logic [2:0] index;
    logic [7:0] code;
    logic       last;

    assign last = (mode == MODE_STATUS) ? (index == 3'd6) : (index == 3'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode  <= MODE_IDLE;
            index <= 3'd0;
            code  <= 8'd0;
        end else if (result_valid) begin
            mode  <= MODE_RESULT;
            index <= 3'd0;
        end else if (event_kind == EVENT_SAV || event_kind == EVENT_EAV) begin
            mode  <= MODE_CODE;
            index <= 3'd0;
            code  <= {1'b1, event_f, event_v, event_h, event_v ^ event_h,
                      event_f ^ event_h, event_f ^ event_v, event_f ^ event_v ^ event_h};
        end else if (event_kind == EVENT_STATUS && pass2_status) begin
            mode  <= MODE_STATUS;
            index <= 3'd0;
        end else if (mode != MODE_IDLE) begin
            index <= index + 3'd1;
            if (last) begin
                mode <= MODE_IDLE;
            end
        end
    end

    // result hold
    logic [27:0] payload;
    logic        payload_clk;

    clock_gate u_payload_gate (
        .clk        (clk),
        .enable     (result_valid),
        .test_enable(test_enable),
        .gated_clk  (payload_clk)
    );

    always_ff @(posedge payload_clk or negedge rst_n) begin
        if (!rst_n) begin
            payload <= 28'd0;
        end else if (result_valid) begin
            payload <= result_payload;
        end
    end

    // byte select, the status header 0xA5 is the guarded form of 0x25
    logic [6:0] guarded;
    logic [7:0] byte_next;

    always_comb begin
        case (index)
            3'd0:    guarded = (mode == MODE_RESULT) ? payload[6:0] : 7'h25;
            3'd1:    guarded = (mode == MODE_RESULT) ? payload[13:7] : status_frame_count[6:0];
            3'd2:    guarded = (mode == MODE_RESULT) ? payload[20:14] : status_frame_count[13:7];
            3'd3:    guarded = (mode == MODE_RESULT) ? payload[27:21] : status_width_tiles;
            3'd4:    guarded = status_height_tiles;
            3'd5:    guarded = status_errors;
            default: guarded = status_writes;
        endcase
    end

    always_comb begin
        if (mode == MODE_CODE) begin
            case (index[1:0])
                2'd0:    byte_next = 8'hFF;
                2'd3:    byte_next = code;
                default: byte_next = 8'h00;
            endcase
        end else begin
            byte_next = {~guarded[6], guarded};
        end
    end

    // output registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_out_valid <= 1'b0;
            pix_out_data  <= 8'd0;
        end else begin
            pix_out_valid <= mode != MODE_IDLE;
            pix_out_data  <= byte_next;
        end
    end

endmodule
