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
@@ -1304,6 +1304,62 @@
     logic [127:0] samples;
   } stimulus_t;
 
+  // Register accesses that a case makes while its stimulus runs, and for each write whose landing edge matters the
+  // model's outcome at every clk_qtr edge that it can land on.
+  typedef struct {
+    bit write;
+    int line;
+    logic [6:0] addr;
+    logic [31:0] data;
+    logic [31:0] mask;
+    int earliest;
+    int latest;
+    bit swept;
+    int tag;
+  } access_t;
+
+  typedef struct {
+    int write;
+    string kind;
+    logic [6:0] link;
+  } landing_t;
+
+  typedef struct {
+    int write;
+    int number;
+    int low;
+    int high;
+    int first;
+    int last;
+  } outcome_t;
+
+  typedef struct {
+    int write;
+    int number;
+    int line;
+    logic [31:0] data;
+  } outcome_decision_t;
+
+  typedef struct {
+    int write;
+    int number;
+    int copy;
+    int word;
+    logic [63:0] data;
+  } outcome_word_t;
+
+  typedef struct {
+    string kind;
+    int update;
+  } needed_t;
+
+  access_t accesses [$];
+  landing_t landings [$];
+  outcome_t outcomes [$];
+  outcome_decision_t outcome_decisions [$];
+  outcome_word_t outcome_words [$];
+  needed_t needed [$];
+
   task automatic read_lines(string path, output bit found, ref string lines [$]);
     int file;
     int status;
@@ -1328,6 +1384,221 @@
     $fclose(file);
   endtask
 
+  // The accesses and landings files are optional, and a case without them makes no access while it runs.
+  task automatic read_accesses(string directory);
+    string lines [$];
+    bit found;
+    accesses.delete();
+    read_lines({directory, "/writes.txt"}, found, lines);
+    foreach (lines[i]) begin
+      access_t entry;
+      string operation;
+      logic [31:0] addr;
+      int fields;
+      entry.tag = -1;
+      entry.earliest = -1;
+      entry.latest = -1;
+      entry.swept = 1'b0;
+      entry.mask = '1;
+      fields = $sscanf(lines[i], "%s", operation);
+      entry.write = operation == "W";
+      if (entry.write)
+        fields = $sscanf(lines[i], "%s %d %h %h %d %d %d", operation, entry.line, addr, entry.data, entry.earliest,
+                         entry.latest, entry.swept);
+      else if (operation == "R")
+        fields = $sscanf(lines[i], "%s %d %h %h %h", operation, entry.line, addr, entry.data, entry.mask);
+      if (fields != (entry.write ? 7 : 5) || (accesses.size() > 0 && entry.line < accesses[$].line))
+        fatal($sformatf("writes line %0d unreadable or out of order: %s", i, lines[i]));
+      entry.addr = addr[6:0];
+      accesses.push_back(entry);
+    end
+  endtask
+
+  task automatic read_landings(string directory);
+    string lines [$];
+    bit found;
+    landings.delete();
+    outcomes.delete();
+    outcome_decisions.delete();
+    outcome_words.delete();
+    needed.delete();
+    read_lines({directory, "/landings.txt"}, found, lines);
+    foreach (lines[i]) begin
+      string operation;
+      logic [31:0] value;
+      landing_t landing;
+      outcome_t outcome;
+      outcome_decision_t decision;
+      outcome_word_t word;
+      needed_t update;
+      int fields;
+      fields = $sscanf(lines[i], "%s", operation);
+      case (operation)
+        "A": begin
+          fields = $sscanf(lines[i], "%s %d %s %h", operation, landing.write, landing.kind, value) == 4;
+          landing.link = value[6:0];
+          landings.push_back(landing);
+        end
+        "C": begin
+          fields = $sscanf(lines[i], "%s %d %d %d %d %d %d", operation, outcome.write, outcome.number, outcome.low,
+                           outcome.high, outcome.first, outcome.last) == 7;
+          outcomes.push_back(outcome);
+        end
+        "D": begin
+          fields = $sscanf(lines[i], "%s %d %d %d %h", operation, decision.write, decision.number, decision.line,
+                           decision.data) == 5;
+          outcome_decisions.push_back(decision);
+        end
+        "S": begin
+          fields = $sscanf(lines[i], "%s %d %d %d %d %h", operation, word.write, word.number, word.copy, word.word,
+                           word.data) == 6;
+          outcome_words.push_back(word);
+        end
+        "N": begin
+          fields = $sscanf(lines[i], "%s %s %d", operation, update.kind, update.update) == 3;
+          needed.push_back(update);
+        end
+        default: fields = 0;
+      endcase
+      if (fields != 1)
+        fatal($sformatf("landings line %0d unreadable: %s", i, lines[i]));
+    end
+  endtask
+
+  // A swept write is one whose outcomes landings.txt gives, edge by edge.
+  function automatic void check_swept(string name);
+    int write;
+    bit listed;
+    write = 0;
+    foreach (accesses[i]) begin
+      if (!accesses[i].write)
+        continue;
+      listed = 1'b0;
+      foreach (landings[l])
+        if (landings[l].write == write)
+          listed = 1'b1;
+      if (accesses[i].swept != listed)
+        fatal($sformatf("%s: write %0d at line %0d is swept %0d, but listed %0d in landings.txt", name, write,
+                        accesses[i].line, accesses[i].swept, listed));
+      write++;
+    end
+  endfunction
+
+  // A bound on a write's send or acknowledge holds its landing edge where the case needs it.
+  function automatic void check_accesses(string name, longint start);
+    foreach (accesses[i]) begin
+      int tag;
+      longint sent;
+      longint done;
+      tag = accesses[i].tag;
+      if (result_state[tag] != ANSWERED) begin
+        fail($sformatf("%s: access to %02h at line %0d not answered (outcome %0d)", name, accesses[i].addr,
+                       accesses[i].line, result_state[tag]));
+        continue;
+      end
+      sent = sent_cycle[tag] - start;
+      done = done_cycle[tag] - start;
+      if (accesses[i].write && accesses[i].earliest >= 0 && sent < accesses[i].earliest)
+        fail($sformatf("%s: write of %08h to %02h sent at line %0d, before line %0d", name, accesses[i].data,
+                       accesses[i].addr, sent, accesses[i].earliest));
+      if (accesses[i].write && accesses[i].latest >= 0 && done > accesses[i].latest)
+        fail($sformatf("%s: write of %08h to %02h acknowledged at line %0d, after line %0d", name, accesses[i].data,
+                       accesses[i].addr, done, accesses[i].latest));
+    end
+  endfunction
+
+  // Each write whose landing edge matters must give exactly one of the model's outcomes, at an edge between its send
+  // and its acknowledge, and the writes together must give every first update that the case lists as needed.
+  task automatic check_landings(string name, longint start);
+    int tags [$];
+    string hit_kind [$];
+    int hit_low [$];
+    int hit_high [$];
+
+    foreach (accesses[i])
+      if (accesses[i].write)
+        tags.push_back(accesses[i].tag);
+    foreach (landings[i]) begin
+      int write;
+      int tag;
+      longint sent;
+      longint done;
+      int mismatches [int];
+      logic [63:0] seen [int];
+      int given;
+      int matched;
+      int nearest;
+      outcome_t landed;
+
+      write = landings[i].write;
+      if (write >= tags.size())
+        fatal($sformatf("%s: landing of write %0d, which the case does not make", name, write));
+      tag = tags[write];
+      sent = sent_cycle[tag] - start;
+      done = done_cycle[tag] - start;
+      mismatches.delete();
+      seen.delete();
+      foreach (outcomes[o])
+        if (outcomes[o].write == write)
+          mismatches[outcomes[o].number] = 0;
+      foreach (outcome_decisions[d])
+        if (outcome_decisions[d].write == write
+            && capture_dec[outcome_decisions[d].line + rx_latency] !== outcome_decisions[d].data)
+          mismatches[outcome_decisions[d].number]++;
+      foreach (outcome_words[w])
+        if (outcome_words[w].write == write) begin
+          int key;
+          logic [63:0] data;
+          key = outcome_words[w].copy * 8 + outcome_words[w].word;
+          if (!seen.exists(key)) begin
+            snap_read_word(landings[i].link, outcome_words[w].copy, outcome_words[w].word, data);
+            seen[key] = data;
+          end
+          if (seen[key] !== outcome_words[w].data)
+            mismatches[outcome_words[w].number]++;
+        end
+
+      given = 0;
+      matched = -1;
+      nearest = -1;
+      foreach (mismatches[number]) begin
+        if (mismatches[number] == 0) begin
+          given++;
+          matched = number;
+        end
+        if (nearest < 0 || mismatches[number] < mismatches[nearest])
+          nearest = number;
+      end
+      if (given != 1) begin
+        fail($sformatf("%s: %s write %0d, sent at line %0d, gives %0d landing outcomes, the nearest %0d words off",
+                       name, landings[i].kind, write, sent, given, nearest < 0 ? -1 : mismatches[nearest]));
+        continue;
+      end
+      foreach (outcomes[o])
+        if (outcomes[o].write == write && outcomes[o].number == matched)
+          landed = outcomes[o];
+      if (landed.first > done || landed.last < sent)
+        fail($sformatf("%s: %s write %0d landed on lines %0d to %0d, but was sent at line %0d and answered at %0d",
+                       name, landings[i].kind, write, landed.first, landed.last, sent, done));
+      note($sformatf("%s: %s write %0d landed on lines %0d to %0d, first update with the new value %0d to %0d",
+                     name, landings[i].kind, write, landed.first, landed.last, landed.low, landed.high));
+      hit_kind.push_back(landings[i].kind);
+      hit_low.push_back(landed.low);
+      hit_high.push_back(landed.high);
+    end
+
+    foreach (needed[n]) begin
+      bit seen_update;
+      seen_update = 1'b0;
+      foreach (hit_kind[h])
+        if (hit_kind[h] == needed[n].kind && hit_low[h] <= needed[n].update && needed[n].update <= hit_high[h])
+          seen_update = 1'b1;
+      if (!seen_update)
+        fail($sformatf("%s: no %s write landed so that update %0d was the first with the new value", name,
+                       needed[n].kind, needed[n].update));
+    end
+  endtask
+
   task automatic run_vectors(string name, bit workload);
     string directory;
     string lines [$];
@@ -1338,6 +1609,8 @@
     int matching [$];
     longint start;
     int length;
+    int next_access;
+    int tag;
 
     directory = {case_root, "/", name};
     quiet_idle = 1'b1;
@@ -1367,6 +1640,10 @@
     end
     length = stimulus.size();
 
+    read_accesses(directory);
+    read_landings(directory);
+    check_swept(name);
+
     // setup through the ring
     read_lines({directory, "/setup.txt"}, found, lines);
     if (!found)
@@ -1390,11 +1667,28 @@
     capture_dac_valid = new[capture_length];
     capture_start = start;
 
-    foreach (stimulus[n])
+    next_access = 0;
+    foreach (stimulus[n]) begin
       lane_drive(stimulus[n].load, stimulus[n].link, stimulus[n].receive, stimulus[n].train, stimulus[n].transmit,
                  stimulus[n].symbols, stimulus[n].samples);
+      while (next_access < accesses.size() && accesses[next_access].line <= n) begin
+        if (accesses[next_access].write)
+          ring_issue(KIND_WRITE, accesses[next_access].addr, accesses[next_access].data, 1'b0, 32'd0, 32'd0, tag);
+        else
+          ring_issue(KIND_READ, accesses[next_access].addr, 32'd0, 1'b1, accesses[next_access].data,
+                     accesses[next_access].mask, tag);
+        accesses[next_access].tag = tag;
+        next_access++;
+      end
+    end
+    if (next_access < accesses.size())
+      fatal($sformatf("%s: an access is made after the last stimulus line", name));
     lane_idle(capture_length - length + 4);
     capture_start = -1;
+    if (accesses.size() > 0) begin
+      ring_drain();
+      check_accesses(name, start);
+    end
 
     // decisions for each assumed adaptation latency
     if (rx_latency <= 0)
@@ -1454,6 +1748,9 @@
                        seen, expected));
     end
 
+    if (landings.size() > 0)
+      check_landings(name, start);
+
     // sticky status and last save
     read_lines({directory, "/registers.txt"}, found, lines);
     if (!found)
@@ -3908,6 +4205,44 @@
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
+
+    // CONTROL written while links train, so that adapt_en is set after the first updates and step_fine changes
+    // near the fifth, each write landing on one of the clk_qtr edges around them
+    lane_reset_pulse(LANE_RESET_MIN_CYCLES);
+    wait_ring_cycles(RECOVERY_RING_CYCLES);
+    run_vectors("step_fine_writes", 1'b0);
+
+    // The release probe of the interface runs while a burst trains and leaves its snapshot as the model's.
+    lane_reset_pulse(LANE_RESET_MIN_CYCLES);
+    wait_ring_cycles(RECOVERY_RING_CYCLES);
+    run_vectors("release_probe", 1'b0);
+  endtask
+
   // Dispatch
 
   // About three times each run's simulated time at 1 ns.
@@ -3923,7 +4258,10 @@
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
@@ -3979,6 +4317,7 @@
       "reset_nack": test_reset_nack();
       "divergence_margin": test_divergence_margin();
       "replay_edge": test_replay_edge();
+      "step_fine": test_step_fine();
       default: fatal({"unknown test '", name, "'"});
     endcase
   endtask
