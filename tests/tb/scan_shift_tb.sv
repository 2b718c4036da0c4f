`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PATTERN_DEPTH = 4096;

  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        test_mode = 1'b1;
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;
  wire         pix_out_clk;
  wire         pix_out_valid;
  wire  [7:0]  pix_out_data;
  wire         tdo;

  felsite_chip dut (
    .pix_in_clk   (1'b0),
    .pix_in_valid (1'b0),
    .pix_in_data  (16'h0000),
    .pix_out_clk  (pix_out_clk),
    .pix_out_valid(pix_out_valid),
    .pix_out_data (pix_out_data),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .tck          (tck),
    .tms          (tms),
    .tdi          (1'b0),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic [7:0] pattern [PATTERN_DEPTH];
  string pattern_file;
  int cycles;
  real tck_period = 40.0;

  // one line a cycle: scan_in applied before the rising edge, scan_out seen before it
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR no +pattern or +cycles");
      $finish;
    end
    void'($value$plusargs("tck_ns=%f", tck_period));
    if (cycles > PATTERN_DEPTH) begin
      $display("SHIFT ERROR %0d cycles are more than the bench holds", cycles);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    #(tck_period);
    for (int k = 0; k < cycles; k++) begin
      $display("SHIFT %0d %b %b", k, pattern[k], scan_out);
      scan_in = pattern[k];
      #(tck_period / 2.0) tck = 1'b1;
      #(tck_period / 2.0) tck = 1'b0;
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
