"""Bit-exact, cycle-based reference model of the Warehou-NPD detector."""

from collections import deque
from dataclasses import dataclass

# Variance class tables
SCALE = [256, 215, 181, 152, 128, 108, 91, 76, 64, 54, 45, 38, 32, 27, 23, 19,
         16, 13, 11, 10, 8, 7, 6, 5, 4, 3, 3, 2, 2, 2, 1, 1]
LOGVAR = [0, 1, 3, 4, 6, 7, 8, 10, 11, 12, 14, 15, 17, 18, 19, 21,
          22, 24, 25, 26, 28, 29, 30, 32, 33, 35, 36, 37, 39, 40, 42, 43]
MEDIAN = [0, 1, 1, 1, 1, 1, 1, 2, 2, 2, 3, 3, 4, 4, 5, 6,
          7, 9, 10, 12, 15, 17, 21, 24, 29, 35, 41, 49, 58, 69, 82, 98]

TABLE_ENTRIES = 512
PATH_METRIC_BITS = 14
PATH_METRIC_MASK = (1 << PATH_METRIC_BITS) - 1
PATH_METRIC_SPREAD_LIMIT = 4092
SURVIVOR_DEPTH = 64

# Cycles counted from the edge that registers a pair (its edge 1)
ACS_DELAY = 7
SEARCH_STAGES = 2
LMS_INPUT_DELAY = 64
LMS_WRITE_DELAY = 69
FIFO_DEPTH = 16


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def sign(value):
    return (value > 0) - (value < 0)


@dataclass
class Entry:
    taps: list
    mean: int
    variance: int
    reserved: int


def unpack_entry(word, num_taps):
    taps = [signed(word >> (6 * j), 6) for j in range(num_taps)]
    base = 6 * num_taps
    mean = signed(word >> base, 8)
    variance = (word >> (base + 8)) & 0x1F
    reserved = word >> (base + 13)
    return Entry(taps, mean, variance, reserved)


def pack_entry(entry, num_taps):
    word = 0
    for j, tap in enumerate(entry.taps):
        word |= (tap & 0x3F) << (6 * j)
    base = 6 * num_taps
    word |= (entry.mean & 0xFF) << base
    word |= (entry.variance & 0x1F) << (base + 8)
    word |= entry.reserved << (base + 13)
    return word & 0xFFFFFFFF


def table_index(set_index, context, condition):
    return 128 * set_index + 8 * context + condition


def residual32(sample, history, entry, kappa, candidate):
    z = 32 * sample
    for tap, older in zip(entry.taps, history):
        z -= tap * older
    return z - 32 * entry.mean - 32 * kappa * (2 * candidate - 1)


def rounded_residual(r32):
    return clamp((r32 + 16) >> 5, -255, 255)


def branch_metric(sample, history, entry, kappa, candidate):
    r = rounded_residual(residual32(sample, history, entry, kappa, candidate))
    return min(1023, ((r * r * SCALE[entry.variance]) >> 5) + LOGVAR[entry.variance])


def condition_slot0(state, j):
    return 4 * ((state >> 1) & 1) + 2 * ((state >> 2) & 1) + (j & 1)


def condition_slot1(state):
    return 4 * (state & 1) + 2 * ((state >> 1) & 1) + ((state >> 3) & 1)


def context(upper, lower, upper_before, lower_before):
    return 8 * upper + 4 * lower + 2 * upper_before + lower_before


def less_modulo(a, b):
    return ((a - b) & PATH_METRIC_MASK) >> (PATH_METRIC_BITS - 1) == 1


def winner(candidates, less):
    w01 = 1 if less(candidates[1], candidates[0]) else 0
    w23 = 3 if less(candidates[3], candidates[2]) else 2
    return w23 if less(candidates[w23], candidates[w01]) else w01


def less_exact(a, b):
    return a < b


def best_state(path_metric):
    """Two rounds of the add-compare-select tree, over each group of four states and then
    over the group winners, so ties go to the lower index."""
    group_winners = [4 * g + winner(path_metric[4 * g:4 * g + 4], less_modulo) for g in range(4)]
    return group_winners[winner([path_metric[s] for s in group_winners], less_modulo)]


@dataclass
class Cycle:
    reset_n: int = 1
    sample_valid: int = 0
    sample_data: int = 0
    neighbor_valid: int = 0
    neighbor_bits: int = 0
    lms_enable_write: int = 0
    fifo_flush_write: int = 0

    @property
    def ctrl_write(self):
        return self.lms_enable_write or self.fifo_flush_write

    @property
    def active(self):
        return self.reset_n == 1 and (self.sample_valid or self.neighbor_valid)

    def word(self):
        return ((self.fifo_flush_write << 24) | (self.lms_enable_write << 23) | (self.reset_n << 22)
                | (self.sample_valid << 21) | (self.sample_data << 5) | (self.neighbor_valid << 4)
                | self.neighbor_bits)

    @staticmethod
    def from_word(word):
        return Cycle((word >> 22) & 1, (word >> 21) & 1, (word >> 5) & 0xFFFF,
                     (word >> 4) & 1, word & 0xF, (word >> 23) & 1, (word >> 24) & 1)


IDLE = Cycle()


@dataclass
class Pair:
    edge: int
    samples: tuple
    neighbor: int = 0
    set_index: int = 0
    decision: int = 0
    misaligned: bool = False


@dataclass
class Update:
    edge: int
    pair_edge: int
    slot: int
    index: int
    old: int
    new: int


class Detector:
    """State of the detector domain after each det_clk edge."""

    def __init__(self, table, num_taps=2, cand_weight=0, set_index=0, lms_enable=False,
                 depth=SURVIVOR_DEPTH):
        self.num_taps = num_taps
        self.depth = depth
        self.table = list(table)
        self.edge = -1
        self.reset_active = False
        self.port_pair = None
        self.port_word = None
        # Unwrapped path metrics check that the 14-bit wrap never decides a comparison
        self.widest_spread = 0
        self.modulo_mismatches = 0
        self.updates = []
        self.events = []
        self.clear_domain()
        self.cand_weight = signed(cand_weight, 6)
        self.set_index = set_index
        self.lms_enable = bool(lms_enable)

    def clear_domain(self):
        self.cand_weight = 0
        self.set_index = 0
        self.lms_enable = False
        self.fifo_overflow = False
        self.fifo_underflow = False
        self.align_lost = False
        self.error_edge = None
        self.fifo = deque()
        self.neighbor_before = 0
        self.history = [0, 0, 0]
        self.metric_queue = {}
        self.path_metric = [0] * 16
        self.path_metric_exact = [0] * 16
        self.candidate = [0] * 16
        self.survivor = [0] * 16
        self.valid_record = deque([None] * (self.depth // 2))
        self.search = deque([(None, 0)] * SEARCH_STAGES)
        self.decision = (0, 0)
        self.lms_records = {}
        self.lms_window = deque([None] * 4, maxlen=4)
        self.lms_count = 0
        self.writes = {}
        self.latest = list(self.table)

    # Table read and branch metrics
    def pair_metrics(self, pair):
        slot0, slot1 = signed(pair.samples[0], 8), signed(pair.samples[1], 8)
        word = pair.neighbor
        contexts = (context(word & 1, (word >> 1) & 1, (self.neighbor_before >> 2) & 1,
                            (self.neighbor_before >> 3) & 1),
                    context((word >> 2) & 1, (word >> 3) & 1, word & 1, (word >> 1) & 1))
        histories = (self.history, [slot0] + self.history[:2])
        metrics = []
        for slot, sample in enumerate((slot0, slot1)):
            per_condition = []
            for condition in range(8):
                index = table_index(pair.set_index, contexts[slot], condition)
                entry = unpack_entry(self.table[index], self.num_taps)
                per_condition.append([branch_metric(sample, histories[slot], entry,
                                                    self.cand_weight, q) for q in (0, 1)])
            metrics.append(per_condition)
        self.neighbor_before = word
        self.history = [slot1, slot0, self.history[0]]
        return metrics

    # Skew FIFO
    def fifo_error(self, kind):
        self.lms_enable = False
        self.align_lost = True
        self.error_edge = self.edge
        self.events.append((self.edge, kind))

    def fifo_pop(self):
        if self.fifo:
            return self.fifo.popleft()
        self.fifo_underflow = True
        self.fifo_error("underflow")
        return 0

    def fifo_push(self, word):
        if len(self.fifo) >= FIFO_DEPTH:
            self.fifo_overflow = True
            self.fifo_error("overflow")
        else:
            self.fifo.append(word)

    # A flush empties the FIFO after the same edge's read and drops the word entering on it.
    # An error found on the same edge keeps ALIGN_LOST set.
    def fifo_flush(self):
        self.fifo.clear()
        if self.error_edge != self.edge:
            self.align_lost = False
        self.events.append((self.edge, "flush"))

    def status(self):
        return (int(self.fifo_overflow) | int(self.fifo_underflow) << 1 | int(self.align_lost) << 2
                | len(self.fifo) << 8)

    # Add-compare-select and survivors
    def acs_step(self, metrics, pair):
        slot0, slot1 = metrics
        mask = (1 << self.depth) - 1
        path_metric = [0] * 16
        path_metric_exact = [0] * 16
        candidate = [0] * 16
        survivor = [0] * 16
        for state in range(16):
            branch1 = slot1[condition_slot1(state)]
            totals = []
            totals_exact = []
            for j in range(4):
                before = (state >> 2) + 4 * j
                q = self.candidate[before]
                step = slot0[condition_slot0(state, j)][q] + branch1[q]
                totals.append((self.path_metric[before] + step) & PATH_METRIC_MASK)
                totals_exact.append(self.path_metric_exact[before] + step)
            w = winner(totals, less_modulo)
            if w != winner(totals_exact, less_exact):
                self.modulo_mismatches += 1
            before = (state >> 2) + 4 * w
            path_metric[state] = totals[w]
            path_metric_exact[state] = totals_exact[w]
            candidate[state] = w & 1
            new_bits = (((state >> 1) & 1) << 1) | (state & 1)
            survivor[state] = ((self.survivor[before] << 2) | new_bits) & mask
        self.path_metric = path_metric
        self.path_metric_exact = path_metric_exact
        self.candidate = candidate
        self.survivor = survivor
        spread = max(path_metric_exact) - min(path_metric_exact)
        self.widest_spread = max(self.widest_spread, spread)
        self.valid_record.appendleft(pair)
        self.valid_record.pop()

    def gap_step(self):
        mask = (1 << self.depth) - 1
        self.survivor = [(bits << 2) & mask for bits in self.survivor]
        self.valid_record.appendleft(None)
        self.valid_record.pop()

    def decoding_state(self):
        return best_state(self.path_metric)

    def oldest_pair(self):
        top = self.survivor[self.decoding_state()] >> (self.depth - 2)
        return self.valid_record[-1], ((top >> 1) & 1) | ((top & 1) << 1)

    # LMS adaptation
    def window_aligned(self):
        """Pairs m-3 to m all valid and read while the FIFO was aligned. A misaligned pair
        still takes its slot."""
        return all(pair is not None and not pair.misaligned for pair in self.lms_window)

    def lms_step(self):
        record = self.lms_records.pop(self.edge - LMS_INPUT_DELAY, None)
        self.lms_window.append(record)
        if record is None:
            return
        slot = self.lms_count & 1
        self.lms_count += 1

        # LMS_EN as left by this edge, after any FIFO error on it
        if not self.lms_enable or not self.window_aligned():
            return

        window = list(self.lms_window)
        bits = []
        samples = []
        for pair in window:
            bits += [pair.decision & 1, (pair.decision >> 1) & 1]
            samples += [signed(pair.samples[0], 8), signed(pair.samples[1], 8)]
        n = 6 + slot
        condition = 4 * bits[n] + 2 * bits[n - 1] + bits[n - 3]

        # Both slots take b(2m-5), the candidate that the trellis gave the pair
        candidate = bits[1]
        history = [samples[n - j] for j in range(1, self.num_taps + 1)]
        word = record.neighbor
        if slot == 0:
            before = window[2].neighbor
            neighbor_context = context(word & 1, (word >> 1) & 1,
                                       (before >> 2) & 1, (before >> 3) & 1)
        else:
            neighbor_context = context((word >> 2) & 1, (word >> 3) & 1,
                                       word & 1, (word >> 1) & 1)
        index = table_index(record.set_index, neighbor_context, condition)

        old = self.latest[index]
        entry = unpack_entry(old, self.num_taps)
        r32 = residual32(samples[n], history, entry, self.cand_weight, candidate)
        r = rounded_residual(r32)
        e = sign(r32)
        entry.taps = [clamp(tap + e * sign(older), -32, 31)
                      for tap, older in zip(entry.taps, history)]
        entry.mean = clamp(entry.mean + e, -128, 127)
        if r * r > MEDIAN[entry.variance] and entry.variance < 31:
            entry.variance += 1
        elif r * r < MEDIAN[entry.variance] and entry.variance > 0:
            entry.variance -= 1
        new = pack_entry(entry, self.num_taps)

        self.latest[index] = new
        write_edge = record.edge + LMS_WRITE_DELAY
        self.writes.setdefault(write_edge, []).append((index, new))
        self.updates.append(Update(self.edge, record.edge, slot, index, old, new))

    # One rising edge of det_clk
    def step(self, cycle):
        self.edge += 1
        edge = self.edge
        reset = self.reset_active

        # A host write of CTRL that the detector acts on at this edge. ALIGN_LOST as left by
        # the previous edge decides LMS_EN, and a FIFO error on the same edge clears it after.
        if cycle.ctrl_write and not reset:
            self.lms_enable = bool(cycle.lms_enable_write) and not self.align_lost

        # Table writes land before the same edge's detection read, which takes the new entry.
        # A write due on the edge that applies a reset still lands, because its enable was
        # registered before it.
        for index, word in self.writes.pop(edge, []):
            self.table[index] = word

        # Edge 2 of the pair registered on the previous edge
        lost_before = self.align_lost
        pair = None
        if not reset and self.port_pair is not None:
            pair = self.port_pair
            pair.neighbor = self.fifo_pop()
            pair.set_index = self.set_index
            self.metric_queue[pair.edge + ACS_DELAY] = (self.pair_metrics(pair), pair)
            self.lms_records[pair.edge] = pair
        if not reset and cycle.fifo_flush_write:
            self.fifo_flush()
        elif not reset and self.port_word is not None:
            self.fifo_push(self.port_word)

        # Misaligned from the edge of a FIFO error through the edge of the flush that ends it
        if pair is not None:
            pair.misaligned = lost_before or self.error_edge == edge

        # Output register behind the two stages of the best-state search, then the trellis step
        oldest, bits = self.search.popleft()
        self.search.append(self.oldest_pair())
        if reset or oldest is None:
            self.decision = (0, 0)
        else:
            self.decision = (1, bits)
            oldest.decision = bits
        if not reset:
            queued = self.metric_queue.pop(edge, None)
            if queued is None:
                self.gap_step()
            else:
                self.acs_step(*queued)
            self.lms_step()

        # Synchronous reset of the detector domain
        if reset:
            self.updates = [update for update in self.updates
                            if update.pair_edge + LMS_WRITE_DELAY <= edge]
            self.clear_domain()

        # Port registers
        accept = cycle.reset_n == 1
        self.reset_active = not accept
        self.port_pair = None
        self.port_word = None
        if accept and cycle.sample_valid:
            samples = (cycle.sample_data & 0xFF, cycle.sample_data >> 8)
            self.port_pair = Pair(edge, samples)
        if accept and cycle.neighbor_valid:
            self.port_word = cycle.neighbor_bits
        return self.decision

    def run(self, cycles, drain):
        outputs = [self.step(cycle) for cycle in cycles]
        for _ in range(drain):
            outputs.append(self.step(IDLE))
        return outputs


def decisions_of(outputs):
    return [bits for valid, bits in outputs if valid]
