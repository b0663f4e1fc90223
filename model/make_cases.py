#!/usr/bin/env python3
"""Write the testbench vectors in tests/cases from the reference model and a synthetic channel."""

import argparse
import collections
import copy
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import purslane_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LATENCIES = (4, 5, 6, 7, 8)

# synthetic channel, in ADC LSB
FAR_END_GAIN = 22
LEVEL_INNER = FAR_END_GAIN
LEVEL_OUTER = 3 * FAR_END_GAIN
NOISE_SIGMA = 1.0
ECHO_RESPONSE = [0.0, 1.0, 3.0, 4.0, 2.0, -1.0, -2.0, -1.0, 0.5, 1.0, 0.5, -0.5]

# steps of the noisy trainings that show the fine step
NOISY_STEP = 6
NOISY_FINE = NOISY_STEP + 2

# burst timing
GUARD_AFTER_TX = 8
GUARD_AFTER_RX = 6
MIN_LOAD_LEAD = 32

# A restore request leaves the save a few clk_qtr cycles for its grant.
SAVE_SPACING = model.SAVE_DELAY + 8


class HostAccess:
    def __init__(self, line, address, data, write, mask=0xFFFFFFFF, landing=None, earliest=-1, latest=-1):
        self.swept = False
        self.line = line
        self.address = address
        self.data = data
        self.write = write
        self.mask = mask
        self.landing = landing
        self.earliest = earliest
        self.latest = latest

    def text(self):
        if self.write:
            return f"W {self.line} {self.address:02X} {self.data:08X} {self.earliest} {self.latest} {int(self.swept)}"
        return f"R {self.line} {self.address:02X} {self.data:08X} {self.mask:08X}"


class Scenario:
    def __init__(self, name, title, seed, taps):
        self.name = name
        self.title = title
        self.seed = seed
        self.taps = taps
        self.layout = model.SnapshotLayout(taps)
        self.random = random.Random(seed)
        self.noise_sigma = NOISE_SIGMA
        self.setup = []
        self.cycles = []
        self.links = {}
        self.idle_dc = 0.0
        self.last_burst = []
        self.cleared = False
        self.notes = []
        self.host = []
        self.landings = []
        self.needed = []
        self.copies = (model.ACTIVE, model.LAST_GOOD)

    # setup through the ring

    def write(self, address, data):
        self.setup.append((address, data))

    def configure(self, step, threshold, adapt_en=1, dc_track_en=1, step_fine=0):
        self.write(model.CONTROL, adapt_en | (dc_track_en << 1) | (step << 4) | (step_fine << 8))
        self.write(model.SLICER, LEVEL_INNER | (LEVEL_OUTER << 8))
        self.write(model.QUALITY, threshold)

    def clear(self):
        self.write(model.SNAP_COMMAND, model.COMMAND_CLEAR)
        self.cleared = True

    def write_snapshot(self, link, copy_code, snapshot):
        # Only words that differ from the cleared content are written, to keep the ring traffic short.
        assert self.cleared
        cleared = model.Snapshot.cleared(self.layout).words(self.layout)
        for word, data in enumerate(snapshot.words(self.layout)):
            if data == cleared[word]:
                continue
            self.write(model.SNAP_SELECT, link | (copy_code << 8) | (word << 16))
            self.write(model.SNAP_DATA_LO, data & 0xFFFFFFFF)
            self.write(model.SNAP_DATA_HI, data >> 32)
            self.write(model.SNAP_COMMAND, model.COMMAND_WRITE)

    def host_write(self, line, address, data, landing, earliest=-1, latest=-1):
        """A write that the bench sends when it drives stimulus line `line`, landing at the clk_qtr edge that
        ends cycle `landing` in the model. earliest and latest bound the lines between which the bench must see
        it sent and acknowledged (-1 for no bound)."""
        access = HostAccess(line, address, data, True, landing=landing, earliest=earliest, latest=latest)
        self.host.append(access)
        return access

    def host_read(self, line, address, data, mask):
        self.host.append(HostAccess(line, address, data, False, mask=mask))

    def write_offset(self, link, echo):
        self.write(model.SNAP_SELECT, link)
        self.write(model.SNAP_DATA_LO, echo)
        self.write(model.SNAP_COMMAND, model.COMMAND_OFFSET)

    def add_link(self, link, echo, dc, echo_scale=1.0):
        self.links[link] = {"echo": echo, "dc": dc, "scale": echo_scale}

    def trained_taps(self, link):
        scale = self.links[link]["scale"]
        taps = [round(64 * scale * value) for value in ECHO_RESPONSE]
        return (taps + [0] * self.taps)[: self.taps]

    # channel

    def noise(self):
        return self.random.gauss(0.0, self.noise_sigma)

    @staticmethod
    def quantize(value):
        return min(max(int(math.floor(value + 0.5)), -128), 127)

    def idle_samples(self):
        return [self.quantize(self.idle_dc + self.noise()) for _ in range(model.SLICES)]

    def tail_symbol(self, index):
        position = len(self.last_burst) - model.TAIL_SYMBOLS + index
        if index >= model.TAIL_SYMBOLS or position < 0 or position >= len(self.last_burst):
            return 0
        return self.last_burst[position]

    # timeline

    def idle(self, count):
        for _ in range(count):
            self.cycles.append(model.Cycle(adc=self.idle_samples()))

    def transmit(self, words):
        self.last_burst = []
        for _ in range(words):
            levels = [self.random.choice((-3, -1, 1, 3)) for _ in range(model.SLICES)]
            self.last_burst.extend(levels)
            self.cycles.append(model.Cycle(tx_valid=1, tx_data=model.pack_symbols(levels), adc=self.idle_samples()))
        self.idle(GUARD_AFTER_TX)

    def receive(self, link, train_words, payload_words, load=True, dc_step=None):
        # The restore request is placed exactly MIN_LOAD_LEAD cycles ahead of the burst. The
        # channel's DC moves to dc_step[1] from word dc_step[0] of the burst on.
        if load:
            request = self.cycles[len(self.cycles) - MIN_LOAD_LEAD]
            assert not request.rx
            request.load = 1
            request.link = link

        channel = self.links[link]
        offset = max(channel["echo"], self.taps - 1)
        response = [channel["scale"] * value for value in ECHO_RESPONSE]
        for c in range(train_words + payload_words):
            dc = dc_step[1] if dc_step is not None and c >= dc_step[0] else channel["dc"]
            samples = []
            for k in range(model.SLICES):
                n = model.SLICES * c + k
                echo = sum(value * self.tail_symbol(offset + n - j) for j, value in enumerate(response))
                far_end = FAR_END_GAIN * self.random.choice((-3, -1, 1, 3))
                samples.append(self.quantize(far_end + echo + dc + self.noise()))
            self.cycles.append(model.Cycle(rx=1, train=int(c < train_words), adc=samples))
        self.idle(GUARD_AFTER_RX)

    def idle_until(self, index):
        assert index >= len(self.cycles)
        self.idle(index - len(self.cycles))

    def rises(self):
        return [n for n in range(1, len(self.cycles)) if self.cycles[n].rx and not self.cycles[n - 1].rx]

    def last_train_fall(self):
        return max(n for n in range(1, len(self.cycles)) if self.cycles[n - 1].train and not self.cycles[n].train)

    def check_contract(self):
        last_load = None
        train_fall = None
        for index, cycle in enumerate(self.cycles):
            previous = self.cycles[index - 1] if index else model.Cycle()
            if cycle.load:
                assert not cycle.rx
                assert train_fall is None or index >= train_fall + SAVE_SPACING
                last_load = index
            if cycle.rx and not previous.rx and last_load is not None:
                assert index - last_load >= MIN_LOAD_LEAD, (self.name, index)
                last_load = None
            if previous.train and not cycle.train:
                train_fall = index
            assert not (cycle.rx and cycle.tx_valid)


def header(scenario, what):
    lines = [
        "# generated by model/make_cases.py",
        f"# scenario {scenario.name}: {scenario.title}",
        f"# {what}",
        f"# TAPS {scenario.taps}, channel seed {scenario.seed}",
    ]
    lines += [f"# {note}" for note in scenario.notes]
    return "\n".join(lines) + "\n"


def write_case(scenario, directory):
    scenario.check_contract()
    directory.mkdir(parents=True, exist_ok=True)

    setup_lines = [f"W {address:02X} {data:08X}" for address, data in scenario.setup]
    (directory / "setup.txt").write_text(
        header(scenario, "register writes through the ring after the lane reset: W ADDRESS DATA")
        + "\n".join(setup_lines) + "\n"
    )

    (directory / "stimulus.txt").write_text(
        header(scenario, "one clk_lane cycle a line, line 0 in a phase-0 cycle: "
               "burst_load burst_link burst_rx burst_train tx_valid tx_data adc_data")
        + "\n".join(cycle.line() for cycle in scenario.cycles) + "\n"
    )

    unchecked = model.unchecked_words(scenario.cycles)
    streams = {}
    lanes = {}
    control = [(access.landing, access.data) for access in scenario.host if access.write]
    # Decisions that depend on where a write lands are checked against its landings instead.
    per_landing = {line for landing in scenario.landings for line in landing.lines}
    for latency in (LATENCIES if not scenario.host else (model.DESIGN_LATENCY,)):
        lane, decisions, errors = model.run(scenario.cycles, scenario.setup, scenario.taps, latency, control)
        streams[latency] = decisions
        lanes[latency] = (lane, errors)
        lines = [f"{0 if skip or line in per_landing else 1} {word:08X}"
                 for line, (skip, word) in enumerate(zip(unchecked, decisions))]
        (directory / f"decisions_L{latency}.txt").write_text(
            header(scenario, f"expected dec_data of each receive word, adaptation latency {latency}: CHECK DATA "
                   "(CHECK 0 where the decision depends on when the restore lands)")
            + "\n".join(lines) + "\n"
        )

    lane, errors = lanes[model.DESIGN_LATENCY]
    links = set(scenario.links)
    links |= {link for _, link, _ in lane.restores}
    links |= {link for _, link, _ in lane.saves}
    untouched = next(link for link in range(model.LINKS - 1, -1, -1) if link not in links)
    links.add(untouched)
    snapshot_lines = []
    landing_words = {(landing.link, copy, word) for landing in scenario.landings for copy, word in landing.words}
    for link in sorted(links):
        for copy in scenario.copies if link != untouched else (model.ACTIVE, model.LAST_GOOD):
            for word in range(scenario.layout.words):
                data = lane.memory.copies[copy][link][word]
                if data is not None and (link, copy, word) not in landing_words:
                    snapshot_lines.append(f"{link:02X} {copy} {word} {data:016X}")
    (directory / "snapshots.txt").write_text(
        header(scenario, "snapshot words after the stimulus, adaptation latency 6: LINK COPY WORD DATA "
               f"(copy 0 active, 1 last-good; link {untouched:02X} only cleared)")
        + "\n".join(snapshot_lines) + "\n"
    )

    (directory / "registers.txt").write_text(
        header(scenario, "register reads after the stimulus, adaptation latency 6: R ADDRESS DATA MASK")
        + "\n".join(f"R {address:02X} {data:08X} {mask:08X}" for address, data, mask in register_reads(lane)) + "\n"
    )

    if scenario.host:
        (directory / "writes.txt").write_text(
            header(scenario, "register accesses that the bench makes while it drives the stimulus, each when it "
                   "drives line LINE: W LINE ADDRESS DATA FROM BY SWEPT (a write sent no earlier than line FROM and "
                   "acknowledged by line BY, -1 where the model needs no bound, and SWEPT 1 where landings.txt "
                   "gives its outcomes) or R LINE ADDRESS DATA MASK")
            + "\n".join(access.text() for access in scenario.host) + "\n"
        )
    if scenario.landings:
        (directory / "landings.txt").write_text(
            header(scenario, "the outcomes of each write whose landing edge matters, adaptation latency 6, with the "
                   "W lines of writes.txt counted from 0: A WRITE KIND LINK for the write, C WRITE CLASS LOW HIGH "
                   "EDGE_FIRST EDGE_LAST for each distinct outcome (the write lands at the clk_qtr edge that ends one "
                   "of the lines EDGE_FIRST to EDGE_LAST, and training update LOW to HIGH is the first with the "
                   "new value), D WRITE CLASS LINE DATA for its decisions where the outcomes differ, S WRITE "
                   "CLASS COPY WORD DATA for its snapshot words of LINK where they differ, and N KIND UPDATE for "
                   "each first update that some write of that kind must be seen to give")
            + "".join(landing.text() for landing in scenario.landings)
            + "".join(f"N {kind} {update}\n" for kind, update in scenario.needed)
        )

    return streams, unchecked, lane, errors


def register_reads(lane):
    """Sticky status bits and LAST_SAVE as the stimulus leaves them."""
    status = (int(lane.late_seen) << 1) | int(lane.load_during_rx)
    reads = [(model.STATUS, status, 0x0000000B)]
    if lane.saves:
        _, link, snapshot = lane.saves[-1]
        last_save = (1 << 31) | (link << 24) | (snapshot.diverged << 18) | (snapshot.saturated << 17)
        last_save |= (snapshot.good << 16) | snapshot.err_mean
        reads.append((model.LAST_SAVE, last_save, 0xFFFFFFFF))
    else:
        reads.append((model.LAST_SAVE, 0, 0x80000000))
    return reads


def burst_report(scenario, errors):
    """Mean error magnitude over every training word of each receive burst, in quarter LSB."""
    bursts = []
    current = None
    for index, cycle in enumerate(scenario.cycles):
        if cycle.rx and cycle.train:
            if current is None:
                current = [index, 0, 0]
                bursts.append(current)
            current[1] += sum(abs(e) for e in errors[index])
            current[2] += model.SLICES
        elif not cycle.rx:
            current = None
    return [(start, total / count) for start, total, count in bursts]


# scenarios

def workload(taps):
    scenario = Scenario("workload", "sustained traffic on four links, 16 bursts each way", 11, taps)
    scenario.configure(step=9, threshold=64)
    scenario.clear()
    scenario.idle_dc = 3.2
    for link, echo, dc, scale in ((5, 40, 3.4, 1.0), (33, 160, -2.6, 0.8), (70, 300, 5.3, 1.2), (121, 470, 1.7, 0.9)):
        scenario.add_link(link, echo, dc, scale)
        snapshot = model.Snapshot.cleared(scenario.layout)
        snapshot.echo = echo
        scenario.write_snapshot(link, model.BOTH, snapshot)
    scenario.idle(8)
    for _ in range(4):
        for link in scenario.links:
            scenario.transmit(40)
            scenario.receive(link, 16, 48)
    scenario.idle(32)
    return scenario


def adapt(taps):
    scenario = Scenario("adapt", "one cleared link trained over eight bursts at echo offset 256", 12, taps)
    scenario.configure(step=9, threshold=16)
    scenario.clear()
    scenario.idle_dc = 3.2
    link = 9
    scenario.add_link(link, 256, 4.4)
    snapshot = model.Snapshot.cleared(scenario.layout)
    snapshot.echo = 256
    snapshot.err_mean = 255
    scenario.write_snapshot(link, model.BOTH, snapshot)
    scenario.notes.append("link 9 starts from the cleared snapshot with echo offset 256 and err_mean 255 in both copies")
    scenario.idle(8)
    for _ in range(8):
        scenario.transmit(34)
        scenario.receive(link, 18, 14)
    scenario.idle(32)
    return scenario


def diverge(taps):
    scenario = Scenario("diverge", "training with step 1 saturates a tap, later restores use the last-good copy",
                        13, taps)
    scenario.configure(step=1, threshold=64)
    scenario.clear()
    scenario.idle_dc = 3.2
    link = 40
    scenario.add_link(link, 120, 2.3)
    good = model.Snapshot(scenario.trained_taps(link), dc=2, echo=120, err_mean=20, train_count=5, good=1)
    active = model.Snapshot(scenario.trained_taps(link), dc=2, echo=120, err_mean=20, train_count=9, good=1)
    scenario.write_snapshot(link, model.LAST_GOOD, good)
    scenario.write_snapshot(link, model.ACTIVE, active)
    scenario.notes.append("link 40 (28 hex) starts trained, train_count 9 in the active copy and 5 in the last-good copy")
    scenario.notes.append("the second receive burst has no training preamble, so it neither adapts nor saves")
    scenario.idle(8)
    scenario.transmit(34)
    scenario.receive(link, 16, 16)
    scenario.transmit(34)
    scenario.receive(link, 0, 24)
    scenario.transmit(34)
    scenario.receive(link, 16, 16)
    scenario.idle(32)
    return scenario


def tail(taps):
    scenario = Scenario("tail", "empty tail after reset, short transmit burst, echo offsets TAPS-1 and 511", 14, taps)
    scenario.configure(step=9, threshold=64)
    scenario.clear()
    scenario.idle_dc = 3.2
    near = 12
    far = 13
    scenario.add_link(near, 5, -1.8)
    scenario.add_link(far, 511, 2.6, 1.1)
    for link, echo in ((near, 5), (far, 511)):
        snapshot = model.Snapshot(scenario.trained_taps(link), echo=echo, err_mean=16, train_count=1, good=1)
        scenario.write_snapshot(link, model.BOTH, snapshot)
    scenario.notes.append(f"link 12 (0C hex) holds echo offset 5, raised to {taps - 1}, and link 13 (0D hex) holds 511")
    scenario.notes.append("the first receive burst follows the lane reset with no transmit burst before it")
    scenario.idle(MIN_LOAD_LEAD + 2)
    scenario.receive(near, 8, 24)
    scenario.transmit(40)
    scenario.receive(near, 8, 40)
    scenario.transmit(6)
    scenario.idle(MIN_LOAD_LEAD)
    scenario.receive(near, 8, 40)
    scenario.transmit(36)
    scenario.receive(far, 8, 8)
    scenario.idle(32)
    return scenario


def spacing(taps):
    scenario = Scenario("spacing", "bursts inside the save spacing or without a restore of their own, "
                        "and trainings whose mean error grows", 15, taps)
    scenario.configure(step=9, threshold=30)
    scenario.clear()
    scenario.idle_dc = 3.2
    link = 21
    scenario.add_link(link, 200, 2.6)
    scenario.write_offset(link, 200)
    scenario.notes.append("link 21 (15 hex) starts from the cleared snapshot, with echo offset 200 written to its "
                          "active copy by the echo offset command")
    scenario.idle(8)

    # A training-only burst, then a burst that rises six cycles after its training (late).
    scenario.transmit(34)
    scenario.receive(link, 18, 0)
    scenario.receive(link, 12, 8, load=False)

    # A trained burst with its own restore, then one without burst_load that rises in the
    # first cycle after the first one's save grant. It is late because it has no restore.
    scenario.transmit(34)
    scenario.receive(link, 18, 4)
    first_grant = model.save_grant_cycle(scenario.last_train_fall())
    scenario.idle_until(first_grant)
    scenario.receive(link, 18, 4, load=False)

    # The DC offset steps up halfway through the training, so the mean error of the last
    # four updates ends above that of the first four and the save is marked diverged.
    scenario.transmit(34)
    scenario.receive(link, 18, 4, dc_step=(9, 30.0))

    # The restore takes the last-good copy. A training of four words gives fewer than four
    # updates, so its first and last four are the same and only a saturated tap marks it
    # diverged.
    scenario.transmit(34)
    scenario.receive(link, 4, 12, dc_step=(2, 30.0))

    # A restore of the active copy and a burst that only decides.
    scenario.transmit(34)
    scenario.idle(MIN_LOAD_LEAD)
    scenario.receive(link, 0, 16)
    scenario.idle(32)
    rises = ", ".join(str(n) for n in scenario.rises())
    scenario.notes.append(f"bursts rise at words {rises}, the save of the first trained burst with a restore of "
                          f"its own is granted at the end of word {first_grant}")
    return scenario


def stale_dc(taps):
    scenario = Scenario("stale_dc", "a trained link restored with DC offset -128 against a channel at +20", 16, taps)
    scenario.configure(step=6, threshold=64, dc_track_en=0)
    scenario.clear()
    scenario.idle_dc = 3.2
    link = 50
    scenario.add_link(link, 100, 20.0)
    snapshot = model.Snapshot(scenario.trained_taps(link), dc=-128, echo=100, err_mean=16, train_count=1, good=1)
    scenario.write_snapshot(link, model.BOTH, snapshot)
    scenario.notes.append("link 50 (32 hex) starts trained with DC offset -128, and DC tracking is off, so the outer "
                          "errors stay saturated through the training and step 6 carries each one into the taps")
    scenario.idle(8)
    scenario.transmit(34)
    scenario.receive(link, 16, 16)
    scenario.idle(32)
    return scenario


def clamp(taps):
    # A clamp leaves the low fraction bits of the accumulator set. They reach the tap only if a later
    # update carries through all ten of them, which needs an odd delta, so the step is 14 (delta = g).
    scenario = Scenario("clamp", "tap 4 clamps at the top with step 14, and one later term leaves it on a tap "
                        "boundary", 17, taps)
    scenario.configure(step=14, threshold=64, dc_track_en=0)
    scenario.clear()
    scenario.idle_dc = 3.2
    link = 44
    echo = 255
    top = (1 << (model.ACC_W - 1)) - 1
    scenario.add_link(link, echo, 0.0)
    restored = [0] * taps
    restored[4] = top >> model.ACC_FRAC
    scenario.write_snapshot(link, model.BOTH, model.Snapshot(restored, echo=echo, err_mean=16, train_count=3, good=1))
    scenario.idle(8)

    # A tail of +1 and -1 only, so that each error against the full-scale tap 4 stays inside the slicer.
    scenario.last_burst = []
    for _ in range(model.TAIL_WORDS + 2):
        levels = [scenario.random.choice((-1, 1)) for _ in range(model.SLICES)]
        scenario.last_burst.extend(levels)
        scenario.cycles.append(model.Cycle(tx_valid=1, tx_data=model.pack_symbols(levels),
                                           adc=scenario.idle_samples()))
    scenario.idle(GUARD_AFTER_TX)

    # Word 16 must be the first of its pair in a phase-2 cycle. Its window runs past the tail from
    # position 3 on, so tap 4 gets exactly one term in the last update, the error of slice 2 times
    # tail symbol 509.
    scenario.idle(3 - len(scenario.cycles) % 4)
    request = scenario.cycles[len(scenario.cycles) - MIN_LOAD_LEAD]
    request.load = 1
    request.link = link
    start = len(scenario.cycles)

    def far_end():
        return [scenario.quantize(FAR_END_GAIN * scenario.random.choice((-3, -1, 1, 3)) + scenario.noise())
                for _ in range(model.SLICES)]

    # Words 0 to 5 sit just above a slicer level for every +1 and just below one for every -1 at
    # tap 4, which adds about +124 per term until the accumulator clamps.
    for c in range(6):
        samples = [127 if scenario.tail_symbol(echo + model.SLICES * c + k - 4) > 0 else -127
                   for k in range(model.SLICES)]
        scenario.cycles.append(model.Cycle(rx=1, train=1, adc=samples))
    for c in range(6, 16):
        scenario.cycles.append(model.Cycle(rx=1, train=1, adc=far_end()))
    last = far_end()
    payload = [far_end() for _ in range(8)]

    lane = model.Lane(taps=taps)
    for address, data in scenario.setup:
        lane.write_register(address, data)
    history = []
    for cycle in scenario.cycles:
        lane.step(cycle)
        history.append(lane.accumulators[4])
    held = history.count(top)

    # Slice 2 of word 16 takes the sample that brings tap 4 down exactly onto a tap boundary.
    chosen = None
    for sample in range(-128, 128):
        trial = copy.deepcopy(lane)
        last[2] = sample
        trial.step(model.Cycle(rx=1, train=1, adc=last))
        trial.step(model.Cycle(rx=1, adc=payload[0]))
        value = trial.accumulators[4]
        if value % (1 << model.ACC_FRAC) == 0 and value < top:
            chosen = sample
            saved = value >> model.ACC_FRAC
            break
    assert held >= 2 and chosen is not None and min(history[start:]) > -top, (held, chosen)
    last[2] = chosen
    scenario.cycles.append(model.Cycle(rx=1, train=1, adc=last))
    for samples in payload:
        scenario.cycles.append(model.Cycle(rx=1, adc=samples))
    scenario.idle(GUARD_AFTER_RX)
    scenario.idle(32)
    scenario.notes.append(f"link 44 (2C hex) starts with tap 4 at {restored[4]} and echo offset {echo}, DC tracking "
                          f"is off, the receive burst rises at word {start}")
    scenario.notes.append(f"the accumulator of tap 4 holds {top:06X} hex for {held} lane cycles, and slice 2 of "
                          f"burst word 16 is {chosen}, so tap 4 is saved as {saved} with a zero fraction")
    return scenario


class CountKeptLane(model.Lane):
    """A lane whose count of training updates runs on across restores."""

    def restore(self, link):
        count = self.training_updates
        super().restore(link)
        self.training_updates = count


def model_run(scenario, lane):
    for address, data in scenario.setup:
        lane.write_register(address, data)
    decisions = [lane.step(cycle)[0] for cycle in scenario.cycles]
    lane.finish()
    return decisions, lane


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def differences(scenario, reference, other):
    """Checked decision words and snapshot words in which two runs of the same stimulus differ."""
    unchecked = model.unchecked_words(scenario.cycles)
    words = sum(1 for a, b, skip in zip(reference[0], other[0], unchecked) if a != b and not skip)
    snapshot_words = 0
    for copy in (model.ACTIVE, model.LAST_GOOD):
        for link in scenario.links:
            pairs = zip(reference[1].memory.copies[copy][link], other[1].memory.copies[copy][link])
            snapshot_words += sum(1 for a, b in pairs if a != b)
    return words, snapshot_words


def training_figures(scenario):
    """Updates, err_start, err_end, the divergence limit and the marks of each training, as its save judges them."""
    lane = model.Lane(taps=scenario.taps)
    for address, data in scenario.setup:
        lane.write_register(address, data)
    figures = []
    for cycle in scenario.cycles:
        saves = len(lane.saves)
        lane.step(cycle)
        if len(lane.saves) > saves:
            snapshot = lane.saves[-1][2]
            figures.append((lane.training_updates, lane.err_start, lane.err_end, lane.diverge_limit,
                            snapshot.diverged, snapshot.saturated))
    return figures


def noisy_training(taps, name, step_fine):
    scenario = Scenario(name, f"a trained link retrained twice under noise of 2 LSB with step {NOISY_STEP} and "
                        f"step_fine {step_fine}", 18, taps)
    scenario.noise_sigma = 2.0
    scenario.configure(step=NOISY_STEP, threshold=64, step_fine=step_fine)
    scenario.clear()
    scenario.idle_dc = 3.2
    link = 30
    echo = 20
    scenario.add_link(link, echo, 2.0)
    snapshot = model.Snapshot(scenario.trained_taps(link), dc=2, echo=echo, err_mean=16, train_count=1, good=1)
    scenario.write_snapshot(link, model.BOTH, snapshot)
    scenario.notes.append(f"link 30 (1E hex) starts trained at echo offset {echo} in both copies")

    # At echo offset 20 the tail reaches receive word 29, and each of the 30 training words has
    # echo to cancel. A second transmit burst one word longer starts the second training in
    # another phase.
    scenario.idle(8)
    for burst in range(2):
        scenario.transmit(34 + burst)
        scenario.receive(link, 30, 4)
    scenario.idle(32)
    return scenario


def step_fine(taps):
    scenario = noisy_training(taps, "step_fine", NOISY_FINE)
    reference = model_run(scenario, model.Lane(taps=taps))
    variants = (("a switch at the fourth update", model.Lane, model.COARSE_UPDATES - 1),
                ("a switch at the sixth update", model.Lane, model.COARSE_UPDATES + 1),
                ("a count that runs on across the restore", CountKeptLane, model.COARSE_UPDATES))
    for what, lane_class, coarse in variants:
        lane = lane_class(taps=taps)
        lane.coarse_updates = coarse
        words, snapshot_words = differences(scenario, reference, model_run(scenario, lane))
        assert words or snapshot_words, what
        scenario.notes.append(f"{what} would change {plural(words, 'checked decision word')} and "
                              f"{plural(snapshot_words, 'snapshot word')}")
    return scenario


def step_fine_off(taps):
    scenario = noisy_training(taps, "step_fine_off", 0)
    reference = model_run(scenario, model.Lane(taps=taps))
    fine = noisy_training(taps, "step_fine", NOISY_FINE)
    words, snapshot_words = differences(scenario, reference, model_run(fine, model.Lane(taps=taps)))
    assert words or snapshot_words
    scenario.notes.append(f"the same stimulus with step_fine {NOISY_FINE} changes "
                          f"{plural(words, 'checked decision word')} and {plural(snapshot_words, 'snapshot word')}")
    return scenario


# CONTROL written during trainings

# Trainings from a cleared link settle with step 7, and step_fine 9 is the fine step
# before the write. The write of the step_fine trainings makes it 12.
SWEEP_STEP = 7
SWEEP_FINE = 9
SWEEP_FINE_WRITTEN = 12
SWEEP_TRAIN = 24
SWEEP_PAYLOAD = 6
SWEEP_TRANSMIT = 34
SWEEP_FIRST_LINK = 64

# A ring slot every 10 lines against a clk_qtr edge every 4 repeats every 20 lines,
# so five trainings whose first words lie 4 lines apart in that cycle see every slot
# phase. Each then lands its write on one of three neighbouring clk_qtr edges.
SLOT_CYCLE = 20
SLOT_PHASES = 5

# Lines from the line that issues a write to the edge where it lands. The bench's
# writes landed 20, 24 or 28 lines after a line that ends on a clk_qtr edge, by the
# slot phase. The write back is issued after the last pair is taken, and the idle
# lines before each transmit burst leave it time to be acknowledged before the next
# training.
WRITE_LANDING = 24
WRITE_BACK_DELAY = 9
SWEEP_IDLE = 40

# kind of training, first training word modulo 4 (which sets the pairs that fall on
# clk_qtr edges), and the pair at whose edge the sweep is centred
SWEEP_GROUPS = (("adapt_en", 0, 3), ("adapt_en", 1, 2), ("step_fine", 2, 6), ("step_fine", 3, 5))

# first updates with the new value that the bench must see: adapt_en set after one to
# three updates, and step_fine changed from the fifth to the seventh update
SWEEP_NEEDED = (("adapt_en", 2), ("adapt_en", 3), ("adapt_en", 4),
                ("step_fine", 5), ("step_fine", 6), ("step_fine", 7))

# Faults that the trainings of one kind must show wherever the write lands with one of
# these first updates with the new value: a fine step that counts only adapting
# updates, a step registered one clk_half edge late, and a step taken when the update
# lands instead of with its pair. The last looks like a landing one edge earlier, and
# where that edge takes the fifth pair the earlier landing is a legal one.
FAULTS = {"adapting_count": ("adapt_en", (2, 3, 4)), "step_registered_late": ("step_fine", (6, 7)),
          "step_at_update": ("step_fine", (7,))}


def control_word(adapt_en, step, step_fine, dc_track_en=1):
    return adapt_en | (dc_track_en << 1) | (step << 4) | (step_fine << 8)


def pair_edges(first, train_words):
    """Lines whose ending edge takes each training pair of a burst whose first word is on line first."""
    first_s7 = first + model.ERROR_STAGE
    last_s7 = first_s7 + train_words - 1
    return list(range(first_s7 | 1, last_s7 + 2, 2))


class AdaptingCountLane(model.Lane):
    """A lane whose fine step counts only the training updates that adapt."""

    def reset(self):
        super().reset()
        self.adapting_updates = 0

    def restore(self, link):
        super().restore(link)
        self.adapting_updates = 0

    def adapt(self, first, second):
        adapting = any(word is not None and word["lms"] for word in (first, second))
        training = self.training_updates
        self.training_updates = self.adapting_updates
        super().adapt(first, second)
        self.training_updates = training + self.training_updates - self.adapting_updates
        self.adapting_updates += int(adapting)


class ShiftTakenLane(model.Lane):
    """A lane whose pairs take step and step_fine lag lines after the edge that takes them (before it if negative)."""

    def __init__(self, lag, **arguments):
        self.lag = lag
        super().__init__(**arguments)

    def reset(self):
        super().reset()
        self.step_writes = collections.deque()
        self.step_fields = (self.registers.step, self.registers.step_fine)

    def write_register(self, address, data):
        super().write_register(address, data)
        self.step_fields = (self.registers.step, self.registers.step_fine)

    def write_control_at(self, edge, data):
        super().write_control_at(edge, data)
        self.step_writes.append((edge, data))

    def adapt(self, first, second):
        taken = second["index"] + model.ERROR_STAGE + self.lag
        while self.step_writes and self.step_writes[0][0] < taken:
            data = self.step_writes.popleft()[1]
            self.step_fields = ((data >> 4) & 0xF, (data >> 8) & 0xF)
        registers = self.registers
        kept = (registers.step, registers.step_fine)
        registers.step, registers.step_fine = self.step_fields
        super().adapt(first, second)
        registers.step, registers.step_fine = kept


LANE_KINDS = {
    "legal": lambda taps: model.Lane(taps=taps),
    "adapting_count": lambda taps: AdaptingCountLane(taps=taps),
    "step_registered_late": lambda taps: ShiftTakenLane(-2, taps=taps),
    "step_at_update": lambda taps: ShiftTakenLane(2, taps=taps),
}


class Landing:
    """The distinct outcomes of one CONTROL write over the clk_qtr edges that it can land on."""

    def __init__(self, write, kind, link, classes, lines, words):
        self.write = write
        self.kind = kind
        self.link = link
        self.classes = classes
        self.lines = lines
        self.words = words

    def text(self):
        lines = [f"A {self.write} {self.kind} {self.link:02X}"]
        for number, outcome in enumerate(self.classes):
            lines.append(f"C {self.write} {number} {outcome['low']} {outcome['high']} {outcome['first']} "
                         f"{outcome['last']}")
            lines += [f"D {self.write} {number} {line} {outcome['decisions'][line]:08X}" for line in self.lines]
            lines += [f"S {self.write} {number} {copy} {word} {outcome['snapshot'][(copy, word)]:016X}"
                      for copy, word in self.words]
        return "\n".join(lines) + "\n"


def landed_at(lane, write, edge):
    """A copy of lane in which write lands at edge instead of where the schedule put it."""
    trial = copy.deepcopy(lane)
    queues = [trial.control_writes] + ([trial.step_writes] if isinstance(trial, ShiftTakenLane) else [])
    for queue in queues:
        entries = sorted((edge, data) if (landing, data) == (write.landing, write.data) else (landing, data)
                         for landing, data in queue)
        queue.clear()
        queue.extend(entries)
    return trial


def landing_outcomes(scenario, sweep, kind):
    """Decisions and active snapshot of each swept burst for every clk_qtr edge that its write can land on."""
    lane = LANE_KINDS[kind](scenario.taps)
    for address, data in scenario.setup:
        lane.write_register(address, data)
    for access in scenario.host:
        if access.write:
            lane.write_control_at(access.landing, access.data)
    results = []
    line = 0
    for burst in sweep:
        write = burst["write"]
        start = write.line - 8
        while line < start:
            lane.step(scenario.cycles[line])
            line += 1
        found = {}
        for edge in range(write.line, burst["back"].line):
            if edge % model.QTR_CYCLES != model.QTR_CYCLES - 1:
                continue
            trial = landed_at(lane, write, edge)
            decisions = {n: trial.step(scenario.cycles[n])[0] for n in range(start, burst["stop"])}
            snapshot = {(model.ACTIVE, word): trial.memory.copies[model.ACTIVE][burst["link"]][word]
                        for word in range(scenario.layout.words)}
            found[edge] = (decisions, snapshot)
        results.append(found)
    return results


def first_update(burst, edge):
    """The first training update of a burst that a write landing at edge reaches."""
    return 1 + sum(1 for pair in burst["edges"] if pair <= edge)


def classify(burst, found):
    """Distinct legal outcomes of a swept write, in edge order, with the first update that takes the new value."""
    classes = []
    for edge, (decisions, snapshot) in sorted(found.items()):
        update = first_update(burst, edge)
        key = (tuple(decisions.values()), tuple(snapshot.values()))
        if classes and classes[-1]["key"] == key:
            classes[-1].update(last=edge, high=update)
            continue
        assert all(outcome["key"] != key for outcome in classes), "outcomes of a write repeat after another"
        classes.append({"key": key, "first": edge, "last": edge, "low": update, "high": update,
                        "decisions": decisions, "snapshot": snapshot})
    return classes


def sweep_landings(scenario, sweep):
    """The landings of the swept writes, and how many landings show each fault."""
    legal = landing_outcomes(scenario, sweep, "legal")
    faulty = {fault: landing_outcomes(scenario, sweep, fault) for fault in FAULTS}
    writes = [access for access in scenario.host if access.write]
    seen = {fault: 0 for fault in FAULTS}
    for number, burst in enumerate(sweep):
        classes = classify(burst, legal[number])
        # The first outcome reaches back to the line that issues the write, the last one up to the write back.
        classes[0]["first"] = burst["write"].line
        classes[-1]["last"] = burst["back"].latest
        lines = sorted(line for line in classes[0]["decisions"]
                       if len({outcome["decisions"][line] for outcome in classes}) > 1)
        words = sorted(key for key in classes[0]["snapshot"]
                       if len({outcome["snapshot"][key] for outcome in classes}) > 1)
        scenario.landings.append(Landing(writes.index(burst["write"]), burst["kind"], burst["link"], classes, lines,
                                         words))

        # A fault must match no legal outcome wherever the write lands with one of its first updates.
        keys = {outcome["key"] for outcome in classes}
        for fault, (kind, updates) in FAULTS.items():
            if burst["kind"] != kind:
                continue
            for edge, (decisions, snapshot) in faulty[fault][number].items():
                if first_update(burst, edge) in updates:
                    assert (tuple(decisions.values()), tuple(snapshot.values())) not in keys, (fault, burst["link"])
                    seen[fault] += 1
    return seen


def step_fine_writes(taps):
    scenario = Scenario("step_fine_writes", "CONTROL written in the middle of trainings: adapt_en set after the first "
                        "updates and step_fine changed near the fifth, landing on each clk_qtr edge around them",
                        19, taps)
    scenario.noise_sigma = 2.0
    start_value = {"adapt_en": control_word(0, SWEEP_STEP, SWEEP_FINE),
                   "step_fine": control_word(1, SWEEP_STEP, SWEEP_FINE)}
    written = {"adapt_en": control_word(1, SWEEP_STEP, SWEEP_FINE),
               "step_fine": control_word(1, SWEEP_STEP, SWEEP_FINE_WRITTEN)}
    order = [(kind, residue + 4 * phase, aim) for phase in range(SLOT_PHASES) for kind, residue, aim in SWEEP_GROUPS]
    # No save is good at this threshold, so the last-good copies stay cleared and only the active ones are read.
    scenario.copies = (model.ACTIVE,)
    scenario.configure(step=SWEEP_STEP, threshold=16, adapt_en=start_value[order[0][0]] & 1, step_fine=SWEEP_FINE)
    scenario.clear()
    scenario.idle_dc = 3.2
    scenario.idle(8)

    sweep = []
    for number, (kind, residue, aim) in enumerate(order + [(None, 0, None)]):
        link = SWEEP_FIRST_LINK + number
        scenario.add_link(link, taps - 1, 2.0)
        scenario.idle(SWEEP_IDLE)
        scenario.idle((residue - len(scenario.cycles) - SWEEP_TRANSMIT - GUARD_AFTER_TX) % SLOT_CYCLE)
        scenario.transmit(SWEEP_TRANSMIT)
        first = len(scenario.cycles)
        load = first - MIN_LOAD_LEAD
        if sweep:
            sweep[-1]["stop"] = load
            sweep[-1]["back"].latest = first + model.ERROR_STAGE - 1
        scenario.receive(link, SWEEP_TRAIN, SWEEP_PAYLOAD)
        if kind is None:
            break
        edges = pair_edges(first, SWEEP_TRAIN)
        centre = edges[aim - 1]
        write = scenario.host_write(centre - WRITE_LANDING, model.CONTROL, written[kind], centre)
        write.swept = True
        back_line = first + SWEEP_TRAIN + WRITE_BACK_DELAY
        following = order[number + 1][0] if number + 1 < len(order) else "step_fine"
        back = scenario.host_write(back_line, model.CONTROL, start_value[following], back_line | 3,
                                   earliest=edges[-1])
        sweep.append({"kind": kind, "link": link, "edges": edges, "write": write, "back": back})
    scenario.idle(32)

    control = [(access.landing, access.data) for access in scenario.host if access.write]
    assert not any(snapshot.good for _, _, snapshot in model.run(scenario.cycles, scenario.setup, taps,
                                                                 control=control)[0].saves)
    seen = sweep_landings(scenario, sweep)
    scenario.needed = list(SWEEP_NEEDED)
    scenario.notes.append(f"links {SWEEP_FIRST_LINK:02X} to {SWEEP_FIRST_LINK + len(sweep):02X} hex start cleared and "
                          f"train once each with step {SWEEP_STEP} and step_fine {SWEEP_FINE}, and the last training "
                          "has no write")
    scenario.notes.append(f"adapt_en trainings start with adapt_en 0 and have it set, step_fine trainings have "
                          f"step_fine {SWEEP_FINE_WRITTEN} written; CONTROL is written back after each training")
    scenario.notes.append(f"counting only the updates that adapt matches no outcome at {seen['adapting_count']} "
                          "adapt_en landings whose first adapting update is 2 to 4")
    scenario.notes.append(f"step and step_fine registered one clk_half edge late match no outcome at "
                          f"{seen['step_registered_late']} step_fine landings whose first update with the new value "
                          f"is 6 or 7, and taken as the update lands at {seen['step_at_update']} whose first is 7")
    return scenario


# The release probe of the interface: CONTROL read, bits 11:8 written equal to step,
# read back and written back. The bench holds the write back until the next burst
# has trained, so that a whole training runs with the probe's value.
PROBE_IDLE = 120
PROBE_FIRST_LINK = 96


def release_probe(taps):
    scenario = Scenario("release_probe", "the release probe across a training on a lane with step_fine 0", 20, taps)
    scenario.noise_sigma = 2.0
    value = control_word(1, SWEEP_STEP, 0)
    probe = control_word(1, SWEEP_STEP, SWEEP_STEP)
    scenario.configure(step=SWEEP_STEP, threshold=16, step_fine=0)
    scenario.clear()
    scenario.idle_dc = 3.2
    scenario.idle(8)

    firsts = []
    for number in range(3):
        link = PROBE_FIRST_LINK + number
        scenario.add_link(link, taps - 1, 2.0)
        scenario.idle(PROBE_IDLE if number else 0)
        scenario.transmit(SWEEP_TRANSMIT + number)
        firsts.append(len(scenario.cycles))
        scenario.receive(link, 30, 4)
    scenario.idle(32)

    last_pairs = [pair_edges(first, 30)[-1] for first in firsts]
    probe_line = firsts[0] + 30 + WRITE_BACK_DELAY
    back_line = firsts[1] + 30 + WRITE_BACK_DELAY
    scenario.host_read(probe_line, model.CONTROL, value, 0xFFFFFFFF)
    scenario.host_write(probe_line, model.CONTROL, probe, probe_line | 3, earliest=last_pairs[0],
                        latest=firsts[1] + model.ERROR_STAGE - 1)
    scenario.host_read(probe_line, model.CONTROL, probe, 0xFFFFFFFF)
    scenario.host_write(back_line, model.CONTROL, value, back_line | 3, earliest=last_pairs[1],
                        latest=firsts[2] + model.ERROR_STAGE - 1)
    scenario.host_read(back_line, model.CONTROL, value, 0xFFFFFFFF)

    # The probe's value adapts as step_fine 0 does, whether its writes land first thing
    # or on the last clk_qtr edge before a training word reaches the error register,
    # and a probe of 1s in bits 11:8 would not.
    def with_probe(data, early):
        if early:
            landings = [(probe_line | 3, data), (back_line | 3, value)]
        else:
            landings = [((first + model.ERROR_STAGE - 4) | 3, written)
                        for first, written in zip(firsts[1:], (data, value))]
        lane = model.Lane(taps=taps)
        for edge, written in landings:
            lane.write_control_at(edge, written)
        return model_run(scenario, lane)

    reference = model_run(scenario, model.Lane(taps=taps))
    for early in (True, False):
        assert differences(scenario, reference, with_probe(probe, early)) == (0, 0)
    words, snapshot_words = differences(scenario, reference, with_probe(control_word(1, SWEEP_STEP, 15), True))
    assert snapshot_words
    scenario.notes.append(f"links {PROBE_FIRST_LINK:02X} to {PROBE_FIRST_LINK + 2:02X} hex start cleared, step "
                          f"{SWEEP_STEP} and step_fine 0, and the burst on link {PROBE_FIRST_LINK + 1:02X} trains "
                          f"while CONTROL holds the probe's value {probe:08X}")
    scenario.notes.append(f"1s in bits 11:8 instead would change {plural(words, 'checked decision word')} and "
                          f"{plural(snapshot_words, 'snapshot word')}")
    return scenario


SCENARIOS = (workload, adapt, diverge, tail, spacing, stale_dc, clamp, step_fine, step_fine_off, step_fine_writes,
             release_probe)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--taps", type=int, default=None, help="tap count, default from the package")
    parser.add_argument("--step-fine-figures", action="store_true",
                        help="print how the saves judge the noisy trainings with step_fine equal to step and two "
                        "above it, and write no case")
    arguments = parser.parse_args()
    taps = arguments.taps or model.package_taps()

    if arguments.step_fine_figures:
        for fine in (NOISY_STEP, NOISY_FINE):
            scenario = noisy_training(taps, "step_fine", fine)
            for number, figures in enumerate(training_figures(scenario), 1):
                updates, start, end, limit, diverged, saturated = figures
                print(f"step {NOISY_STEP}, step_fine {fine}, training {number}: {updates} updates, err_start {start}, "
                      f"err_end {end}, limit {limit}, diverged {diverged}, saturated {saturated}")
        return

    for build in SCENARIOS:
        scenario = build(taps)
        streams, unchecked, lane, errors = write_case(scenario, arguments.out / scenario.name)
        checked = sum(1 for skip in unchecked if not skip)
        print(f"{scenario.name}: {len(scenario.cycles)} cycles, {len(scenario.setup)} setup writes, "
              f"{checked} checked words")
        reference = streams[model.DESIGN_LATENCY]
        for latency in streams:
            if latency == model.DESIGN_LATENCY:
                continue
            first = next((n for n, (a, b, skip) in enumerate(zip(streams[latency], reference, unchecked))
                          if a != b and not skip), None)
            print(f"  L{latency}: first checked word differing from L6: {first}")
        for start, mean in burst_report(scenario, errors):
            print(f"  burst at word {start}: mean |e| over training {mean:.1f}")
        for index, link, diverged in lane.restores:
            print(f"  restore at word {index}: link {link}{' from last-good' if diverged else ''}")
        for index, link, snapshot in lane.saves:
            print(f"  save at word {index}: link {link} err_mean {snapshot.err_mean} count {snapshot.train_count} "
                  f"good {snapshot.good} saturated {snapshot.saturated} diverged {snapshot.diverged}")


if __name__ == "__main__":
    main()
