diff --git a/rtl/pass2_timing.sv b/rtl/pass2_timing.sv
index 8c2a865..6e07f42 100644
--- a/rtl/pass2_timing.sv
+++ b/rtl/pass2_timing.sv
@@ -353,12 +353,15 @@ module pass2_timing (
         end
     end
 
-    // pass-two shadow load as the replay of row 0 starts
+    // Pass two loads its shadow copy as the replay of row 0 starts, for a
+    // rejected frame too, whose replay sends the status packet under that copy.
+    // Lines ahead of the first frame after a reset also read row 0, and load a
+    // copy that no frame uses.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             load_pass2 <= 1'b0;
         end else begin
-            load_pass2 <= replay_active & first_row & (line_time == 12'd1);
+            load_pass2 <= started & first_row & (line_time == 12'd1);
         end
     end
 
