#!/usr/bin/env python3
"""Reference model of one Saguaro-LTM slice, at the ports and registers."""

import argparse
import collections
import random
import sys

# Sizes
QUEUES = 128
BANKS = 4
LANES = 4
CLASSES = 8
BUCKETS = 32
WORDS_PER_QUEUE = 8
COUNTERS_PER_WORD = 4
COUNTER_BITS = 15
COUNTER_MAX = (1 << COUNTER_BITS) - 1
EPOCHS = 8
SOJOURN_BITS = 24
TIMESTAMP_BITS = 48
PERCENTILES = (500, 900, 990, 999)
FIFO_DEPTH = 4
DROP_MAX = 2047
SEQUENCE_MODULUS = 1 << 16
REGISTER_MODULUS = 1 << 32

# Timing stated at the ports
COLLISION_DEPTH = 4
CLEAR_CYCLES = 128
TICK_WINDOW = 8 + COLLISION_DEPTH
HIST_READ_CYCLES = 48
QUANTILE_READ_CYCLES = 8
DECAY_INTERVAL_MIN = 8192
POSTCARD_STAGES = 4

# Slice register offsets
SLICE_ID = 0x00
CTRL = 0x01
STATUS = 0x02
HIST_ADDR = 0x04
HIST_DATA0 = 0x05
HIST_DATA1 = 0x06
THRESHOLD = 0x08
EVENTS = 0x10
COLLISION_DROPS = 0x11
POSTCARDS = 0x15
PICK_DROPS = 0x16
FIFO_DROPS = 0x17
WALK_OVERDUE = 0x18
REFRESHES = 0x19
QUANTILE = 0x80

CTRL_HIST_EN = 1
CTRL_POSTCARD_EN = 2
CTRL_WALK_EN = 4

COUNTER_OFFSETS = (EVENTS, COLLISION_DROPS, COLLISION_DROPS + 1, COLLISION_DROPS + 2, COLLISION_DROPS + 3,
                   POSTCARDS, PICK_DROPS, FIFO_DROPS, WALK_OVERDUE, REFRESHES)


def register_access(offset):
    """Access of a slice register offset: 'RO', 'RW', 'RW1C', or None where no register is."""
    if offset in (SLICE_ID, STATUS, HIST_DATA0, HIST_DATA1) or QUANTILE <= offset <= 0xFF:
        return "RO"
    if offset in (CTRL, HIST_ADDR) or THRESHOLD <= offset < THRESHOLD + CLASSES:
        return "RW"
    if offset in COUNTER_OFFSETS:
        return "RW1C"
    return None


def register_mask(offset):
    """Bits of a register that the interface defines."""
    if offset == SLICE_ID:
        return 0x7
    if offset == CTRL:
        return 0x7
    if offset == STATUS:
        return 0x3
    if offset == HIST_ADDR:
        return 0x3FF
    if offset in (HIST_DATA0, HIST_DATA1):
        return 0x7FFF7FFF
    if THRESHOLD <= offset < THRESHOLD + CLASSES:
        return 0xFFFFFF
    if QUANTILE <= offset <= 0xFF:
        return 0x1FFFFF
    return 0xFFFFFFFF


def reset_value(offset, slice_id):
    """Value of a register after reset, as the interface gives it."""
    if offset == SLICE_ID:
        return slice_id
    if offset == CTRL:
        return 0x7
    if offset == STATUS:
        return 0x1
    if THRESHOLD <= offset < THRESHOLD + CLASSES:
        return 0xFFFFFF
    return 0


# Buckets and addressing

def bucket(sojourn):
    """Half-octave bucket of a sojourn time in ns."""
    if not 0 <= sojourn < 1 << SOJOURN_BITS:
        raise ValueError(f"sojourn {sojourn} is not a 24-bit value")
    if sojourn < 256:
        return 0
    top = sojourn.bit_length() - 1
    return 2 * (top - 8) + ((sojourn >> (top - 1)) & 1)


def bucket_range(number):
    """Smallest and largest sojourn of a bucket."""
    if not 0 <= number < BUCKETS:
        raise ValueError(f"bucket {number} out of range")
    if number == 0:
        return 0, 383
    top = 8 + number // 2
    low = (1 << top) | ((number & 1) << (top - 1))
    return low, low + (1 << (top - 1)) - 1


def bank_of(queue):
    return queue & 3


def word_in_bank(queue, number):
    return ((queue >> 2) << 3) | (number >> 2)


def macro_of(queue, number):
    return ((number >> 2) ^ (queue >> 2)) & 1


def macro_address(queue, number):
    return ((queue >> 2) << 2) | (number >> 3)


def counter_of(number):
    return number & 3


def hist_address(queue, word):
    return (queue << 3) | word


# Words, quantiles and postcards

def pack_word(counters, tag, spare=0):
    value = 0
    for index, count in enumerate(counters):
        if not 0 <= count <= COUNTER_MAX:
            raise ValueError(f"counter value {count} does not fit 15 bits")
        value |= count << (COUNTER_BITS * index)
    return value | ((tag & 7) << 60) | ((spare & 1) << 63)


def unpack_word(value):
    counters = [(value >> (COUNTER_BITS * index)) & COUNTER_MAX for index in range(COUNTERS_PER_WORD)]
    return counters, (value >> 60) & 7, (value >> 63) & 1


def hist_data(counters):
    """HIST_DATA0 and HIST_DATA1 of a word's four counters."""
    return counters[0] | (counters[1] << 16), counters[2] | (counters[3] << 16)


def quantiles(counts):
    """(p50, p90, p99, p99.9, valid) of a queue's 32 counters."""
    total = sum(counts)
    if total == 0:
        return 0, 0, 0, 0, 0
    found = []
    for part in PERCENTILES:
        cumulative = 0
        for number, count in enumerate(counts):
            cumulative += count
            if 1000 * cumulative >= part * total:
                found.append(number)
                break
    return (*found, 1)


def pack_quantile(entry):
    p50, p90, p99, p999, valid = entry
    return p50 | (p90 << 5) | (p99 << 10) | (p999 << 15) | (valid << 20)


POSTCARD_FIELDS = (("slice", 125, 3), ("queue", 118, 7), ("class", 115, 3), ("port", 109, 6),
                   ("sojourn", 85, 24), ("timestamp", 37, 48), ("p99", 32, 5), ("bucket", 27, 5),
                   ("sequence", 11, 16), ("drops", 0, 11))


def pack_postcard(**fields):
    value = 0
    for name, low, width in POSTCARD_FIELDS:
        field = fields[name]
        if not 0 <= field < 1 << width:
            raise ValueError(f"postcard field {name} = {field} does not fit {width} bits")
        value |= field << low
    return value


def unpack_postcard(value):
    return {name: (value >> low) & ((1 << width) - 1) for name, low, width in POSTCARD_FIELDS}


# Histograms

class Histograms:
    """Counters of every queue with the decay applied at each tick."""

    def __init__(self):
        self.counts = [[0] * BUCKETS for _ in range(QUEUES)]

    def clear(self):
        for row in self.counts:
            row[:] = [0] * BUCKETS

    def add(self, queue, number):
        row = self.counts[queue]
        row[number] = min(row[number] + 1, COUNTER_MAX)

    def halve(self):
        for row in self.counts:
            row[:] = [count >> 1 for count in row]

    def word(self, queue, word):
        return self.counts[queue][4 * word:4 * word + 4]


class HistogramMemory:
    """The banks' lazy decay: a word keeps its epoch tag and is shifted by the ticks it missed on its next read."""

    def __init__(self):
        self.words = [[(0, 0, 0, 0, 0)] * 256 for _ in range(BANKS)]
        self.epoch = 0

    def tick(self):
        self.epoch = (self.epoch + 1) % EPOCHS

    def read(self, queue, word):
        *counters, tag = self.words[bank_of(queue)][((queue >> 2) << 3) | word]
        shift = (self.epoch - tag) % EPOCHS
        return [count >> shift for count in counters]

    def update(self, queue, number, amount=1):
        word = number >> 2
        counters = self.read(queue, word)
        index = counter_of(number)
        counters[index] = min(counters[index] + amount, COUNTER_MAX)
        self.words[bank_of(queue)][((queue >> 2) << 3) | word] = (*counters, self.epoch)

    def refresh(self, queue, word):
        self.update(queue, 4 * word, 0)


# Postcard pick and FIFO

class Picker:
    """Round-robin pick of one sample lane a cycle. The pointer's value after reset is not stated, so it starts unknown."""

    def __init__(self):
        self.pointer = None

    def pick(self, lanes):
        if not lanes:
            return None, 0
        if self.pointer is None and len(lanes) > 1:
            raise ValueError("several samples in one cycle before the pick pointer is known")
        start = self.pointer or 0
        for step in range(LANES):
            lane = (start + step) % LANES
            if lane in lanes:
                self.pointer = (lane + 1) % LANES
                return lane, len(lanes) - 1
        raise AssertionError("no lane picked")


class PostcardFifo:
    """Four entries with the pc_* register at the head. A sample meeting four entries is dropped even when the head
    leaves at the same edge."""

    def __init__(self):
        self.entries = collections.deque()

    def clear(self):
        self.entries.clear()

    def edge(self, number, ready, arriving):
        """One clock edge. Returns (departed sample or None, arriving sample accepted)."""
        departed = None
        if ready and self.entries:
            departed = self.entries.popleft()
        occupied = len(self.entries) + (0 if departed is None else 1)
        accepted = False
        if arriving is not None and occupied < FIFO_DEPTH:
            self.entries.append(arriving)
            accepted = True
        return departed, accepted


class Sample:
    def __init__(self, edge, lane, queue, traffic_class, port, sojourn, pick_drops):
        self.edge = edge
        self.lane = lane
        self.queue = queue
        self.traffic_class = traffic_class
        self.port = port
        self.sojourn = sojourn
        self.bucket = bucket(sojourn)
        self.pick_drops = pick_drops
        self.p99 = None
        self.accepted = False
        self.departure = None


def drop_fields(samples, emitted):
    """Drop field and sequence number of every emitted sample, given which samples left the FIFO."""
    fields, pending, sequence = [], 0, 0
    for sample, sent in zip(samples, emitted):
        pending += sample.pick_drops
        if sent:
            fields.append((min(pending, DROP_MAX), sequence))
            pending, sequence = 0, (sequence + 1) % SEQUENCE_MODULUS
        else:
            pending += 1
    return fields


# Slice

class Range:
    """A value known within bounds."""

    def __init__(self, low=0, high=0):
        self.low, self.high = low, high

    def add(self, low, high):
        self.low = (self.low + low) % REGISTER_MODULUS
        self.high = (self.high + high) % REGISTER_MODULUS

    def clear(self):
        self.low = self.high = 0


class SliceModel:
    """Cycle model of a slice at its ports. Edges are numbered from 1; step(edge) applies the inputs sampled at that
    edge. Where the interface leaves an order free (an event within 16 cycles of a decay tick, an event at the end of
    the memory clear, an event that may meet a full collision queue) the model keeps low and high bounds."""

    def __init__(self, slice_id, ticks=(), settle_cycles=4000):
        self.slice_id = slice_id
        self.settle_cycles = settle_cycles
        self.low = Histograms()
        self.high = Histograms()
        # The low bound takes a tick after every event that it may follow, the high bound before every event that
        # may precede it.
        self.low_ticks = {tick + TICK_WINDOW for tick in ticks}
        self.high_ticks = {tick - TICK_WINDOW for tick in ticks}
        self.picker = Picker()
        self.fifo = PostcardFifo()
        self.samples = []
        self.in_flight = collections.deque()
        self.counters = {offset: Range() for offset in COUNTER_OFFSETS}
        self.ctrl = 0x7
        self.thresholds = [0xFFFFFF] * CLASSES
        self.hist_addr = 0
        self.hist_latched = None
        self.reset_edge = None
        self.clear_end = 0
        self.changed = [0] * QUEUES
        self.cleared = [True] * QUEUES
        self.walk_stopped = None
        self.frozen = [None] * QUEUES
        self.edge = 0

    # Inputs

    def reset(self, edge):
        self.low.clear()
        self.high.clear()
        self.picker = Picker()
        self.fifo.clear()
        self.in_flight.clear()
        for counter in self.counters.values():
            counter.clear()
        self.ctrl = 0x7
        self.thresholds = [0xFFFFFF] * CLASSES
        self.hist_addr = 0
        self.hist_latched = None
        self.reset_edge = edge
        self.clear_end = edge + CLEAR_CYCLES
        self.changed = [edge] * QUEUES
        self.cleared = [True] * QUEUES
        self.walk_stopped = None
        self.frozen = [None] * QUEUES

    def acceptance(self, edge):
        """'no', 'maybe' or 'yes' for an event sampled at edge: none in reset or in the memory clear after it."""
        if self.reset_edge is None:
            return "yes"
        if edge <= self.clear_end - 2:
            return "no"
        if edge <= self.clear_end + 3:
            return "maybe"
        return "yes"

    def step(self, edge, lanes=(None,) * LANES, tick=False, in_reset=False, ready=True, may_drop=(False,) * LANES):
        """Apply the inputs sampled at edge. lanes holds (queue, class, port, sojourn) or None per lane. Returns, per
        lane, whether the event is certainly counted."""
        certain_lanes = [False] * LANES
        if edge != self.edge + 1:
            raise ValueError(f"edge {edge} follows {self.edge}")
        self.edge = edge
        if in_reset:
            self.reset(edge)
            self.postcard_edge(edge, ready, None)
            return certain_lanes
        if tick and edge - TICK_WINDOW <= self.clear_end:
            raise ValueError(f"decay tick at {edge} too close to the memory clear")
        if edge in self.high_ticks:
            self.high.halve()
            self.decay_changes(edge + 2 * TICK_WINDOW)
        accept = self.acceptance(edge)
        # The p99 copy cannot hold this edge's own events by the time the pick reads it
        p99_before = {event[0]: self.p99_known(event[0], edge) for event in lanes if event is not None}
        samples = []
        for lane, event in enumerate(lanes):
            if event is None:
                continue
            queue, traffic_class, port, sojourn = event
            number = bucket(sojourn)
            if accept == "no":
                continue
            is_sample = self.ctrl & CTRL_POSTCARD_EN and sojourn > self.thresholds[traffic_class]
            if is_sample:
                if accept == "maybe":
                    raise ValueError(f"sample at {edge} at the end of the memory clear")
                samples.append(lane)
            if not self.ctrl & CTRL_HIST_EN:
                continue
            certain = accept == "yes" and not may_drop[lane]
            certain_lanes[lane] = certain
            if certain:
                self.low.add(queue, number)
                self.counters[EVENTS].add(1, 1)
            else:
                self.counters[EVENTS].add(0, 1)
                if may_drop[lane]:
                    self.counters[COLLISION_DROPS + bank_of(queue)].add(0, 1)
            self.high.add(queue, number)
            self.changed[queue] = edge
            self.cleared[queue] = False
        if edge in self.low_ticks:
            self.low.halve()
        lane, drops = self.picker.pick(samples)
        picked = None
        if lane is not None:
            queue, traffic_class, port, sojourn = lanes[lane]
            picked = Sample(edge, lane, queue, traffic_class, port, sojourn, drops)
            picked.p99 = p99_before[queue]
            self.samples.append(picked)
            self.counters[PICK_DROPS].add(drops, drops)
        self.in_flight.append((edge + POSTCARD_STAGES, picked))
        arriving = None
        while self.in_flight and self.in_flight[0][0] <= edge:
            _, arriving = self.in_flight.popleft()
        self.postcard_edge(edge, ready, arriving)
        return certain_lanes

    def decay_changes(self, edge):
        for queue in range(QUEUES):
            if any(self.high.counts[queue]):
                self.changed[queue] = max(self.changed[queue], edge)
                self.cleared[queue] = False

    def postcard_edge(self, edge, ready, arriving):
        departed, accepted = self.fifo.edge(edge, ready, arriving)
        if departed is not None:
            departed.departure = edge
        if arriving is not None:
            arriving.accepted = accepted
            self.counters[POSTCARDS if accepted else FIFO_DROPS].add(1, 1)

    # Registers

    def write(self, offset, data):
        """A register write, taken at the current edge. Returns True when it completes with an error."""
        access = register_access(offset)
        if access in (None, "RO"):
            return True
        if offset == CTRL:
            self.set_ctrl(data & 0x7)
        elif offset == HIST_ADDR:
            self.hist_addr = data & 0x3FF
            self.hist_latched = self.word_bounds(self.hist_addr >> 3, self.hist_addr & 7)
        elif THRESHOLD <= offset < THRESHOLD + CLASSES:
            self.thresholds[offset - THRESHOLD] = data & 0xFFFFFF
        else:
            self.counters[offset].clear()
        return False

    def set_ctrl(self, value):
        was_walking = self.ctrl & CTRL_WALK_EN
        self.ctrl = value
        if was_walking and not value & CTRL_WALK_EN:
            self.frozen = [self.p99_entry(queue, self.edge) for queue in range(QUEUES)]
            self.walk_stopped = self.edge
        elif not was_walking and value & CTRL_WALK_EN:
            self.walk_stopped = None
            self.changed = [self.edge] * QUEUES
            self.cleared = [False] * QUEUES

    def word_bounds(self, queue, word):
        return self.low.word(queue, word), self.high.word(queue, word)

    def p99_entry(self, queue, edge):
        """The quantile table entry of a queue as it must stand at edge, or None where the walker may lag."""
        if self.walk_stopped is not None:
            return self.frozen[queue]
        if self.cleared[queue]:
            return (0, 0, 0, 0, 0)
        if edge - self.changed[queue] < self.settle_cycles:
            return None
        if self.low.counts[queue] != self.high.counts[queue]:
            return None
        return quantiles(self.low.counts[queue])

    def p99_known(self, queue, edge):
        entry = self.p99_entry(queue, edge)
        return None if entry is None else entry[2]

    def counter(self, offset):
        value = self.counters[offset]
        return value.low, value.high

    @staticmethod
    def emitted(sample):
        """Whether the sample leaves the slice as a postcard, and the edge at which pc_ready takes it."""
        return sample.accepted and sample.departure is not None, sample.departure


# Self-test

def check(condition, what, failures):
    if not condition:
        failures.append(what)


def selftest(break_one=False):
    failures = []

    # Buckets from the interface's table
    table = [(0, 0), (255, 0), (256, 0), (383, 0), (384, 1), (511, 1), (512, 2), (767, 2), (768, 3), (1023, 3),
             (8388608, 30), (12582911, 30), (12582912, 31), (16777215, 31)]
    if break_one:
        table[4] = (384, 0)
    for sojourn, expected in table:
        check(bucket(sojourn) == expected, f"bucket({sojourn}) = {bucket(sojourn)}, expected {expected}", failures)
    for number in range(BUCKETS):
        low, high = bucket_range(number)
        check(bucket(low) == number and bucket(high) == number, f"range of bucket {number}", failures)
        if number:
            check(bucket(low - 1) == number - 1, f"bucket {number} starts at {low}", failures)
    for bad in (-1, 1 << 24):
        try:
            bucket(bad)
            failures.append(f"bucket({bad}) accepted a value outside 24 bits")
        except ValueError:
            pass

    # Addressing of an event
    check(bank_of(0x4D) == 1 and word_in_bank(0x4D, 22) == 0x9D, "bank and word of queue 0x4D, bucket 22", failures)
    check(macro_of(0x4D, 22) == 0 and macro_of(0x49, 22) == 1, "macro flips with queue[2]", failures)
    check(macro_address(0x4D, 22) == 0x4E and counter_of(22) == 2, "macro address of queue 0x4D, bucket 22", failures)

    # Word and register layout
    word = pack_word([1, 2, 3, 32767], 5)
    check(word == 1 | 2 << 15 | 3 << 30 | 32767 << 45 | 5 << 60, "word layout", failures)
    check(unpack_word(word) == ([1, 2, 3, 32767], 5, 0), "word unpack", failures)
    check(hist_data([1, 2, 3, 4]) == (0x20001, 0x40003), "HIST_DATA layout", failures)

    # Percentile rule 1000 * cumulative >= p * N
    counts = [0] * BUCKETS
    counts[3], counts[7], counts[20], counts[31] = 500, 400, 98, 2
    check(quantiles(counts) == (3, 7, 20, 31, 1), f"quantiles {quantiles(counts)}", failures)
    counts = [0] * BUCKETS
    counts[0], counts[1] = 499, 501
    check(quantiles(counts)[0] == 1, "p50 needs the cumulative count at or above half", failures)
    check(quantiles([0] * BUCKETS) == (0, 0, 0, 0, 0), "empty queue", failures)
    check(pack_quantile((1, 2, 3, 4, 1)) == 1 | 2 << 5 | 3 << 10 | 4 << 15 | 1 << 20, "quantile layout", failures)

    # Saturation and halving
    histograms = Histograms()
    for _ in range(COUNTER_MAX + 5):
        histograms.add(9, 17)
    check(histograms.counts[9][17] == COUNTER_MAX, "counter saturates at 32767", failures)
    histograms.halve()
    check(histograms.counts[9][17] == 16383, "halving rounds down", failures)

    # Lazy decay equals the eager halving while every word is touched within seven ticks, and aliases after eight
    generator = random.Random(7)
    eager, lazy = Histograms(), HistogramMemory()
    for tick in range(40):
        for _ in range(300):
            queue, number = generator.randrange(QUEUES), generator.randrange(BUCKETS)
            eager.add(queue, number)
            lazy.update(queue, number)
        if tick % 7 == 6:
            for queue in range(QUEUES):
                for word in range(WORDS_PER_QUEUE):
                    lazy.refresh(queue, word)
        eager.halve()
        lazy.tick()
    same = all(lazy.read(queue, word) == eager.word(queue, word) for queue in range(QUEUES) for word in range(8))
    check(same, "lazy decay matches the eager model", failures)
    lazy = HistogramMemory()
    for _ in range(100):
        lazy.update(0, 0)
    for _ in range(EPOCHS):
        lazy.tick()
    check(lazy.read(0, 0)[0] == 100, "a word idle for eight ticks aliases", failures)

    # Postcard layout
    fields = {"slice": 5, "queue": 0x55, "class": 6, "port": 0x2A, "sojourn": 0xABCDEF, "timestamp": 0x123456789ABC,
              "p99": 17, "bucket": 31, "sequence": 0xBEEF, "drops": 2047}
    card = pack_postcard(**fields)
    check(card >> 125 == 5 and (card >> 37) & ((1 << 48) - 1) == 0x123456789ABC, "postcard layout", failures)
    check(unpack_postcard(card) == fields, "postcard unpack", failures)

    # Round-robin pick
    picker = Picker()
    check(picker.pick([2]) == (2, 0), "first pick", failures)
    check(picker.pick([0, 1, 3]) == (3, 2), "pick from the pointer", failures)
    check(picker.pick([0, 1, 2, 3]) == (0, 3), "pick wraps", failures)

    # Drop field and sequence number
    samples = [Sample(index, 0, 0, 0, 0, 1000, drops) for index, drops in enumerate([3, 0, 1, 2])]
    check(drop_fields(samples, [True, False, False, True]) == [(3, 0), (5, 1)], "drop field", failures)

    # FIFO depth under a stall
    fifo = PostcardFifo()
    accepted = [fifo.edge(edge, False, edge)[1] for edge in range(6)]
    check(accepted == [True, True, True, True, False, False], "four-entry FIFO", failures)
    check(fifo.edge(6, True, 6) == (0, False), "a head leaving makes no room at the same edge", failures)

    # Registers
    check(register_access(0x03) is None and register_access(0x1A) is None, "holes in the map", failures)
    check(register_access(0x80) == "RO" and register_access(0x19) == "RW1C", "register access", failures)
    check(reset_value(CTRL, 0) == 7 and reset_value(THRESHOLD + 7, 0) == 0xFFFFFF, "reset values", failures)

    for failure in failures:
        print(f"selftest: FAIL {failure}")
    print("selftest: FAIL" if failures else "selftest: PASS")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="check the model against known answers")
    parser.add_argument("--break-one", action="store_true", help="with --selftest, spoil one known answer")
    options = parser.parse_args()
    if options.selftest:
        return 0 if selftest(options.break_one) else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
