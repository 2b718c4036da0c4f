diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 7b0a314..3e081cf 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -22,6 +22,7 @@ class Stream:
         self.period = period
         self.cycles = []
         self.junk = junk
+        self.lines = 0
 
     def idle(self, count):
         for _ in range(count):
@@ -37,6 +38,7 @@ class Stream:
             if gap is not None and index == gap[0]:
                 self.idle(gap[1])
             self.cycles.append((1, beat))
+        self.lines += 1
         used = len(self.cycles) - start
         if used > self.period - 16:
             raise ValueError("line does not fit its period")
@@ -278,12 +280,34 @@ def case_edge_472():
     return {"cycles": stream.cycles, "period": period}
 
 
+# a rejected frame's status packet follows the CONTROL.status that pass two copies
+# when it starts the replay of the frame's row 0, 16 lines after it
+
+REJECTED_WIDTH = 48
+
+
+def rejected_frame(stream, rng):
+    """a frame of one row of an illegal width, ended by the blanking line after it;
+    returns the number of that blanking line"""
+    stream.frame([[random_word(rng, 0.0) for _ in range(REJECTED_WIDTH)]])
+    stream.blanking()
+    return stream.lines - 1
+
+
 def case_errors():
     rng = random.Random(501)
     width, period = 64, 4 * 64 + 96
     stream = Stream(period)
     stream.idle(LEAD_IN)
 
+    # status off, and a rejected frame first after the reset, which sends no packet
+    stream.blanking(packet(write_pair(register("CONTROL"), model.CORRECT | model.SAT_EXCLUDE)))
+    first_rejected = rejected_frame(stream, rng)
+    for _ in range(TAIL):
+        stream.blanking()
+    stream.blanking(packet(write_pair(register("CONTROL"),
+                                      model.CORRECT | model.SAT_EXCLUDE | model.STATUS)))
+
     # packet with a single trailing beat, then a code with a wrong protection bit
     stream.blanking(packet(write_pair(register("AMP_THRESHOLD"), 32),
                            [model.guarded_beat(0x1555)]))
@@ -320,8 +344,28 @@ def case_errors():
     stream.frame(row_scene(width, 16, 4, rng, seed_shift=0.6))
     for _ in range(TAIL):
         stream.blanking()
+
+    # an accepted frame with status off, then status on and a rejected frame, whose packet
+    # is the only one; it ends over 16 lines after the accepted frame, so it replaces no
+    # status that is still held
+    stream.blanking(packet(write_pair(register("CONTROL"), model.CORRECT | model.SAT_EXCLUDE)))
+    stream.frame(row_scene(width, 16, 4, rng, seed_shift=0.7))
+    accepted_end = stream.lines
+    stream.blanking()
+    stream.blanking()
+    stream.blanking(packet(write_pair(register("CONTROL"),
+                                      model.CORRECT | model.SAT_EXCLUDE | model.STATUS)))
+    for _ in range(16):
+        stream.blanking()
+    last_rejected = rejected_frame(stream, rng)
+    if last_rejected - accepted_end <= model.REPLAY:
+        raise ValueError("the rejected frame ends within 16 lines of the accepted one")
+    for _ in range(TAIL):
+        stream.blanking()
     stream.idle(RUN_OUT)
-    return {"cycles": stream.cycles, "period": period, "unspecified": (16 + 24) * width}
+    return {"cycles": stream.cycles, "period": period, "unspecified": (16 + 24) * width,
+            "no_status": [first_rejected + model.REPLAY, accepted_end + model.REPLAY],
+            "status": [(last_rejected + model.REPLAY, 8, REJECTED_WIDTH // 8, 0, model.GEOMETRY, 1)]}
 
 
 def case_wide_row():
@@ -578,6 +622,11 @@ def summary(items):
             f"unwrap_error {flags[2]}")
 
 
+def status_fields(line):
+    status = [byte & 0x7F for _, byte, _ in line.items[5:11]]
+    return (line.number, status[0] | status[1] << 7, status[2], status[3], status[4], status[5])
+
+
 def generate(name, out):
     started = time.time()
     case = CASES[name]()
@@ -594,6 +643,20 @@ def generate(name, out):
     if chip.unknown and not case.get("unspecified"):
         raise RuntimeError(f"{name}: results read unwritten memory: {chip.unknown[:4]}")
 
+    statuses = [line for line in lines
+                if any(byte == model.STATUS_HEADER and kind == model.SYNC
+                       for kind, byte, _ in line.items[4:5])]
+    if "bist" in case and (not statuses or statuses[0].items[5][1] & 0x7F != 1):
+        raise RuntimeError(f"{name}: no status of frame 1 after the release")
+    packets = [status_fields(line) for line in statuses]
+    for number in case.get("no_status", []):
+        if any(packet[0] == number for packet in packets):
+            raise RuntimeError(f"{name}: a status packet in output line {number}, where the rule asks for none")
+    for wanted in case.get("status", []):
+        if wanted not in packets:
+            raise RuntimeError(f"{name}: no status packet (output line, frame, C, T, errors, writes) {wanted} "
+                               f"among {packets}")
+
     folder = os.path.join(out, name)
     os.makedirs(folder, exist_ok=True)
     write_lines(os.path.join(folder, "stimulus.hex"),
@@ -615,11 +678,6 @@ def generate(name, out):
     write_lines(os.path.join(folder, "info.hex"), [f"{value:08X}" for value in info])
 
     elapsed = time.time() - started
-    statuses = [line for line in lines
-                if any(byte == model.STATUS_HEADER and kind == model.SYNC
-                       for kind, byte, _ in line.items[4:5])]
-    if "bist" in case and (not statuses or statuses[0].items[5][1] & 0x7F != 1):
-        raise RuntimeError(f"{name}: no status of frame 1 after the release")
     print(f"{name}: {len(cycles)} cycles, {len(items)} bytes, {len(pixels)} results, "
           f"{unspecified} unspecified, {len(statuses)} status packets, "
           f"{len(before)} bytes before reset, {elapsed:.1f} s")
@@ -629,11 +687,9 @@ def generate(name, out):
               f"{'completed' if completes else 'aborted'}; datapath reset at {reset_cycle} "
               f"for {reset_length} clocks")
     print(f"    {summary(items)}")
-    for line in statuses:
-        status = [byte & 0x7F for _, byte, _ in line.items[5:11]]
-        number = status[0] | status[1] << 7
-        print(f"    status in output line {line.number}: frame {number}, C {status[2]}, "
-              f"T {status[3]}, errors {status[4]:05b}, writes {status[5]}")
+    for number, frame, columns, tile_rows, errors, writes in packets:
+        print(f"    status in output line {number}: frame {frame}, C {columns}, "
+              f"T {tile_rows}, errors {errors:05b}, writes {writes}")
 
 
 def main():
diff --git a/tests/tb/felsite_tb.sv b/tests/tb/felsite_tb.sv
index 1559846..e296602 100644
--- a/tests/tb/felsite_tb.sv
+++ b/tests/tb/felsite_tb.sv
@@ -34,6 +34,8 @@ module felsite_tb;
   localparam int TMS_STATUS_BITS [2] = '{7, 14};
 
   localparam int LATENCY_LIMIT = 64;
+  localparam int REPLAY_LINES = 16;
+  localparam int MAX_ROWS = 480;
   localparam real CLOCKS_PER_PIXEL_LIMIT = 4.0;
 
   // ports
@@ -327,6 +329,17 @@ module felsite_tb;
   int input_savs [$];
   int sav_delay = -1;
 
+  // input lines taken since the last release, for the peak window
+  typedef struct {
+    int sav;
+    bit field;
+    bit blank;
+    int beats;
+  } input_line_t;
+
+  input_line_t input_lines [$];
+  int line_beats = 0;
+
   function automatic bit code_ok(input logic [7:0] code);
     return code[7] && code[3:0] == {code[5] ^ code[4], code[6] ^ code[4], code[6] ^ code[5], code[6] ^ code[5] ^ code[4]};
   endfunction
@@ -337,12 +350,23 @@ module felsite_tb;
       return;
     end
     if (!valid) return;
+    line_beats++;
     if (decode_count >= 3 && decode_beats[0] == 16'hFFFF && decode_beats[1] == 16'h0000 && decode_beats[2] == 16'h0000 &&
-        data[15:8] == data[7:0] && code_ok(data[7:0]) && !data[4]) begin
+        data[15:8] == data[7:0] && code_ok(data[7:0])) begin
+      // data beats of the open line, up to the preamble of this code
+      if (input_lines.size() != 0 && input_lines[input_lines.size() - 1].beats < 0)
+        input_lines[input_lines.size() - 1].beats = line_beats - 4;
       // a line that starts within two edges of a reset's release may or may not
       // count; after bist the first one taken must start at the second edge
-      if (decode_cycles[0] >= release_edge + 2) input_savs.push_back(cycle);
-      else if (!release_sharp) delay_check = 1'b0;
+      if (!data[4]) begin
+        if (decode_cycles[0] >= release_edge + 2) begin
+          input_savs.push_back(cycle);
+          input_lines.push_back('{sav: decode_cycles[0], field: data[6], blank: data[5], beats: -1});
+          line_beats = 0;
+        end else if (!release_sharp) begin
+          delay_check = 1'b0;
+        end
+      end
     end
     decode_beats[0] = decode_beats[1];
     decode_beats[1] = decode_beats[2];
@@ -521,6 +545,7 @@ module felsite_tb;
   function automatic void open_segment(input int release_at, input bit sharp = 1'b0);
     parser_restart();
     input_savs.delete();
+    input_lines.delete();
     sav_delay = -1;
     delay_check = 1'b1;
     release_edge = release_at;
@@ -907,6 +932,72 @@ module felsite_tb;
     clock_check_on = 1'b1;
   endtask
 
+  // peak window of the power figures: the longest run of input lines, the last of
+  // equal ones, in which a line and the line 16 before it are both rows of accepted
+  // frames, so that pass one and pass two both run at full rate
+  function automatic void peak_window();
+    bit row [];
+    bit in_frame;
+    bit accepted;
+    int count;
+    int width;
+    int y;
+    int length;
+    int best;
+    int first;
+    count = input_lines.size();
+    row = new[count];
+    in_frame = 1'b0;
+    accepted = 1'b0;
+    y = 0;
+    for (int n = 0; n < count; n++) begin
+      row[n] = 1'b0;
+      if (input_lines[n].blank) begin
+        in_frame = 1'b0;
+        continue;
+      end
+      if (input_lines[n].field) begin
+        in_frame = 1'b1;
+        y = 0;
+        width = input_lines[n].beats / 4;
+        accepted = input_lines[n].beats >= 0 && input_lines[n].beats % 4 == 0 &&
+                   width >= 64 && width <= 640 && width % 8 == 0;
+      end
+      if (in_frame) begin
+        row[n] = accepted && y < MAX_ROWS;
+        y++;
+      end
+    end
+
+    length = 0;
+    best = 0;
+    first = -1;
+    for (int n = REPLAY_LINES; n < count; n++) begin
+      if (row[n] && row[n - REPLAY_LINES]) begin
+        length++;
+        if (length >= best) begin
+          best = length;
+          first = n - length + 1;
+        end
+      end else begin
+        length = 0;
+      end
+    end
+
+    if (best == 0) begin
+      fail($sformatf("no peak window: of the %0d input lines none is a row of an accepted frame while the line 16 before it is one too",
+                     count));
+      return;
+    end
+    if (first + best >= count) begin
+      fail($sformatf("the peak window from input line %0d ends at the last line, so peak_end_ns has no SAV", first));
+      return;
+    end
+    note($sformatf("peak window: input lines %0d to %0d, %0d lines", first, first + best - 1, best));
+    $display("FIGURE peak_start_ns %0.1f", (real'(input_lines[first].sav) - 0.5) * pix_period);
+    $display("FIGURE peak_end_ns %0.1f", (real'(input_lines[first + best].sav) - 0.5) * pix_period);
+  endfunction
+
   // tests
   task automatic test_stream();
     load_case(case_name);
@@ -914,6 +1005,7 @@ module felsite_tb;
     if (test_name == "reset_pixel" && reset_cycle < 0) fail($sformatf("case %s has no reset", case_name));
     clock_check_on = 1'b1;
     play_case(1'b1);
+    if (test_name == "workload") peak_window();
     if (test_name == "reset_pixel") reset_after_writes();
   endtask
 
