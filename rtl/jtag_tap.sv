module jtag_tap (
    input  logic        tck,
    input  logic        rst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        tdo_en,
    output logic        request,
    input  logic        done_async,
    input  logic [13:0] pass_async
);

    typedef enum logic [3:0] {
        EXIT2_DR         = 4'h0,
        EXIT1_DR         = 4'h1,
        SHIFT_DR         = 4'h2,
        PAUSE_DR         = 4'h3,
        SELECT_IR_SCAN   = 4'h4,
        UPDATE_DR        = 4'h5,
        CAPTURE_DR       = 4'h6,
        SELECT_DR_SCAN   = 4'h7,
        EXIT2_IR         = 4'h8,
        EXIT1_IR         = 4'h9,
        SHIFT_IR         = 4'hA,
        PAUSE_IR         = 4'hB,
        RUN_TEST_IDLE    = 4'hC,
        UPDATE_IR        = 4'hD,
        CAPTURE_IR       = 4'hE,
        TEST_LOGIC_RESET = 4'hF
    } tap_state_t;

    localparam logic [3:0]  IDCODE       = 4'b0001;
    localparam logic [3:0]  MBIST_CTRL   = 4'b1000;
    localparam logic [3:0]  MBIST_STATUS = 4'b1001;

    // bypass is 4'b1111 and every code not decoded here

    // manufacturer field is a placeholder until one is assigned
    localparam logic [31:0] IDCODE_VALUE = {4'h1, 16'hF351, 11'h000, 1'b1};

    // state machine
    tap_state_t state;
    tap_state_t next_state;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            default:          next_state = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // instruction register
    logic [3:0] ir_shift;
    logic [3:0] instruction;

    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            ir_shift    <= 4'b0001;
            instruction <= IDCODE;
        end else begin
            case (state)
                TEST_LOGIC_RESET: instruction <= IDCODE;
                CAPTURE_IR:       ir_shift <= 4'b0001;
                SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
                UPDATE_IR:        instruction <= ir_shift;
                default: begin
                end
            endcase
        end
    end

    // bist handshake
    logic        done;
    logic        done_previous;
    logic [14:0] status;
    logic [31:0] data_shift;
    logic        request_update;

    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_done_sync (
        .clk  (tck),
        .rst_n(rst_n),
        .d    (done_async),
        .q    (done)
    );

    assign request_update = state == UPDATE_DR && instruction == MBIST_CTRL;

    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            request <= 1'b0;
        end else if (request_update) begin
            request <= data_shift[0];
        end
    end

    // pass_async settles in the pixel domain with done, at least two tck
    // edges before done reaches here, so it is sampled without a synchronizer
    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            done_previous <= 1'b0;
            status        <= 15'd0;
        end else begin
            done_previous <= done;
            if (request_update && !request && data_shift[0]) begin
                status <= 15'd0;
            end else if (done && !done_previous && request) begin
                status <= {pass_async, 1'b1};
            end
        end
    end

    // data registers share one shift register, entered at the selected length
    logic [31:0] data_shifted;

    always_comb begin
        data_shifted = {tdi, data_shift[31:1]};
        if (instruction == MBIST_STATUS) begin
            data_shifted[14] = tdi;
        end else if (instruction != IDCODE) begin
            data_shifted[0] = tdi;
        end
    end

    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            data_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:       data_shift <= IDCODE_VALUE;
                MBIST_CTRL:   data_shift <= {31'd0, request};
                MBIST_STATUS: data_shift <= {17'd0, status};
                default:      data_shift <= 32'd0;
            endcase
        end else if (state == SHIFT_DR) begin
            data_shift <= data_shifted;
        end
    end

    // output enable
    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            tdo_en <= 1'b0;
        end else begin
            tdo_en <= next_state == SHIFT_IR || next_state == SHIFT_DR;
        end
    end

    // tdo is launched on the rising edge, because a falling-edge launch leaves
    // too little of the half period against the output delay budget
    assign tdo = state == SHIFT_IR ? ir_shift[0] : data_shift[0];

endmodule
