diff -ruN a/tb/purslane_lane_tb.sv b/tb/purslane_lane_tb.sv
--- a/tb/purslane_lane_tb.sv
+++ b/tb/purslane_lane_tb.sv
@@ -48,12 +48,12 @@
   localparam logic [6:0] REG_LANE_INFO = 7'h09;
   localparam int REGISTER_COUNT = 10;
 
-  localparam logic [31:0] CONTROL_RESET = 32'h0000_00C3;
+  localparam logic [31:0] CONTROL_RESET = 32'h0000_0CC3;
   localparam logic [31:0] SLICER_RESET = 32'h0000_6020;
   localparam logic [31:0] QUALITY_RESET = 32'h0000_0040;
   localparam logic [31:0] LANE_INFO_VALUE = {16'h5045, 8'(SNAP_WORDS), 8'(TAPS)};
 
-  localparam logic [31:0] CONTROL_MASK = 32'h0000_00F3;
+  localparam logic [31:0] CONTROL_MASK = 32'h0000_0FF3;
   localparam logic [31:0] SLICER_MASK = 32'h0000_FFFF;
   localparam logic [31:0] QUALITY_MASK = 32'h0000_0FFF;
   localparam logic [31:0] SNAP_SELECT_MASK = 32'h0007_037F;
@@ -3908,6 +3908,33 @@
     test_offset_command();
   endtask
 
+  // Fine step of the later training updates
+
+  task automatic test_step_fine();
+    logic [31:0] value;
+
+    // every step_fine value reads back, and the lane reset restores 12
+    for (int fine = 0; fine < 16; fine++) begin
+      value = random_word();
+      value[11:8] = 4'(fine);
+      reg_write(REG_CONTROL, value);
+      reg_expect(REG_CONTROL, read_value(REG_CONTROL, value), '1);
+    end
+    lane_reset_pulse(LANE_RESET_MIN_CYCLES);
+    wait_ring_cycles(RECOVERY_RING_CYCLES);
+    reg_expect(REG_CONTROL, CONTROL_RESET, '1);
+
+    // Step 6 for the first four updates of each training and step_fine 8 from the fifth on. The case's
+    // decisions or snapshots differ for a switch at the fourth or the sixth update, and for a count that
+    // the restore does not clear.
+    run_vectors("step_fine", 1'b0);
+
+    // The same stimulus with CONTROL[11:8] at 0 adapts with step alone.
+    lane_reset_pulse(LANE_RESET_MIN_CYCLES);
+    wait_ring_cycles(RECOVERY_RING_CYCLES);
+    run_vectors("step_fine_off", 1'b0);
+  endtask
+
   // Dispatch
 
   // About three times each run's simulated time at 1 ns.
@@ -3923,7 +3950,10 @@
   task automatic run_test(string name);
     case (name)
       "workload": run_vectors("workload", 1'b1);
-      "adapt": run_vectors("adapt", 1'b0);
+      "adapt": begin
+        run_vectors("adapt", 1'b0);
+        test_step_fine();
+      end
       "diverge": begin
         run_vectors("diverge", 1'b0);
         // The case must end on a real divergence, a saturated tap.
@@ -3979,6 +4009,7 @@
       "reset_nack": test_reset_nack();
       "divergence_margin": test_divergence_margin();
       "replay_edge": test_replay_edge();
+      "step_fine": test_step_fine();
       default: fatal({"unknown test '", name, "'"});
     endcase
   endtask
