"""Bit-exact cycle model of the Purslane-EC lane datapath and snapshot store."""

import re
from collections import deque
from pathlib import Path

SLICES = 16
TAP_W = 14
ACC_FRAC = 10
ACC_W = TAP_W + ACC_FRAC
Y_SHIFT = 4
YQ_W = 12
ERR_W = 10
DC_ACC_W = 16
MEAN_W = 12
COUNT_W = 16
ECHO_W = 9
LINKS = 128
TAIL_WORDS = 32
TAIL_SYMBOLS = TAIL_WORDS * SLICES

# receive word n is in the error register during cycle n + ERROR_STAGE
ERROR_STAGE = 7

# receive word n is offset with the DC estimate that includes training words up to n - 8,
# because the four errors pass the DC step register before they reach dc_acc
DC_DELAY = ERROR_STAGE + 1

# the save request follows the fall of burst_train at the port by this many cycles
SAVE_DELAY = 12

# the save falls due in cycle F + 11 and is granted at the second clk_qtr edge after that
SAVE_DUE = 11
QTR_CYCLES = 4

DESIGN_LATENCY = 6

LEVEL_OF_GRAY = {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3}
GRAY_OF_LEVEL = {level: code for code, level in LEVEL_OF_GRAY.items()}

# copy codes
ACTIVE = 0
LAST_GOOD = 1
BOTH = 2

# register addresses
CONTROL = 0x00
SLICER = 0x01
QUALITY = 0x02
SNAP_SELECT = 0x03
SNAP_DATA_LO = 0x04
SNAP_DATA_HI = 0x05
SNAP_COMMAND = 0x06
STATUS = 0x07
LAST_SAVE = 0x08

COMMAND_READ = 1
COMMAND_WRITE = 2
COMMAND_CLEAR = 3
COMMAND_OFFSET = 4

# divergence compares the mean of this many last training updates with that of the first
START_UPDATES = 4

# err_end must exceed err_start by err_start >> DIVERGE_SHIFT plus DIVERGE_MARGIN (one ADC LSB)
DIVERGE_SHIFT = 3
DIVERGE_MARGIN = 4

# training updates after a restore that use step before step_fine takes over
COARSE_UPDATES = 4


class ContractError(Exception):
    pass


def save_grant_cycle(fall):
    """Port cycle that ends on the grant edge of the save after a training whose first low cycle is fall."""
    registered = fall + SAVE_DUE
    while registered % QTR_CYCLES != QTR_CYCLES - 1:
        registered += 1
    return registered + QTR_CYCLES


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def package_taps(path=None):
    if path is None:
        path = Path(__file__).resolve().parent.parent / "rtl" / "purslane_pkg.sv"
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", Path(path).read_text())
    if not match:
        raise ValueError(f"no TAPS in {path}")
    return int(match.group(1))


# port word packing

def pack_symbols(levels):
    word = 0
    for k, level in enumerate(levels):
        word |= GRAY_OF_LEVEL[level] << (2 * k)
    return word


def unpack_symbols(word):
    return [LEVEL_OF_GRAY[(word >> (2 * k)) & 3] for k in range(SLICES)]


def pack_samples(samples):
    word = 0
    for k, sample in enumerate(samples):
        word |= to_unsigned(sample, 8) << (8 * k)
    return word


def unpack_samples(word):
    return [to_signed(word >> (8 * k), 8) for k in range(SLICES)]


# snapshot

class SnapshotLayout:
    def __init__(self, taps):
        if not 16 <= taps <= 28:
            raise ValueError("TAPS must be 16 to 28")
        self.taps = taps
        self.bits = TAP_W * taps + 48
        self.words = (self.bits + 63) // 64
        self.dc = TAP_W * taps
        self.echo = self.dc + 8
        self.mean = self.echo + ECHO_W
        self.count = self.mean + MEAN_W
        self.good = self.count + COUNT_W
        self.saturated = self.good + 1
        self.diverged = self.good + 2


class Snapshot:
    FIELDS = ("taps", "dc", "echo", "err_mean", "train_count", "good", "saturated", "diverged")

    def __init__(self, taps, dc=0, echo=0, err_mean=0, train_count=0, good=0, saturated=0, diverged=0):
        self.taps = list(taps)
        self.dc = dc
        self.echo = echo
        self.err_mean = err_mean
        self.train_count = train_count
        self.good = int(good)
        self.saturated = int(saturated)
        self.diverged = int(diverged)

    def __eq__(self, other):
        return all(getattr(self, name) == getattr(other, name) for name in self.FIELDS)

    def __repr__(self):
        fields = ", ".join(f"{name}={getattr(self, name)!r}" for name in self.FIELDS)
        return f"Snapshot({fields})"

    @classmethod
    def cleared(cls, layout):
        return cls([0] * layout.taps, echo=layout.taps - 1, err_mean=(1 << MEAN_W) - 1, good=1)

    def pack(self, layout):
        value = 0
        for j, tap in enumerate(self.taps):
            value |= to_unsigned(tap, TAP_W) << (TAP_W * j)
        value |= to_unsigned(self.dc, 8) << layout.dc
        value |= to_unsigned(self.echo, ECHO_W) << layout.echo
        value |= to_unsigned(self.err_mean, MEAN_W) << layout.mean
        value |= to_unsigned(self.train_count, COUNT_W) << layout.count
        value |= self.good << layout.good
        value |= self.saturated << layout.saturated
        value |= self.diverged << layout.diverged
        return value

    @classmethod
    def unpack(cls, layout, value):
        def field(low, width):
            return (value >> low) & ((1 << width) - 1)

        taps = [to_signed(field(TAP_W * j, TAP_W), TAP_W) for j in range(layout.taps)]
        return cls(
            taps,
            dc=to_signed(field(layout.dc, 8), 8),
            echo=field(layout.echo, ECHO_W),
            err_mean=field(layout.mean, MEAN_W),
            train_count=field(layout.count, COUNT_W),
            good=field(layout.good, 1),
            saturated=field(layout.saturated, 1),
            diverged=field(layout.diverged, 1),
        )

    def words(self, layout):
        value = self.pack(layout)
        return [(value >> (64 * w)) & ((1 << 64) - 1) for w in range(layout.words)]


class SnapshotMemory:
    """The macro pairs as two copies of LINKS x SNAP_WORDS words, None where undefined."""

    def __init__(self, layout):
        self.layout = layout
        self.copies = {
            copy: [[None] * layout.words for _ in range(LINKS)] for copy in (ACTIVE, LAST_GOOD)
        }

    def write_word(self, link, copy_code, word, data):
        if word >= self.layout.words:
            return
        targets = (ACTIVE, LAST_GOOD) if copy_code in (2, 3) else (copy_code,)
        for copy in targets:
            self.copies[copy][link][word] = data & ((1 << 64) - 1)

    def read_word(self, link, copy_code, word):
        copy = LAST_GOOD if copy_code == 1 else ACTIVE
        return self.copies[copy][link][word]

    def write_offset(self, link, offset):
        """Replace the echo offset bits of the active copy, leaving every other bit of its words."""
        layout = self.layout
        words = self.copies[ACTIVE][link]
        first = layout.echo // 64
        last = (layout.echo + ECHO_W - 1) // 64
        if any(words[w] is None for w in range(first, last + 1)):
            raise ContractError(f"echo offset written into an undefined word of link {link}")
        value = 0
        for w in range(first, last + 1):
            value |= words[w] << (64 * w)
        mask = ((1 << ECHO_W) - 1) << layout.echo
        value = (value & ~mask) | (offset << layout.echo)
        for w in range(first, last + 1):
            words[w] = (value >> (64 * w)) & ((1 << 64) - 1)

    def read_snapshot(self, link, copy):
        words = self.copies[copy][link]
        if any(word is None for word in words):
            raise ContractError(f"snapshot of link {link} copy {copy} is undefined")
        value = 0
        for w, word in enumerate(words):
            value |= word << (64 * w)
        return Snapshot.unpack(self.layout, value)

    def write_snapshot(self, link, copies, snapshot):
        for copy in copies:
            self.copies[copy][link] = snapshot.words(self.layout)

    def clear(self):
        snapshot = Snapshot.cleared(self.layout)
        for link in range(LINKS):
            self.write_snapshot(link, (ACTIVE, LAST_GOOD), snapshot)


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.adapt_en = 1
        self.dc_track_en = 1
        self.step = 12
        self.step_fine = 12
        self.level_inner = 32
        self.level_outer = 96
        self.threshold = 64
        self.snap_link = 0
        self.snap_copy = 0
        self.snap_word = 0
        self.snap_data = 0

    def write(self, address, data, memory):
        if address == CONTROL:
            self.adapt_en = data & 1
            self.dc_track_en = (data >> 1) & 1
            self.step = (data >> 4) & 0xF
            self.step_fine = (data >> 8) & 0xF
        elif address == SLICER:
            self.level_inner = data & 0xFF
            self.level_outer = (data >> 8) & 0xFF
        elif address == QUALITY:
            self.threshold = data & 0xFFF
        elif address == SNAP_SELECT:
            self.snap_link = data & 0x7F
            self.snap_copy = (data >> 8) & 3
            self.snap_word = (data >> 16) & 7
        elif address == SNAP_DATA_LO:
            self.snap_data = (self.snap_data & ~0xFFFFFFFF) | (data & 0xFFFFFFFF)
        elif address == SNAP_DATA_HI:
            self.snap_data = (self.snap_data & 0xFFFFFFFF) | ((data & 0xFFFFFFFF) << 32)
        elif address == SNAP_COMMAND:
            # code 4 needs the lane's loaded link and is run by Lane.write_register
            command = data & 7
            if command == COMMAND_READ and self.snap_word < memory.layout.words:
                word = memory.read_word(self.snap_link, self.snap_copy, self.snap_word)
                self.snap_data = 0 if word is None else word
            elif command == COMMAND_WRITE:
                memory.write_word(self.snap_link, self.snap_copy, self.snap_word, self.snap_data)
            elif command == COMMAND_CLEAR:
                memory.clear()


class TailBuffer:
    def __init__(self):
        self.reset()

    def reset(self):
        self.valid = [False] * TAIL_WORDS
        self.symbols = [[0] * SLICES for _ in range(TAIL_WORDS)]
        self.pointer = 0
        self.previous_valid = False

    def push(self, valid, levels):
        if valid:
            if not self.previous_valid:
                self.valid = [False] * TAIL_WORDS
                self.pointer = 0
            else:
                self.pointer = (self.pointer + 1) % TAIL_WORDS
            self.symbols[self.pointer] = list(levels)
            self.valid[self.pointer] = True
        self.previous_valid = bool(valid)

    def value(self, index):
        if index < 0 or index >= TAIL_SYMBOLS:
            return 0
        physical = (self.pointer + 1 + (index >> 4)) % TAIL_WORDS
        if not self.valid[physical]:
            return 0
        return self.symbols[physical][index & 15]


class Cycle:
    __slots__ = ("load", "link", "rx", "train", "tx_valid", "tx_data", "adc")

    def __init__(self, load=0, link=0, rx=0, train=0, tx_valid=0, tx_data=0, adc=None):
        self.load = load
        self.link = link
        self.rx = rx
        self.train = train
        self.tx_valid = tx_valid
        self.tx_data = tx_data
        self.adc = list(adc) if adc is not None else [0] * SLICES

    def line(self):
        return (
            f"{self.load:x} {self.link:02x} {self.rx:x} {self.train:x} {self.tx_valid:x} "
            f"{self.tx_data:08x} {pack_samples(self.adc):032x}"
        )

    @classmethod
    def parse(cls, line):
        load, link, rx, train, tx_valid, tx_data, adc = line.split()
        return cls(int(load, 16), int(link, 16), int(rx, 16), int(train, 16), int(tx_valid, 16),
                   int(tx_data, 16), unpack_samples(int(adc, 16)))


class Lane:
    """State of one lane from the release of the lane reset; stimulus line 0 is a phase-0 cycle."""

    def __init__(self, taps=24, latency=DESIGN_LATENCY, memory=None):
        self.layout = SnapshotLayout(taps)
        self.taps = taps
        self.window_size = SLICES + taps - 1
        self.latency = latency
        self.memory = memory if memory is not None else SnapshotMemory(self.layout)
        self.coarse_updates = COARSE_UPDATES
        self.registers = Registers()
        self.tail = TailBuffer()
        self.reset()

    def reset(self):
        self.registers.reset()
        self.tail.reset()
        self.cycle = 0
        self.accumulators = [0] * self.taps
        self.tap_copies = [0] * self.taps
        self.tap_landings = deque()
        self.dc_acc = 0
        self.dc_landings = deque()
        self.echo_offset = self.taps - 1
        self.save_offset = self.taps - 1
        self.err_mean = 0
        self.start_updates = 0
        self.start_sum = 0
        self.recent = deque(maxlen=START_UPDATES)
        self.training_updates = 0
        self.train_count = 0
        self.saturated = False
        self.trained = False
        self.loaded = False
        self.link = 0
        self.pending_restore = None
        self.save_due = None
        self.owed_until = None
        self.burst_late = False
        self.late_seen = False
        self.previous_rx = 0
        self.previous_train = 0
        self.rx_count = 0
        self.held = None
        self.load_during_rx = False
        self.saves = []
        self.restores = []
        self.updates = []
        self.control_writes = deque()

    def write_register(self, address, data):
        if address == SNAP_COMMAND and data & 7 == COMMAND_OFFSET:
            self.write_echo_offset(self.registers.snap_link, self.registers.snap_data & ((1 << ECHO_W) - 1))
        else:
            self.registers.write(address, data, self.memory)

    def write_control_at(self, edge, data):
        """A CONTROL write that lands at the clk_qtr edge ending stimulus cycle edge."""
        if edge % QTR_CYCLES != QTR_CYCLES - 1:
            raise ContractError(f"CONTROL written at the end of cycle {edge}, which ends on no clk_qtr edge")
        if self.control_writes and edge < self.control_writes[-1][0]:
            raise ContractError(f"CONTROL write at cycle {edge} lands before the one written ahead of it")
        self.control_writes.append((edge, data))

    def write_echo_offset(self, link, offset):
        offset = max(offset, self.taps - 1)
        self.memory.write_offset(link, offset)
        # The loaded link is the last one restored, link 0 before any restore.
        if link == self.link:
            self.save_offset = offset

    @property
    def err_start(self):
        return self.start_sum >> 2

    @property
    def err_end(self):
        return sum(self.recent) >> 2

    @property
    def diverge_limit(self):
        return self.err_start + (self.err_start >> DIVERGE_SHIFT) + DIVERGE_MARGIN

    @property
    def dc_offset(self):
        return self.dc_acc >> 8

    # snapshot transfers

    def restore(self, link):
        if self.save_due is not None or self.tap_landings or self.dc_landings:
            raise ContractError(f"restore of link {link} at word {self.cycle} before the owed save")
        active = self.memory.read_snapshot(link, ACTIVE)
        source = self.memory.read_snapshot(link, LAST_GOOD) if active.diverged else active
        self.accumulators = [tap << ACC_FRAC for tap in source.taps]
        self.tap_copies = list(source.taps)
        self.dc_acc = active.dc << 8
        self.echo_offset = max(active.echo, self.taps - 1)
        self.save_offset = self.echo_offset
        self.err_mean = source.err_mean
        self.start_updates = 0
        self.start_sum = 0
        self.recent = deque(maxlen=START_UPDATES)
        self.training_updates = 0
        self.train_count = source.train_count
        self.saturated = False
        self.link = link
        self.loaded = True
        self.restores.append((self.cycle, link, bool(active.diverged)))

    def save(self):
        if not self.trained:
            return
        count = min(self.train_count + 1, (1 << COUNT_W) - 1)
        good = self.err_mean < self.registers.threshold and not self.saturated
        # Up to four updates both sums hold the same averages, so a short training is judged by saturation alone.
        diverged = self.saturated or self.err_end > self.diverge_limit
        snapshot = Snapshot(
            [value >> ACC_FRAC for value in self.accumulators],
            dc=self.dc_offset,
            echo=self.save_offset,
            err_mean=self.err_mean,
            train_count=count,
            good=good,
            saturated=self.saturated,
            diverged=diverged,
        )
        copies = (ACTIVE, LAST_GOOD) if good else (ACTIVE,)
        self.memory.write_snapshot(self.link, copies, snapshot)
        self.trained = False
        self.saves.append((self.cycle, self.link, snapshot))

    # datapath

    def window(self, rx):
        if not rx:
            return [0] * self.window_size
        base = self.echo_offset - (self.taps - 1) + SLICES * self.rx_count
        return [self.tail.value(base + m) for m in range(self.window_size)]

    def cancel(self, x, window):
        y_full = []
        for k in range(SLICES):
            echo = 0
            for j, tap in enumerate(self.tap_copies):
                echo += tap * window[self.taps - 1 + k - j]
            y_full.append((x[k] << 6) - echo)
        return y_full

    def slice(self, y_full):
        registers = self.registers
        threshold = (registers.level_inner + registers.level_outer) << 1
        inner = 4 * registers.level_inner
        outer = 4 * registers.level_outer
        decisions = []
        errors = []
        for value in y_full:
            yq = saturate(value >> Y_SHIFT, YQ_W)
            if yq >= threshold:
                decision, level = 3, outer
            elif yq >= 0:
                decision, level = 1, inner
            elif yq >= -threshold:
                decision, level = -1, -inner
            else:
                decision, level = -3, -outer
            decisions.append(decision)
            errors.append(saturate(yq - level, ERR_W))
        return decisions, errors

    def adapt(self, first, second):
        # The pair register holds no word in the first pair after the lane reset.
        index = second["index"] - 1
        terms = []
        for word in (first, second):
            if word is None:
                continue
            phase = (word["index"] + ERROR_STAGE) % 4
            for i in range(4):
                position = phase + 4 * i
                terms.append((word["errors"][position], word["window"], position, word["lms"], word["stat"]))

        # The shift counts the training updates before this one, whether or not they adapted.
        registers = self.registers
        fine = registers.step_fine != 0 and self.training_updates >= self.coarse_updates
        shift = registers.step_fine if fine else registers.step

        if any(term[3] for term in terms):
            high = (1 << (ACC_W - 1)) - 1
            low = -(1 << (ACC_W - 1))
            for j in range(self.taps):
                gradient = 0
                for error, window, position, lms, _ in terms:
                    if lms:
                        gradient += error * window[self.taps - 1 + position - j]
                total = self.accumulators[j] + ((gradient << 14) >> shift)
                if total > high or total < low:
                    self.saturated = True
                    total = min(max(total, low), high)
                self.accumulators[j] = total
            taps = [value >> ACC_FRAC for value in self.accumulators]
            # The copies take the update at the end of cycle n + ERROR_STAGE - 1 + latency, and
            # the canceller reads them with the word in S3.
            self.tap_landings.append((index + ERROR_STAGE - 3 + self.latency, taps))
            self.updates.append((index, taps, shift))

        if any(term[4] for term in terms):
            average = sum(abs(term[0]) for term in terms if term[4]) >> 3
            # The first training update after a restore starts the mean afresh.
            if self.start_updates == 0:
                self.err_mean = average
            else:
                self.err_mean = self.err_mean + ((average - self.err_mean) >> 4)
            self.recent.append(average)
            self.training_updates += 1
            if self.start_updates < START_UPDATES:
                self.start_sum += average
                self.start_updates += 1

    def step(self, cycle):
        index = self.cycle
        registers = self.registers

        # A CONTROL write acts on the words in the error register after its edge, and so on the pairs taken
        # after it. This word reaches the error register in cycle index + ERROR_STAGE.
        while self.control_writes and self.control_writes[0][0] < index + ERROR_STAGE:
            registers.write(CONTROL, self.control_writes.popleft()[1], self.memory)

        # landed updates
        while self.dc_landings and self.dc_landings[0][0] <= index:
            self.dc_acc = saturate(self.dc_acc + self.dc_landings.popleft()[1], DC_ACC_W)
        while self.tap_landings and self.tap_landings[0][0] <= index:
            self.tap_copies = self.tap_landings.popleft()[1]

        if self.save_due is not None and index >= self.save_due:
            self.save_due = None
            self.save()

        # burst control
        if cycle.load:
            if cycle.rx:
                self.load_during_rx = True
            else:
                self.pending_restore = cycle.link
        if cycle.rx and not self.previous_rx:
            # The late check is made with the first word in S1, one cycle after the rise. A burst
            # needs a restore of its own since the last burst ended.
            owed = self.owed_until is not None and index + 1 <= self.owed_until
            if owed and self.pending_restore is not None:
                raise ContractError(f"late burst at word {index} with a restore pending")
            if self.pending_restore is not None:
                self.restore(self.pending_restore)
                self.pending_restore = None
            self.burst_late = owed or not self.loaded
            if self.burst_late:
                self.late_seen = True
            self.rx_count = 0
        if self.previous_rx and not cycle.rx:
            self.loaded = False
        if self.previous_train and not cycle.train and self.trained:
            self.save_due = index + SAVE_DELAY
            self.owed_until = save_grant_cycle(index)
        self.previous_rx = cycle.rx
        self.previous_train = cycle.train

        # canceller and slicer
        # The window is formed before this cycle's transmit word enters the tail, so a receive word never sees
        # the transmit word presented with it.
        x = [sample - self.dc_offset for sample in cycle.adc]
        window = self.window(cycle.rx)
        if cycle.rx:
            self.rx_count += 1
        self.tail.push(cycle.tx_valid, unpack_symbols(cycle.tx_data))
        decisions, errors = self.slice(self.cancel(x, window))

        training = bool(cycle.rx and cycle.train) and not self.burst_late
        if training:
            self.trained = True
        word = {
            "index": index,
            "errors": errors,
            "window": window,
            "lms": training and bool(registers.adapt_en),
            "stat": training,
        }

        # DC tracking
        if training and registers.dc_track_en:
            phase = (index + ERROR_STAGE) % 4
            delta = sum(errors[phase + 4 * i] for i in range(4))
            self.dc_landings.append((index + DC_DELAY, delta))

        # pairing into the adaptation unit, held in phase 0 and 2 at the error register
        if (index + ERROR_STAGE) % 2 == 0:
            self.held = word
        else:
            self.adapt(self.held, word)
            self.held = None

        self.cycle += 1
        return pack_symbols(decisions), errors

    def finish(self):
        """Complete the owed save after the last stimulus line."""
        while self.dc_landings:
            self.dc_acc = saturate(self.dc_acc + self.dc_landings.popleft()[1], DC_ACC_W)
        while self.tap_landings:
            self.tap_copies = self.tap_landings.popleft()[1]
        if self.save_due is not None:
            self.save_due = None
            self.save()


def unchecked_words(cycles):
    """Words with burst_rx low from a burst_load up to the next rise of burst_rx."""
    unchecked = []
    waiting = False
    for cycle in cycles:
        if cycle.load and not cycle.rx:
            waiting = True
        if cycle.rx:
            waiting = False
        unchecked.append(waiting)
    return unchecked


def run(cycles, setup, taps=24, latency=DESIGN_LATENCY, control=()):
    """Apply the setup writes after a lane reset, then the stimulus; return the lane and its words.

    control lists CONTROL writes made during the stimulus, as (edge, data) in the order they land.
    """
    lane = Lane(taps=taps, latency=latency)
    for address, data in setup:
        lane.write_register(address, data)
    for edge, data in control:
        lane.write_control_at(edge, data)
    decisions = []
    errors = []
    for cycle in cycles:
        decision, error = lane.step(cycle)
        decisions.append(decision)
        errors.append(error)
    lane.finish()
    return lane, decisions, errors
