diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -2,6 +2,7 @@
 """Write the testbench vectors in tests/cases from the reference model and a synthetic channel."""
 
 import argparse
+import collections
 import copy
 import math
 import random
@@ -21,6 +22,10 @@
 NOISE_SIGMA = 1.0
 ECHO_RESPONSE = [0.0, 1.0, 3.0, 4.0, 2.0, -1.0, -2.0, -1.0, 0.5, 1.0, 0.5, -0.5]
 
+# steps of the noisy trainings that show the fine step
+NOISY_STEP = 6
+NOISY_FINE = NOISY_STEP + 2
+
 # burst timing
 GUARD_AFTER_TX = 8
 GUARD_AFTER_RX = 6
@@ -30,6 +35,24 @@
 SAVE_SPACING = model.SAVE_DELAY + 8
 
 
+class HostAccess:
+    def __init__(self, line, address, data, write, mask=0xFFFFFFFF, landing=None, earliest=-1, latest=-1):
+        self.swept = False
+        self.line = line
+        self.address = address
+        self.data = data
+        self.write = write
+        self.mask = mask
+        self.landing = landing
+        self.earliest = earliest
+        self.latest = latest
+
+    def text(self):
+        if self.write:
+            return f"W {self.line} {self.address:02X} {self.data:08X} {self.earliest} {self.latest} {int(self.swept)}"
+        return f"R {self.line} {self.address:02X} {self.data:08X} {self.mask:08X}"
+
+
 class Scenario:
     def __init__(self, name, title, seed, taps):
         self.name = name
@@ -38,6 +61,7 @@
         self.taps = taps
         self.layout = model.SnapshotLayout(taps)
         self.random = random.Random(seed)
+        self.noise_sigma = NOISE_SIGMA
         self.setup = []
         self.cycles = []
         self.links = {}
@@ -45,14 +69,18 @@
         self.last_burst = []
         self.cleared = False
         self.notes = []
+        self.host = []
+        self.landings = []
+        self.needed = []
+        self.copies = (model.ACTIVE, model.LAST_GOOD)
 
     # setup through the ring
 
     def write(self, address, data):
         self.setup.append((address, data))
 
-    def configure(self, step, threshold, adapt_en=1, dc_track_en=1):
-        self.write(model.CONTROL, adapt_en | (dc_track_en << 1) | (step << 4))
+    def configure(self, step, threshold, adapt_en=1, dc_track_en=1, step_fine=0):
+        self.write(model.CONTROL, adapt_en | (dc_track_en << 1) | (step << 4) | (step_fine << 8))
         self.write(model.SLICER, LEVEL_INNER | (LEVEL_OUTER << 8))
         self.write(model.QUALITY, threshold)
 
@@ -72,6 +100,17 @@
             self.write(model.SNAP_DATA_HI, data >> 32)
             self.write(model.SNAP_COMMAND, model.COMMAND_WRITE)
 
+    def host_write(self, line, address, data, landing, earliest=-1, latest=-1):
+        """A write that the bench sends when it drives stimulus line `line`, landing at the clk_qtr edge that
+        ends cycle `landing` in the model. earliest and latest bound the lines between which the bench must see
+        it sent and acknowledged (-1 for no bound)."""
+        access = HostAccess(line, address, data, True, landing=landing, earliest=earliest, latest=latest)
+        self.host.append(access)
+        return access
+
+    def host_read(self, line, address, data, mask):
+        self.host.append(HostAccess(line, address, data, False, mask=mask))
+
     def write_offset(self, link, echo):
         self.write(model.SNAP_SELECT, link)
         self.write(model.SNAP_DATA_LO, echo)
@@ -88,7 +127,7 @@
     # channel
 
     def noise(self):
-        return self.random.gauss(0.0, NOISE_SIGMA)
+        return self.random.gauss(0.0, self.noise_sigma)
 
     @staticmethod
     def quantize(value):
@@ -197,11 +236,15 @@
     unchecked = model.unchecked_words(scenario.cycles)
     streams = {}
     lanes = {}
-    for latency in LATENCIES:
-        lane, decisions, errors = model.run(scenario.cycles, scenario.setup, scenario.taps, latency)
+    control = [(access.landing, access.data) for access in scenario.host if access.write]
+    # Decisions that depend on where a write lands are checked against its landings instead.
+    per_landing = {line for landing in scenario.landings for line in landing.lines}
+    for latency in (LATENCIES if not scenario.host else (model.DESIGN_LATENCY,)):
+        lane, decisions, errors = model.run(scenario.cycles, scenario.setup, scenario.taps, latency, control)
         streams[latency] = decisions
         lanes[latency] = (lane, errors)
-        lines = [f"{0 if skip else 1} {word:08X}" for skip, word in zip(unchecked, decisions)]
+        lines = [f"{0 if skip or line in per_landing else 1} {word:08X}"
+                 for line, (skip, word) in enumerate(zip(unchecked, decisions))]
         (directory / f"decisions_L{latency}.txt").write_text(
             header(scenario, f"expected dec_data of each receive word, adaptation latency {latency}: CHECK DATA "
                    "(CHECK 0 where the decision depends on when the restore lands)")
@@ -215,11 +258,12 @@
     untouched = next(link for link in range(model.LINKS - 1, -1, -1) if link not in links)
     links.add(untouched)
     snapshot_lines = []
+    landing_words = {(landing.link, copy, word) for landing in scenario.landings for copy, word in landing.words}
     for link in sorted(links):
-        for copy in (model.ACTIVE, model.LAST_GOOD):
+        for copy in scenario.copies if link != untouched else (model.ACTIVE, model.LAST_GOOD):
             for word in range(scenario.layout.words):
                 data = lane.memory.copies[copy][link][word]
-                if data is not None:
+                if data is not None and (link, copy, word) not in landing_words:
                     snapshot_lines.append(f"{link:02X} {copy} {word} {data:016X}")
     (directory / "snapshots.txt").write_text(
         header(scenario, "snapshot words after the stimulus, adaptation latency 6: LINK COPY WORD DATA "
@@ -232,6 +276,27 @@
         + "\n".join(f"R {address:02X} {data:08X} {mask:08X}" for address, data, mask in register_reads(lane)) + "\n"
     )
 
+    if scenario.host:
+        (directory / "writes.txt").write_text(
+            header(scenario, "register accesses that the bench makes while it drives the stimulus, each when it "
+                   "drives line LINE: W LINE ADDRESS DATA FROM BY SWEPT (a write sent no earlier than line FROM and "
+                   "acknowledged by line BY, -1 where the model needs no bound, and SWEPT 1 where landings.txt "
+                   "gives its outcomes) or R LINE ADDRESS DATA MASK")
+            + "\n".join(access.text() for access in scenario.host) + "\n"
+        )
+    if scenario.landings:
+        (directory / "landings.txt").write_text(
+            header(scenario, "the outcomes of each write whose landing edge matters, adaptation latency 6, with the "
+                   "W lines of writes.txt counted from 0: A WRITE KIND LINK for the write, C WRITE CLASS LOW HIGH "
+                   "EDGE_FIRST EDGE_LAST for each distinct outcome (the write lands at the clk_qtr edge that ends one "
+                   "of the lines EDGE_FIRST to EDGE_LAST, and training update LOW to HIGH is the first with the "
+                   "new value), D WRITE CLASS LINE DATA for its decisions where the outcomes differ, S WRITE "
+                   "CLASS COPY WORD DATA for its snapshot words of LINK where they differ, and N KIND UPDATE for "
+                   "each first update that some write of that kind must be seen to give")
+            + "".join(landing.text() for landing in scenario.landings)
+            + "".join(f"N {kind} {update}\n" for kind, update in scenario.needed)
+        )
+
     return streams, unchecked, lane, errors
 
 
@@ -509,16 +574,485 @@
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
+# CONTROL written during trainings
+
+# Trainings from a cleared link settle with step 7, and step_fine 9 is the fine step
+# before the write. The write of the step_fine trainings makes it 12.
+SWEEP_STEP = 7
+SWEEP_FINE = 9
+SWEEP_FINE_WRITTEN = 12
+SWEEP_TRAIN = 24
+SWEEP_PAYLOAD = 6
+SWEEP_TRANSMIT = 34
+SWEEP_FIRST_LINK = 64
+
+# A ring slot every 10 lines against a clk_qtr edge every 4 repeats every 20 lines,
+# so five trainings whose first words lie 4 lines apart in that cycle see every slot
+# phase. Each then lands its write on one of three neighbouring clk_qtr edges.
+SLOT_CYCLE = 20
+SLOT_PHASES = 5
+
+# Lines from the line that issues a write to the edge where it lands. The bench's
+# writes landed 20, 24 or 28 lines after a line that ends on a clk_qtr edge, by the
+# slot phase. The write back is issued after the last pair is taken, and the idle
+# lines before each transmit burst leave it time to be acknowledged before the next
+# training.
+WRITE_LANDING = 24
+WRITE_BACK_DELAY = 9
+SWEEP_IDLE = 40
+
+# kind of training, first training word modulo 4 (which sets the pairs that fall on
+# clk_qtr edges), and the pair at whose edge the sweep is centred
+SWEEP_GROUPS = (("adapt_en", 0, 3), ("adapt_en", 1, 2), ("step_fine", 2, 6), ("step_fine", 3, 5))
+
+# first updates with the new value that the bench must see: adapt_en set after one to
+# three updates, and step_fine changed from the fifth to the seventh update
+SWEEP_NEEDED = (("adapt_en", 2), ("adapt_en", 3), ("adapt_en", 4),
+                ("step_fine", 5), ("step_fine", 6), ("step_fine", 7))
+
+# Faults that the trainings of one kind must show wherever the write lands with one of
+# these first updates with the new value: a fine step that counts only adapting
+# updates, a step registered one clk_half edge late, and a step taken when the update
+# lands instead of with its pair. The last looks like a landing one edge earlier, and
+# where that edge takes the fifth pair the earlier landing is a legal one.
+FAULTS = {"adapting_count": ("adapt_en", (2, 3, 4)), "step_registered_late": ("step_fine", (6, 7)),
+          "step_at_update": ("step_fine", (7,))}
+
+
+def control_word(adapt_en, step, step_fine, dc_track_en=1):
+    return adapt_en | (dc_track_en << 1) | (step << 4) | (step_fine << 8)
+
+
+def pair_edges(first, train_words):
+    """Lines whose ending edge takes each training pair of a burst whose first word is on line first."""
+    first_s7 = first + model.ERROR_STAGE
+    last_s7 = first_s7 + train_words - 1
+    return list(range(first_s7 | 1, last_s7 + 2, 2))
+
+
+class AdaptingCountLane(model.Lane):
+    """A lane whose fine step counts only the training updates that adapt."""
+
+    def reset(self):
+        super().reset()
+        self.adapting_updates = 0
+
+    def restore(self, link):
+        super().restore(link)
+        self.adapting_updates = 0
+
+    def adapt(self, first, second):
+        adapting = any(word is not None and word["lms"] for word in (first, second))
+        training = self.training_updates
+        self.training_updates = self.adapting_updates
+        super().adapt(first, second)
+        self.training_updates = training + self.training_updates - self.adapting_updates
+        self.adapting_updates += int(adapting)
+
+
+class ShiftTakenLane(model.Lane):
+    """A lane whose pairs take step and step_fine lag lines after the edge that takes them (before it if negative)."""
+
+    def __init__(self, lag, **arguments):
+        self.lag = lag
+        super().__init__(**arguments)
+
+    def reset(self):
+        super().reset()
+        self.step_writes = collections.deque()
+        self.step_fields = (self.registers.step, self.registers.step_fine)
+
+    def write_register(self, address, data):
+        super().write_register(address, data)
+        self.step_fields = (self.registers.step, self.registers.step_fine)
+
+    def write_control_at(self, edge, data):
+        super().write_control_at(edge, data)
+        self.step_writes.append((edge, data))
+
+    def adapt(self, first, second):
+        taken = second["index"] + model.ERROR_STAGE + self.lag
+        while self.step_writes and self.step_writes[0][0] < taken:
+            data = self.step_writes.popleft()[1]
+            self.step_fields = ((data >> 4) & 0xF, (data >> 8) & 0xF)
+        registers = self.registers
+        kept = (registers.step, registers.step_fine)
+        registers.step, registers.step_fine = self.step_fields
+        super().adapt(first, second)
+        registers.step, registers.step_fine = kept
+
+
+LANE_KINDS = {
+    "legal": lambda taps: model.Lane(taps=taps),
+    "adapting_count": lambda taps: AdaptingCountLane(taps=taps),
+    "step_registered_late": lambda taps: ShiftTakenLane(-2, taps=taps),
+    "step_at_update": lambda taps: ShiftTakenLane(2, taps=taps),
+}
+
+
+class Landing:
+    """The distinct outcomes of one CONTROL write over the clk_qtr edges that it can land on."""
+
+    def __init__(self, write, kind, link, classes, lines, words):
+        self.write = write
+        self.kind = kind
+        self.link = link
+        self.classes = classes
+        self.lines = lines
+        self.words = words
+
+    def text(self):
+        lines = [f"A {self.write} {self.kind} {self.link:02X}"]
+        for number, outcome in enumerate(self.classes):
+            lines.append(f"C {self.write} {number} {outcome['low']} {outcome['high']} {outcome['first']} "
+                         f"{outcome['last']}")
+            lines += [f"D {self.write} {number} {line} {outcome['decisions'][line]:08X}" for line in self.lines]
+            lines += [f"S {self.write} {number} {copy} {word} {outcome['snapshot'][(copy, word)]:016X}"
+                      for copy, word in self.words]
+        return "\n".join(lines) + "\n"
+
+
+def landed_at(lane, write, edge):
+    """A copy of lane in which write lands at edge instead of where the schedule put it."""
+    trial = copy.deepcopy(lane)
+    queues = [trial.control_writes] + ([trial.step_writes] if isinstance(trial, ShiftTakenLane) else [])
+    for queue in queues:
+        entries = sorted((edge, data) if (landing, data) == (write.landing, write.data) else (landing, data)
+                         for landing, data in queue)
+        queue.clear()
+        queue.extend(entries)
+    return trial
+
+
+def landing_outcomes(scenario, sweep, kind):
+    """Decisions and active snapshot of each swept burst for every clk_qtr edge that its write can land on."""
+    lane = LANE_KINDS[kind](scenario.taps)
+    for address, data in scenario.setup:
+        lane.write_register(address, data)
+    for access in scenario.host:
+        if access.write:
+            lane.write_control_at(access.landing, access.data)
+    results = []
+    line = 0
+    for burst in sweep:
+        write = burst["write"]
+        start = write.line - 8
+        while line < start:
+            lane.step(scenario.cycles[line])
+            line += 1
+        found = {}
+        for edge in range(write.line, burst["back"].line):
+            if edge % model.QTR_CYCLES != model.QTR_CYCLES - 1:
+                continue
+            trial = landed_at(lane, write, edge)
+            decisions = {n: trial.step(scenario.cycles[n])[0] for n in range(start, burst["stop"])}
+            snapshot = {(model.ACTIVE, word): trial.memory.copies[model.ACTIVE][burst["link"]][word]
+                        for word in range(scenario.layout.words)}
+            found[edge] = (decisions, snapshot)
+        results.append(found)
+    return results
+
+
+def first_update(burst, edge):
+    """The first training update of a burst that a write landing at edge reaches."""
+    return 1 + sum(1 for pair in burst["edges"] if pair <= edge)
+
+
+def classify(burst, found):
+    """Distinct legal outcomes of a swept write, in edge order, with the first update that takes the new value."""
+    classes = []
+    for edge, (decisions, snapshot) in sorted(found.items()):
+        update = first_update(burst, edge)
+        key = (tuple(decisions.values()), tuple(snapshot.values()))
+        if classes and classes[-1]["key"] == key:
+            classes[-1].update(last=edge, high=update)
+            continue
+        assert all(outcome["key"] != key for outcome in classes), "outcomes of a write repeat after another"
+        classes.append({"key": key, "first": edge, "last": edge, "low": update, "high": update,
+                        "decisions": decisions, "snapshot": snapshot})
+    return classes
+
+
+def sweep_landings(scenario, sweep):
+    """The landings of the swept writes, and how many landings show each fault."""
+    legal = landing_outcomes(scenario, sweep, "legal")
+    faulty = {fault: landing_outcomes(scenario, sweep, fault) for fault in FAULTS}
+    writes = [access for access in scenario.host if access.write]
+    seen = {fault: 0 for fault in FAULTS}
+    for number, burst in enumerate(sweep):
+        classes = classify(burst, legal[number])
+        # The first outcome reaches back to the line that issues the write, the last one up to the write back.
+        classes[0]["first"] = burst["write"].line
+        classes[-1]["last"] = burst["back"].latest
+        lines = sorted(line for line in classes[0]["decisions"]
+                       if len({outcome["decisions"][line] for outcome in classes}) > 1)
+        words = sorted(key for key in classes[0]["snapshot"]
+                       if len({outcome["snapshot"][key] for outcome in classes}) > 1)
+        scenario.landings.append(Landing(writes.index(burst["write"]), burst["kind"], burst["link"], classes, lines,
+                                         words))
+
+        # A fault must match no legal outcome wherever the write lands with one of its first updates.
+        keys = {outcome["key"] for outcome in classes}
+        for fault, (kind, updates) in FAULTS.items():
+            if burst["kind"] != kind:
+                continue
+            for edge, (decisions, snapshot) in faulty[fault][number].items():
+                if first_update(burst, edge) in updates:
+                    assert (tuple(decisions.values()), tuple(snapshot.values())) not in keys, (fault, burst["link"])
+                    seen[fault] += 1
+    return seen
+
+
+def step_fine_writes(taps):
+    scenario = Scenario("step_fine_writes", "CONTROL written in the middle of trainings: adapt_en set after the first "
+                        "updates and step_fine changed near the fifth, landing on each clk_qtr edge around them",
+                        19, taps)
+    scenario.noise_sigma = 2.0
+    start_value = {"adapt_en": control_word(0, SWEEP_STEP, SWEEP_FINE),
+                   "step_fine": control_word(1, SWEEP_STEP, SWEEP_FINE)}
+    written = {"adapt_en": control_word(1, SWEEP_STEP, SWEEP_FINE),
+               "step_fine": control_word(1, SWEEP_STEP, SWEEP_FINE_WRITTEN)}
+    order = [(kind, residue + 4 * phase, aim) for phase in range(SLOT_PHASES) for kind, residue, aim in SWEEP_GROUPS]
+    # No save is good at this threshold, so the last-good copies stay cleared and only the active ones are read.
+    scenario.copies = (model.ACTIVE,)
+    scenario.configure(step=SWEEP_STEP, threshold=16, adapt_en=start_value[order[0][0]] & 1, step_fine=SWEEP_FINE)
+    scenario.clear()
+    scenario.idle_dc = 3.2
+    scenario.idle(8)
+
+    sweep = []
+    for number, (kind, residue, aim) in enumerate(order + [(None, 0, None)]):
+        link = SWEEP_FIRST_LINK + number
+        scenario.add_link(link, taps - 1, 2.0)
+        scenario.idle(SWEEP_IDLE)
+        scenario.idle((residue - len(scenario.cycles) - SWEEP_TRANSMIT - GUARD_AFTER_TX) % SLOT_CYCLE)
+        scenario.transmit(SWEEP_TRANSMIT)
+        first = len(scenario.cycles)
+        load = first - MIN_LOAD_LEAD
+        if sweep:
+            sweep[-1]["stop"] = load
+            sweep[-1]["back"].latest = first + model.ERROR_STAGE - 1
+        scenario.receive(link, SWEEP_TRAIN, SWEEP_PAYLOAD)
+        if kind is None:
+            break
+        edges = pair_edges(first, SWEEP_TRAIN)
+        centre = edges[aim - 1]
+        write = scenario.host_write(centre - WRITE_LANDING, model.CONTROL, written[kind], centre)
+        write.swept = True
+        back_line = first + SWEEP_TRAIN + WRITE_BACK_DELAY
+        following = order[number + 1][0] if number + 1 < len(order) else "step_fine"
+        back = scenario.host_write(back_line, model.CONTROL, start_value[following], back_line | 3,
+                                   earliest=edges[-1])
+        sweep.append({"kind": kind, "link": link, "edges": edges, "write": write, "back": back})
+    scenario.idle(32)
+
+    control = [(access.landing, access.data) for access in scenario.host if access.write]
+    assert not any(snapshot.good for _, _, snapshot in model.run(scenario.cycles, scenario.setup, taps,
+                                                                 control=control)[0].saves)
+    seen = sweep_landings(scenario, sweep)
+    scenario.needed = list(SWEEP_NEEDED)
+    scenario.notes.append(f"links {SWEEP_FIRST_LINK:02X} to {SWEEP_FIRST_LINK + len(sweep):02X} hex start cleared and "
+                          f"train once each with step {SWEEP_STEP} and step_fine {SWEEP_FINE}, and the last training "
+                          "has no write")
+    scenario.notes.append(f"adapt_en trainings start with adapt_en 0 and have it set, step_fine trainings have "
+                          f"step_fine {SWEEP_FINE_WRITTEN} written; CONTROL is written back after each training")
+    scenario.notes.append(f"counting only the updates that adapt matches no outcome at {seen['adapting_count']} "
+                          "adapt_en landings whose first adapting update is 2 to 4")
+    scenario.notes.append(f"step and step_fine registered one clk_half edge late match no outcome at "
+                          f"{seen['step_registered_late']} step_fine landings whose first update with the new value "
+                          f"is 6 or 7, and taken as the update lands at {seen['step_at_update']} whose first is 7")
+    return scenario
+
+
+# The release probe of the interface: CONTROL read, bits 11:8 written equal to step,
+# read back and written back. The bench holds the write back until the next burst
+# has trained, so that a whole training runs with the probe's value.
+PROBE_IDLE = 120
+PROBE_FIRST_LINK = 96
+
+
+def release_probe(taps):
+    scenario = Scenario("release_probe", "the release probe across a training on a lane with step_fine 0", 20, taps)
+    scenario.noise_sigma = 2.0
+    value = control_word(1, SWEEP_STEP, 0)
+    probe = control_word(1, SWEEP_STEP, SWEEP_STEP)
+    scenario.configure(step=SWEEP_STEP, threshold=16, step_fine=0)
+    scenario.clear()
+    scenario.idle_dc = 3.2
+    scenario.idle(8)
+
+    firsts = []
+    for number in range(3):
+        link = PROBE_FIRST_LINK + number
+        scenario.add_link(link, taps - 1, 2.0)
+        scenario.idle(PROBE_IDLE if number else 0)
+        scenario.transmit(SWEEP_TRANSMIT + number)
+        firsts.append(len(scenario.cycles))
+        scenario.receive(link, 30, 4)
+    scenario.idle(32)
+
+    last_pairs = [pair_edges(first, 30)[-1] for first in firsts]
+    probe_line = firsts[0] + 30 + WRITE_BACK_DELAY
+    back_line = firsts[1] + 30 + WRITE_BACK_DELAY
+    scenario.host_read(probe_line, model.CONTROL, value, 0xFFFFFFFF)
+    scenario.host_write(probe_line, model.CONTROL, probe, probe_line | 3, earliest=last_pairs[0],
+                        latest=firsts[1] + model.ERROR_STAGE - 1)
+    scenario.host_read(probe_line, model.CONTROL, probe, 0xFFFFFFFF)
+    scenario.host_write(back_line, model.CONTROL, value, back_line | 3, earliest=last_pairs[1],
+                        latest=firsts[2] + model.ERROR_STAGE - 1)
+    scenario.host_read(back_line, model.CONTROL, value, 0xFFFFFFFF)
+
+    # The probe's value adapts as step_fine 0 does, whether its writes land first thing
+    # or on the last clk_qtr edge before a training word reaches the error register,
+    # and a probe of 1s in bits 11:8 would not.
+    def with_probe(data, early):
+        if early:
+            landings = [(probe_line | 3, data), (back_line | 3, value)]
+        else:
+            landings = [((first + model.ERROR_STAGE - 4) | 3, written)
+                        for first, written in zip(firsts[1:], (data, value))]
+        lane = model.Lane(taps=taps)
+        for edge, written in landings:
+            lane.write_control_at(edge, written)
+        return model_run(scenario, lane)
+
+    reference = model_run(scenario, model.Lane(taps=taps))
+    for early in (True, False):
+        assert differences(scenario, reference, with_probe(probe, early)) == (0, 0)
+    words, snapshot_words = differences(scenario, reference, with_probe(control_word(1, SWEEP_STEP, 15), True))
+    assert snapshot_words
+    scenario.notes.append(f"links {PROBE_FIRST_LINK:02X} to {PROBE_FIRST_LINK + 2:02X} hex start cleared, step "
+                          f"{SWEEP_STEP} and step_fine 0, and the burst on link {PROBE_FIRST_LINK + 1:02X} trains "
+                          f"while CONTROL holds the probe's value {probe:08X}")
+    scenario.notes.append(f"1s in bits 11:8 instead would change {plural(words, 'checked decision word')} and "
+                          f"{plural(snapshot_words, 'snapshot word')}")
+    return scenario
+
+
+SCENARIOS = (workload, adapt, diverge, tail, spacing, stale_dc, clamp, step_fine, step_fine_off, step_fine_writes,
+             release_probe)
 
 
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
@@ -526,7 +1060,7 @@
         print(f"{scenario.name}: {len(scenario.cycles)} cycles, {len(scenario.setup)} setup writes, "
               f"{checked} checked words")
         reference = streams[model.DESIGN_LATENCY]
-        for latency in LATENCIES:
+        for latency in streams:
             if latency == model.DESIGN_LATENCY:
                 continue
             first = next((n for n, (a, b, skip) in enumerate(zip(streams[latency], reference, unchecked))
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
