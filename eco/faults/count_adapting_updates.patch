deliberate test bug: the fine step counts only the training updates that adapt, so an update with adapt_en clear is left out of the count
--- a/rtl/lms_adapter.sv
+++ b/rtl/lms_adapter.sv
@@ -286,9 +286,17 @@
   // keeps every update on step, as release 1.1 had it. The pair taken at a
   // restore edge never adapts, so its shift is left to the count.
   logic fine_shift;
+  logic [2:0] adapt_updates;
+
+  always_ff @(posedge clk_half) begin
+    if (rst || restore_load)
+      adapt_updates <= '0;
+    else if (|pair_adapt && adapt_updates != 3'(START_UPDATES))
+      adapt_updates <= adapt_updates + 1'b1;
+  end
 
   assign fine_shift = (step_fine != '0)
-    && ((start_updates == 3'(START_UPDATES)) || ((start_updates == 3'(START_UPDATES - 1)) && |pair_training));
+    && ((adapt_updates == 3'(START_UPDATES)) || ((adapt_updates == 3'(START_UPDATES - 1)) && |pair_adapt));
 
   always_ff @(posedge clk_half) begin
     pair_step <= fine_shift ? step_fine : step;
