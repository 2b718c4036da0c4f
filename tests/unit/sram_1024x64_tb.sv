module sram_1024x64_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_enable = 1'b0;
    logic        req = 1'b0;
    logic        we = 1'b0;
    logic [9:0]  addr = '0;
    logic [63:0] wdata = '0;
    logic        bist_sel = 1'b0;
    logic        bist_req = 1'b0;
    logic        bist_we = 1'b0;
    logic [9:0]  bist_addr = '0;
    logic        bist_data = 1'b0;
    logic        bist_compare = 1'b0;
    logic        bist_clear = 1'b0;

    logic [63:0] rdata [2];
    logic        rvalid [2];
    logic        bist_fail [2];

    always #5 clk = ~clk;

    sram_1024x64 u_large (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .req         (req),
        .we          (we),
        .addr        (addr),
        .wdata       (wdata),
        .rdata       (rdata[0]),
        .rvalid      (rvalid[0]),
        .bist_sel    (bist_sel),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[0])
    );

    sram_256x64 u_small (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .req         (req),
        .we          (we),
        .addr        (addr[7:0]),
        .wdata       (wdata),
        .rdata       (rdata[1]),
        .rvalid      (rvalid[1]),
        .bist_sel    (bist_sel),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[1])
    );

    // reference model, one per wrapper
    logic [63:0] shadow [2][1024];
    logic        model_valid [2][2];
    logic [63:0] model_data [2][2];
    logic        model_compare [2][2];
    logic        model_expected [2][2];
    logic        model_fail [2];
    int          reads [2];
    int          failures;
    int          checks;

    initial begin
        for (int w = 0; w < 2; w++) begin
            model_valid[w]    = '{1'b0, 1'b0};
            model_compare[w]  = '{1'b0, 1'b0};
            model_expected[w] = '{1'b0, 1'b0};
            model_fail[w]     = 1'b0;
            reads[w]          = 0;
        end
        failures = 0;
        checks   = 0;
    end

    always @(posedge clk) begin
        for (int w = 0; w < 2; w++) begin
            logic        hit;
            logic        access;
            logic        write;
            int          word;
            logic [63:0] data;

            hit    = bist_req && (w == 0 || bist_addr[9:8] == 2'b00);
            access = bist_sel ? hit : req;
            write  = bist_sel ? bist_we : we;
            word   = bist_sel ? int'(bist_addr) : (w == 0 ? int'(addr) : int'(addr[7:0]));
            data   = bist_sel ? {64{bist_data}} : wdata;

            if (!rst_n) begin
                model_valid[w]   = '{1'b0, 1'b0};
                model_compare[w] = '{1'b0, 1'b0};
                model_fail[w]    = 1'b0;
            end else begin
                if (bist_clear) begin
                    model_fail[w] = 1'b0;
                end else if (model_compare[w][1] && model_data[w][1] != {64{model_expected[w][1]}}) begin
                    model_fail[w] = 1'b1;
                end
                model_valid[w][1]    = model_valid[w][0];
                model_data[w][1]     = model_data[w][0];
                model_compare[w][1]  = model_compare[w][0];
                model_expected[w][1] = model_expected[w][0];
                model_valid[w][0]    = access && !write;
                model_compare[w][0]  = bist_sel && hit && !bist_we && bist_compare;
                model_expected[w][0] = bist_data;
                if (access && !write) begin
                    model_data[w][0] = shadow[w][word];
                    reads[w]++;
                end
                if (access && write) begin
                    shadow[w][word] = data;
                end
            end
        end
    end

    // outputs against the model every clock
    always @(negedge clk) begin
        if (rst_n) begin
            for (int w = 0; w < 2; w++) begin
                checks++;
                if (rvalid[w] !== model_valid[w][1]
                    || rdata[w] !== (model_valid[w][1] ? model_data[w][1] : 64'd0)
                    || bist_fail[w] !== model_fail[w]) begin
                    failures++;
                    $error("wrapper %0d at %0t: rvalid %b rdata %h fail %b, expected %b %h %b", w, $time,
                           rvalid[w], rdata[w], bist_fail[w], model_valid[w][1],
                           model_valid[w][1] ? model_data[w][1] : 64'd0, model_fail[w]);
                end
            end
        end
    end

    task automatic next_clock();
        @(posedge clk);
        #1;
    endtask

    task automatic idle();
        req          = 1'b0;
        we           = 1'b0;
        bist_req     = 1'b0;
        bist_we      = 1'b0;
        bist_compare = 1'b0;
        bist_clear   = 1'b0;
    endtask

    // background write over the whole sweep
    task automatic bist_fill(input logic value);
        bist_sel = 1'b1;
        for (int a = 0; a < 1024; a++) begin
            idle();
            bist_req  = 1'b1;
            bist_we   = 1'b1;
            bist_addr = 10'(a);
            bist_data = value;
            next_clock();
        end
        idle();
    endtask

    initial begin
        repeat (3) next_clock();
        rst_n = 1'b1;
        next_clock();

        // bist background and sweep read
        bist_fill(1'b1);
        for (int a = 1023; a >= 0; a--) begin
            idle();
            bist_req     = 1'b1;
            bist_addr    = 10'(a);
            bist_data    = 1'b1;
            bist_compare = 1'b1;
            next_clock();
        end
        idle();
        repeat (4) next_clock();
        if (bist_fail[0] || bist_fail[1]) begin
            failures++;
            $error("fail flag set on a clean sweep");
        end

        // functional writes and reads, with the port released
        bist_sel = 1'b0;
        for (int n = 0; n < 4000; n++) begin
            idle();
            req   = ($urandom % 4) != 0;
            we    = n < 1200 ? 1'b1 : ($urandom % 2) == 0;
            addr  = n < 1024 ? 10'(n) : 10'($urandom);
            wdata = {$urandom, $urandom};
            next_clock();
        end

        // functional port ignored while bist owns it
        bist_sel = 1'b1;
        for (int n = 0; n < 500; n++) begin
            req          = 1'b1;
            we           = ($urandom % 2) == 0;
            addr         = 10'($urandom);
            wdata        = {$urandom, $urandom};
            bist_req     = ($urandom % 2) == 0;
            bist_we      = 1'b0;
            bist_addr    = 10'($urandom);
            bist_data    = 1'b0;
            bist_compare = 1'b0;
            bist_clear   = 1'b0;
            next_clock();
        end
        idle();

        // mismatch sets the sticky flag, clear drops it
        bist_fill(1'b0);
        bist_req     = 1'b1;
        bist_addr    = 10'd100;
        bist_data    = 1'b1;
        bist_compare = 1'b1;
        next_clock();
        idle();
        next_clock();
        if (bist_fail[0] || bist_fail[1]) begin
            failures++;
            $error("fail flag set early");
        end
        next_clock();
        if (!bist_fail[0] || !bist_fail[1]) begin
            failures++;
            $error("fail flag not set three clocks after a mismatch");
        end
        repeat (10) next_clock();
        bist_clear = 1'b1;
        next_clock();
        idle();

        // small wrapper sees nothing above its range
        bist_req     = 1'b1;
        bist_addr    = 10'd612;
        bist_data    = 1'b1;
        bist_compare = 1'b1;
        next_clock();
        idle();
        repeat (4) next_clock();
        if (!bist_fail[0] || bist_fail[1]) begin
            failures++;
            $error("out-of-range compare reached the small wrapper");
        end

        // random bist traffic, mostly matching reads
        for (int n = 0; n < 4000; n++) begin
            int pick;
            idle();
            pick      = $urandom % 20;
            bist_addr = 10'($urandom);
            bist_data = 1'($urandom);
            if (pick == 0) begin
                bist_clear = 1'b1;
            end else if (pick < 6) begin
                bist_req = 1'b1;
                bist_we  = 1'b1;
            end else if (pick < 16) begin
                bist_req     = 1'b1;
                bist_compare = ($urandom % 4) != 0;
                if (pick != 15) begin
                    bist_data = shadow[0][bist_addr][0];
                end
            end
            next_clock();
        end
        idle();

        // transparent capture gate in scan
        test_enable = 1'b1;
        bist_clear  = 1'b1;
        next_clock();
        bist_sel = 1'b0;
        for (int n = 0; n < 1000; n++) begin
            idle();
            req   = ($urandom % 2) == 0;
            we    = ($urandom % 3) == 0;
            addr  = 10'($urandom);
            wdata = {$urandom, $urandom};
            next_clock();
        end
        idle();
        test_enable = 1'b0;
        repeat (4) next_clock();

        if (reads[0] < 1000 || reads[1] < 1000) begin
            failures++;
            $error("too few reads checked: %0d %0d", reads[0], reads[1]);
        end
        $display("%0d passed, %0d failed", checks - failures, failures);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #1ms;
        $error("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
