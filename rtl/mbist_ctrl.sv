module mbist_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        request_async,
    output logic        bist_active,
    output logic        bist_sel,
    output logic        bist_req,
    output logic        bist_we,
    output logic [9:0]  bist_addr,
    output logic        bist_data,
    output logic        bist_compare,
    output logic        bist_clear,
    input  logic [13:0] fail,
    output logic        done,
    output logic [13:0] pass
);

    typedef enum logic [2:0] {
        IDLE,
        RUN,
        FLUSH,
        FINISHED,
        DRAIN
    } state_t;

    // the fail flags settle four edges after the last read is issued, and a
    // read still in a wrapper needs two idle clocks before the port is released
    localparam logic [1:0] FLUSH_CLOCKS = 2'd3;
    localparam logic [1:0] DRAIN_CLOCKS = 2'd1;

    logic request;

    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_request_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (request_async),
        .q    (request)
    );

    state_t     state;
    logic [2:0] element;
    logic [9:0] address;
    logic       write_slot;
    logic [1:0] countdown;

    // march c- element decode
    logic single_write;
    logic single_read;
    logic descending;
    logic next_descending;
    logic read_value;
    logic write_value;
    logic is_write;
    logic last_address;
    logic address_done;
    logic element_done;

    assign single_write    = element == 3'd0;
    assign single_read     = element == 3'd5;
    assign descending      = element == 3'd3 || element == 3'd4;
    assign next_descending = element == 3'd2 || element == 3'd3;
    assign read_value      = element == 3'd2 || element == 3'd4;
    assign write_value     = element == 3'd1 || element == 3'd3;
    assign is_write        = single_write | (~single_read & write_slot);
    assign last_address    = descending ? address == 10'd0 : address == 10'd1023;
    assign address_done    = single_write | single_read | write_slot;
    assign element_done    = address_done & last_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            element      <= 3'd0;
            address      <= 10'd0;
            write_slot   <= 1'b0;
            countdown    <= 2'd0;
            bist_active  <= 1'b0;
            bist_req     <= 1'b0;
            bist_we      <= 1'b0;
            bist_addr    <= 10'd0;
            bist_data    <= 1'b0;
            bist_compare <= 1'b0;
            bist_clear   <= 1'b0;
            done         <= 1'b0;
            pass         <= 14'd0;
        end else begin
            bist_req     <= 1'b0;
            bist_we      <= 1'b0;
            bist_compare <= 1'b0;
            bist_clear   <= 1'b0;

            if (!request && state != IDLE && state != DRAIN) begin
                state     <= DRAIN;
                countdown <= DRAIN_CLOCKS;
                done      <= 1'b0;
                pass      <= 14'd0;
            end else begin
                case (state)
                    IDLE: begin
                        if (request) begin
                            state       <= RUN;
                            element     <= 3'd0;
                            address     <= 10'd0;
                            write_slot  <= 1'b0;
                            bist_active <= 1'b1;
                            bist_clear  <= 1'b1;
                        end
                    end

                    RUN: begin
                        bist_req     <= 1'b1;
                        bist_we      <= is_write;
                        bist_addr    <= address;
                        bist_data    <= is_write ? write_value : read_value;
                        bist_compare <= ~is_write;

                        if (!single_write && !single_read) begin
                            write_slot <= ~write_slot;
                        end

                        // an element ending in the far corner keeps its address
                        // for the next one when the direction turns
                        if (address_done && (!element_done || descending == next_descending)) begin
                            address <= descending ? address - 10'd1 : address + 10'd1;
                        end

                        if (element_done) begin
                            element <= element + 3'd1;
                            if (single_read) begin
                                state     <= FLUSH;
                                countdown <= FLUSH_CLOCKS;
                            end
                        end
                    end

                    FLUSH: begin
                        if (countdown == 2'd0) begin
                            state <= FINISHED;
                            done  <= 1'b1;
                            pass  <= ~fail;
                        end else begin
                            countdown <= countdown - 2'd1;
                        end
                    end

                    FINISHED: begin
                    end

                    DRAIN: begin
                        if (countdown == 2'd0) begin
                            state       <= IDLE;
                            bist_active <= 1'b0;
                        end else begin
                            countdown <= countdown - 2'd1;
                        end
                    end

                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    assign bist_sel = bist_active;

endmodule
