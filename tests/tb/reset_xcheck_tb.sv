`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int STIMULUS_DEPTH = 1 << 16;
  localparam int SHOWN = 10;

  logic        pix_in_clk = 1'b0;
  logic        pix_in_valid = 1'b0;
  logic [15:0] pix_in_data = 16'h0000;
  wire         pix_out_clk;
  wire         pix_out_valid;
  wire  [7:0]  pix_out_data;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        trst_n = 1'b0;
  wire  [7:0]  scan_out;

  felsite_chip dut (
    .pix_in_clk   (pix_in_clk),
    .pix_in_valid (pix_in_valid),
    .pix_in_data  (pix_in_data),
    .pix_out_clk  (pix_out_clk),
    .pix_out_valid(pix_out_valid),
    .pix_out_data (pix_out_data),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  real pix_period = 10.0;
  real tck_period = 40.0;
  bit done = 1'b0;

  // clocks, tck rising 2 ns after pix_in_clk
  initial begin
    void'($value$plusargs("period_ns=%f", pix_period));
    void'($value$plusargs("tck_ns=%f", tck_period));
    fork
      forever begin
        #(pix_period / 2.0) pix_in_clk = 1'b1;
        #(pix_period / 2.0) pix_in_clk = 1'b0;
      end
      begin
        #(pix_period / 2.0 + 2.0);
        forever begin
          tck = 1'b1;
          #(tck_period / 2.0) tck = 1'b0;
          #(tck_period / 2.0);
        end
      end
    join
  end

  // both resets at their minimum lengths from time 0
  bit checking = 1'b0;

  initial begin
    repeat (3) @(posedge pix_in_clk);
    @(negedge pix_in_clk) rst_n = 1'b1;
  end

  initial begin
    #(2.0 * tck_period) trst_n = 1'b1;
  end

  initial begin
    wait (rst_n === 1'b1 && trst_n === 1'b1);
    checking = 1'b1;
    $display("XCHECK checks from %0.1f ns", $realtime);
  end

  // unknown samples, counted by signal
  int samples [string];
  int unknown [string];

  function automatic void sample(input string name, input string value, input bit is_unknown);
    if (!checking || done) return;
    samples[name]++;
    if (!is_unknown) return;
    unknown[name]++;
    if (unknown[name] <= SHOWN) $display("XCHECK %0.1f %s %s", $realtime, name, value);
  endfunction

  always @(negedge pix_in_clk) begin
    sample("pix_out_valid", $sformatf("%b", pix_out_valid), $isunknown(pix_out_valid));
    if (pix_out_valid === 1'b1) sample("pix_out_data", $sformatf("%b", pix_out_data), $isunknown(pix_out_data));
  end

  always @(pix_in_clk) begin
    #(pix_period / 4.0);
    sample("pix_out_clk", $sformatf("%b", pix_out_clk), $isunknown(pix_out_clk));
  end

  // tdo may float, but never be unknown
  int tdo_driven = 0;

  always @(negedge tck) begin
    sample("tdo", $sformatf("%b", tdo), tdo === 1'bx);
    if (checking && (tdo === 1'b0 || tdo === 1'b1)) tdo_driven++;
  end

  // IDCODE reads through the whole run
  // tdo is taken at the falling edge, half a period before the host's rising edge
  task automatic tck_cycle(input logic mode, input logic data, output logic out);
    @(negedge tck);
    out = tdo;
    tms = mode;
    tdi = data;
    @(posedge tck);
  endtask

  initial begin
    logic bit_out;
    logic [31:0] idcode;
    wait (trst_n === 1'b1);
    repeat (2) @(posedge tck);
    tck_cycle(1'b0, 1'b0, bit_out);
    while (!done) begin
      tck_cycle(1'b1, 1'b0, bit_out);
      tck_cycle(1'b0, 1'b0, bit_out);
      tck_cycle(1'b0, 1'b0, bit_out);
      for (int i = 0; i < 32; i++) begin
        tck_cycle(i == 31, 1'b0, bit_out);
        idcode[i] = bit_out;
      end
      tck_cycle(1'b1, 1'b0, bit_out);
      tck_cycle(1'b0, 1'b0, bit_out);
      if (!done) $display("XCHECK IDCODE %h", idcode);
    end
  end

  // stimulus after the pixel reset synchronizer has released
  logic [31:0] stimulus [STIMULUS_DEPTH];
  string stimulus_file;
  int cycles;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("XCHECK ERROR no +stimulus or +cycles");
      $finish;
    end
    if (cycles > STIMULUS_DEPTH) begin
      $display("XCHECK ERROR %0d cycles are more than the bench holds", cycles);
      $finish;
    end
    for (int k = 0; k < STIMULUS_DEPTH; k++) stimulus[k] = 'x;
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    wait (checking);
    repeat (2) @(posedge pix_in_clk);
    for (int k = 0; k < cycles; k++) begin
      @(negedge pix_in_clk);
      if ($isunknown(stimulus[k])) begin
        $display("XCHECK ERROR %s has fewer than %0d cycles", stimulus_file, cycles);
        $finish;
      end
      pix_in_valid = stimulus[k][16];
      pix_in_data = stimulus[k][15:0];
    end
    @(negedge pix_in_clk);
    pix_in_valid = 1'b0;
    pix_in_data = 16'h0000;
    repeat (1024) @(negedge pix_in_clk);

    done = 1'b1;
    foreach (samples[name]) $display("XCHECK COUNT %s %0d %0d", name, samples[name], unknown.exists(name) ? unknown[name] : 0);
    $display("XCHECK COUNT tdo_driven %0d 0", tdo_driven);
    $display("XCHECK END");
    $finish;
  end

endmodule
