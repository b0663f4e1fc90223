diff -ruN a/rtl/lane_registers.sv b/rtl/lane_registers.sv
--- a/rtl/lane_registers.sv
+++ b/rtl/lane_registers.sv
@@ -21,6 +21,7 @@
   output logic               adapt_en,
   output logic               dc_track_en,
   output logic [3:0]         step,
+  output logic [3:0]         step_fine,
   output logic [7:0]         level_inner,
   output logic [7:0]         level_outer,
   output logic [MEAN_W-1:0]  threshold,
@@ -104,6 +105,7 @@
       adapt_en <= 1'b1;
       dc_track_en <= 1'b1;
       step <= 4'd12;
+      step_fine <= 4'd12;
       level_inner <= 8'd32;
       level_outer <= 8'd96;
       threshold <= 12'd64;
@@ -116,6 +118,7 @@
           adapt_en <= data[0];
           dc_track_en <= data[1];
           step <= data[7:4];
+          step_fine <= data[11:8];
         end
         ADDR_SLICER: begin
           level_inner <= data[7:0];
@@ -206,6 +209,7 @@
         read_data[0] = adapt_en;
         read_data[1] = dc_track_en;
         read_data[7:4] = step;
+        read_data[11:8] = step_fine;
       end
       ADDR_SLICER: begin
         read_data[7:0] = level_inner;
diff -ruN a/rtl/lms_adapter.sv b/rtl/lms_adapter.sv
--- a/rtl/lms_adapter.sv
+++ b/rtl/lms_adapter.sv
@@ -21,6 +21,7 @@
 
   input  logic                         adapt_en,
   input  logic [3:0]                   step,
+  input  logic [3:0]                   step_fine,
   input  logic [MEAN_W-1:0]            threshold,
 
   input  logic                         restore_load,
@@ -130,7 +131,7 @@
 
   // Input register
   // Terms 0 to 3 come from the held word, terms 4 to 7 from the error register.
-  // The step is taken with the pair, so one update never mixes two step values.
+  // The shift is taken with the pair, so one update never mixes two values.
   logic [TERMS-1:0][ERR_W-1:0] term_error;
   logic [TERMS-1:0][E3_W-1:0]  term_error3;
   logic [1:0][SPAN-1:0][1:0]   pair_symbol;
@@ -143,7 +144,6 @@
     term_error <= {odd_error, hold_error};
     term_error3 <= {odd_error3, hold_error3};
     pair_symbol <= {odd_symbol, hold_symbol};
-    pair_step <= step;
   end
 
   always_ff @(posedge clk_half) begin
@@ -279,6 +279,21 @@
     end
   end
 
+  // Shift of the pair taken now
+  // Training updates 1 to 4 after a restore shift by step, the later ones by
+  // step_fine. The pair now in the input register is counted before its update
+  // lands, so the count here is start_updates plus that pair. A step_fine of 0
+  // keeps every update on step, as release 1.1 had it. The pair taken at a
+  // restore edge never adapts, so its shift is left to the count.
+  logic fine_shift;
+
+  assign fine_shift = (step_fine != '0)
+    && ((start_updates == 3'(START_UPDATES)) || ((start_updates == 3'(START_UPDATES - 1)) && |pair_training));
+
+  always_ff @(posedge clk_half) begin
+    pair_step <= fine_shift ? step_fine : step;
+  end
+
   assign err_start = start_sum[SUM_W-1:2];
   assign err_end = end_sum[SUM_W-1:2];
 
diff -ruN a/rtl/purslane_lane.sv b/rtl/purslane_lane.sv
--- a/rtl/purslane_lane.sv
+++ b/rtl/purslane_lane.sv
@@ -98,6 +98,7 @@
   logic adapt_en;
   logic dc_track_en;
   logic [3:0] step;
+  logic [3:0] step_fine;
   logic [7:0] level_inner;
   logic [7:0] level_outer;
   logic [MEAN_W-1:0] threshold;
@@ -233,6 +234,7 @@
     .gate_s7(gate_s7),
     .adapt_en(adapt_en),
     .step(step),
+    .step_fine(step_fine),
     .threshold(threshold),
     .restore_load(restore_half_load),
     .restore_taps(restore_taps),
@@ -324,6 +326,7 @@
     .adapt_en(adapt_en),
     .dc_track_en(dc_track_en),
     .step(step),
+    .step_fine(step_fine),
     .level_inner(level_inner),
     .level_outer(level_outer),
     .threshold(threshold),
