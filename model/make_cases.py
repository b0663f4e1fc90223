#!/usr/bin/env python3
"""Write the testbench vectors in tests/cases from the reference model and a synthetic channel."""

import argparse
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

# burst timing
GUARD_AFTER_TX = 8
GUARD_AFTER_RX = 6
MIN_LOAD_LEAD = 32

# A restore request leaves the save a few clk_qtr cycles for its grant.
SAVE_SPACING = model.SAVE_DELAY + 8


class Scenario:
    def __init__(self, name, title, seed, taps):
        self.name = name
        self.title = title
        self.seed = seed
        self.taps = taps
        self.layout = model.SnapshotLayout(taps)
        self.random = random.Random(seed)
        self.setup = []
        self.cycles = []
        self.links = {}
        self.idle_dc = 0.0
        self.last_burst = []
        self.cleared = False
        self.notes = []

    # setup through the ring

    def write(self, address, data):
        self.setup.append((address, data))

    def configure(self, step, threshold, adapt_en=1, dc_track_en=1):
        self.write(model.CONTROL, adapt_en | (dc_track_en << 1) | (step << 4))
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
        return self.random.gauss(0.0, NOISE_SIGMA)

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
    for latency in LATENCIES:
        lane, decisions, errors = model.run(scenario.cycles, scenario.setup, scenario.taps, latency)
        streams[latency] = decisions
        lanes[latency] = (lane, errors)
        lines = [f"{0 if skip else 1} {word:08X}" for skip, word in zip(unchecked, decisions)]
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
    for link in sorted(links):
        for copy in (model.ACTIVE, model.LAST_GOOD):
            for word in range(scenario.layout.words):
                data = lane.memory.copies[copy][link][word]
                if data is not None:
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


SCENARIOS = (workload, adapt, diverge, tail, spacing, stale_dc, clamp)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--taps", type=int, default=None, help="tap count, default from the package")
    arguments = parser.parse_args()
    taps = arguments.taps or model.package_taps()

    for build in SCENARIOS:
        scenario = build(taps)
        streams, unchecked, lane, errors = write_case(scenario, arguments.out / scenario.name)
        checked = sum(1 for skip in unchecked if not skip)
        print(f"{scenario.name}: {len(scenario.cycles)} cycles, {len(scenario.setup)} setup writes, "
              f"{checked} checked words")
        reference = streams[model.DESIGN_LATENCY]
        for latency in LATENCIES:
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
