#!/usr/bin/env python3
"""Self-checks of the lane reference model."""

import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import purslane_model as model  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def burst(lane, words, level_of=lambda w, k: 1):
    for w in range(words):
        levels = [level_of(w, k) for k in range(model.SLICES)]
        lane.tail.push(1, levels)
    lane.tail.push(0, [0] * model.SLICES)


@test
def zero_taps_pass_samples():
    lane = model.Lane(taps=24)
    burst(lane, 32, lambda w, k: 3)
    rng = random.Random(1)
    x = [rng.randint(-255, 255) for _ in range(model.SLICES)]
    lane.rx_count = 3
    y_full = lane.cancel(x, lane.window(1))
    assert y_full == [value << 6 for value in x]


@test
def canceller_sums_taps_over_window():
    lane = model.Lane(taps=16)
    lane.tap_copies = [0] * 16
    lane.tap_copies[2] = 100
    lane.tap_copies[5] = -7
    window = [model.LEVEL_OF_GRAY[m % 4] for m in range(lane.window_size)]
    y_full = lane.cancel([0] * model.SLICES, window)
    for k in range(model.SLICES):
        expected = -(100 * window[15 + k - 2] - 7 * window[15 + k - 5])
        assert y_full[k] == expected, (k, y_full[k], expected)


@test
def slicer_thresholds_and_errors():
    lane = model.Lane(taps=24)
    # levels 32 and 96 give the threshold 256 in quarter LSB
    cases = {256: (3, 256 - 384), 255: (1, 255 - 128), 0: (1, -128), -1: (-1, 127),
             -256: (-1, -128), -257: (-3, -257 + 384), 4000: (3, 511), -4000: (-3, -512)}
    for yq, (decision, error) in cases.items():
        decisions, errors = lane.slice([yq << model.Y_SHIFT])
        assert (decisions[0], errors[0]) == (decision, error), (yq, decisions, errors)
    decisions, _ = lane.slice([(1 << 20) - 1, -(1 << 20)])
    assert decisions == [3, -3]


@test
def tail_keeps_last_burst_only():
    tail = model.TailBuffer()
    burst_of = lambda tag: (lambda w, k: (1, 3)[(w + k + tag) % 2])
    for w in range(40):
        tail.push(1, [burst_of(0)(w, k) for k in range(16)])
    tail.push(0, [0] * 16)
    for index in range(512):
        w = 8 + (index >> 4)
        assert tail.value(index) == burst_of(0)(w, index & 15)

    for w in range(6):
        tail.push(1, [burst_of(1)(w, k) for k in range(16)])
    tail.push(0, [0] * 16)
    for index in range(512):
        expected = 0 if index < 512 - 96 else burst_of(1)((index - 416) >> 4, index & 15)
        assert tail.value(index) == expected, index
    assert tail.value(512) == 0 and tail.value(-1) == 0


@test
def tail_empty_after_reset():
    lane = model.Lane(taps=24)
    burst(lane, 32, lambda w, k: -3)
    lane.reset()
    assert all(lane.tail.value(index) == 0 for index in range(512))


@test
def window_follows_echo_offset():
    lane = model.Lane(taps=20)
    burst(lane, 32, lambda w, k: (-3, -1, 1, 3)[(w * 16 + k) % 4])
    value = lambda index: (-3, -1, 1, 3)[index % 4] if index <= 511 else 0
    for offset in (19, 200, 511):
        lane.echo_offset = offset
        for count in (0, 1, 20):
            lane.rx_count = count
            window = lane.window(1)
            assert len(window) == 35
            for k in range(16):
                for j in range(20):
                    assert window[19 + k - j] == value(offset + 16 * count + k - j)
    assert lane.window(0) == [0] * 35


def replay_decisions(transmit_last):
    """Decisions of a receive burst of link 1 that rises in cycle 80, at echo offset 511 with every tap 1000,
    after a 40-word transmit burst of -3 whose last word, presented in cycle transmit_last, is all +3."""
    lane = model.Lane(taps=16)
    lane.memory.clear()
    snapshot = model.Snapshot([1000] * 16, echo=511, good=1)
    lane.memory.write_snapshot(1, (model.ACTIVE, model.LAST_GOOD), snapshot)
    decisions = []
    for index in range(120):
        cycle = model.Cycle(load=int(index == 40), link=1, rx=int(80 <= index < 84))
        if transmit_last - 39 <= index <= transmit_last:
            cycle.tx_valid = 1
            cycle.tx_data = model.pack_symbols([3 if index == transmit_last else -3] * 16)
        decision, _ = lane.step(cycle)
        if cycle.rx:
            decisions.append(model.unpack_symbols(decision))
    return decisions


# At echo offset 511 the first window ends on tail symbol 511, the last one sent, so slice k of word 0 meets the
# last word's symbols through taps k to 15: -3 where that word is +3, and +1 or +3 where it is -3.
@test
def first_window_sees_transmit_word_of_the_cycle_before():
    decisions = replay_decisions(79)
    assert all(value < 0 for value in decisions[0]), decisions[0]


@test
def window_never_sees_transmit_word_of_its_own_cycle():
    decisions = replay_decisions(80)
    assert all(value > 0 for value in decisions[0]), decisions[0]
    # the second word's window lies past symbol 511 and replays zero
    assert decisions[1] == decisions[2] == [1] * 16


@test
def snapshot_packing_round_trip():
    rng = random.Random(2)
    for taps, words in ((16, 5), (19, 5), (20, 6), (24, 6), (25, 7), (28, 7)):
        layout = model.SnapshotLayout(taps)
        assert layout.words == words
        snapshot = model.Snapshot([rng.randint(-8192, 8191) for _ in range(taps)], dc=rng.randint(-128, 127),
                                  echo=rng.randint(0, 511), err_mean=rng.randint(0, 4095),
                                  train_count=rng.randint(0, 65535), good=1, saturated=0, diverged=1)
        assert snapshot.pack(layout) >> layout.bits == 0
        assert (snapshot.pack(layout) >> layout.diverged) == 1
        value = 0
        for w, word in enumerate(snapshot.words(layout)):
            value |= word << (64 * w)
        assert model.Snapshot.unpack(layout, value) == snapshot


@test
def save_then_restore_round_trip():
    rng = random.Random(3)
    lane = model.Lane(taps=24)
    lane.memory.clear()
    lane.restore(7)
    lane.accumulators = [rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(24)]
    lane.dc_acc = -1234
    lane.save_offset = 300
    lane.err_mean = 40
    lane.trained = True
    lane.save()
    saved = lane.memory.read_snapshot(7, model.ACTIVE)
    assert saved.taps == [value >> 10 for value in lane.accumulators]
    assert (saved.dc, saved.echo, saved.err_mean, saved.train_count) == (-1234 >> 8, 300, 40, 1)
    assert (saved.good, saved.saturated, saved.diverged) == (1, 0, 0)
    assert lane.memory.read_snapshot(7, model.LAST_GOOD) == saved

    other = model.Lane(taps=24, memory=lane.memory)
    other.restore(7)
    assert other.tap_copies == saved.taps
    assert other.accumulators == [tap << 10 for tap in saved.taps]
    assert (other.dc_offset, other.echo_offset, other.err_mean, other.train_count) == (saved.dc, 300, 40, 1)


@test
def save_marks_poor_training_active_only():
    lane = model.Lane(taps=24)
    lane.memory.clear()
    lane.restore(3)
    lane.start_updates = 4
    lane.start_sum = 400
    lane.recent.extend([80] * 4)
    lane.err_mean = 80
    lane.accumulators[4] = 5 << 10
    lane.trained = True
    lane.save()
    active = lane.memory.read_snapshot(3, model.ACTIVE)
    assert (active.good, active.diverged, active.taps[4]) == (0, 0, 5)
    assert lane.memory.read_snapshot(3, model.LAST_GOOD) == model.Snapshot.cleared(lane.layout)


@test
def restore_falls_back_when_diverged():
    layout = model.SnapshotLayout(24)
    memory = model.SnapshotMemory(layout)
    good = model.Snapshot([11] * 24, dc=-5, echo=100, err_mean=30, train_count=4, good=1)
    bad = model.Snapshot([8191] * 24, dc=9, echo=5, err_mean=90, train_count=6, diverged=1)
    memory.write_snapshot(20, (model.LAST_GOOD,), good)
    memory.write_snapshot(20, (model.ACTIVE,), bad)
    lane = model.Lane(taps=24, memory=memory)
    lane.restore(20)
    assert lane.tap_copies == [11] * 24
    assert (lane.err_mean, lane.train_count) == (30, 4)
    assert (lane.dc_offset, lane.echo_offset) == (9, 23)


@test
def host_word_writes_and_clear():
    lane = model.Lane(taps=24)
    lane.write_register(model.SNAP_COMMAND, model.COMMAND_CLEAR)
    assert lane.memory.read_snapshot(127, model.LAST_GOOD) == model.Snapshot.cleared(lane.layout)
    lane.write_register(model.SNAP_SELECT, 45 | (2 << 8) | (5 << 16))
    lane.write_register(model.SNAP_DATA_LO, 0x89ABCDEF)
    lane.write_register(model.SNAP_DATA_HI, 0x01234567)
    lane.write_register(model.SNAP_COMMAND, model.COMMAND_WRITE)
    assert lane.memory.read_word(45, model.ACTIVE, 5) == 0x0123456789ABCDEF
    assert lane.memory.read_word(45, model.LAST_GOOD, 5) == 0x0123456789ABCDEF
    lane.write_register(model.SNAP_SELECT, 45 | (1 << 8) | (6 << 16))
    lane.write_register(model.SNAP_COMMAND, model.COMMAND_WRITE)
    lane.write_register(model.SNAP_SELECT, 45 | (1 << 8) | (4 << 16))
    lane.write_register(model.SNAP_COMMAND, model.COMMAND_READ)
    assert lane.registers.snap_data == 0


def restored_lane(taps=24, latency=model.DESIGN_LATENCY, link=1):
    """A lane with cleared snapshots and a restore of link waiting for the next burst."""
    lane = model.Lane(taps=taps, latency=latency)
    lane.memory.clear()
    lane.step(model.Cycle(load=1, link=link))
    return lane


def training_run(latency, rise):
    """Idle words, then a receive burst whose training stops after its first pair."""
    lane = model.Lane(taps=24, latency=latency)
    lane.memory.clear()
    cycles = [model.Cycle(tx_valid=1, tx_data=model.pack_symbols([1] * 16)) for _ in range(32)]
    cycles[0].load = 1
    cycles += [model.Cycle() for _ in range(rise - 32)]
    cycles += [model.Cycle(rx=1, train=int(c < 2), adc=[50] * 16) for c in range(30)]
    changed = None
    for index, cycle in enumerate(cycles):
        before = list(lane.tap_copies)
        lane.step(cycle)
        if changed is None and lane.tap_copies != before:
            changed = index
    return changed, lane


@test
def update_lands_after_adaptation_latency():
    for latency in (4, 5, 6, 7, 8):
        changed, lane = training_run(latency, 41)
        # the copies change before the word that first uses them is processed
        assert changed == 41 + model.ERROR_STAGE - 3 + latency, (latency, changed)
        assert len(lane.updates) == 1


@test
def error_positions_rotate_with_phase():
    for rise in (40, 42):
        lane = restored_lane()
        lane.registers.adapt_en = 0
        for _ in range(rise - 1):
            lane.step(model.Cycle())
        for c in range(4):
            samples = [position for position in range(16)]
            _, errors = lane.step(model.Cycle(rx=1, train=1, adc=samples))
            index = rise + c
            phase = (index + model.ERROR_STAGE) % 4
            landing, delta = lane.dc_landings[-1]
            assert landing == index + 8
            assert delta == sum(errors[phase + 4 * i] for i in range(4))


@test
def dc_update_reaches_word_eight_later():
    lane = restored_lane()
    lane.registers.adapt_en = 0
    for _ in range(39):
        lane.step(model.Cycle())
    lane.step(model.Cycle(rx=1, train=1, adc=[60] * 16))
    for c in range(7):
        lane.step(model.Cycle(rx=1, adc=[60] * 16))
        assert lane.dc_acc == 0
    lane.step(model.Cycle(rx=1, adc=[60] * 16))
    assert lane.dc_acc == 4 * (4 * 60 - 4 * 32)


@test
def first_pair_scales_with_step():
    _, lane = training_run(6, 41)
    _, errors = model.Lane(taps=24).slice([50 << 6] * 16)
    assert lane.accumulators[0] == (8 * errors[0] << 14) >> 12


def two_bursts(gap, load_second, train_second=12):
    """A restored training burst, then a second burst of link 4 whose rise follows the first one's fall by gap cycles."""
    lane = model.Lane(taps=16)
    lane.memory.clear()
    cycles = [model.Cycle(tx_valid=1, tx_data=model.pack_symbols([3, -1] * 8)) for _ in range(32)]
    cycles += [model.Cycle() for _ in range(8)]
    cycles[8].load = 1
    cycles[8].link = 4
    cycles += [model.Cycle(rx=1, train=1, adc=[40] * 16) for _ in range(12)]
    fall = len(cycles)
    cycles += [model.Cycle() for _ in range(gap)]
    if load_second:
        cycles[-24].load = 1
        cycles[-24].link = 4
    cycles += [model.Cycle(rx=1, train=int(c < train_second), adc=[-40] * 16) for c in range(12)]
    cycles += [model.Cycle() for _ in range(40)]
    updates = []
    for index, cycle in enumerate(cycles):
        lane.step(cycle)
        updates.append(len(lane.updates))
    lane.finish()
    return lane, fall, updates


@test
def save_grant_follows_qtr_phase():
    for fall, grant in ((100, 115), (101, 119), (102, 119), (103, 119), (104, 119)):
        assert model.save_grant_cycle(fall) == grant, (fall, model.save_grant_cycle(fall))
    for fall in range(100, 104):
        assert 15 <= model.save_grant_cycle(fall) - fall <= 18


@test
def burst_inside_save_spacing_is_late():
    for gap in (1, 6):
        lane, fall, updates = two_bursts(gap, 0)
        assert lane.late_seen
        assert len(lane.saves) == 1 and lane.saves[0][2].train_count == 1
        assert updates[-1] == updates[fall + gap - 1], (gap, updates[fall + gap - 1], updates[-1])


@test
def burst_without_own_restore_is_late():
    # However long after the save, a burst that follows another without burst_load neither adapts nor saves.
    for gap in (18, 40, 200):
        lane, fall, updates = two_bursts(gap, 0)
        assert model.save_grant_cycle(fall) < fall + gap
        assert lane.late_seen
        assert len(lane.saves) == 1
        assert updates[-1] == updates[fall + gap - 1]


@test
def burst_after_untrained_burst_needs_restore():
    lane = model.Lane(taps=16)
    lane.memory.clear()
    cycles = [model.Cycle() for _ in range(40)]
    cycles[8].load = 1
    cycles[8].link = 6
    cycles += [model.Cycle(rx=1, adc=[40] * 16) for _ in range(8)]
    cycles += [model.Cycle() for _ in range(40)]
    cycles += [model.Cycle(rx=1, train=1, adc=[40] * 16) for _ in range(8)]
    cycles += [model.Cycle() for _ in range(40)]
    for cycle in cycles:
        lane.step(cycle)
    lane.finish()
    assert lane.late_seen and not lane.saves and not lane.updates


@test
def burst_with_own_restore_after_save_is_on_time():
    lane, fall, _ = two_bursts(40, 1)
    assert not lane.late_seen
    first, second = lane.saves[0][2], lane.saves[1][2]
    assert (first.train_count, second.train_count) == (1, 2)
    assert [index for index, _, _ in lane.restores] == [40, fall + 40]


@test
def err_mean_restarts_with_each_training():
    lane, _, _ = two_bursts(40, 1)
    for _, _, snapshot in lane.saves:
        # each training starts from its own first average, not from the restored 4095
        assert snapshot.err_mean < 512, snapshot
    lane = model.Lane(taps=16)
    lane.memory.clear()
    lane.restore(2)
    assert lane.err_mean == 4095
    word = {"index": 1, "errors": [-40] * 16, "window": [0] * 31, "lms": False, "stat": True}
    lane.adapt(None, word)
    assert (lane.err_mean, lane.start_updates, lane.start_sum) == (20, 1, 20)
    word = dict(word, errors=[72] * 16)
    lane.adapt(dict(word, index=2), dict(word, index=3))
    assert (lane.err_mean, lane.start_updates, lane.start_sum) == (20 + ((72 - 20) >> 4), 2, 92)


@test
def divergence_compares_last_and_first_updates_with_margin():
    def judged(averages, threshold=64):
        lane = model.Lane(taps=16)
        lane.memory.clear()
        lane.restore(3)
        lane.registers.threshold = threshold
        for n, average in enumerate(averages):
            word = {"index": 2 * n + 1, "errors": [average] * 16, "window": [0] * 31, "lms": False, "stat": True}
            lane.adapt(dict(word, index=2 * n), word)
        lane.trained = True
        lane.save()
        return lane.saves[-1][2], lane

    # up to four updates the first and last four are the same, though the mean stays far above them
    snapshot, lane = judged([100, 0, 0])
    assert snapshot.diverged == 0 and lane.err_end == lane.err_start and snapshot.err_mean > lane.err_start
    snapshot, lane = judged([100, 0, 0, 0])
    assert snapshot.diverged == 0 and lane.err_end == lane.err_start == 25 and snapshot.err_mean > 25
    # start value 20 from 10, 20, 20, 30, end value 67 from 20, 20, 30, 200
    snapshot, lane = judged([10, 20, 20, 30, 200])
    assert (lane.err_start, lane.err_end, snapshot.diverged) == (20, 67, 1)
    # a preamble whose error falls after two updates: the lagging mean is still above the start value
    snapshot, lane = judged([100, 100, 10, 10, 10, 10, 10, 10, 10])
    assert (lane.err_start, lane.err_end, snapshot.diverged) == (55, 10, 0) and snapshot.err_mean > 55
    # the specification's examples: the margin above err_start 20 is 6
    snapshot, lane = judged([20, 20, 20, 20, 20, 60])
    assert (lane.err_start, lane.err_end, lane.diverge_limit, snapshot.diverged) == (20, 30, 26, 1)
    snapshot, lane = judged([20, 20, 20, 20, 20, 40])
    assert (lane.err_start, lane.err_end, snapshot.diverged) == (20, 25, 0)
    # noise of one or two steps in the last four updates stays inside the margin
    snapshot, lane = judged([20, 20, 20, 20, 20, 20, 20, 24])
    assert (lane.err_start, lane.err_end, snapshot.diverged) == (20, 21, 0)
    snapshot, lane = judged([20, 20, 20, 20, 22, 22, 22, 22])
    assert (lane.err_start, lane.err_end, snapshot.diverged) == (20, 22, 0)
    # the edge of the margin
    snapshot, lane = judged([20, 20, 20, 20, 26, 26, 26, 26])
    assert (lane.err_end, snapshot.diverged) == (26, 0)
    snapshot, lane = judged([20, 20, 20, 20, 27, 27, 27, 27])
    assert (lane.err_end, snapshot.diverged) == (27, 1)
    # the margin grows with err_start: 100 allows up to 116
    snapshot, lane = judged([100, 100, 100, 100, 116, 116, 116, 116], threshold=4095)
    assert (lane.err_start, lane.err_end, snapshot.diverged) == (100, 116, 0)
    snapshot, lane = judged([100, 100, 100, 100, 117, 117, 117, 117], threshold=4095)
    assert (lane.err_end, snapshot.diverged) == (117, 1)
    # from err_start 0 the margin is one ADC LSB
    snapshot, lane = judged([0, 0, 0, 0, 4, 4, 4, 4])
    assert (lane.err_start, lane.err_end, snapshot.diverged) == (0, 4, 0)
    snapshot, lane = judged([0, 0, 0, 0, 5, 5, 5, 5])
    assert (lane.err_end, snapshot.diverged) == (5, 1)
    # the same start with a level end
    snapshot, lane = judged([20, 20, 20, 20, 20, 20])
    assert lane.err_start == lane.err_end == 20 and snapshot.err_mean == 20 and snapshot.diverged == 0
    assert snapshot.good == 1


@test
def echo_offset_command_replaces_only_o():
    for taps in (16, 22, 24, 28):
        lane = model.Lane(taps=taps)
        lane.write_register(model.SNAP_COMMAND, model.COMMAND_CLEAR)
        layout = lane.layout
        rng = random.Random(taps)
        before = model.Snapshot([rng.randint(-8192, 8191) for _ in range(taps)], dc=-7, echo=300, err_mean=99,
                                train_count=3, good=1, diverged=1)
        lane.memory.write_snapshot(9, (model.ACTIVE,), before)
        lane.write_register(model.SNAP_SELECT, 9 | (1 << 8) | (7 << 16))
        lane.write_register(model.SNAP_DATA_LO, 0xFFFFFE00 | 400)
        lane.write_register(model.SNAP_COMMAND, model.COMMAND_OFFSET)
        after = lane.memory.read_snapshot(9, model.ACTIVE)
        assert after == model.Snapshot(before.taps, dc=-7, echo=400, err_mean=99, train_count=3, good=1, diverged=1)
        assert lane.memory.read_snapshot(9, model.LAST_GOOD) == model.Snapshot.cleared(layout)
        lane.write_register(model.SNAP_DATA_LO, 3)
        lane.write_register(model.SNAP_COMMAND, model.COMMAND_OFFSET)
        assert lane.memory.read_snapshot(9, model.ACTIVE).echo == taps - 1
    assert model.SnapshotLayout(22).echo // 64 == 4 and (model.SnapshotLayout(22).echo + 8) // 64 == 5


@test
def save_keeps_host_offset_of_loaded_link():
    lane = model.Lane(taps=16)
    lane.write_register(model.SNAP_COMMAND, model.COMMAND_CLEAR)
    lane.restore(11)
    lane.write_register(model.SNAP_SELECT, 12)
    lane.write_register(model.SNAP_DATA_LO, 100)
    lane.write_register(model.SNAP_COMMAND, model.COMMAND_OFFSET)
    assert lane.save_offset == 15
    lane.write_register(model.SNAP_SELECT, 11)
    lane.write_register(model.SNAP_DATA_LO, 200)
    lane.write_register(model.SNAP_COMMAND, model.COMMAND_OFFSET)
    # the replay keeps the restored offset, the save takes the host's
    assert (lane.echo_offset, lane.save_offset) == (15, 200)
    lane.trained = True
    lane.save()
    assert lane.memory.read_snapshot(11, model.ACTIVE).echo == 200
    assert lane.memory.read_snapshot(12, model.ACTIVE).echo == 100
    # a plain word write to the loaded link is overwritten by its save
    words = lane.memory.read_snapshot(11, model.ACTIVE).words(lane.layout)
    lane.write_register(model.SNAP_SELECT, 11 | (3 << 16))
    lane.write_register(model.SNAP_DATA_LO, words[3] & 0xFFFFFFFF)
    lane.write_register(model.SNAP_DATA_HI, (words[3] >> 32) & ~(0x1FF << 8))
    lane.write_register(model.SNAP_COMMAND, model.COMMAND_WRITE)
    assert lane.memory.read_snapshot(11, model.ACTIVE).echo == 0
    lane.trained = True
    lane.save()
    assert lane.memory.read_snapshot(11, model.ACTIVE).echo == 200


@test
def undefined_command_codes_start_nothing():
    lane = model.Lane(taps=16)
    lane.write_register(model.SNAP_COMMAND, model.COMMAND_CLEAR)
    lane.write_register(model.SNAP_SELECT, 5 | (3 << 16))
    lane.write_register(model.SNAP_DATA_LO, 0x12345678)
    for code in (0, 5, 6, 7):
        lane.write_register(model.SNAP_COMMAND, code)
    assert lane.registers.snap_data == 0x12345678
    assert lane.memory.read_snapshot(5, model.ACTIVE) == model.Snapshot.cleared(lane.layout)


def adapt_pairs(lane, flags):
    """One adapter update for each (lms, stat) pair, every term with error 8 against symbol +1."""
    word = {"errors": [8] * model.SLICES, "window": [1] * lane.window_size}
    for n, (lms, stat) in enumerate(flags):
        first = dict(word, index=2 * n, lms=lms, stat=stat)
        lane.adapt(first, dict(first, index=2 * n + 1))


def shifts(lane):
    return [shift for _, _, shift in lane.updates]


def restore_again(lane, link):
    # The updates never reach the tap copies here, and a restore would wait for them.
    lane.tap_landings.clear()
    lane.restore(link)


@test
def fine_step_from_fifth_training_update():
    lane = model.Lane(taps=16)
    assert (lane.registers.step, lane.registers.step_fine) == (12, 12)
    lane.memory.clear()
    lane.write_register(model.CONTROL, 0x00000B93)
    assert (lane.registers.step, lane.registers.step_fine) == (9, 11)

    # with g at 64 on every tap a coarse update adds 2048 and a fine one 512
    lane.restore(1)
    adapt_pairs(lane, [(True, True)] * 6)
    assert shifts(lane) == [9, 9, 9, 9, 11, 11]
    assert [taps[0] for _, taps, _ in lane.updates] == [2, 4, 6, 8, 8, 9]
    assert lane.accumulators == [4 * 2048 + 2 * 512] * 16

    # the restore starts the count again
    restore_again(lane, 1)
    adapt_pairs(lane, [(True, True)] * 5)
    assert shifts(lane)[6:] == [9, 9, 9, 9, 11]

    # training updates that adapt nothing count, updates without a training term do not
    restore_again(lane, 1)
    lane.updates.clear()
    adapt_pairs(lane, [(False, True), (False, False), (False, True), (True, True), (True, True), (True, True)])
    assert shifts(lane) == [9, 9, 11]

    # step_fine 0 keeps step throughout
    lane.write_register(model.CONTROL, 0x00000093)
    assert lane.registers.step_fine == 0
    restore_again(lane, 1)
    lane.updates.clear()
    adapt_pairs(lane, [(True, True)] * 8)
    assert shifts(lane) == [9] * 8


def fine_step_burst(step_fine):
    """Decisions and saves of one training of 24 words with step 12 and the given step_fine."""
    lane = restored_lane(taps=16)
    lane.registers.step_fine = step_fine
    rng = random.Random(4)
    decisions = []
    for index in range(1, 140):
        cycle = model.Cycle(rx=int(40 <= index < 72), train=int(40 <= index < 64),
                            adc=[rng.randint(-100, 100) for _ in range(model.SLICES)])
        if index <= 32:
            cycle.tx_valid = 1
            cycle.tx_data = model.pack_symbols([rng.choice((-3, -1, 1, 3)) for _ in range(model.SLICES)])
        decisions.append(lane.step(cycle)[0])
    lane.finish()
    return decisions, lane.saves


@test
def reset_values_adapt_as_without_fine_step():
    assert fine_step_burst(12) == fine_step_burst(0)
    assert fine_step_burst(14)[1] != fine_step_burst(0)[1]


def written_burst(control, writes):
    """Shifts of the updates of one training of 24 words, rising in cycle 40, with CONTROL written on the way."""
    lane = restored_lane(taps=16)
    lane.write_register(model.CONTROL, control)
    for edge, data in writes:
        lane.write_control_at(edge, data)
    rng = random.Random(4)
    for index in range(1, 100):
        cycle = model.Cycle(rx=int(40 <= index < 72), train=int(40 <= index < 64),
                            adc=[rng.randint(-100, 100) for _ in range(model.SLICES)])
        if index <= 32:
            cycle.tx_valid = 1
            cycle.tx_data = model.pack_symbols([rng.choice((-3, -1, 1, 3)) for _ in range(model.SLICES)])
        lane.step(cycle)
    return lane.training_updates, shifts(lane)


@test
def control_write_acts_on_later_pairs():
    # Word 40 reaches the error register in cycle 47, so the 13 training pairs are taken at the ends of
    # cycles 47, 49, ... 71, and those of cycles 51, 55, ... 71 fall on clk_qtr edges.
    assert written_burst(0x00000B93, []) == (13, [9] * 4 + [11] * 9)

    # The fifth pair is taken at the edge where step_fine changes, so it keeps the old value.
    assert written_burst(0x00000B93, [(55, 0x00000D93)]) == (13, [9] * 4 + [11] + [13] * 8)
    assert written_burst(0x00000B93, [(51, 0x00000D93)]) == (13, [9] * 4 + [13] * 9)

    # adapt_en set at the third pair's edge: three training updates adapt nothing and still count.
    assert written_burst(0x00000B92, [(51, 0x00000B93)]) == (13, [9] + [11] * 9)

    # two writes in one training, and a write that ends on no clk_qtr edge
    assert written_burst(0x00000B92, [(51, 0x00000B93), (59, 0x00000C93)]) == (13, [9] + [11] * 3 + [12] * 6)
    lane = model.Lane(taps=16)
    try:
        lane.write_control_at(53, 0x00000B93)
    except model.ContractError:
        pass
    else:
        raise AssertionError("a CONTROL write landed between clk_qtr edges")


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
