diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -21,6 +21,10 @@
 NOISE_SIGMA = 1.0
 ECHO_RESPONSE = [0.0, 1.0, 3.0, 4.0, 2.0, -1.0, -2.0, -1.0, 0.5, 1.0, 0.5, -0.5]
 
+# steps of the noisy trainings that show the fine step
+NOISY_STEP = 6
+NOISY_FINE = NOISY_STEP + 2
+
 # burst timing
 GUARD_AFTER_TX = 8
 GUARD_AFTER_RX = 6
@@ -38,6 +42,7 @@
         self.taps = taps
         self.layout = model.SnapshotLayout(taps)
         self.random = random.Random(seed)
+        self.noise_sigma = NOISE_SIGMA
         self.setup = []
         self.cycles = []
         self.links = {}
@@ -51,8 +56,8 @@
     def write(self, address, data):
         self.setup.append((address, data))
 
-    def configure(self, step, threshold, adapt_en=1, dc_track_en=1):
-        self.write(model.CONTROL, adapt_en | (dc_track_en << 1) | (step << 4))
+    def configure(self, step, threshold, adapt_en=1, dc_track_en=1, step_fine=0):
+        self.write(model.CONTROL, adapt_en | (dc_track_en << 1) | (step << 4) | (step_fine << 8))
         self.write(model.SLICER, LEVEL_INNER | (LEVEL_OUTER << 8))
         self.write(model.QUALITY, threshold)
 
@@ -88,7 +93,7 @@
     # channel
 
     def noise(self):
-        return self.random.gauss(0.0, NOISE_SIGMA)
+        return self.random.gauss(0.0, self.noise_sigma)
 
     @staticmethod
     def quantize(value):
@@ -509,16 +514,129 @@
     return scenario
 
 
-SCENARIOS = (workload, adapt, diverge, tail, spacing, stale_dc, clamp)
+class CountKeptLane(model.Lane):
+    """A lane whose count of training updates runs on across restores."""
+
+    def restore(self, link):
+        count = self.training_updates
+        super().restore(link)
+        self.training_updates = count
+
+
+def model_run(scenario, lane):
+    for address, data in scenario.setup:
+        lane.write_register(address, data)
+    decisions = [lane.step(cycle)[0] for cycle in scenario.cycles]
+    lane.finish()
+    return decisions, lane
+
+
+def plural(count, noun):
+    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"
+
+
+def differences(scenario, reference, other):
+    """Checked decision words and snapshot words in which two runs of the same stimulus differ."""
+    unchecked = model.unchecked_words(scenario.cycles)
+    words = sum(1 for a, b, skip in zip(reference[0], other[0], unchecked) if a != b and not skip)
+    snapshot_words = 0
+    for copy in (model.ACTIVE, model.LAST_GOOD):
+        for link in scenario.links:
+            pairs = zip(reference[1].memory.copies[copy][link], other[1].memory.copies[copy][link])
+            snapshot_words += sum(1 for a, b in pairs if a != b)
+    return words, snapshot_words
+
+
+def training_figures(scenario):
+    """Updates, err_start, err_end, the divergence limit and the marks of each training, as its save judges them."""
+    lane = model.Lane(taps=scenario.taps)
+    for address, data in scenario.setup:
+        lane.write_register(address, data)
+    figures = []
+    for cycle in scenario.cycles:
+        saves = len(lane.saves)
+        lane.step(cycle)
+        if len(lane.saves) > saves:
+            snapshot = lane.saves[-1][2]
+            figures.append((lane.training_updates, lane.err_start, lane.err_end, lane.diverge_limit,
+                            snapshot.diverged, snapshot.saturated))
+    return figures
+
+
+def noisy_training(taps, name, step_fine):
+    scenario = Scenario(name, f"a trained link retrained twice under noise of 2 LSB with step {NOISY_STEP} and "
+                        f"step_fine {step_fine}", 18, taps)
+    scenario.noise_sigma = 2.0
+    scenario.configure(step=NOISY_STEP, threshold=64, step_fine=step_fine)
+    scenario.clear()
+    scenario.idle_dc = 3.2
+    link = 30
+    echo = 20
+    scenario.add_link(link, echo, 2.0)
+    snapshot = model.Snapshot(scenario.trained_taps(link), dc=2, echo=echo, err_mean=16, train_count=1, good=1)
+    scenario.write_snapshot(link, model.BOTH, snapshot)
+    scenario.notes.append(f"link 30 (1E hex) starts trained at echo offset {echo} in both copies")
+
+    # At echo offset 20 the tail reaches receive word 29, and each of the 30 training words has
+    # echo to cancel. A second transmit burst one word longer starts the second training in
+    # another phase.
+    scenario.idle(8)
+    for burst in range(2):
+        scenario.transmit(34 + burst)
+        scenario.receive(link, 30, 4)
+    scenario.idle(32)
+    return scenario
+
+
+def step_fine(taps):
+    scenario = noisy_training(taps, "step_fine", NOISY_FINE)
+    reference = model_run(scenario, model.Lane(taps=taps))
+    variants = (("a switch at the fourth update", model.Lane, model.COARSE_UPDATES - 1),
+                ("a switch at the sixth update", model.Lane, model.COARSE_UPDATES + 1),
+                ("a count that runs on across the restore", CountKeptLane, model.COARSE_UPDATES))
+    for what, lane_class, coarse in variants:
+        lane = lane_class(taps=taps)
+        lane.coarse_updates = coarse
+        words, snapshot_words = differences(scenario, reference, model_run(scenario, lane))
+        assert words or snapshot_words, what
+        scenario.notes.append(f"{what} would change {plural(words, 'checked decision word')} and "
+                              f"{plural(snapshot_words, 'snapshot word')}")
+    return scenario
+
+
+def step_fine_off(taps):
+    scenario = noisy_training(taps, "step_fine_off", 0)
+    reference = model_run(scenario, model.Lane(taps=taps))
+    fine = noisy_training(taps, "step_fine", NOISY_FINE)
+    words, snapshot_words = differences(scenario, reference, model_run(fine, model.Lane(taps=taps)))
+    assert words or snapshot_words
+    scenario.notes.append(f"the same stimulus with step_fine {NOISY_FINE} changes "
+                          f"{plural(words, 'checked decision word')} and {plural(snapshot_words, 'snapshot word')}")
+    return scenario
+
+
+SCENARIOS = (workload, adapt, diverge, tail, spacing, stale_dc, clamp, step_fine, step_fine_off)
 
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
     parser.add_argument("--taps", type=int, default=None, help="tap count, default from the package")
+    parser.add_argument("--step-fine-figures", action="store_true",
+                        help="print how the saves judge the noisy trainings with step_fine equal to step and two "
+                        "above it, and write no case")
     arguments = parser.parse_args()
     taps = arguments.taps or model.package_taps()
 
+    if arguments.step_fine_figures:
+        for fine in (NOISY_STEP, NOISY_FINE):
+            scenario = noisy_training(taps, "step_fine", fine)
+            for number, figures in enumerate(training_figures(scenario), 1):
+                updates, start, end, limit, diverged, saturated = figures
+                print(f"step {NOISY_STEP}, step_fine {fine}, training {number}: {updates} updates, err_start {start}, "
+                      f"err_end {end}, limit {limit}, diverged {diverged}, saturated {saturated}")
+        return
+
     for build in SCENARIOS:
         scenario = build(taps)
         streams, unchecked, lane, errors = write_case(scenario, arguments.out / scenario.name)
diff -ruN a/model/purslane_model.py b/model/purslane_model.py
--- a/model/purslane_model.py
+++ b/model/purslane_model.py
@@ -66,6 +66,9 @@
 DIVERGE_SHIFT = 3
 DIVERGE_MARGIN = 4
 
+# training updates after a restore that use step before step_fine takes over
+COARSE_UPDATES = 4
+
 
 class ContractError(Exception):
     pass
@@ -267,6 +270,7 @@
         self.adapt_en = 1
         self.dc_track_en = 1
         self.step = 12
+        self.step_fine = 12
         self.level_inner = 32
         self.level_outer = 96
         self.threshold = 64
@@ -280,6 +284,7 @@
             self.adapt_en = data & 1
             self.dc_track_en = (data >> 1) & 1
             self.step = (data >> 4) & 0xF
+            self.step_fine = (data >> 8) & 0xF
         elif address == SLICER:
             self.level_inner = data & 0xFF
             self.level_outer = (data >> 8) & 0xFF
@@ -369,6 +374,7 @@
         self.window_size = SLICES + taps - 1
         self.latency = latency
         self.memory = memory if memory is not None else SnapshotMemory(self.layout)
+        self.coarse_updates = COARSE_UPDATES
         self.registers = Registers()
         self.tail = TailBuffer()
         self.reset()
@@ -388,6 +394,7 @@
         self.start_updates = 0
         self.start_sum = 0
         self.recent = deque(maxlen=START_UPDATES)
+        self.training_updates = 0
         self.train_count = 0
         self.saturated = False
         self.trained = False
@@ -406,6 +413,7 @@
         self.saves = []
         self.restores = []
         self.updates = []
+        self.control_writes = deque()
 
     def write_register(self, address, data):
         if address == SNAP_COMMAND and data & 7 == COMMAND_OFFSET:
@@ -413,6 +421,14 @@
         else:
             self.registers.write(address, data, self.memory)
 
+    def write_control_at(self, edge, data):
+        """A CONTROL write that lands at the clk_qtr edge ending stimulus cycle edge."""
+        if edge % QTR_CYCLES != QTR_CYCLES - 1:
+            raise ContractError(f"CONTROL written at the end of cycle {edge}, which ends on no clk_qtr edge")
+        if self.control_writes and edge < self.control_writes[-1][0]:
+            raise ContractError(f"CONTROL write at cycle {edge} lands before the one written ahead of it")
+        self.control_writes.append((edge, data))
+
     def write_echo_offset(self, link, offset):
         offset = max(offset, self.taps - 1)
         self.memory.write_offset(link, offset)
@@ -452,6 +468,7 @@
         self.start_updates = 0
         self.start_sum = 0
         self.recent = deque(maxlen=START_UPDATES)
+        self.training_updates = 0
         self.train_count = source.train_count
         self.saturated = False
         self.link = link
@@ -530,8 +547,12 @@
                 position = phase + 4 * i
                 terms.append((word["errors"][position], word["window"], position, word["lms"], word["stat"]))
 
+        # The shift counts the training updates before this one, whether or not they adapted.
+        registers = self.registers
+        fine = registers.step_fine != 0 and self.training_updates >= self.coarse_updates
+        shift = registers.step_fine if fine else registers.step
+
         if any(term[3] for term in terms):
-            step = self.registers.step
             high = (1 << (ACC_W - 1)) - 1
             low = -(1 << (ACC_W - 1))
             for j in range(self.taps):
@@ -539,7 +560,7 @@
                 for error, window, position, lms, _ in terms:
                     if lms:
                         gradient += error * window[self.taps - 1 + position - j]
-                total = self.accumulators[j] + ((gradient << 14) >> step)
+                total = self.accumulators[j] + ((gradient << 14) >> shift)
                 if total > high or total < low:
                     self.saturated = True
                     total = min(max(total, low), high)
@@ -548,7 +569,7 @@
             # The copies take the update at the end of cycle n + ERROR_STAGE - 1 + latency, and
             # the canceller reads them with the word in S3.
             self.tap_landings.append((index + ERROR_STAGE - 3 + self.latency, taps))
-            self.updates.append((index, taps))
+            self.updates.append((index, taps, shift))
 
         if any(term[4] for term in terms):
             average = sum(abs(term[0]) for term in terms if term[4]) >> 3
@@ -558,6 +579,7 @@
             else:
                 self.err_mean = self.err_mean + ((average - self.err_mean) >> 4)
             self.recent.append(average)
+            self.training_updates += 1
             if self.start_updates < START_UPDATES:
                 self.start_sum += average
                 self.start_updates += 1
@@ -566,6 +588,11 @@
         index = self.cycle
         registers = self.registers
 
+        # A CONTROL write acts on the words in the error register after its edge, and so on the pairs taken
+        # after it. This word reaches the error register in cycle index + ERROR_STAGE.
+        while self.control_writes and self.control_writes[0][0] < index + ERROR_STAGE:
+            registers.write(CONTROL, self.control_writes.popleft()[1], self.memory)
+
         # landed updates
         while self.dc_landings and self.dc_landings[0][0] <= index:
             self.dc_acc = saturate(self.dc_acc + self.dc_landings.popleft()[1], DC_ACC_W)
@@ -664,11 +691,16 @@
     return unchecked
 
 
-def run(cycles, setup, taps=24, latency=DESIGN_LATENCY):
-    """Apply the setup writes after a lane reset, then the stimulus; return the lane and its words."""
+def run(cycles, setup, taps=24, latency=DESIGN_LATENCY, control=()):
+    """Apply the setup writes after a lane reset, then the stimulus; return the lane and its words.
+
+    control lists CONTROL writes made during the stimulus, as (edge, data) in the order they land.
+    """
     lane = Lane(taps=taps, latency=latency)
     for address, data in setup:
         lane.write_register(address, data)
+    for edge, data in control:
+        lane.write_control_at(edge, data)
     decisions = []
     errors = []
     for cycle in cycles:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -521,6 +521,123 @@
     assert lane.memory.read_snapshot(5, model.ACTIVE) == model.Snapshot.cleared(lane.layout)
 
 
+def adapt_pairs(lane, flags):
+    """One adapter update for each (lms, stat) pair, every term with error 8 against symbol +1."""
+    word = {"errors": [8] * model.SLICES, "window": [1] * lane.window_size}
+    for n, (lms, stat) in enumerate(flags):
+        first = dict(word, index=2 * n, lms=lms, stat=stat)
+        lane.adapt(first, dict(first, index=2 * n + 1))
+
+
+def shifts(lane):
+    return [shift for _, _, shift in lane.updates]
+
+
+def restore_again(lane, link):
+    # The updates never reach the tap copies here, and a restore would wait for them.
+    lane.tap_landings.clear()
+    lane.restore(link)
+
+
+@test
+def fine_step_from_fifth_training_update():
+    lane = model.Lane(taps=16)
+    assert (lane.registers.step, lane.registers.step_fine) == (12, 12)
+    lane.memory.clear()
+    lane.write_register(model.CONTROL, 0x00000B93)
+    assert (lane.registers.step, lane.registers.step_fine) == (9, 11)
+
+    # with g at 64 on every tap a coarse update adds 2048 and a fine one 512
+    lane.restore(1)
+    adapt_pairs(lane, [(True, True)] * 6)
+    assert shifts(lane) == [9, 9, 9, 9, 11, 11]
+    assert [taps[0] for _, taps, _ in lane.updates] == [2, 4, 6, 8, 8, 9]
+    assert lane.accumulators == [4 * 2048 + 2 * 512] * 16
+
+    # the restore starts the count again
+    restore_again(lane, 1)
+    adapt_pairs(lane, [(True, True)] * 5)
+    assert shifts(lane)[6:] == [9, 9, 9, 9, 11]
+
+    # training updates that adapt nothing count, updates without a training term do not
+    restore_again(lane, 1)
+    lane.updates.clear()
+    adapt_pairs(lane, [(False, True), (False, False), (False, True), (True, True), (True, True), (True, True)])
+    assert shifts(lane) == [9, 9, 11]
+
+    # step_fine 0 keeps step throughout
+    lane.write_register(model.CONTROL, 0x00000093)
+    assert lane.registers.step_fine == 0
+    restore_again(lane, 1)
+    lane.updates.clear()
+    adapt_pairs(lane, [(True, True)] * 8)
+    assert shifts(lane) == [9] * 8
+
+
+def fine_step_burst(step_fine):
+    """Decisions and saves of one training of 24 words with step 12 and the given step_fine."""
+    lane = restored_lane(taps=16)
+    lane.registers.step_fine = step_fine
+    rng = random.Random(4)
+    decisions = []
+    for index in range(1, 140):
+        cycle = model.Cycle(rx=int(40 <= index < 72), train=int(40 <= index < 64),
+                            adc=[rng.randint(-100, 100) for _ in range(model.SLICES)])
+        if index <= 32:
+            cycle.tx_valid = 1
+            cycle.tx_data = model.pack_symbols([rng.choice((-3, -1, 1, 3)) for _ in range(model.SLICES)])
+        decisions.append(lane.step(cycle)[0])
+    lane.finish()
+    return decisions, lane.saves
+
+
+@test
+def reset_values_adapt_as_without_fine_step():
+    assert fine_step_burst(12) == fine_step_burst(0)
+    assert fine_step_burst(14)[1] != fine_step_burst(0)[1]
+
+
+def written_burst(control, writes):
+    """Shifts of the updates of one training of 24 words, rising in cycle 40, with CONTROL written on the way."""
+    lane = restored_lane(taps=16)
+    lane.write_register(model.CONTROL, control)
+    for edge, data in writes:
+        lane.write_control_at(edge, data)
+    rng = random.Random(4)
+    for index in range(1, 100):
+        cycle = model.Cycle(rx=int(40 <= index < 72), train=int(40 <= index < 64),
+                            adc=[rng.randint(-100, 100) for _ in range(model.SLICES)])
+        if index <= 32:
+            cycle.tx_valid = 1
+            cycle.tx_data = model.pack_symbols([rng.choice((-3, -1, 1, 3)) for _ in range(model.SLICES)])
+        lane.step(cycle)
+    return lane.training_updates, shifts(lane)
+
+
+@test
+def control_write_acts_on_later_pairs():
+    # Word 40 reaches the error register in cycle 47, so the 13 training pairs are taken at the ends of
+    # cycles 47, 49, ... 71, and those of cycles 51, 55, ... 71 fall on clk_qtr edges.
+    assert written_burst(0x00000B93, []) == (13, [9] * 4 + [11] * 9)
+
+    # The fifth pair is taken at the edge where step_fine changes, so it keeps the old value.
+    assert written_burst(0x00000B93, [(55, 0x00000D93)]) == (13, [9] * 4 + [11] + [13] * 8)
+    assert written_burst(0x00000B93, [(51, 0x00000D93)]) == (13, [9] * 4 + [13] * 9)
+
+    # adapt_en set at the third pair's edge: three training updates adapt nothing and still count.
+    assert written_burst(0x00000B92, [(51, 0x00000B93)]) == (13, [9] + [11] * 9)
+
+    # two writes in one training, and a write that ends on no clk_qtr edge
+    assert written_burst(0x00000B92, [(51, 0x00000B93), (59, 0x00000C93)]) == (13, [9] + [11] * 3 + [12] * 6)
+    lane = model.Lane(taps=16)
+    try:
+        lane.write_control_at(53, 0x00000B93)
+    except model.ContractError:
+        pass
+    else:
+        raise AssertionError("a CONTROL write landed between clk_qtr edges")
+
+
 def main():
     passed = 0
     failed = 0
