module line_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        wr_valid,
    input  logic [4:0]  wr_slot,
    input  logic [9:0]  wr_x,
    input  logic [63:0] wr_data,
    input  logic        rd_valid,
    input  logic [4:0]  rd_slot,
    input  logic [9:0]  rd_x,
    output logic [63:0] rd_data,
    output logic        rd_data_valid,
    input  logic        bist_sel,
    input  logic        bist_req,
    input  logic        bist_we,
    input  logic [9:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_compare,
    input  logic        bist_clear,
    output logic [10:0] bist_fail
);

    localparam int COLUMNS = 2;
    localparam int CHANNELS = 3;
    localparam int BANKS = 11;

    // request merge
    logic       request;
    logic [4:0] slot;
    logic [9:0] x;
    logic [6:0] block;
    logic [3:0] bank;
    logic [9:0] word_address;

    assign request = wr_valid | rd_valid;
    assign slot = wr_valid ? wr_slot : rd_slot;
    assign x = wr_valid ? wr_x : rd_x;

    // linear address 640 * slot + x, bits 13:7 are 5 * slot + x[9:7]
    assign block = {slot, 2'b00} + {2'b00, slot} + {4'b0000, x[9:7]};
    assign bank = block[6:3];
    assign word_address = {block[2:0], x[6:0]};

    // bank ports
    logic [BANKS-1:0]        bank_req;
    logic [BANKS-1:0]        bank_we;
    logic [BANKS-1:0][9:0]   bank_addr;
    logic [BANKS-1:0][63:0]  bank_wdata;
    logic [BANKS-1:0][63:0]  bank_rdata;
    logic [BANKS-1:0]        unused_rvalid;

    // column buses, index = channel that the signal enters
    logic [COLUMNS-1:0][CHANNELS-1:0]        up_valid;
    logic [COLUMNS-1:0][CHANNELS-1:0]        up_write;
    logic [COLUMNS-1:0][CHANNELS-1:0][3:0]   up_bank;
    logic [COLUMNS-1:0][CHANNELS-1:0][9:0]   up_address;
    logic [COLUMNS-1:0][CHANNELS-1:0][63:0]  up_wdata;
    logic [COLUMNS-1:0][CHANNELS-1:1]        down_valid;
    logic [COLUMNS-1:0][CHANNELS-1:0][63:0]  down_data;

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        localparam int COLUMN_FIRST = 6 * column;
        localparam int COLUMN_LAST = (column == 0) ? 5 : 10;

        assign up_valid[column][0] = request;
        assign up_write[column][0] = wr_valid;
        assign up_bank[column][0] = bank;
        assign up_address[column][0] = word_address;
        assign up_wdata[column][0] = wr_data;

        for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
            localparam int FIRST = COLUMN_FIRST + 2 * channel;
            localparam int LAST = (FIRST + 1 > COLUMN_LAST) ? COLUMN_LAST : FIRST + 1;

            // request stage
            logic        valid;
            logic        write;
            logic [3:0]  target;
            logic [9:0]  address;
            logic [63:0] wdata;
            logic        wdata_load;
            logic        wdata_clk;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid   <= 1'b0;
                    write   <= 1'b0;
                    target  <= 4'd0;
                    address <= 10'd0;
                end else begin
                    valid   <= up_valid[column][channel];
                    write   <= up_write[column][channel];
                    target  <= up_bank[column][channel];
                    address <= up_address[column][channel];
                end
            end

            // write data only for banks at or beyond this channel
            logic beyond;

            if (FIRST == 0) begin : g_from_zero
                assign beyond = up_bank[column][channel] <= 4'(COLUMN_LAST);
            end else begin : g_from_first
                assign beyond = (up_bank[column][channel] >= 4'(FIRST))
                              & (up_bank[column][channel] <= 4'(COLUMN_LAST));
            end

            assign wdata_load = up_valid[column][channel] & up_write[column][channel] & beyond;

            clock_gate u_wdata_gate (
                .clk        (clk),
                .enable     (wdata_load),
                .test_enable(test_enable),
                .gated_clk  (wdata_clk)
            );

            always_ff @(posedge wdata_clk or negedge rst_n) begin
                if (!rst_n) begin
                    wdata <= 64'd0;
                end else if (wdata_load) begin
                    wdata <= up_wdata[column][channel];
                end
            end

            if (channel < CHANNELS - 1) begin : g_forward
                assign up_valid[column][channel+1] = valid;
                assign up_write[column][channel+1] = write;
                assign up_bank[column][channel+1] = target;
                assign up_address[column][channel+1] = address;
                assign up_wdata[column][channel+1] = wdata;
            end

            // banks of this channel
            assign bank_req[FIRST] = valid & (target == 4'(FIRST));
            assign bank_we[FIRST] = write;
            assign bank_addr[FIRST] = address;
            assign bank_wdata[FIRST] = wdata;

            logic [63:0] channel_rdata;

            if (LAST != FIRST) begin : g_pair
                assign bank_req[LAST] = valid & (target == 4'(LAST));
                assign bank_we[LAST] = write;
                assign bank_addr[LAST] = address;
                assign bank_wdata[LAST] = wdata;
                assign channel_rdata = bank_rdata[FIRST] | bank_rdata[LAST];
            end else begin : g_single
                assign channel_rdata = bank_rdata[FIRST];
            end

            // read return, two clocks after the request stage
            logic read_wait;
            logic read_return;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_wait   <= 1'b0;
                    read_return <= 1'b0;
                end else begin
                    read_wait   <= valid & ~write;
                    read_return <= read_wait;
                end
            end

            // read bus stage
            logic [63:0] bus;
            logic        bus_load;
            logic        bus_clk;
            logic [63:0] bus_next;

            clock_gate u_bus_gate (
                .clk        (clk),
                .enable     (bus_load),
                .test_enable(test_enable),
                .gated_clk  (bus_clk)
            );

            always_ff @(posedge bus_clk or negedge rst_n) begin
                if (!rst_n) begin
                    bus <= 64'd0;
                end else if (bus_load) begin
                    bus <= bus_next;
                end
            end

            assign down_data[column][channel] = bus;

            if (channel == CHANNELS - 1) begin : g_top
                logic bus_valid;

                assign bus_load = read_return;
                assign bus_next = channel_rdata;

                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        bus_valid <= 1'b0;
                    end else begin
                        bus_valid <= read_return;
                    end
                end

                assign down_valid[column][channel] = bus_valid;
            end else begin : g_lower
                // Every read loads the hold register, with zeros for reads of
                // other channels. Reads come at most once every four clocks,
                // so the register stands in for a delay line.
                logic [63:0] hold;
                logic        hold_clk;

                clock_gate u_hold_gate (
                    .clk        (clk),
                    .enable     (read_return),
                    .test_enable(test_enable),
                    .gated_clk  (hold_clk)
                );

                always_ff @(posedge hold_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        hold <= 64'd0;
                    end else if (read_return) begin
                        hold <= channel_rdata;
                    end
                end

                assign bus_load = down_valid[column][channel+1];
                assign bus_next = down_data[column][channel+1] | hold;

                if (channel > 0) begin : g_valid
                    logic bus_valid;

                    always_ff @(posedge clk or negedge rst_n) begin
                        if (!rst_n) begin
                            bus_valid <= 1'b0;
                        end else begin
                            bus_valid <= down_valid[column][channel+1];
                        end
                    end

                    assign down_valid[column][channel] = bus_valid;
                end
            end
        end
    end

    // read result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data_valid <= 1'b0;
        end else begin
            rd_data_valid <= down_valid[0][1];
        end
    end

    assign rd_data = down_data[0][0] | down_data[1][0];

    // banks
    sram_1024x64 u_bank_0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .req         (bank_req[0]),
        .we          (bank_we[0]),
        .addr        (bank_addr[0]),
        .wdata       (bank_wdata[0]),
        .rdata       (bank_rdata[0]),
        .rvalid      (unused_rvalid[0]),
        .bist_sel    (bist_sel),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[0])
    );

    sram_1024x64 u_bank_1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .req         (bank_req[1]),
        .we          (bank_we[1]),
        .addr        (bank_addr[1]),
        .wdata       (bank_wdata[1]),
        .rdata       (bank_rdata[1]),
        .rvalid      (unused_rvalid[1]),
        .bist_sel    (bist_sel),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[1])
    );

    sram_1024x64 u_bank_2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .req         (bank_req[2]),
        .we          (bank_we[2]),
        .addr        (bank_addr[2]),
        .wdata       (bank_wdata[2]),
        .rdata       (bank_rdata[2]),
        .rvalid      (unused_rvalid[2]),
        .bist_sel    (bist_sel),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[2])
    );

    sram_1024x64 u_bank_3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .req         (bank_req[3]),
        .we          (bank_we[3]),
        .addr        (bank_addr[3]),
        .wdata       (bank_wdata[3]),
        .rdata       (bank_rdata[3]),
        .rvalid      (unused_rvalid[3]),
        .bist_sel    (bist_sel),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[3])
    );

    sram_1024x64 u_bank_4 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .req         (bank_req[4]),
        .we          (bank_we[4]),
        .addr        (bank_addr[4]),
        .wdata       (bank_wdata[4]),
        .rdata       (bank_rdata[4]),
        .rvalid      (unused_rvalid[4]),
        .bist_sel    (bist_sel),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[4])
    );

    sram_1024x64 u_bank_5 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .req         (bank_req[5]),
        .we          (bank_we[5]),
        .addr        (bank_addr[5]),
        .wdata       (bank_wdata[5]),
        .rdata       (bank_rdata[5]),
        .rvalid      (unused_rvalid[5]),
        .bist_sel    (bist_sel),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[5])
    );

    sram_1024x64 u_bank_6 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .req         (bank_req[6]),
        .we          (bank_we[6]),
        .addr        (bank_addr[6]),
        .wdata       (bank_wdata[6]),
        .rdata       (bank_rdata[6]),
        .rvalid      (unused_rvalid[6]),
        .bist_sel    (bist_sel),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[6])
    );

    sram_1024x64 u_bank_7 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .req         (bank_req[7]),
        .we          (bank_we[7]),
        .addr        (bank_addr[7]),
        .wdata       (bank_wdata[7]),
        .rdata       (bank_rdata[7]),
        .rvalid      (unused_rvalid[7]),
        .bist_sel    (bist_sel),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[7])
    );

    sram_1024x64 u_bank_8 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .req         (bank_req[8]),
        .we          (bank_we[8]),
        .addr        (bank_addr[8]),
        .wdata       (bank_wdata[8]),
        .rdata       (bank_rdata[8]),
        .rvalid      (unused_rvalid[8]),
        .bist_sel    (bist_sel),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[8])
    );

    sram_1024x64 u_bank_9 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .req         (bank_req[9]),
        .we          (bank_we[9]),
        .addr        (bank_addr[9]),
        .wdata       (bank_wdata[9]),
        .rdata       (bank_rdata[9]),
        .rvalid      (unused_rvalid[9]),
        .bist_sel    (bist_sel),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[9])
    );

    sram_1024x64 u_bank_10 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .req         (bank_req[10]),
        .we          (bank_we[10]),
        .addr        (bank_addr[10]),
        .wdata       (bank_wdata[10]),
        .rdata       (bank_rdata[10]),
        .rvalid      (unused_rvalid[10]),
        .bist_sel    (bist_sel),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[10])
    );

endmodule
