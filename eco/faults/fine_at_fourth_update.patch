# step_fine from the fourth training update after a restore, one update early
--- a/rtl/lms_adapter.sv
+++ b/rtl/lms_adapter.sv
@@ -288,7 +288,7 @@
   logic fine_shift;
 
   assign fine_shift = (step_fine != '0)
-    && ((start_updates == 3'(START_UPDATES)) || ((start_updates == 3'(START_UPDATES - 1)) && |pair_training));
+    && ((start_updates >= 3'(START_UPDATES - 1)) || ((start_updates == 3'(START_UPDATES - 2)) && |pair_training));
 
   always_ff @(posedge clk_half) begin
     pair_step <= fine_shift ? step_fine : step;
