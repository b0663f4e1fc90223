deliberate test bug: step and step_fine pass one more clk_half register before the pair takes them, so a CONTROL write reaches the shift one clk_half edge late
--- a/rtl/lms_adapter.sv
+++ b/rtl/lms_adapter.sv
@@ -290,8 +290,16 @@
   assign fine_shift = (step_fine != '0)
     && ((start_updates == 3'(START_UPDATES)) || ((start_updates == 3'(START_UPDATES - 1)) && |pair_training));
 
+  logic [3:0] step_late;
+  logic [3:0] step_fine_late;
+
+  always_ff @(posedge clk_half) begin
+    step_late <= step;
+    step_fine_late <= step_fine;
+  end
+
   always_ff @(posedge clk_half) begin
-    pair_step <= fine_shift ? step_fine : step;
+    pair_step <= fine_shift ? step_fine_late : step_late;
   end
 
   assign err_start = start_sum[SUM_W-1:2];
