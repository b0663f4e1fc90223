# step_fine from the sixth training update, the pair in flight left out of the count
--- a/rtl/lms_adapter.sv
+++ b/rtl/lms_adapter.sv
@@ -288,7 +288,7 @@
   logic fine_shift;
 
   assign fine_shift = (step_fine != '0)
-    && ((start_updates == 3'(START_UPDATES)) || ((start_updates == 3'(START_UPDATES - 1)) && |pair_training));
+    && (start_updates == 3'(START_UPDATES));
 
   always_ff @(posedge clk_half) begin
     pair_step <= fine_shift ? step_fine : step;
