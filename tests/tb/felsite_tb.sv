`timescale 1ns/1ps

module felsite_tb;

  localparam int STIMULUS_DEPTH = 1 << 22;
  localparam int EXPECTED_DEPTH = 1 << 22;
  localparam int PIXELS_DEPTH = 1 << 20;
  localparam int INFO_DEPTH = 64;

  localparam logic [31:0] IDCODE = 32'h1F351001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // bist timing in pixel clock edges after the request update
  localparam int BIST_DONE_EDGE = 10247;
  localparam int STATUS_LOAD_EDGES = 9;
  localparam int BIST_LATE_MARGIN = 8;

  // trst_n offsets from the edge at which done rises: before it, before each of
  // the three tck edges that sample done and load the status, and after the load
  localparam int TAP_DONE_OFFSETS [7] = '{-1, 0, 1, 4, 5, 8, 9};

  // resets by tms in the march, in pixel clocks from the update to the tck edge that
  // clears the request, and the one made from a status shift
  localparam int TMS_MARCH_OFFSETS [3] = '{5000, 9844, 20};
  localparam int TMS_MARCH_SHIFT = 0;

  // the same from the edge at which done rises, for the tck edge before the first
  // sample of done, the two samples, the status load and the edge after it
  localparam int TMS_DONE_OFFSETS [5] = '{-3, 1, 5, 9, 13};

  // status bits shifted out before the reset, the first with the request still high
  localparam int TMS_STATUS_BITS [2] = '{7, 14};

  localparam int LATENCY_LIMIT = 64;
  localparam real CLOCKS_PER_PIXEL_LIMIT = 4.0;

  // ports
  logic        pix_in_clk = 1'b0;
  logic        pix_in_valid = 1'b0;
  logic [15:0] pix_in_data = 16'h0000;
  wire         pix_out_clk;
  wire         pix_out_valid;
  wire  [7:0]  pix_out_data;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        trst_n = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;

  felsite_chip dut (
    .pix_in_clk   (pix_in_clk),
    .pix_in_valid (pix_in_valid),
    .pix_in_data  (pix_in_data),
    .pix_out_clk  (pix_out_clk),
    .pix_out_valid(pix_out_valid),
    .pix_out_data (pix_out_data),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  real pix_period = 10.0;
  real tck_period = 40.0;

  initial begin
    void'($value$plusargs("period_ns=%f", pix_period));
    void'($value$plusargs("tck_ns=%f", tck_period));
    fork
      forever begin
        #(pix_period / 2.0) pix_in_clk = 1'b1;
        #(pix_period / 2.0) pix_in_clk = 1'b0;
      end
      // tck rises 2 ns after pix_in_clk so that no two edges meet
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

  int edge_count = 0;

  always @(posedge pix_in_clk) edge_count <= edge_count + 1;

  // verdict
  int error_count = 0;
  string first_error = "";
  bit finished = 1'b0;
  string test_name = "";

  function automatic void fail(input string why);
    if (finished) return;
    error_count++;
    if (error_count == 1) first_error = why;
    if (error_count <= 40) $display("ERROR at %0t: %s", $realtime, why);
    else if (error_count == 41) $display("ERROR: later errors are counted but not shown");
  endfunction

  function automatic void note(input string text);
    if (!finished) $display("%s", text);
  endfunction

  // figures
  longint active_clocks = 0;
  longint active_results = 0;
  int latency_worst = 0;
  int latency_count = 0;
  bit streaming = 1'b0;

  task automatic finish_run();
    if (finished) return;
    if (streaming) begin
      if (latency_count == 0) begin
        fail("no result was compared, so latency_excess_clocks has no value");
      end else begin
        $display("FIGURE latency_excess_clocks %0d", latency_worst);
        if (latency_worst > LATENCY_LIMIT)
          fail($sformatf("latency excess of %0d clocks is over the limit of %0d", latency_worst, LATENCY_LIMIT));
      end
      if (test_name == "workload") begin
        if (active_results == 0) begin
          fail("no active output line was seen, so clocks_per_pixel has no value");
        end else begin
          $display("FIGURE clocks_per_pixel %0.4f", real'(active_clocks) / real'(active_results));
          if (real'(active_clocks) / real'(active_results) > CLOCKS_PER_PIXEL_LIMIT)
            fail($sformatf("%0.4f clocks per pixel is over %0.1f",
                           real'(active_clocks) / real'(active_results), CLOCKS_PER_PIXEL_LIMIT));
        end
      end
    end
    $display("FIGURE cycles %0d", edge_count);
    finished = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  endtask

  // watchdog
  real deadline = 1.0e6;

  initial begin
    forever begin
      #(5000.0);
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: test %s still running at %0t", test_name, $realtime));
        finish_run();
      end
    end
  end

  task automatic allow(input longint clocks);
    real limit;
    limit = $realtime + real'(clocks) * pix_period + 20000.0;
    if (limit > deadline) deadline = limit;
  endtask

  // case files
  string cases_dir = "tests/cases";
  string case_name = "";
  logic [31:0] stimulus_mem [STIMULUS_DEPTH];
  logic [15:0] expected_mem [EXPECTED_DEPTH];
  logic [15:0] before_mem [EXPECTED_DEPTH];
  logic [31:0] pixels_mem [PIXELS_DEPTH];
  logic [31:0] info_mem [INFO_DEPTH];
  int stimulus_count = 0;
  int expected_count = 0;
  int before_count = 0;
  int pixels_count = 0;
  int info_count = 0;
  int line_period = 0;
  int reset_cycle = -1;
  int reset_length = 0;
  int before_lines_end = 0;
  // a bist case holds the datapath reset of a request from bist_rise to bist_fall
  int bist_rise = -1;
  int bist_fall = -1;
  bit bist_completes = 1'b0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit need_file(input string path);
    if (file_exists(path)) return 1'b1;
    fail($sformatf("cannot read %s", path));
    return 1'b0;
  endfunction

  task automatic load_case(input string name);
    string dir;
    int results;
    dir = {cases_dir, "/", name};
    if (!need_file({dir, "/info.hex"}) || !need_file({dir, "/stimulus.hex"}) ||
        !need_file({dir, "/expected.hex"}) || !need_file({dir, "/pixels.hex"})) begin
      finish_run();
      return;
    end

    for (int i = 0; i < INFO_DEPTH; i++) info_mem[i] = '1;
    for (int i = 0; i < STIMULUS_DEPTH; i++) stimulus_mem[i] = '1;
    for (int i = 0; i < EXPECTED_DEPTH; i++) expected_mem[i] = '1;
    for (int i = 0; i < EXPECTED_DEPTH; i++) before_mem[i] = '1;
    for (int i = 0; i < PIXELS_DEPTH; i++) pixels_mem[i] = '1;
    $readmemh({dir, "/info.hex"}, info_mem);
    $readmemh({dir, "/stimulus.hex"}, stimulus_mem);
    $readmemh({dir, "/expected.hex"}, expected_mem);
    $readmemh({dir, "/pixels.hex"}, pixels_mem);

    info_count = 0;
    while (info_count < INFO_DEPTH && info_mem[info_count] != '1) info_count++;
    stimulus_count = 0;
    while (stimulus_count < STIMULUS_DEPTH && stimulus_mem[stimulus_count] != '1) stimulus_count++;
    expected_count = 0;
    while (expected_count < EXPECTED_DEPTH && expected_mem[expected_count] != '1) expected_count++;
    pixels_count = 0;
    while (pixels_count < PIXELS_DEPTH && pixels_mem[pixels_count] != '1) pixels_count++;

    if (info_count != 8 && info_count != 11) begin
      fail($sformatf("%s/info.hex has %0d numbers, not 8 or 11", dir, info_count));
      finish_run();
      return;
    end
    if (stimulus_count == STIMULUS_DEPTH || expected_count == EXPECTED_DEPTH || pixels_count == PIXELS_DEPTH)
      fail($sformatf("case %s is larger than the bench's arrays", name));
    if (stimulus_count != info_mem[0])
      fail($sformatf("%s/stimulus.hex has %0d lines, info.hex says %0d", dir, stimulus_count, info_mem[0]));
    if (expected_count != info_mem[1])
      fail($sformatf("%s/expected.hex has %0d lines, info.hex says %0d", dir, expected_count, info_mem[1]));
    if (pixels_count != info_mem[3])
      fail($sformatf("%s/pixels.hex has %0d lines, info.hex says %0d results", dir, pixels_count, info_mem[3]));
    line_period = info_mem[2];
    if (line_period <= 0) fail($sformatf("%s/info.hex gives a line period of %0d", dir, line_period));

    for (int i = 0; i < stimulus_count; i++)
      if (stimulus_mem[i] > 32'h1FFFF) begin
        fail($sformatf("%s/stimulus.hex line %0d holds %h", dir, i, stimulus_mem[i]));
        break;
      end
    results = 0;
    for (int i = 0; i < expected_count; i++) begin
      if (expected_mem[i] > 16'h3FF) begin
        fail($sformatf("%s/expected.hex line %0d holds %h", dir, i, expected_mem[i]));
        break;
      end
      if (expected_mem[i][11:8] == 4'd2) results++;
    end
    if (results != info_mem[3])
      fail($sformatf("%s/expected.hex has %0d result ends, info.hex says %0d", dir, results, info_mem[3]));
    for (int i = 0; i < pixels_count; i++)
      if (pixels_mem[i] >= stimulus_count) begin
        fail($sformatf("%s/pixels.hex line %0d names cycle %0d, beyond the stimulus", dir, i, pixels_mem[i]));
        break;
      end

    reset_cycle = -1;
    reset_length = 0;
    before_count = 0;
    before_lines_end = 0;
    if (info_mem[6] != 0) begin
      reset_cycle = info_mem[5];
      reset_length = info_mem[6];
      if (reset_length < 3) fail($sformatf("%s asks for rst_n low for %0d clocks, below the minimum of 3", dir, reset_length));
      if (reset_cycle + reset_length >= stimulus_count) fail($sformatf("%s ends its reset after the stimulus", dir));
      if (need_file({dir, "/expected_before.hex"})) $readmemh({dir, "/expected_before.hex"}, before_mem);
      while (before_count < EXPECTED_DEPTH && before_mem[before_count] != '1) before_count++;
      if (before_count != info_mem[7])
        fail($sformatf("%s/expected_before.hex has %0d lines, info.hex says %0d", dir, before_count, info_mem[7]));
      // the reset may cut the last line of the reset-free run
      for (int i = 0; i + 3 < before_count; i++)
        if (before_mem[i] == 16'h0FF && before_mem[i + 1] == 16'h000 && before_mem[i + 2] == 16'h000 &&
            before_mem[i + 3][11:8] == 4'd0 && !before_mem[i + 3][4]) before_lines_end = i;
    end

    bist_rise = -1;
    bist_fall = -1;
    bist_completes = 1'b0;
    if (info_count == 11) begin
      bist_rise = info_mem[8];
      bist_fall = info_mem[9];
      bist_completes = info_mem[10][0];
      if (reset_cycle != bist_rise + 4 || reset_length != bist_fall - bist_rise + 2)
        fail($sformatf("%s holds the datapath from cycle %0d for %0d clocks, a request from %0d to %0d gives %0d for %0d",
                       dir, reset_cycle, reset_length, bist_rise, bist_fall, bist_rise + 4, bist_fall - bist_rise + 2));
      if ((bist_fall - bist_rise) % 4 != 0) fail($sformatf("%s plans request edges that are not whole tck periods apart", dir));
    end

    note($sformatf("case %s: %0d cycles, %0d bytes, %0d results, line period %0d, %0d CORDIC iterations%s",
                   name, stimulus_count, expected_count, pixels_count, line_period, info_mem[4],
                   bist_rise >= 0 ? $sformatf(", request from cycle %0d to %0d", bist_rise, bist_fall) :
                   reset_cycle >= 0 ? $sformatf(", rst_n low at cycle %0d for %0d clocks", reset_cycle, reset_length) : ""));
    if (error_count != 0) begin
      finish_run();
    end
  endtask

  // input line decoder
  bit decode_on = 1'b0;
  int decode_count = 0;
  logic [15:0] decode_beats [3];
  int decode_cycles [3];
  int release_edge = 0;
  bit release_sharp = 1'b0;
  int stream_base = 0;
  int design_delay = -1;
  bit delay_check = 1'b0;
  int input_savs [$];
  int sav_delay = -1;

  function automatic bit code_ok(input logic [7:0] code);
    return code[7] && code[3:0] == {code[5] ^ code[4], code[6] ^ code[4], code[6] ^ code[5], code[6] ^ code[5] ^ code[4]};
  endfunction

  function automatic void decode_input(input logic valid, input logic [15:0] data, input int cycle);
    if (!decode_on) begin
      decode_count = 0;
      return;
    end
    if (!valid) return;
    if (decode_count >= 3 && decode_beats[0] == 16'hFFFF && decode_beats[1] == 16'h0000 && decode_beats[2] == 16'h0000 &&
        data[15:8] == data[7:0] && code_ok(data[7:0]) && !data[4]) begin
      // a line that starts within two edges of a reset's release may or may not
      // count; after bist the first one taken must start at the second edge
      if (decode_cycles[0] >= release_edge + 2) input_savs.push_back(cycle);
      else if (!release_sharp) delay_check = 1'b0;
    end
    decode_beats[0] = decode_beats[1];
    decode_beats[1] = decode_beats[2];
    decode_beats[2] = data;
    decode_cycles[0] = decode_cycles[1];
    decode_cycles[1] = decode_cycles[2];
    decode_cycles[2] = cycle;
    decode_count++;
  endfunction

  task automatic drive_beat(input logic valid, input logic [15:0] data);
    pix_in_valid = valid;
    pix_in_data = data;
    decode_input(valid, data, edge_count + 1);
  endtask

  // output stream
  typedef struct {
    logic [7:0] value;
    int cycle;
  } beat_t;

  beat_t received [$];
  bit monitor_on = 1'b0;
  int stream_mode = 0;  // 0 nothing may be sent, 1 parsed, 2 taken unparsed

  int parse_code = 0;
  int code_cycle = 0;
  bit line_open = 1'b0;
  bit line_field = 1'b0;
  bit line_blank = 1'b0;
  int line_bytes = 0;
  int line_sav_end = 0;
  int line_last = 0;

  function automatic void parser_restart();
    parse_code = 0;
    line_open = 1'b0;
  endfunction

  function automatic void check_data_byte(input logic [7:0] value, input int cycle, input string what);
    if ($isunknown(value)) return;
    r3_data_byte: assert (value != 8'h00 && value != 8'hFF)
    else fail($sformatf("%s byte 0x%02h at cycle %0d mimics a sync byte", what, value, cycle - stream_base));
    if (value[7] == value[6]) fail($sformatf("%s byte 0x%02h at cycle %0d has no guard bit", what, value, cycle - stream_base));
  endfunction

  function automatic void parse_code_byte(input logic [7:0] value, input int cycle);
    logic field, blank, eav;
    int delay;
    field = value[6];
    blank = value[5];
    eav = value[4];
    if (!code_ok(value)) fail($sformatf("output code 0x%02h at cycle %0d has wrong protection bits", value, cycle - stream_base));
    if (!eav) begin
      if (line_open) fail($sformatf("output SAV at cycle %0d inside an open line", cycle - stream_base));
      line_open = 1'b1;
      line_field = field;
      line_blank = blank;
      line_bytes = 0;
      line_sav_end = cycle;
      line_last = cycle;
      if (delay_check) begin
        if (input_savs.size() == 0) begin
          fail($sformatf("output SAV at cycle %0d has no input line", code_cycle - stream_base));
        end else begin
          delay = code_cycle - input_savs[0];
          if (sav_delay < 0) begin
            sav_delay = delay;
            if (design_delay < 0) begin
              design_delay = delay;
              note($sformatf("output SAV %0d clocks after the input SAV", delay));
            end else if (delay != design_delay) begin
              fail($sformatf("first output SAV at cycle %0d comes %0d clocks after the input SAV at cycle %0d, not %0d as before",
                             code_cycle - stream_base, delay, input_savs[0] - stream_base, design_delay));
            end
          end else if (delay != sav_delay) begin
            fail($sformatf("output SAV at cycle %0d comes %0d clocks after its input SAV, earlier lines %0d",
                           code_cycle - stream_base, delay, sav_delay));
          end
          void'(input_savs.pop_front());
        end
      end
      return;
    end
    if (!line_open) begin
      fail($sformatf("output EAV at cycle %0d without an SAV", cycle - stream_base));
      return;
    end
    line_open = 1'b0;
    if (field != line_field || blank != line_blank)
      fail($sformatf("output EAV at cycle %0d has F and V unlike its SAV", cycle - stream_base));
    if (!line_blank) begin
      if (line_bytes == 0 || line_bytes % 4 != 0)
        fail($sformatf("active output line ending at cycle %0d carries %0d bytes", cycle - stream_base, line_bytes));
      if (code_cycle != line_last + 1)
        fail($sformatf("output EAV at cycle %0d does not follow the last result at once", code_cycle - stream_base));
      active_clocks += code_cycle - line_sav_end - 1;
      active_results += line_bytes / 4;
    end else if (line_bytes != 0 && line_bytes != 7) begin
      fail($sformatf("blanking output line ending at cycle %0d carries %0d bytes", cycle - stream_base, line_bytes));
    end
  endfunction

  function automatic void parse_byte(input logic [7:0] value, input int cycle);
    if (parse_code == 1 || parse_code == 2) begin
      if (value != 8'h00) begin
        if (line_open && parse_code == 1) check_data_byte(8'hFF, code_cycle, line_blank ? "status" : "result");
        else fail($sformatf("broken sync code at cycle %0d", cycle - stream_base));
        parse_code = 0;
      end else begin
        parse_code++;
        return;
      end
    end else if (parse_code == 3) begin
      parse_code = 0;
      parse_code_byte(value, cycle);
      return;
    end
    if (value == 8'hFF) begin
      parse_code = 1;
      code_cycle = cycle;
      return;
    end
    if (!line_open) begin
      fail($sformatf("output byte 0x%02h at cycle %0d outside a line", value, cycle - stream_base));
      return;
    end
    if (!line_blank) begin
      check_data_byte(value, cycle, "result");
      if (cycle != line_last + 1) fail($sformatf("gap before the result byte at cycle %0d", cycle - stream_base));
    end else if (line_bytes == 0) begin
      if (value != 8'hA5) fail($sformatf("status packet at cycle %0d starts with 0x%02h", cycle - stream_base, value));
    end else begin
      check_data_byte(value, cycle, "status");
    end
    line_bytes++;
    line_last = cycle;
  endfunction

  // the host samples at the rising edge after the one that launched a byte
  always @(negedge pix_out_clk) begin
    #(pix_period / 4.0);
    if (monitor_on) begin
      if (pix_out_valid === 1'b1) begin
        if ($isunknown(pix_out_data)) fail($sformatf("pix_out_data is unknown at cycle %0d", edge_count + 1 - stream_base));
        if (stream_mode == 0) begin
          fail($sformatf("output byte 0x%02h at cycle %0d while no output is allowed", pix_out_data, edge_count + 1 - stream_base));
        end else begin
          received.push_back('{value: pix_out_data, cycle: edge_count + 1});
          if (stream_mode == 1) parse_byte(pix_out_data, edge_count + 1);
        end
      end else if (pix_out_valid !== 1'b0) begin
        fail($sformatf("pix_out_valid is unknown at cycle %0d", edge_count + 1 - stream_base));
      end
    end
  end

  no_output_in_reset: assert property (@(posedge pix_in_clk) disable iff (!monitor_on) !rst_n |-> !pix_out_valid)
  else fail("pix_out_valid high while rst_n is low");

  // pix_out_clk in phase with pix_in_clk
  bit clock_check_on = 1'b0;

  always @(posedge pix_in_clk) begin
    #(pix_period / 4.0);
    if (clock_check_on && rst_n && pix_out_clk !== 1'b1) fail("pix_out_clk is not high a quarter period after pix_in_clk rises");
  end

  always @(negedge pix_in_clk) begin
    #(pix_period / 4.0);
    if (clock_check_on && rst_n && pix_out_clk !== 1'b0) fail("pix_out_clk is not low a quarter period after pix_in_clk falls");
  end

  // segments of the output stream
  function automatic void open_segment(input int release_at, input bit sharp = 1'b0);
    parser_restart();
    input_savs.delete();
    sav_delay = -1;
    delay_check = 1'b1;
    release_edge = release_at;
    release_sharp = sharp;
    decode_count = 0;
    decode_on = 1'b1;
    stream_mode = 1;
  endfunction

  function automatic void close_segment(input bit cut);
    decode_on = 1'b0;
    if (!cut && delay_check && input_savs.size() != 0)
      fail($sformatf("%0d input lines got no output line, the first from cycle %0d", input_savs.size(),
                     input_savs[0] - stream_base));
    if (!cut && line_open) fail("the output stream ends inside a line");
    parser_restart();
    input_savs.delete();
  endfunction

  function automatic void compare_stream(input int first, input int last, input int base, input string what);
    int count;
    int mismatches;
    int pixel;
    int latency;
    int first_bad;
    int unspecified;
    count = last - first;
    unspecified = 0;
    mismatches = 0;
    pixel = 0;
    first_bad = -1;
    for (int i = 0; i < count && i < expected_count; i++) begin
      if (expected_mem[i][11:8] == 4'd3) begin
        unspecified++;
      end else if (received[first + i].value !== expected_mem[i][7:0]) begin
        if (mismatches < 10)
          $display("  %s byte %0d at cycle %0d: expected %02h (kind %0d), got %02h", what, i,
                   received[first + i].cycle - base, expected_mem[i][7:0], expected_mem[i][11:8], received[first + i].value);
        if (mismatches == 0) first_bad = i;
        mismatches++;
      end
      if (expected_mem[i][11:8] == 4'd2) begin
        if (received[first + i].value === expected_mem[i][7:0]) begin
          latency = received[first + i].cycle - base - int'(pixels_mem[pixel]) - 16 * line_period;
          if (latency_count == 0 || latency > latency_worst) latency_worst = latency;
          latency_count++;
        end
        pixel++;
      end
    end
    if (mismatches != 0)
      fail($sformatf("%s: %0d bytes differ, the first is byte %0d at cycle %0d: expected %02h, got %02h", what, mismatches,
                     first_bad, received[first + first_bad].cycle - base, expected_mem[first_bad][7:0],
                     received[first + first_bad].value));
    if (count < expected_count)
      fail($sformatf("%s: %0d bytes received, %0d expected, the first missing is %02h (kind %0d)", what, count,
                     expected_count, expected_mem[count][7:0], expected_mem[count][11:8]));
    if (count > expected_count)
      fail($sformatf("%s: %0d bytes received, %0d expected, the first extra is %02h at cycle %0d", what, count,
                     expected_count, received[first + expected_count].value, received[first + expected_count].cycle - base));
    note($sformatf("%s: %0d bytes compared, %0d differ, %0d of unspecified results not compared", what,
                   (count < expected_count ? count : expected_count) - unspecified, mismatches, unspecified));
  endfunction

  // every line of the reset-free run but the last must be complete, the last may be cut
  function automatic void compare_before(input int first, input int last, input int base,
                                        input string what = "before the reset");
    int count;
    count = last - first;
    if (count < before_lines_end || count > before_count) begin
      fail($sformatf("%s: %0d bytes received, the reset-free run gives %0d to %0d", what, count,
                     before_lines_end, before_count));
    end
    for (int i = 0; i < count && i < before_count; i++)
      if (before_mem[i][11:8] != 4'd3 && received[first + i].value !== before_mem[i][7:0]) begin
        fail($sformatf("%s: byte %0d at cycle %0d is %02h, the reset-free run gives %02h", what, i,
                       received[first + i].cycle - base, received[first + i].value, before_mem[i][7:0]));
        return;
      end
    note($sformatf("%s: %0d of %0d bytes received and matching", what, count, before_count));
  endfunction

  // stimulus playback
  // stimulus cycle first_cycle is the first rising edge of pix_in_clk with rst_n high
  task automatic play_case(input bit release_reset, input int first_cycle = 0);
    int base;
    int first;
    int after_first;
    int drain;
    streaming = 1'b1;
    allow(longint'(stimulus_count) + 4 * line_period + 4096);
    @(negedge pix_in_clk);
    base = edge_count + 1 - first_cycle;
    stream_base = base;
    if (release_reset) rst_n = 1'b1;
    first = received.size();
    after_first = first;
    open_segment(base + first_cycle);
    for (int k = first_cycle; k < stimulus_count; k++) begin
      if (k != first_cycle) @(negedge pix_in_clk);
      if (k == reset_cycle) begin
        rst_n = 1'b0;
        close_segment(1'b1);
        compare_before(first, received.size(), base);
      end
      if (reset_cycle >= 0 && k == reset_cycle + reset_length) begin
        rst_n = 1'b1;
        after_first = received.size();
        open_segment(base + k);
      end
      drive_beat(stimulus_mem[k][16], stimulus_mem[k][15:0]);
    end
    @(negedge pix_in_clk);
    drive_beat(1'b0, 16'h0000);
    drain = 2 * line_period + 256;
    repeat (drain) @(negedge pix_in_clk);
    close_segment(1'b0);
    stream_mode = 0;
    compare_stream(after_first, received.size(), base, reset_cycle >= 0 ? "after the reset" : case_name);
  endtask

  // pixel bus traffic whose output is not judged
  bit traffic_on = 1'b0;

  task automatic background_traffic(input bit random_beats);
    int k;
    k = 0;
    while (traffic_on) begin
      @(negedge pix_in_clk);
      if (!traffic_on) break;
      if (random_beats && $urandom_range(0, 3) == 0) begin
        drive_beat(1'($urandom_range(0, 1)), 16'($urandom));
      end else begin
        drive_beat(stimulus_mem[k][16], stimulus_mem[k][15:0]);
        k = (k + 1) % stimulus_count;
      end
    end
    drive_beat(1'b0, 16'h0000);
  endtask

  // tap model, to judge tdo
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;
  int tap_hold = 2;
  bit jtag_check_on = 1'b0;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // the tap leaves reset at the third rising edge after trst_n rises
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
      tap_hold <= 2;
    end else if (tap_hold != 0) begin
      tap_state <= TEST_LOGIC_RESET;
      tap_hold <= tap_hold - 1;
    end else begin
      tap_state <= tap_next(tap_state, tms);
    end
  end

  always @(negedge tck) begin
    #(tck_period / 4.0);
    if (jtag_check_on) begin
      if (tap_state == SHIFT_DR || tap_state == SHIFT_IR) begin
        if (tdo !== 1'b0 && tdo !== 1'b1) fail($sformatf("tdo is %b in %s", tdo, tap_state.name()));
      end else begin
        tdo_released: assert (tdo === 1'bz) else fail($sformatf("tdo is %b in %s, not high impedance", tdo, tap_state.name()));
      end
    end
  end

  // jtag host
  int capture_edge = 0;
  int update_edge = 0;

  task automatic tck_cycle(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    #(tck_period / 4.0);
    sampled = tdo;
    @(posedge tck);
  endtask

  task automatic tck_idle(input int cycles);
    logic unused;
    repeat (cycles) tck_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // each scan starts and ends in Run-Test/Idle
  task automatic scan_ir(input logic [3:0] code);
    logic [3:0] captured;
    logic unused;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tck_cycle(i == 3, code[i], captured[i]);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, not 0001", captured));
  endtask

  task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    capture_edge = edge_count;
    for (int i = 0; i < length; i++) tck_cycle(i == length - 1, data_in[i], data_out[i]);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    update_edge = edge_count;
  endtask

  task automatic read_idcode(input string when);
    logic [63:0] value;
    scan_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE) fail($sformatf("IDCODE %s reads %h, not %h", when, value[31:0], IDCODE));
  endtask

  // after trst_n rises, two edges pass with tms high and the third is the first accepted
  task automatic first_access_idcode(input string when);
    logic unused;
    tms = 1'b1;
    wait (trst_n === 1'b1);
    repeat (2) @(posedge tck);
    tck_cycle(1'b0, 1'b0, unused);
    read_idcode(when);
  endtask

  task automatic pulse_trst();
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
  endtask

  // trst_n for two tck periods from the next falling edge of pix_in_clk
  task automatic pulse_trst_now();
    @(negedge pix_in_clk);
    tms = 1'b1;
    trst_n = 1'b0;
    #(2.0 * tck_period);
    trst_n = 1'b1;
  endtask

  task automatic set_request(input logic value, output int request_edge);
    logic [63:0] unused;
    scan_ir(IR_MBIST_CTRL);
    scan_dr(1, {63'h0, value}, unused);
    request_edge = update_edge;
  endtask

  // shifts in the level expected, so that the update leaves the request as it was
  task automatic check_request(input logic expected, input string when);
    logic [63:0] out;
    scan_ir(IR_MBIST_CTRL);
    scan_dr(1, {63'h0, expected}, out);
    if (out[0] !== expected) fail($sformatf("MBIST_CTRL captures %b %s, expected %b", out[0], when, expected));
  endtask

  task automatic read_status(output logic [14:0] status);
    logic [63:0] out;
    scan_ir(IR_MBIST_STATUS);
    scan_dr(15, 64'h0, out);
    status = out[14:0];
  endtask

  // polls done with one-bit scans, the instruction already loaded
  task automatic poll_done(input int limit_edge, output int idle_edge, output int done_edge);
    logic [63:0] out;
    idle_edge = -1;
    done_edge = -1;
    while (edge_count < limit_edge) begin
      scan_dr(1, 64'h0, out);
      if (out[0] === 1'b1) begin
        done_edge = capture_edge;
        return;
      end
      idle_edge = capture_edge;
    end
  endtask

  function automatic string status_text(input logic [14:0] status);
    return $sformatf("done %b pass %b", status[0], status[14:1]);
  endfunction

  // the faulty macro and its pass flag, from the model's plusarg
  int fault_pass = -1;

  function automatic int find_word(input string text, input string word);
    for (int i = 0; i + word.len() <= text.len(); i++)
      if (text.substr(i, i + word.len() - 1) == word) return i;
    return -1;
  endfunction

  function automatic int pass_of_macro(input string path);
    int at;
    int bank;
    at = find_word(path, "u_bank_");
    if (at >= 0) begin
      bank = 0;
      at += 7;
      if (at >= path.len() || path.getc(at) < "0" || path.getc(at) > "9") return -1;
      while (at < path.len() && path.getc(at) >= "0" && path.getc(at) <= "9") begin
        bank = bank * 10 + int'(path.getc(at)) - int'("0");
        at++;
      end
      return bank <= 10 ? bank : -1;
    end
    if (find_word(path, "u_stats_1") >= 0) return 11;
    if (find_word(path, "u_stats_2") >= 0) return 12;
    if (find_word(path, "u_field") >= 0) return 13;
    return -1;
  endfunction

  task automatic need_fault();
    string path;
    if (!$value$plusargs("sram_fault=%s", path)) begin
      fail($sformatf("%s needs +sram_fault=<macro> for the SRAM model in tests/models", test_name));
      finish_run();
      return;
    end
    if (!$value$plusargs("fault_pass=%d", fault_pass)) fault_pass = pass_of_macro(path);
    if (fault_pass < 0 || fault_pass > 13) begin
      fail($sformatf("cannot tell the pass flag of %s, give +fault_pass=N", path));
      finish_run();
      return;
    end
    note($sformatf("stuck bit in %s, pass flag %0d", path, fault_pass));
  endtask

  // start of every run
  task automatic power_on();
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    repeat (3) @(posedge tck);
    monitor_on = 1'b1;
    jtag_check_on = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (2) @(posedge tck);
  endtask

  task automatic release_pixel_reset();
    @(negedge pix_in_clk);
    rst_n = 1'b1;
    repeat (8) @(negedge pix_in_clk);
    clock_check_on = 1'b1;
  endtask

  // tests
  task automatic test_stream();
    load_case(case_name);
    if (finished) return;
    if (test_name == "reset_pixel" && reset_cycle < 0) fail($sformatf("case %s has no reset", case_name));
    clock_check_on = 1'b1;
    play_case(1'b1);
    if (test_name == "reset_pixel") reset_after_writes();
  endtask

  // rst_n at its minimum length after extremes has written every register, then
  // config, whose first frame runs on the reset values, from two cycles before its
  // first beat, so that its first SAV comes at the first cycle that must be accepted
  task automatic reset_after_writes();
    int lead;
    case_name = "extremes";
    load_case(case_name);
    if (finished) return;
    play_case(1'b0);
    case_name = "config";
    load_case(case_name);
    if (finished) return;
    lead = 0;
    while (lead < stimulus_count && !stimulus_mem[lead][16]) lead++;
    if (lead < 2) begin
      fail("case config starts less than two cycles before its first beat");
      return;
    end
    @(negedge pix_in_clk);
    rst_n = 1'b0;
    repeat (2) @(negedge pix_in_clk);
    play_case(1'b1, lead - 2);
  endtask

  task automatic test_jtag();
    logic [63:0] out;
    logic [63:0] pattern;
    logic [14:0] status;
    load_case(case_name);
    if (finished) return;
    allow(40000);
    release_pixel_reset();
    tms = 1'b1;
    first_access_idcode("after trst_n");

    scan_ir(IR_IDCODE);
    scan_dr(40, 64'hC3, out);
    if (out[31:0] !== IDCODE || out[39:32] !== 8'hC3)
      fail($sformatf("40 bits through IDCODE give %h, expected C3%h", out[39:0], IDCODE));

    for (int code = 0; code < 16; code++) begin
      if (4'(code) == IR_IDCODE || 4'(code) == IR_MBIST_CTRL || 4'(code) == IR_MBIST_STATUS) continue;
      pattern = 64'h0000_0000_0000_B6D3 ^ (64'(code) << 3);
      scan_ir(4'(code));
      scan_dr(17, pattern, out);
      if (out[16:0] !== {pattern[15:0], 1'b0})
        fail($sformatf("instruction %b: 17 bits through bypass give %h, expected %h", 4'(code), out[16:0], {pattern[15:0], 1'b0}));
    end

    tap_reset_by_tms();
    read_idcode("after five tck edges with tms high");

    read_status(status);
    if (status !== 15'h0) fail($sformatf("status after trst_n reads %s", status_text(status)));
    scan_dr(20, 64'h5A, out);
    if (out[19:15] !== 5'h1A) fail($sformatf("status register is not 15 bits long: %h", out[19:0]));

    check_request(1'b0, "after trst_n");
    scan_dr(5, 64'h0E, out);
    if (out[4:1] !== 4'hE) fail($sformatf("MBIST_CTRL is not one bit long: %b", out[4:0]));
    tap_reset_by_tms();
    read_idcode("after a second reset by tms");

    check_test_clock();
    first_access_idcode("after test mode");
    play_case(1'b1);
  endtask

  // test mode, pix_out_clk sampled three times in each half period of tck,
  // where pix_in_clk would show both levels
  task automatic check_test_clock();
    int wrong;
    @(negedge pix_in_clk);
    rst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b0;
    clock_check_on = 1'b0;
    repeat (2) @(negedge tck);
    test_mode = 1'b1;
    repeat (2) @(negedge tck);
    wrong = 0;
    repeat (8) begin
      @(posedge tck);
      repeat (3) begin
        #(tck_period / 8.0);
        if (pix_out_clk !== 1'b1) wrong++;
      end
      @(negedge tck);
      repeat (3) begin
        #(tck_period / 8.0);
        if (pix_out_clk !== 1'b0) wrong++;
      end
    end
    if (wrong != 0) fail($sformatf("test mode: pix_out_clk differs from tck at %0d of 48 samples", wrong));

    // back to function mode with both resets held
    @(negedge tck);
    test_mode = 1'b0;
    tms = 1'b1;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    clock_check_on = 1'b1;
  endtask

  task automatic check_bist_time(input int request_edge, input int idle_edge, input int done_edge, input string what);
    int earliest;
    int latest;
    earliest = request_edge + BIST_DONE_EDGE + STATUS_LOAD_EDGES;
    latest = earliest + 4 + BIST_LATE_MARGIN;
    if (done_edge < 0) begin
      fail($sformatf("%s: done not seen %0d clocks after the request", what, idle_edge - request_edge));
      return;
    end
    note($sformatf("%s: status loaded between %0d and %0d clocks after the request", what,
                   idle_edge - request_edge, done_edge - request_edge));
    if (done_edge < earliest - 4)
      fail($sformatf("%s: done seen %0d clocks after the request, before %0d", what, done_edge - request_edge,
                     earliest - request_edge));
    if (idle_edge > latest)
      fail($sformatf("%s: done still 0 at %0d clocks after the request, later than %0d", what, idle_edge - request_edge,
                     latest - request_edge));
  endtask

  // shifts a 1 into MBIST_CTRL and pulses one reset at its minimum length from the
  // falling edge of pix_in_clk after pixel edge update + offset
  task automatic request_cut(input bit tap, input int offset, output int request_edge, output int release_edge);
    logic [63:0] unused;
    int update;
    scan_ir(IR_MBIST_CTRL);
    // the update is the sixth tck edge of the scan, 24 pixel edges on
    update = edge_count + 24;
    release_edge = -1;
    fork
      scan_dr(1, 64'h1, unused);
      begin
        wait (edge_count >= update + offset);
        @(negedge pix_in_clk);
        if (tap) begin
          trst_n = 1'b0;
          #(2.0 * tck_period);
          trst_n = 1'b1;
        end else begin
          rst_n = 1'b0;
          repeat (3) @(negedge pix_in_clk);
          rst_n = 1'b1;
        end
        release_edge = edge_count + 1;
      end
    join
    request_edge = update_edge;
    if (request_edge != update) fail($sformatf("request updated at edge %0d, the bench planned %0d", request_edge, update));
  endtask

  // rst_n in each pixel clock of the request transfer
  task automatic sweep_request_reset(input logic [14:0] good);
    logic [14:0] status;
    int request_edge;
    int release_edge;
    int start_edge;
    int idle_edge;
    int done_edge;
    int unused;
    for (int offset = -3; offset <= 3; offset++) begin
      allow(BIST_DONE_EDGE + 2000);
      request_cut(1'b0, offset, request_edge, release_edge);
      // the run starts from the later of the request and the release
      start_edge = release_edge + 2 > request_edge ? release_edge + 2 : request_edge;
      scan_ir(IR_MBIST_STATUS);
      poll_done(start_edge + BIST_DONE_EDGE + 400, idle_edge, done_edge);
      check_bist_time(start_edge, idle_edge, done_edge, $sformatf("rst_n %0d clocks after the request", offset));
      read_status(status);
      if (status !== good)
        fail($sformatf("rst_n %0d clocks after the request: status %s, expected %s", offset, status_text(status), status_text(good)));
      set_request(1'b0, unused);
    end
  endtask

  // the request rises while the host takes the results of the case, the sensor
  // bus runs on through the run, and the request falls before done
  task automatic request_in_frame();
    logic [14:0] status;
    int base;
    int first;
    int sent;
    int needed;
    int results;
    int middle;
    int request_edge;
    int unused;
    if (pixels_count < 64) begin
      fail($sformatf("case %s has too few results to cut a line", case_name));
      return;
    end
    allow(2 * longint'(stimulus_count) + 8 * line_period + 8192);
    streaming = 1'b1;
    @(negedge pix_in_clk);
    base = edge_count + 1;
    stream_base = base;
    first = received.size();
    open_segment(base);
    // half way through the results of the row that holds the middle pixel, for any latency within the limit
    middle = pixels_mem[pixels_count / 2 + 32] + 16 * line_period + LATENCY_LIMIT / 2;
    fork
      for (int k = 0; k < stimulus_count; k++) begin
        if (k != 0) @(negedge pix_in_clk);
        drive_beat(stimulus_mem[k][16], stimulus_mem[k][15:0]);
      end
      begin
        wait (edge_count >= base + middle - 64);
        set_request(1'b1, request_edge);
        close_segment(1'b1);
        stream_mode = 2;
        // bytes launched before the edge at which the run starts may still be taken
        wait (edge_count >= request_edge + 3);
        stream_mode = 0;
      end
    join
    @(negedge pix_in_clk);
    drive_beat(1'b0, 16'h0000);

    // what was sent is the start of the case, up to the last result due before the request
    sent = received.size() - first;
    needed = 0;
    results = 0;
    for (int i = 0; i < expected_count && results < pixels_count; i++)
      if (expected_mem[i][11:8] == 4'd2) begin
        if (base + int'(pixels_mem[results]) + 16 * line_period + LATENCY_LIMIT < request_edge) needed = i + 1;
        results++;
      end
    if (sent < needed || sent > expected_count)
      fail($sformatf("request in a frame: %0d bytes sent, at least %0d and at most %0d expected", sent, needed, expected_count));
    for (int i = 0; i < sent && i < expected_count; i++)
      if (expected_mem[i][11:8] != 4'd3 && received[first + i].value !== expected_mem[i][7:0]) begin
        fail($sformatf("request in a frame: byte %0d at cycle %0d is %02h, expected %02h", i,
                       received[first + i].cycle - base, received[first + i].value, expected_mem[i][7:0]));
        break;
      end
    if (sent == 0 || received[received.size() - 1].cycle < request_edge)
      fail("request in a frame: the host took no byte in the clock of the update, so no line was cut");
    else
      note($sformatf("request in a frame at cycle %0d: %0d bytes sent, %0d required, the last %0d clocks after the update",
                     request_edge - base, sent, needed, received[received.size() - 1].cycle - request_edge));

    if (edge_count >= request_edge + BIST_DONE_EDGE - 200) fail("the case outlasted the run, so the request falls too late");
    set_request(1'b0, unused);
    read_status(status);
    if (status !== 15'h0) fail($sformatf("status after a run cut by its request reads %s", status_text(status)));
    repeat (16) @(negedge pix_in_clk);
    play_case(1'b0);
  endtask

  // stays in Run-Test/Idle until the tck edge at pixel edge target
  task automatic idle_until(input int target, input string what);
    logic unused;
    if (edge_count > target - 4) begin
      fail($sformatf("%s: the host reaches Run-Test/Idle at edge %0d, too late for the scan due at %0d", what,
                     edge_count, target));
      return;
    end
    while (edge_count < target) tck_cycle(1'b0, 1'b0, unused);
    if (edge_count != target) fail($sformatf("%s: tck rises at edge %0d, not at %0d", what, edge_count, target));
  endtask

  // the host side of a bist case: the request rises and falls at the planned edges,
  // and a run that completes is read before the request falls
  task automatic bist_host(input int base, input logic [14:0] good);
    logic [63:0] unused;
    logic [14:0] status;
    logic [14:0] expected;
    int rise_edge;
    int fall_edge;
    int idle_edge;
    int done_edge;
    rise_edge = base + bist_rise;
    fall_edge = base + bist_fall;

    // the update is the sixth tck edge of the scan, 24 pixel edges on
    idle_until(rise_edge - 24, "request rise");
    scan_dr(1, 64'h1, unused);
    if (update_edge != rise_edge) fail($sformatf("request rose at edge %0d, the case plans %0d", update_edge, rise_edge));
    if (bist_completes) begin
      scan_ir(IR_MBIST_STATUS);
      poll_done(rise_edge + BIST_DONE_EDGE + 400, idle_edge, done_edge);
      check_bist_time(rise_edge, idle_edge, done_edge, {case_name, " run"});
      read_status(status);
      if (status !== good) fail($sformatf("%s: status after the run reads %s", case_name, status_text(status)));
    end else begin
      read_status(status);
      if (status !== 15'h0) fail($sformatf("%s: status during the run reads %s", case_name, status_text(status)));
    end

    scan_ir(IR_MBIST_CTRL);
    idle_until(fall_edge - 24, "request fall");
    scan_dr(1, 64'h0, unused);
    if (update_edge != fall_edge) fail($sformatf("request fell at edge %0d, the case plans %0d", update_edge, fall_edge));
    read_status(status);
    expected = bist_completes ? good : 15'h0;
    if (status !== expected)
      fail($sformatf("%s: status after the request fell reads %s, expected %s", case_name, status_text(status),
                     status_text(expected)));
    note($sformatf("%s: request from edge %0d to %0d, %0d clocks, status %s", case_name, rise_edge - base,
                   fall_edge - base, fall_edge - rise_edge, status_text(status)));
  endtask

  // bist case, streamed through the request
  task automatic play_bist_case(input string name);
    logic [14:0] good;
    int base;
    int first;
    int after_first;
    int phase;
    int last;
    good = 15'h7FFF;
    case_name = name;
    load_case(case_name);
    if (finished) return;
    if (bist_rise < 0) begin
      fail($sformatf("case %s plans no bist request", case_name));
      return;
    end
    streaming = 1'b1;
    allow(longint'(stimulus_count) + 4 * line_period + 4096);

    // tck rises at every fourth pixel edge, so the case starts on the phase that
    // puts a tck edge at U - 24
    scan_ir(IR_MBIST_CTRL);
    phase = edge_count % 4;
    @(negedge pix_in_clk);
    while ((edge_count + 1 + bist_rise - phase) % 4 != 0) @(negedge pix_in_clk);
    base = edge_count + 1;
    stream_base = base;
    first = received.size();
    after_first = first;
    open_segment(base);
    fork
      for (int k = 0; k < stimulus_count; k++) begin
        if (k != 0) @(negedge pix_in_clk);
        // the byte that the host takes at U + 4 is judged after this
        if (k == reset_cycle) begin
          close_segment(1'b1);
          compare_before(first, received.size(), base, {case_name, " before the run"});
          if (received.size() > first) begin
            last = received[received.size() - 1].cycle - base - bist_rise;
            note($sformatf("%s: the last byte before the run taken at U %s %0d", case_name, last < 0 ? "-" : "+",
                           last < 0 ? -last : last));
          end
          stream_mode = 0;
        end
        if (k == reset_cycle + reset_length) begin
          after_first = received.size();
          open_segment(base + k, 1'b1);
        end
        drive_beat(stimulus_mem[k][16], stimulus_mem[k][15:0]);
      end
      bist_host(base, good);
    join
    @(negedge pix_in_clk);
    drive_beat(1'b0, 16'h0000);
    repeat (2 * line_period + 256) @(negedge pix_in_clk);
    close_segment(1'b0);
    stream_mode = 0;
    compare_stream(after_first, received.size(), base, {case_name, " after the release"});
  endtask

  task automatic bist_in_frame();
    if (test_name == "bist_in_frame" && case_name != test_name) begin
      play_bist_case(case_name);
      return;
    end
    play_bist_case("bist_row");
    play_bist_case("bist_blanking");
    play_bist_case("bist_last_row");
  endtask

  task automatic test_bist_in_frame();
    release_pixel_reset();
    first_access_idcode("after trst_n");
    bist_in_frame();
  endtask

  task automatic test_mbist(input bit faulty);
    logic [14:0] status;
    logic [14:0] good;
    logic [63:0] out;
    int request_edge;
    int idle_edge;
    int done_edge;
    int reset_edge;
    int unused;
    realtime done_time;
    realtime sample_time;

    if (faulty) need_fault();
    if (finished) return;
    good = faulty ? {14'h3FFF & ~(14'h1 << fault_pass), 1'b1} : 15'h7FFF;
    if (!faulty) load_case(case_name);
    if (finished) return;
    allow(3 * BIST_DONE_EDGE + 20000);
    release_pixel_reset();
    first_access_idcode("after trst_n");
    read_status(status);
    if (status !== 15'h0) fail($sformatf("status after trst_n reads %s", status_text(status)));
    check_request(1'b0, "after trst_n");

    // run with the sensor bus busy
    set_request(1'b1, request_edge);
    // the march of this run is the window of the bist power figures
    if (!faulty) begin
      $display("FIGURE march_start_ns %0.1f", (real'(request_edge + 3) - 0.5) * pix_period);
      $display("FIGURE march_end_ns %0.1f", (real'(request_edge + BIST_DONE_EDGE - 3) - 0.5) * pix_period);
    end
    traffic_on = !faulty;
    fork
      if (!faulty) background_traffic(1'b0);
    join_none
    check_request(1'b1, "during the run");
    read_status(status);
    if (status !== 15'h0) fail($sformatf("status during the run reads %s", status_text(status)));
    poll_done(request_edge + BIST_DONE_EDGE + 400, idle_edge, done_edge);
    check_bist_time(request_edge, idle_edge, done_edge, "run");
    read_status(status);
    if (status !== good) fail($sformatf("status after the run reads %s, expected %s", status_text(status), status_text(good)));

    if (faulty) begin
      traffic_on = 1'b0;
      set_request(1'b0, unused);
      read_status(status);
      if (status !== good) fail($sformatf("status after the request fell reads %s", status_text(status)));

      // a second run, with no reset since the first
      set_request(1'b1, request_edge);
      scan_ir(IR_MBIST_STATUS);
      poll_done(request_edge + BIST_DONE_EDGE + 400, idle_edge, done_edge);
      check_bist_time(request_edge, idle_edge, done_edge, "second run");
      read_status(status);
      if (status !== good) fail($sformatf("status after the second run reads %s", status_text(status)));
      set_request(1'b0, unused);

      // The request falls at the tck edge that first samples done, so done
      // reaches the tck side while the request is low and loads nothing.
      set_request(1'b1, request_edge);
      scan_ir(IR_MBIST_CTRL);
      done_time = pix_period * (real'(request_edge + BIST_DONE_EDGE) - 0.5);
      sample_time = pix_period / 2.0 + 2.0 + tck_period * ($floor((done_time - pix_period / 2.0 - 2.0) / tck_period) + 1.0);
      #(sample_time - 6.0 * tck_period - 1.0 - $realtime);
      @(posedge tck);
      scan_dr(1, 64'h0, out);
      if ($realtime - sample_time > 0.01 || sample_time - $realtime > 0.01) fail($sformatf("request fell at %0t, not at %0t", $realtime, sample_time));
      repeat (8) @(posedge tck);
      read_status(status);
      if (status !== 15'h0) fail($sformatf("status after the request fell as done rose reads %s", status_text(status)));
      return;
    end

    // a pixel reset after the run restarts it and keeps the status
    @(negedge pix_in_clk);
    rst_n = 1'b0;
    repeat (3) @(negedge pix_in_clk);
    rst_n = 1'b1;
    reset_edge = edge_count + 1;
    read_status(status);
    if (status !== good) fail($sformatf("status in the run restarted by rst_n reads %s, expected %s", status_text(status), status_text(good)));
    wait (edge_count >= reset_edge + 1000);
    read_status(status);
    if (status !== good) fail($sformatf("status 1000 clocks into the restarted run reads %s", status_text(status)));

    // a pixel reset in a run starts it again
    set_request(1'b0, unused);
    set_request(1'b1, request_edge);
    read_status(status);
    if (status !== 15'h0) fail($sformatf("status after a new request reads %s", status_text(status)));
    wait (edge_count >= request_edge + 5000);
    @(negedge pix_in_clk);
    rst_n = 1'b0;
    repeat (3) @(negedge pix_in_clk);
    rst_n = 1'b1;
    reset_edge = edge_count + 1;
    poll_done(reset_edge + BIST_DONE_EDGE + 400, idle_edge, done_edge);
    check_bist_time(reset_edge + 2, idle_edge, done_edge, "run after rst_n");
    read_status(status);
    if (status !== good) fail($sformatf("status after the second run reads %s", status_text(status)));

    // reset by tms drops the request and keeps the status
    traffic_on = 1'b0;
    repeat (16) @(negedge pix_in_clk);
    tap_reset_by_tms();
    check_request(1'b0, "after five tck edges with tms high");
    read_status(status);
    if (status !== good) fail($sformatf("status after a reset by tms reads %s", status_text(status)));
    repeat (16) @(negedge pix_in_clk);
    play_case(1'b0);

    request_in_frame();
    sweep_request_reset(good);
    bist_in_frame();
  endtask

  task automatic test_bist_crossing();
    logic [14:0] status;
    logic [14:0] good;
    logic [63:0] out;
    int request_edge;
    int idle_edge;
    int done_edge;
    int unused;
    int first_offset;
    int last_offset;
    int step;
    int cuts;
    int hidden;
    int done_at;
    realtime reset_time;
    realtime sample_time;
    realtime load_time;
    logic [14:0] expected;
    logic [14:0] loaded;

    need_fault();
    if (finished) return;
    good = {14'h3FFF & ~(14'h1 << fault_pass), 1'b1};
    first_offset = -4;
    last_offset = 12;
    step = 1;
    void'($value$plusargs("sweep_first=%d", first_offset));
    void'($value$plusargs("sweep_last=%d", last_offset));
    void'($value$plusargs("sweep_step=%d", step));
    allow(longint'((last_offset - first_offset) / step + 2) * (BIST_DONE_EDGE + 1200));
    release_pixel_reset();
    first_access_idcode("after trst_n");

    set_request(1'b1, request_edge);
    scan_ir(IR_MBIST_STATUS);
    poll_done(request_edge + BIST_DONE_EDGE + 400, idle_edge, done_edge);
    check_bist_time(request_edge, idle_edge, done_edge, "uncut run");
    read_status(status);
    if (status !== good) fail($sformatf("uncut run gives %s, expected %s", status_text(status), status_text(good)));

    cuts = 0;
    hidden = 0;
    for (int offset = first_offset; offset <= last_offset; offset += step) begin
      set_request(1'b0, unused);
      set_request(1'b1, request_edge);
      scan_ir(IR_MBIST_STATUS);
      done_at = request_edge + BIST_DONE_EDGE;
      fork
        begin
          wait (edge_count >= done_at + offset);
          @(negedge pix_in_clk);
          rst_n = 1'b0;
          reset_time = $realtime;
          repeat (3) @(negedge pix_in_clk);
          rst_n = 1'b1;
        end
        begin
          // the first tck edge after done rises samples it, the third loads the status
          wait (edge_count >= done_at);
          @(posedge tck);
          sample_time = $realtime;
          repeat (2) @(posedge tck);
          load_time = $realtime;
        end
        begin
          loaded = 15'h0;
          while (edge_count < done_at + offset + 200) begin
            scan_dr(15, 64'h0, out);
            status = out[14:0];
            if (status[0] === 1'b1) begin
              // a cut transfer may hide a pass but never show one
              status_never_false_pass: assert ((status[14:1] & ~good[14:1]) == 14'h0)
              else fail($sformatf("offset %0d: captured %s with a pass flag the run did not give", offset, status_text(status)));
              if (loaded != 15'h0 && status !== loaded)
                fail($sformatf("offset %0d: status changed from %s to %s", offset, status_text(loaded), status_text(status)));
              loaded = status;
            end else if (status !== 15'h0 || loaded != 15'h0) begin
              fail($sformatf("offset %0d: captured %s", offset, status_text(status)));
            end
          end
        end
      join

      // a reset before the sample hides done, one before the load clears the pass flags
      if (reset_time < sample_time) expected = 15'h0;
      else if (reset_time < load_time) expected = 15'h0001;
      else expected = good;
      if (status !== expected)
        fail($sformatf("offset %0d: rst_n fell %0.1f ns from the status load, status %s, expected %s", offset,
                       reset_time - load_time, status_text(status), status_text(expected)));
      if (expected == 15'h0) hidden++;
      else if (expected != good) cuts++;
      note($sformatf("rst_n %0d clocks after done: last capture %s", offset, status_text(status)));
    end
    note($sformatf("bist crossing: %0d offsets, %0d hid the result, %0d showed a cut result",
                   (last_offset - first_offset) / step + 1, hidden, cuts));
    set_request(1'b0, unused);
  endtask

  // trst_n in each pixel clock of the request transfer and in each tck period of
  // the status transfer, each pair followed by a full run
  task automatic sweep_tap_reset();
    logic [14:0] status;
    int request_edge;
    int idle_edge;
    int done_edge;
    int unused;
    string what;
    for (int i = 0; i < 7; i++) begin
      allow(3 * BIST_DONE_EDGE + 6000);
      what = $sformatf("trst_n %0d clocks after the request", i - 1);
      request_cut(1'b1, i - 1, request_edge, unused);
      first_access_idcode(what);
      check_request(1'b0, {"after ", what});
      read_status(status);
      if (status !== 15'h0) fail($sformatf("status after %s reads %s", what, status_text(status)));

      // a run left going by the cut would load its result before this read
      set_request(1'b1, request_edge);
      wait (edge_count >= request_edge + BIST_DONE_EDGE - 300);
      read_status(status);
      if (status !== 15'h0) fail($sformatf("status 300 clocks before done reads %s", status_text(status)));
      what = $sformatf("trst_n %0d clocks after done", TAP_DONE_OFFSETS[i]);
      wait (edge_count >= request_edge + BIST_DONE_EDGE + TAP_DONE_OFFSETS[i]);
      pulse_trst_now();
      first_access_idcode(what);
      check_request(1'b0, {"after ", what});
      read_status(status);
      if (status !== 15'h0) fail($sformatf("status after %s reads %s", what, status_text(status)));

      set_request(1'b1, request_edge);
      scan_ir(IR_MBIST_STATUS);
      poll_done(request_edge + BIST_DONE_EDGE + 400, idle_edge, done_edge);
      check_bist_time(request_edge, idle_edge, done_edge, {"run after ", what});
      read_status(status);
      if (status !== 15'h7FFF) fail($sformatf("run after %s gives %s", what, status_text(status)));
      set_request(1'b0, unused);
    end
  endtask

  // Plans the five edges with tms high from Run-Test/Idle, or from Shift-DR after
  // shift_bits bits of the loaded instruction, so that the request is cleared at the
  // tck edge after pixel edge clear_at. The edge actually found is the first at which
  // the bench's tap model is in Test-Logic-Reset.
  task automatic tms_reset_at(input int clear_at, input int shift_bits, output int clear_edge,
                              output logic [63:0] shifted);
    tap_state_t state;
    int start;
    logic unused;
    shifted = '0;
    clear_edge = -1;
    start = clear_at - 4 * (shift_bits < 0 ? 4 : 9 + shift_bits);
    if (edge_count >= start)
      fail($sformatf("reset by tms planned from edge %0d, but the bench is already at %0d", start, edge_count));
    wait (edge_count >= start);
    @(posedge tck);

    if (shift_bits >= 0) begin
      tck_cycle(1'b1, 1'b0, unused);
      tck_cycle(1'b0, 1'b0, unused);
      tck_cycle(1'b0, 1'b0, unused);
      for (int i = 0; i < shift_bits; i++) tck_cycle(1'b0, 1'b0, shifted[i]);
    end

    fork
      tap_reset_by_tms();
      repeat (6) begin
        @(negedge tck);
        #(tck_period / 4.0);
        state = tap_state;
        @(posedge tck);
        if (clear_edge < 0 && state == TEST_LOGIC_RESET) clear_edge = edge_count;
      end
    join
    if (clear_edge != clear_at)
      fail($sformatf("reset by tms reached Test-Logic-Reset at edge %0d, the bench planned %0d", clear_edge, clear_at));
  endtask

  // IDCODE, a cleared request and the status, at once and after the cut run would
  // have loaded its status
  task automatic check_tms_reset(input string what, input logic [14:0] expected, input int request_edge,
                                 input bit play);
    logic [14:0] status;
    read_idcode({"after ", what});
    check_request(1'b0, {"after ", what});
    read_status(status);
    if (status !== expected)
      fail($sformatf("status after %s reads %s, expected %s", what, status_text(status), status_text(expected)));
    note($sformatf("%s: status %s", what, status_text(status)));

    if (play) begin
      repeat (16) @(negedge pix_in_clk);
      play_case(1'b0);
    end
    wait (edge_count >= request_edge + BIST_DONE_EDGE + STATUS_LOAD_EDGES + BIST_LATE_MARGIN);
    read_status(status);
    if (status !== expected)
      fail($sformatf("status reads %s after the run cut by %s would have ended, expected %s", status_text(status), what,
                     status_text(expected)));
  endtask

  task automatic full_bist_run(input string what, input bit keep_request, output int request_edge);
    logic [14:0] status;
    int idle_edge;
    int done_edge;
    int unused;
    allow(BIST_DONE_EDGE + 2000);
    set_request(1'b1, request_edge);
    scan_ir(IR_MBIST_STATUS);
    poll_done(request_edge + BIST_DONE_EDGE + 400, idle_edge, done_edge);
    check_bist_time(request_edge, idle_edge, done_edge, what);
    read_status(status);
    if (status !== 15'h7FFF) fail($sformatf("%s gives %s", what, status_text(status)));
    if (!keep_request) set_request(1'b0, unused);
  endtask

  // reset by tms in the march, while done crosses and while the status is shifted out,
  // each group followed by the case and a full run
  task automatic tms_reset_in_bist();
    logic [63:0] shifted;
    logic [14:0] status;
    logic [14:0] expected;
    int request_edge;
    int done_at;
    int clear_edge;
    int done_edges [3];
    int shift_bits;
    string what;
    string where;

    // march
    for (int i = 0; i < 3; i++) begin
      allow(BIST_DONE_EDGE + 4000);
      set_request(1'b1, request_edge);
      if (TMS_MARCH_OFFSETS[i] > 400) begin
        read_status(status);
        if (status !== 15'h0) fail($sformatf("status after a new request reads %s", status_text(status)));
      end
      shift_bits = i == TMS_MARCH_SHIFT ? 7 : -1;
      what = $sformatf("reset by tms %0d clocks into the run", TMS_MARCH_OFFSETS[i]);
      if (shift_bits >= 0) what = {what, " in a status shift"};
      tms_reset_at(request_edge + TMS_MARCH_OFFSETS[i], shift_bits, clear_edge, shifted);
      if (shift_bits > 0 && shifted[6:0] !== 7'h0)
        fail($sformatf("status shifted out in the run reads %b before the reset", shifted[6:0]));
      // the case takes longer than the rest of the run
      check_tms_reset(what, 15'h0, request_edge, i == 2);
    end
    full_bist_run("run after the resets by tms in the march", 1'b0, request_edge);

    // done crossing, the status loaded only if the request is still high at the load edge
    for (int i = 0; i < 5; i++) begin
      allow(BIST_DONE_EDGE + 4000);
      set_request(1'b1, request_edge);
      read_status(status);
      if (status !== 15'h0) fail($sformatf("status after a new request reads %s", status_text(status)));
      done_at = request_edge + BIST_DONE_EDGE;
      fork
        tms_reset_at(done_at + TMS_DONE_OFFSETS[i], -1, clear_edge, shifted);
        begin
          wait (edge_count >= done_at);
          for (int k = 0; k < 3; k++) begin
            @(posedge tck);
            done_edges[k] = edge_count;
          end
        end
      join
      if (clear_edge < done_edges[0]) where = "before the first sample of done";
      else if (clear_edge == done_edges[0]) where = "at the first sample of done";
      else if (clear_edge == done_edges[1]) where = "at the second sample of done";
      else if (clear_edge == done_edges[2]) where = "at the status load";
      else where = "after the status load";
      expected = done_edges[2] <= clear_edge ? 15'h7FFF : 15'h0;
      what = $sformatf("reset by tms %0d clocks after done, %s", clear_edge - done_at, where);
      check_tms_reset(what, expected, request_edge, 1'b0);
    end
    repeat (16) @(negedge pix_in_clk);
    play_case(1'b0);

    // status shift, the run loaded before the first reset and kept through both
    full_bist_run("run after the resets by tms while done crosses", 1'b1, request_edge);
    for (int i = 0; i < 2; i++) begin
      shift_bits = TMS_STATUS_BITS[i];
      what = $sformatf("reset by tms %0d bits into a status shift", shift_bits);
      scan_ir(IR_MBIST_STATUS);
      tms_reset_at(edge_count + 4 + 4 * (9 + shift_bits), shift_bits, clear_edge, shifted);
      for (int k = 0; k < shift_bits; k++)
        if (shifted[k] !== 1'b1) begin
          fail($sformatf("status shifted out before the %s reads %b in its first %0d bits", what, shifted[14:0],
                         shift_bits));
          break;
        end
      check_tms_reset(what, 15'h7FFF, request_edge, i == 1);
    end
    full_bist_run("run after the resets by tms in a status shift", 1'b0, request_edge);
  endtask

  task automatic test_reset_tap();
    logic [63:0] out;
    logic [14:0] status;
    int request_edge;
    int middle;
    logic unused;

    load_case(case_name);
    if (finished) return;
    clock_check_on = 1'b1;
    first_access_idcode("after trst_n");
    fork
      play_case(1'b1);
      begin
        // trst_n in the middle of an IDCODE shift, while pixels stream
        wait (streaming);
        middle = edge_count + stimulus_count / 2;
        while (edge_count < middle) read_idcode("while streaming");
        tck_cycle(1'b1, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        repeat (10) tck_cycle(1'b0, 1'b1, unused);
        pulse_trst();
        first_access_idcode("after trst_n in a shift");
        read_status(status);
        if (status !== 15'h0) fail($sformatf("status after trst_n reads %s", status_text(status)));
      end
    join

    // trst_n in a bist run
    allow(2 * BIST_DONE_EDGE + 20000);
    set_request(1'b1, request_edge);
    traffic_on = 1'b1;
    fork
      background_traffic(1'b1);
    join_none
    wait (edge_count >= request_edge + 3000);
    traffic_on = 1'b0;
    repeat (16) @(negedge pix_in_clk);
    pulse_trst();
    first_access_idcode("after trst_n in a run");
    read_status(status);
    if (status !== 15'h0) fail($sformatf("status after trst_n in a run reads %s", status_text(status)));
    wait (edge_count >= request_edge + BIST_DONE_EDGE + 200);
    read_status(status);
    if (status !== 15'h0) fail($sformatf("the run went on after trst_n: status %s", status_text(status)));
    sweep_tap_reset();
    tms_reset_in_bist();
    play_case(1'b0);
  endtask

  task automatic test_tms_in_bist();
    load_case(case_name);
    if (finished) return;
    release_pixel_reset();
    first_access_idcode("after trst_n");
    tms_reset_in_bist();
  endtask

  task automatic random_jtag(input int cycles);
    logic unused;
    int request_edge;
    tck_idle(1);
    if ($urandom_range(0, 1) != 0) set_request(1'b1, request_edge);
    repeat (cycles) tck_cycle($urandom_range(0, 2) == 0, 1'($urandom), unused);
  endtask

  task automatic random_pixels(input int cycles);
    int k;
    int run;
    k = $urandom_range(0, stimulus_count - 1);
    while (cycles > 0) begin
      run = $urandom_range(16, 2000);
      case ($urandom_range(0, 2))
        0: repeat (run) begin @(negedge pix_in_clk); drive_beat(1'b0, 16'h0000); end
        1: repeat (run) begin @(negedge pix_in_clk); drive_beat(1'($urandom), 16'($urandom)); end
        default: repeat (run) begin
          @(negedge pix_in_clk);
          drive_beat(stimulus_mem[k][16], stimulus_mem[k][15:0]);
          k = (k + 1) % stimulus_count;
        end
      endcase
      cycles -= run;
    end
  endtask

  // releases close to a clock edge
  // The window is where a release may be taken at either of two edges, in ns from the rising edge at the pins:
  // before is how far ahead of the edge it begins, after how far behind it ends. A simulation without delays
  // takes a release at the edge itself as either, so the defaults keep the edge inside both windows.
  localparam logic [15:0] BLANK_SAV = 16'hABAB;
  localparam logic [15:0] BLANK_EAV = 16'hB6B6;

  real rst_before_ns = 0.4;
  real rst_after_ns = 0.8;
  real trst_before_ns = 0.0;
  real trst_after_ns = 1.8;
  int edge_step_ps = 50;
  int edge_offsets [$];
  int edges_seen [string];

  int tck_edges = 0;

  // each interval in which a reset was held, for the timing checks of a netlist with delays
  realtime rst_low_since = 0.0;
  realtime trst_low_since = 0.0;
  string holds [$];

  always @(negedge rst_n) rst_low_since = $realtime;
  always @(posedge rst_n) holds.push_back($sformatf("reset held: rst_n %0.3f %0.3f", rst_low_since, $realtime));
  always @(negedge trst_n) trst_low_since = $realtime;
  always @(posedge trst_n) holds.push_back($sformatf("reset held: trst_n %0.3f %0.3f", trst_low_since, $realtime));

  always @(posedge tck) tck_edges <= tck_edges + 1;

  function automatic realtime pixel_edge_time(input int edge_number);
    return pix_period / 2.0 + real'(edge_number - 1) * pix_period;
  endfunction

  function automatic realtime tck_edge_time(input int edge_number);
    return pix_period / 2.0 + 2.0 + real'(edge_number - 1) * tck_period;
  endfunction

  // four-state samples of the control outputs, as scripts/reset_xcheck.py reads them
  bit xcheck_on = 1'b0;
  int xcheck_samples [string];
  int xcheck_unknown [string];

  function automatic void xcheck(input string name, input bit unknown);
    if (!xcheck_on) return;
    xcheck_samples[name]++;
    if (!unknown) return;
    xcheck_unknown[name]++;
    fail($sformatf("%s is unknown", name));
  endfunction

  always @(negedge pix_in_clk) begin
    xcheck("pix_out_valid", $isunknown(pix_out_valid));
    if (pix_out_valid === 1'b1) xcheck("pix_out_data", $isunknown(pix_out_data));
  end

  always @(pix_in_clk) begin
    #(pix_period / 4.0);
    xcheck("pix_out_clk", $isunknown(pix_out_clk));
  end

  // a two-state simulator shows z only to a comparison in a block of the module, not in a task
  bit tdo_floating = 1'b0;

  always @(negedge tck) begin
    #(tck_period / 8.0);
    tdo_floating = tdo === 1'bz;
    xcheck("tdo", tdo === 1'bx);
    if (!tdo_floating) xcheck("tdo_driven", 1'b0);
  end

  // offsets in ps: fine steps across the window and 0.1 ns beyond it, coarse ones out to almost half a period
  function automatic void make_offsets(input real before_ns, input real after_ns, input real period, input int step);
    real coarse [7] = '{-0.45, -0.3, -0.15, 0.0, 0.15, 0.3, 0.45};
    int low;
    int high;
    int offset;
    edge_offsets.delete();
    low = int'($floor((-before_ns * 1000.0 - 100.0) / real'(step))) * step;
    high = int'($ceil((after_ns * 1000.0 + 100.0) / real'(step))) * step;
    if (real'(-low) >= period * 500.0 || real'(high) >= period * 500.0)
      fail($sformatf("a window of %0.1f ns before and %0.1f ns after the edge does not fit in half a period", before_ns, after_ns));
    foreach (coarse[i]) begin
      offset = int'(coarse[i] * period * 1000.0);
      if (offset < low) edge_offsets.push_back(offset);
    end
    for (int fine = low; fine <= high; fine += step) edge_offsets.push_back(fine);
    foreach (coarse[i]) begin
      offset = int'(coarse[i] * period * 1000.0);
      if (offset > high) edge_offsets.push_back(offset);
    end
  endfunction

  // before, in or after the window, to the ps
  function automatic int edge_side(input real offset, input real before_ns, input real after_ns);
    if (int'(offset * 1000.0) < int'(-before_ns * 1000.0)) return -1;
    if (int'(offset * 1000.0) > int'(after_ns * 1000.0)) return 1;
    return 0;
  endfunction

  // random beats, case fragments and tck traffic before a reset
  task automatic edge_traffic(input int cycles);
    int k;
    int run;
    int mode;
    int tck_cycles;
    logic unused;
    k = $urandom_range(0, stimulus_count - 1);
    tck_cycles = cycles / 4;
    fork
      while (cycles > 0) begin
        run = $urandom_range(8, 48);
        mode = $urandom_range(0, 2);
        repeat (run) begin
          @(negedge pix_in_clk);
          if (mode == 0) drive_beat(1'b0, 16'h0000);
          else if (mode == 1) drive_beat(1'($urandom), 16'($urandom));
          else begin
            drive_beat(stimulus_mem[k][16], stimulus_mem[k][15:0]);
            k = (k + 1) % stimulus_count;
          end
        end
        cycles -= run;
      end
      repeat (tck_cycles) tck_cycle($urandom_range(0, 2) == 0, 1'($urandom), unused);
    join
  endtask

  // a blanking line whose SAV begins at sav_cycle, and the host bytes that follow the reset: nothing, or its
  // output line at the usual delay
  task automatic probe_pixel(input int sav_cycle, output bit accepted, input string what);
    logic [15:0] beats [8] = '{16'hFFFF, 16'h0000, 16'h0000, BLANK_SAV, 16'hFFFF, 16'h0000, 16'h0000, BLANK_EAV};
    logic [7:0] values [8] = '{8'hFF, 8'h00, 8'h00, BLANK_SAV[7:0], 8'hFF, 8'h00, 8'h00, BLANK_EAV[7:0]};
    int delay;
    accepted = 1'b0;
    wait (edge_count >= sav_cycle - 1);
    foreach (beats[i]) begin
      @(negedge pix_in_clk);
      drive_beat(1'b1, beats[i]);
    end
    @(negedge pix_in_clk);
    drive_beat(1'b0, 16'h0000);
    wait (edge_count >= sav_cycle + 3 + (design_delay < 0 ? 64 : design_delay) + 16);
    if (received.size() == 0) return;
    delay = received[0].cycle - (sav_cycle + 3);
    if (received.size() != 8) begin
      fail($sformatf("%s: %0d host bytes after the reset, the first 0x%02h at cycle %0d, the SAV at %0d", what,
                     received.size(), received[0].value, received[0].cycle, sav_cycle));
      return;
    end
    foreach (values[i])
      if (received[i].value !== values[i] || received[i].cycle != received[0].cycle + i) begin
        fail($sformatf("%s: host byte %0d is 0x%02h at cycle %0d, not the blanking line of the SAV at cycle %0d", what, i,
                       received[i].value, received[i].cycle, sav_cycle));
        return;
      end
    accepted = 1'b1;
    if (design_delay < 0) begin
      design_delay = delay;
      note($sformatf("output SAV %0d clocks after the input SAV", delay));
    end else if (delay != design_delay) begin
      fail($sformatf("%s: output SAV %0d clocks after the input SAV, not %0d", what, delay, design_delay));
    end
  endtask

  // IDCODE read with tms low at tck edge first_edge, which leaves Test-Logic-Reset if the TAP takes it, then
  // back to Test-Logic-Reset. A TAP still in reset leaves tdo floating.
  task automatic probe_tap(input int first_edge, output bit accepted, input string what);
    logic [31:0] value;
    int floating;
    logic unused;
    accepted = 1'b0;
    wait (tck_edges >= first_edge - 1);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    floating = 0;
    for (int i = 0; i < 32; i++) begin
      @(negedge tck);
      tms = i == 31;
      #(tck_period / 4.0);
      value[i] = tdo;
      if (tdo_floating) floating++;
      @(posedge tck);
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    if (floating == 0) $display("XCHECK IDCODE %h", value);
    if (floating == 0 && value === IDCODE) accepted = 1'b1;
    else if (floating != 32) fail($sformatf("%s: IDCODE reads %h with %0d bits floating", what, value, floating));
    repeat (5) tck_cycle(1'b1, 1'b0, unused);
  endtask

  // One release of rst_n, trst_n or both after traffic, offset ps from the reference edge: the pixel edge for
  // rst_n, the tck edge for trst_n alone, and for both the last pixel edge at or before the tck edge, trst_n
  // following rst_n by gap ps. The probes ask for the first access at the first edge that must take it or,
  // with early set, one edge before.
  task automatic edge_trial(input bit pixel, input bit tap, input int offset, input int gap, input bit early,
                            output bit pixel_accepted, output bit tap_accepted,
                            output real pixel_offset, output real tap_offset);
    int pixel_reference;
    int tap_reference;
    int sav_cycle;
    int access_edge;
    realtime asserted;
    realtime rst_time;
    realtime trst_time;
    string what;
    pixel_accepted = 1'b0;
    tap_accepted = 1'b0;
    allow(1200);
    received.delete();
    edge_traffic($urandom_range(16, 96));

    // a reset by tms drops any request that the traffic made, and the idle bus leaves no host byte in flight
    if (pixel) begin
      tap_reset_by_tms();
      repeat (32) begin
        @(negedge pix_in_clk);
        drive_beat(1'b0, 16'h0000);
      end
    end

    if (pixel) @(negedge pix_in_clk);
    else @(negedge tck);
    asserted = $realtime;
    if (pixel) begin
      rst_n = 1'b0;
      received.delete();
    end
    if (tap) begin
      jtag_check_on = 1'b0;
      tms = 1'b1;
      trst_n = 1'b0;
    end

    // each reset at least its minimum length
    if (tap) begin
      tap_reference = tck_edges + 1;
      while (tck_edge_time(tap_reference) - 0.5 * tck_period < asserted + 2.0 * tck_period) tap_reference++;
    end
    if (pixel && tap) begin
      pixel_reference = int'($floor((tck_edge_time(tap_reference) - pix_period / 2.0) / pix_period)) + 1;
      rst_time = pixel_edge_time(pixel_reference) + real'(offset) / 1000.0;
      trst_time = rst_time + real'(gap) / 1000.0;
    end else if (pixel) begin
      pixel_reference = edge_count + 4;
      rst_time = pixel_edge_time(pixel_reference) + real'(offset) / 1000.0;
    end else begin
      trst_time = tck_edge_time(tap_reference) + real'(offset) / 1000.0;
    end

    // the first access at E + 2, where E is the later edge that may take the release
    if (pixel) begin
      pixel_offset = rst_time - pixel_edge_time(pixel_reference);
      sav_cycle = pixel_reference + (edge_side(pixel_offset, rst_before_ns, rst_after_ns) < 0 ? 0 : 1) + (early ? 1 : 2);
    end
    if (tap) begin
      tap_offset = trst_time - tck_edge_time(tap_reference);
      access_edge = tap_reference + (edge_side(tap_offset, trst_before_ns, trst_after_ns) < 0 ? 0 : 1) + (early ? 1 : 2);
    end
    what = $sformatf("%s%s released %0.3f ns from the edge, %s access", pixel ? "rst_n" : "", tap ? (pixel ? " and trst_n" : "trst_n") : "",
                     pixel ? pixel_offset : tap_offset, early ? "early" : "first");

    fork
      if (pixel) begin
        #(rst_time - $realtime);
        rst_n = 1'b1;
      end
      if (tap) begin
        #(trst_time - $realtime);
        trst_n = 1'b1;
      end
      if (pixel) probe_pixel(sav_cycle, pixel_accepted, what);
      if (tap) probe_tap(access_edge, tap_accepted, what);
    join
    jtag_check_on = 1'b1;
  endtask

  // Outside the window the release is taken at the stated edge, so the early access must fail and the first
  // succeed. Inside it either edge may take it, and the early access tells which.
  function automatic void judge_edge(input string name, input real offset, input real before_ns, input real after_ns,
                                     input bit early, input bit first);
    string side;
    string taken;
    side = edge_side(offset, before_ns, after_ns) < 0 ? "before" : edge_side(offset, before_ns, after_ns) > 0 ? "after" : "window";
    if (side == "before") taken = early ? "a clock earlier" : "at the edge";
    else taken = early ? "at the edge" : "at the next edge";
    if (!first) fail($sformatf("%s released %0.3f ns from the edge: the first access allowed was not taken", name, offset));
    if (side != "window" && early)
      fail($sformatf("%s released %0.3f ns from the edge: taken one edge earlier than the window allows", name, offset));
    edges_seen[{name, " ", side, " ", taken}]++;
    note($sformatf("%s %7.3f ns: %s, taken %s", name, offset, side == "window" ? "in the window" : {side, " the window"}, taken));
  endfunction

  task automatic edge_release(input bit pixel, input bit tap, input int offset, input int gap);
    bit pixel_early;
    bit tap_early;
    bit pixel_first;
    bit tap_first;
    real pixel_offset;
    real tap_offset;
    edge_trial(pixel, tap, offset, gap, 1'b1, pixel_early, tap_early, pixel_offset, tap_offset);
    edge_trial(pixel, tap, offset, gap, 1'b0, pixel_first, tap_first, pixel_offset, tap_offset);
    if (pixel) judge_edge("rst_n", pixel_offset, rst_before_ns, rst_after_ns, pixel_early, pixel_first);
    if (tap) judge_edge("trst_n", tap_offset, trst_before_ns, trst_after_ns, tap_early, tap_first);
  endtask

  task automatic sweep_reset_edges();
    int count;
    void'($value$plusargs("rst_before_ns=%f", rst_before_ns));
    void'($value$plusargs("rst_after_ns=%f", rst_after_ns));
    void'($value$plusargs("trst_before_ns=%f", trst_before_ns));
    void'($value$plusargs("trst_after_ns=%f", trst_after_ns));
    void'($value$plusargs("edge_step_ps=%d", edge_step_ps));
    note($sformatf("reset edges: rst_n window %0.1f ns before to %0.1f ns after the edge, trst_n %0.1f to %0.1f, steps of %0d ps",
                   rst_before_ns, rst_after_ns, trst_before_ns, trst_after_ns, edge_step_ps));
    $display("XCHECK checks from %0.1f ns", $realtime);
    xcheck_on = 1'b1;
    stream_mode = 2;
    edges_seen.delete();

    make_offsets(rst_before_ns, rst_after_ns, pix_period, edge_step_ps);
    count = edge_offsets.size();
    foreach (edge_offsets[i]) edge_release(1'b1, 1'b0, edge_offsets[i], 0);
    make_offsets(trst_before_ns, trst_after_ns, tck_period, edge_step_ps);
    count += edge_offsets.size();
    foreach (edge_offsets[i]) edge_release(1'b0, 1'b1, edge_offsets[i], 0);

    // both at one instant, and trst_n 2 ns later, where each stands at the same offset from its own edge
    make_offsets(rst_before_ns, rst_after_ns, pix_period, 2 * edge_step_ps);
    count += 2 * edge_offsets.size();
    foreach (edge_offsets[i]) begin
      edge_release(1'b1, 1'b1, edge_offsets[i], 0);
      edge_release(1'b1, 1'b1, edge_offsets[i], 2000);
    end

    foreach (holds[i]) note(holds[i]);
    foreach (edges_seen[outcome]) note($sformatf("reset edges: %s %0d", outcome, edges_seen[outcome]));
    note($sformatf("reset edges: %0d releases", count));
    xcheck_on = 1'b0;
    foreach (xcheck_samples[name])
      $display("XCHECK COUNT %s %0d %0d", name, xcheck_samples[name], xcheck_unknown.exists(name) ? xcheck_unknown[name] : 0);
    $display("XCHECK END");
    stream_mode = 0;
  endtask

  task automatic test_reset_edges();
    load_case(case_name);
    if (finished) return;
    @(negedge pix_in_clk);
    rst_n = 1'b1;
    repeat (8) @(negedge pix_in_clk);
    sweep_reset_edges();
  endtask

  task automatic test_reset_both();
    int seed;
    int length;
    logic [14:0] status;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_case(case_name);
    if (finished) return;
    length = $urandom_range(2000, 20000);
    allow(length + stimulus_count + 4 * line_period + 8192);
    note($sformatf("seed %0d: %0d clocks of random activity", seed, length));
    release_pixel_reset();
    stream_mode = 2;
    fork
      random_pixels(length);
      random_jtag(length / 4);
    join

    // both resets at once
    @(negedge pix_in_clk);
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    received.delete();
    parser_restart();
    drive_beat(1'b0, 16'h0000);
    repeat (2) @(negedge pix_in_clk);
    fork
      play_case(1'b1);
      begin
        #(2.0 * tck_period);
        trst_n = 1'b1;
        first_access_idcode("after both resets");
        read_status(status);
        if (status !== 15'h0) fail($sformatf("status after both resets reads %s", status_text(status)));
      end
    join
    sweep_reset_edges();
  endtask

  initial begin : main
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
      disable main;
    end
    void'($value$plusargs("cases=%s", cases_dir));
    case (test_name)
      "reset_tap", "tms_in_bist", "mbist": case_name = "extremes";
      "reset_both", "reset_edges": case_name = "config";
      "jtag": case_name = "wide_row";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    note($sformatf("test %s", test_name));
    power_on();
    case (test_name)
      "workload", "config", "edge_480", "edge_472", "errors", "extremes", "reset_pixel": test_stream();
      "reset_tap": test_reset_tap();
      "tms_in_bist": test_tms_in_bist();
      "reset_both": test_reset_both();
      "reset_edges": test_reset_edges();
      "jtag": test_jtag();
      "mbist": test_mbist(1'b0);
      "mbist_fault": test_mbist(1'b1);
      "bist_crossing": test_bist_crossing();
      "bist_in_frame": test_bist_in_frame();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
