module mbist_ctrl_tb;

    localparam logic [31:0] IDCODE_VALUE = 32'h1F351001;
    localparam logic [3:0]  IDCODE       = 4'b0001;
    localparam logic [3:0]  MBIST_CTRL   = 4'b1000;
    localparam logic [3:0]  MBIST_STATUS = 4'b1001;
    localparam logic [3:0]  BYPASS       = 4'b1111;

    logic pix_in_clk = 1'b0;
    logic tck = 1'b0;
    logic rst_n = 1'b0;
    logic trst_n = 1'b0;
    logic test_mode = 1'b0;
    logic tms = 1'b1;
    logic tdi = 1'b0;

    always #5 pix_in_clk = ~pix_in_clk;

    initial begin
        #7.3;
        forever #20 tck = ~tck;
    end

    // design under test
    logic        pix_clk;
    logic        pix_rst_n;
    logic        tck_rst_n;
    logic        scan_enable;
    logic        tap_tms;
    logic        tap_tdi;
    logic        tdo;
    logic        tdo_en;
    logic        request;
    logic        bist_active;
    logic        bist_sel;
    logic        bist_req;
    logic        bist_we;
    logic [9:0]  bist_addr;
    logic        bist_data;
    logic        bist_compare;
    logic        bist_clear;
    logic [13:0] fail;
    logic        done;
    logic [13:0] pass;
    logic [13:0] read_valid;

    dft_ctrl u_dft (
        .pix_in_clk (pix_in_clk),
        .tck        (tck),
        .rst_n      (rst_n),
        .trst_n     (trst_n),
        .test_mode  (test_mode),
        .tms        (tms),
        .tdi        (tdi),
        .pix_clk    (pix_clk),
        .pix_rst_n  (pix_rst_n),
        .tck_rst_n  (tck_rst_n),
        .scan_enable(scan_enable),
        .tap_tms    (tap_tms),
        .tap_tdi    (tap_tdi)
    );

    jtag_tap u_tap (
        .tck       (tck),
        .rst_n     (tck_rst_n),
        .tms       (tap_tms),
        .tdi       (tap_tdi),
        .tdo       (tdo),
        .tdo_en    (tdo_en),
        .request   (request),
        .done_async(done),
        .pass_async(pass)
    );

    mbist_ctrl u_mbist (
        .clk          (pix_clk),
        .rst_n        (pix_rst_n),
        .request_async(request),
        .bist_active  (bist_active),
        .bist_sel     (bist_sel),
        .bist_req     (bist_req),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .fail         (fail),
        .done         (done),
        .pass         (pass)
    );

    // eleven large and three small wrappers, functional ports idle
    for (genvar i = 0; i < 14; i++) begin : u_bank
        logic [63:0] rdata;
        logic        rvalid;

        assign read_valid[i] = rvalid;

        if (i < 11) begin : g_large
            sram_1024x64 u_wrapper (
                .clk         (pix_clk),
                .rst_n       (pix_rst_n),
                .test_enable (scan_enable),
                .req         (1'b0),
                .we          (1'b0),
                .addr        (10'd0),
                .wdata       (64'd0),
                .rdata       (rdata),
                .rvalid      (rvalid),
                .bist_sel    (bist_sel),
                .bist_req    (bist_req),
                .bist_we     (bist_we),
                .bist_addr   (bist_addr),
                .bist_data   (bist_data),
                .bist_compare(bist_compare),
                .bist_clear  (bist_clear),
                .bist_fail   (fail[i])
            );
        end else begin : g_small
            sram_256x64 u_wrapper (
                .clk         (pix_clk),
                .rst_n       (pix_rst_n),
                .test_enable (scan_enable),
                .req         (1'b0),
                .we          (1'b0),
                .addr        (8'd0),
                .wdata       (64'd0),
                .rdata       (rdata),
                .rvalid      (rvalid),
                .bist_sel    (bist_sel),
                .bist_req    (bist_req),
                .bist_we     (bist_we),
                .bist_addr   (bist_addr),
                .bist_data   (bist_data),
                .bist_compare(bist_compare),
                .bist_clear  (bist_clear),
                .bist_fail   (fail[i])
            );
        end
    end

    int failures = 0;
    int checks = 0;

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            failures++;
            $error("%s", what);
        end
    endtask

    // run length and bus sanity in the pixel domain
    int  active_clocks = 0;
    int  run_clocks = 0;
    int  runs_done = 0;
    int  functional_reads = 0;
    bit  done_seen = 1'b0;

    always @(negedge pix_clk) begin
        if (!bist_active) begin
            active_clocks = 0;
        end else if (!done) begin
            active_clocks++;
        end
        if (done && !done_seen) begin
            run_clocks = active_clocks;
            runs_done++;
        end
        done_seen = done;
        if ((done && !bist_active) || (pass != 14'd0 && !done)) begin
            failures++;
            $error("done or pass set outside a finished run at %0t", $time);
        end
        if (!bist_active && (bist_req || bist_compare) && !test_mode) begin
            failures++;
            $error("bist bus active outside a run at %0t", $time);
        end
        if (read_valid != 14'd0 && !bist_active && !test_mode) begin
            functional_reads++;
        end
    end

    // jtag host, drives on the falling edge and samples tdo there
    task automatic tck_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
        @(negedge tck);
        tdo_value = tdo;
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
    endtask

    task automatic tms_walk(input logic [7:0] path, input int length);
        logic unused;
        for (int n = 0; n < length; n++) begin
            tck_cycle(path[n], 1'b0, unused);
        end
    endtask

    task automatic tap_reset_by_tms();
        tms_walk(8'b0001_1111, 6);
    endtask

    // from run-test/idle back to run-test/idle
    task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
        logic bit_out;
        tms_walk(8'b0000_0011, 4);
        for (int n = 0; n < 4; n++) begin
            tck_cycle(n == 3, code[n], bit_out);
            check(tdo_en === 1'b1, "tdo_en low in shift-ir");
            captured[n] = bit_out;
        end
        tms_walk(8'b0000_0001, 2);
    endtask

    task automatic shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
        logic bit_out;
        data_out = 32'd0;
        tms_walk(8'b0000_0001, 3);
        for (int n = 0; n < length; n++) begin
            tck_cycle(n == length - 1, data_in[n], bit_out);
            check(tdo_en === 1'b1, "tdo_en low in shift-dr");
            data_out[n] = bit_out;
        end
        tms_walk(8'b0000_0001, 2);
        check(tdo_en === 1'b0, "tdo_en high outside shift");
    endtask

    task automatic load_ir(input logic [3:0] code);
        logic [3:0] captured;
        shift_ir(code, captured);
        check(captured === 4'b0001, $sformatf("ir captured %b", captured));
    endtask

    task automatic write_request(input logic value);
        logic [31:0] unused;
        load_ir(MBIST_CTRL);
        shift_dr(1, {31'd0, value}, unused);
    endtask

    task automatic read_status(output logic [14:0] status);
        logic [31:0] data_out;
        load_ir(MBIST_STATUS);
        shift_dr(15, 32'd0, data_out);
        status = data_out[14:0];
    endtask

    task automatic wait_status_done(input int limit, output logic [14:0] status);
        int polls;
        polls = 0;
        read_status(status);
        while (!status[0] && polls < limit) begin
            repeat (200) @(posedge tck);
            read_status(status);
            polls++;
        end
        check(status[0] === 1'b1, "status never showed done");
    endtask

    task automatic pixel_reset(input int clocks);
        @(negedge pix_in_clk);
        rst_n = 1'b0;
        repeat (clocks) @(negedge pix_in_clk);
        check(done === 1'b0 && pass === 14'd0 && bist_active === 1'b0 && fail === 14'd0,
              "pixel reset left bist state set");
        rst_n = 1'b1;
    endtask

    logic [13:0] expected_pass;

    initial begin
        logic [31:0] data_out;
        logic [14:0] status;
        logic [3:0]  bypass_codes [4];
        int          expected_fail;
        int          first_run;
        bit          full;

        expected_pass = 14'h3fff;
        if ($value$plusargs("expect_fail=%d", expected_fail)) begin
            expected_pass[expected_fail] = 1'b0;
        end
        full = !$test$plusargs("short");
        bypass_codes = '{BYPASS, 4'b0000, 4'b0101, 4'b1110};

        // both resets at their minimum length
        repeat (3) @(negedge pix_in_clk);
        rst_n = 1'b1;
        repeat (2) @(negedge tck);
        trst_n = 1'b1;
        repeat (2) @(posedge tck);
        #1;
        check(tck_rst_n === 1'b1, "tap reset not released after two tck edges");
        check(tdo_en === 1'b0, "tdo_en high after reset");

        // idcode selected by reset
        tms_walk(8'b0000_0000, 1);
        shift_dr(32, 32'd0, data_out);
        check(data_out === IDCODE_VALUE, $sformatf("idcode after reset %h", data_out));
        load_ir(IDCODE);
        shift_dr(32, 32'd0, data_out);
        check(data_out === IDCODE_VALUE, $sformatf("idcode %h", data_out));

        // bypass, decoded and undecoded codes
        foreach (bypass_codes[k]) begin
            load_ir(bypass_codes[k]);
            shift_dr(9, 32'h0000_01a5, data_out);
            check(data_out[8:0] === 9'h14a, $sformatf("bypass %b gave %h", bypass_codes[k], data_out[8:0]));
        end

        // status empty after the tap reset
        read_status(status);
        check(status === 15'd0, $sformatf("status after reset %h", status));

        // full run
        write_request(1'b1);
        load_ir(MBIST_CTRL);
        shift_dr(1, 32'd1, data_out);
        check(data_out[0] === 1'b1, "request read back");
        repeat (100) @(posedge tck);
        check(bist_active === 1'b1 && done === 1'b0, "run not under way");
        read_status(status);
        check(status === 15'd0, "status set during a run");
        wait_status_done(50, status);
        check(status === {expected_pass, 1'b1}, $sformatf("status %h, expected %h", status, {expected_pass, 1'b1}));
        first_run = run_clocks;

        if (full) begin
            // status holds through a pixel reset, and the run is repeated
            pixel_reset(3);
            read_status(status);
            check(status === {expected_pass, 1'b1}, "status lost in a pixel reset");
            repeat (20) @(posedge pix_clk);
            check(bist_active === 1'b1 && done === 1'b0, "no new run after a pixel reset");
            wait (done === 1'b1);
            @(negedge pix_clk);
            #1;
            check(run_clocks == first_run, $sformatf("rerun took %0d clocks", run_clocks));
            check(pass === expected_pass, "rerun pass flags");

            // request low releases the port, status holds
            write_request(1'b0);
            repeat (20) @(posedge pix_clk);
            check(bist_active === 1'b0 && done === 1'b0 && pass === 14'd0, "request low left bist state set");
            read_status(status);
            check(status === {expected_pass, 1'b1}, "status lost when the request fell");

            // a new request clears the status, a reset mid-run restarts it
            write_request(1'b1);
            read_status(status);
            check(status === 15'd0, "status not cleared by a new request");
            repeat (5000) @(posedge pix_clk);
            check(bist_active === 1'b1 && done === 1'b0, "second run not under way");
            pixel_reset(3);
            repeat (20) @(posedge pix_clk);
            check(bist_active === 1'b1, "no restart after a mid-run reset");
            read_status(status);
            check(status === 15'd0, "status set by an interrupted run");
            wait_status_done(50, status);
            check(status === {expected_pass, 1'b1}, "status after a restarted run");
            check(run_clocks == first_run, "restarted run length");

            // a reset just as done rises can report only a failure
            write_request(1'b0);
            write_request(1'b1);
            wait (done === 1'b1);
            #2;
            rst_n = 1'b0;
            repeat (3) @(negedge pix_in_clk);
            rst_n = 1'b1;
            read_status(status);
            check(status === 15'd0 || status === {expected_pass, 1'b1}
                  || (status[0] && (status[14:1] & ~expected_pass) === 14'd0),
                  $sformatf("status %h after a reset at done", status));
            wait_status_done(50, status);
            check(status === {expected_pass, 1'b1}, "status after the run that followed");

            // abort by dropping the request
            write_request(1'b0);
            write_request(1'b1);
            repeat (3000) @(posedge pix_clk);
            write_request(1'b0);
            repeat (20) @(posedge pix_clk);
            check(bist_active === 1'b0 && done === 1'b0, "abort did not stop the run");
            repeat (12000) @(posedge pix_clk);
            read_status(status);
            check(status === 15'd0, "aborted run reported");

            // tms reset drops the request, trst clears the status
            write_request(1'b1);
            wait_status_done(50, status);
            tap_reset_by_tms();
            repeat (20) @(posedge pix_clk);
            check(request === 1'b0 && bist_active === 1'b0, "tms reset kept the request");
            tms_walk(8'b0000_0000, 1);
            shift_dr(32, 32'd0, data_out);
            check(data_out === IDCODE_VALUE, "idcode not selected by tms reset");
            read_status(status);
            check(status === {expected_pass, 1'b1}, "tms reset cleared the status");
            write_request(1'b1);
            repeat (100) @(posedge tck);
            @(negedge tck);
            trst_n = 1'b0;
            repeat (2) @(negedge tck);
            check(request === 1'b0 && tdo_en === 1'b0, "trst left the tap active");
            trst_n = 1'b1;
            repeat (3) @(posedge tck);
            tms_walk(8'b0000_0000, 1);
            read_status(status);
            check(status === 15'd0, "trst kept the status");
            check(bist_active === 1'b0, "trst did not stop the run");

            // test mode
            @(negedge tck);
            test_mode = 1'b1;
            for (int n = 0; n < 150; n++) begin
                #3.1;
                tms   = 1'($urandom);
                tdi   = 1'($urandom);
                rst_n = n > 2;
                #0.2;
                check(pix_clk === tck, "pixel clock not on tck");
                check(scan_enable === tms && tap_tms === 1'b0 && tap_tdi === 1'b0, "scan enable or tap gating");
                check(tck_rst_n === 1'b0 && tdo_en === 1'b0, "tap not held in reset");
                check(pix_rst_n === rst_n, "pixel reset not bypassed");
            end
            tms = 1'b1;
            rst_n = 1'b0;
            repeat (2) @(negedge tck);
            test_mode = 1'b0;
            repeat (3) @(negedge pix_in_clk);
            rst_n = 1'b1;
            repeat (3) @(posedge tck);
            tms_walk(8'b0000_0000, 1);
            shift_dr(32, 32'd0, data_out);
            check(data_out === IDCODE_VALUE, "idcode after test mode");
        end

        check(functional_reads == 0, "read valid outside a run");
        check(runs_done >= 1, "no run finished");
        $display("bist run: %0d pixel clocks from bist_active to done", first_run);
        $display("%0d passed, %0d failed", checks - failures, failures);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #20ms;
        $error("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
