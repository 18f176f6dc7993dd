#!/usr/bin/env python3
"""Writes the detector test vectors in tests/cases/ from the reference model."""

import argparse
import math
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from npd_model import (FIFO_DEPTH, LMS_INPUT_DELAY, SURVIVOR_DEPTH, TABLE_ENTRIES, Cycle, Detector,
                       Entry, clamp, decisions_of, pack_entry, table_index)

ROOT = Path(__file__).resolve().parent.parent
TARGET = (1, 2, 0, -2, -1)
AMPLITUDE = 8
NEIGHBOR_LEAD = 4
OUT_DRAIN = 64
TABLE_DRAIN = 100
WORKLOAD_CYCLES = 12000
WORKLOAD_SET = 1
SET_NOISE = (1.0, 1.25, 0.8, 1.5)
TRAINING_PAIRS = 12000
MERGE_SET = 2
MERGE_AMPLITUDE = 16
MERGE_VARIANCE = 12
NOISY_SCALE = 4.0
NOISY_PAIRS = 2000
RANDOM_SET = 3
RANDOM_PAIRS = 4000
RANDOM_RANGE = 32
RANDOM_VARIANCES = 8
TIE_SET = 3
TIE_PAIRS = 12000
TIE_RANGE = 5
TIE_VARIANCES = (19, 20)
TIE_WEIGHT = 2
GAP_ORDER_PAIRS = 600
LONG_GAP_BURSTS = 24
COLLISION_PAIRS = 1500
FLUSH_PAIRS = 600
FLUSH_IDLE = 200
RECOVERY_ERRORS = ("underflow", "underflow", "overflow", "burst", "underflow", "underflow",
                   "overflow", "underflow", "burst")
RECOVERY_LEAD = {"underflow": 1, "burst": 1, "overflow": FIFO_DEPTH}
RECOVERY_PAIRS = (150, 250)
RECOVERY_STOP = 28
RECOVERY_RESTART = {"underflow": 40, "burst": 30, "overflow": 40}
RECOVERY_FINAL_PAIRS = 200
BURST_PAUSE = 64
BURST_PAIRS = 5
ALIGNED_WORD = 0b1010
COUNTER_CONTEXTS = (0, 1, 2, 3) + tuple(range(8, 16))
COUNTER_MEAN = -128
COUNTER_VARIANCE = 31
CASES = ("workload", "gaps_a", "gaps_b", "gaps_lms", "merge", "fifo_underflow",
         "fifo_overflow", "det_reset", "lms_forward", "random_table", "ties", "noisy_lms",
         "det_reset_short", "gap_order", "long_gap", "collision", "fifo_flush", "align_recovery")


@dataclass
class Sector:
    bits: np.ndarray
    upper: np.ndarray
    lower: np.ndarray
    samples: np.ndarray

    @property
    def pairs(self):
        return len(self.bits) // 2

    def sample_word(self, m):
        return int(self.samples[2 * m] & 0xFF) | int(self.samples[2 * m + 1] & 0xFF) << 8

    def neighbor_word(self, m):
        return (int(self.upper[2 * m]) | int(self.lower[2 * m]) << 1
                | int(self.upper[2 * m + 1]) << 2 | int(self.lower[2 * m + 1]) << 3)

    def decision(self, m):
        return int(self.bits[2 * m]) | int(self.bits[2 * m + 1]) << 1


@dataclass
class Case:
    name: str
    cycles: list
    table: list
    cand_weight: int
    set_index: int
    lms_enable: bool
    truth: list = None
    nogap_cycles: list = None


# Synthetic channel
def channel(rng, bits, noise_scale, upper=None, lower=None, target=TARGET):
    """Target response of the bits, neighbor interference and pattern-dependent noise."""
    count = len(bits)
    if upper is None:
        upper = rng.integers(0, 2, count)
        lower = rng.integers(0, 2, count)
    lead_in = rng.integers(0, 2, len(target) - 1)
    nrz = 2 * np.concatenate([lead_in, bits]) - 1
    ideal = np.convolve(nrz, target)[len(target) - 1:len(target) - 1 + count] * AMPLITUDE

    upper_nrz = 2 * upper - 1
    lower_nrz = 2 * lower - 1
    upper_before = np.concatenate([[-1], upper_nrz[:-1]])
    lower_before = np.concatenate([[-1], lower_nrz[:-1]])
    interference = 1.5 * upper_nrz - 1.0 * lower_nrz + 0.5 * upper_before - 0.5 * lower_before

    transition = np.concatenate([[0], bits[1:] != bits[:-1]])
    sigma = noise_scale * (1.0 + 0.75 * transition + 0.5 * (upper_nrz != upper_before)
                           + 0.5 * (lower_nrz != lower_before))
    noisy = ideal + interference + rng.normal(0.0, 1.0, count) * sigma
    samples = np.clip(np.round(noisy), -128, 127).astype(int)
    return Sector(np.asarray(bits), upper, lower, samples)


def random_sector(rng, pairs, noise_scale, target=TARGET):
    return channel(rng, rng.integers(0, 2, 2 * pairs), noise_scale, target=target)


# Start table by least squares
def shifted(values, lag):
    return np.concatenate([np.zeros(lag, dtype=values.dtype), values[:len(values) - lag]])


def fit_set(sector, num_taps, rng, cand_weight=None):
    """Predictor, mean and variance class of every entry of one set, and the candidate weight."""
    bits, y = sector.bits, sector.samples.astype(float)
    condition = 4 * bits + 2 * shifted(bits, 1) + shifted(bits, 3)
    upper, lower = sector.upper, sector.lower
    neighbor_context = 8 * upper + 4 * lower + 2 * shifted(upper, 1) + shifted(lower, 1)
    address = 8 * neighbor_context + condition

    # Both slots of pair m see b(2m-5) as the candidate, b(n-5) in slot 0 and b(n-6) in slot 1
    slot1 = np.arange(len(bits)) % 2
    candidate = np.where(slot1, 2 * shifted(bits, 6) - 1, 2 * shifted(bits, 5) - 1)
    rows = np.arange(8, len(y))
    history = [shifted(y, j)[rows] for j in range(1, num_taps + 1)]

    # Taps per condition and one candidate weight, fitted within each entry's group of
    # samples, so the mean of every entry drops out of the normal equations
    group = address[rows]
    count = np.maximum(np.bincount(group, minlength=128), 1)

    def centered(values):
        return values - (np.bincount(group, weights=values, minlength=128) / count)[group]

    columns = []
    for c in range(8):
        for j in range(num_taps):
            columns.append(centered(np.where(condition[rows] == c, history[j], 0.0)))
    target = y[rows].copy()
    if cand_weight is None:
        columns.append(centered(candidate[rows].astype(float)))
    else:
        target -= cand_weight * candidate[rows]
    design = np.stack(columns, axis=1)
    solution = np.linalg.solve(design.T @ design, design.T @ centered(target))
    if cand_weight is None:
        cand_weight = int(clamp(round(solution[-1]), -32, 31))
    taps = [[int(clamp(round(32 * solution[c * num_taps + j]), -32, 31)) for j in range(num_taps)]
            for c in range(8)]

    # Means and variance classes again with the rounded taps
    residual = y[rows] - cand_weight * candidate[rows]
    for j in range(num_taps):
        residual -= np.array([taps[c][j] for c in condition[rows]]) * history[j] / 32
    reserved_bits = 32 - (6 * num_taps + 13)
    words = []
    for entry_address in range(128):
        values = residual[address[rows] == entry_address]
        if len(values) == 0:
            values = np.zeros(1)
        mean = int(clamp(round(values.mean()), -128, 127))
        spread = max(float(np.mean((values - mean) ** 2)), 1.0)
        variance = int(clamp(round(4 * math.log2(spread)), 0, 31))
        reserved = int(rng.integers(0, 1 << reserved_bits)) if reserved_bits else 0
        words.append(pack_entry(Entry(taps[entry_address % 8], mean, variance, reserved), num_taps))
    return words, cand_weight


def start_table(num_taps, seed=7, target=TARGET):
    rng = np.random.default_rng(seed)
    training = random_sector(rng, TRAINING_PAIRS, SET_NOISE[WORKLOAD_SET], target)
    _, cand_weight = fit_set(training, num_taps, rng)
    table = [0] * TABLE_ENTRIES
    for set_index, noise in enumerate(SET_NOISE):
        training = random_sector(rng, TRAINING_PAIRS, noise, target)
        words, _ = fit_set(training, num_taps, rng, cand_weight)
        table[128 * set_index:128 * set_index + 128] = words
    return table, cand_weight


# Stream assembly
def event_cycles(start, count, skipped=()):
    cycles = []
    cycle = start
    while len(cycles) < count:
        if cycle not in skipped:
            cycles.append(cycle)
        cycle += 1
    return cycles


def tied_word_cycles(pair_cycles, lead):
    """Neighbor word k goes out with pair k - lead, the first ones just before the stream."""
    first = pair_cycles[0]
    early = [first - lead + k for k in range(lead)]
    return early + pair_cycles[:len(pair_cycles) - lead]


def assemble(length, fill, pairs=(), words=(), resets=(), lms_enables=(), flushes=()):
    """pairs and words are (cycle, value) lists; every other cycle carries random fill."""
    cycles = [Cycle(1, 0, int(fill.integers(0, 1 << 16)), 0, int(fill.integers(0, 16)))
              for _ in range(length)]
    for cycle, value in pairs:
        cycles[cycle].sample_valid = 1
        cycles[cycle].sample_data = value
    for cycle, value in words:
        cycles[cycle].neighbor_valid = 1
        cycles[cycle].neighbor_bits = value
    for cycle in resets:
        cycles[cycle].reset_n = 0
    for cycle in lms_enables:
        cycles[cycle].lms_enable_write = 1
    for cycle in flushes:
        cycles[cycle].fifo_flush_write = 1
    return cycles


def sector_stream(sector, pair_cycles, word_cycles):
    pairs = [(cycle, sector.sample_word(m)) for m, cycle in enumerate(pair_cycles)]
    words = [(cycle, sector.neighbor_word(k)) for k, cycle in enumerate(word_cycles)]
    return pairs, words


def gap_set(rng, start, stop, lengths=(1, 2, 3), spacing=(12, 48)):
    skipped = set()
    cycle = start + int(rng.integers(*spacing))
    index = 0
    while cycle < stop:
        length = lengths[index % len(lengths)]
        skipped.update(range(cycle, cycle + length))
        cycle += length + int(rng.integers(*spacing))
        index += 1
    return skipped


# Cases
def workload_case(table, cand_weight):
    rng = np.random.default_rng(11)
    pairs = WORKLOAD_CYCLES - NEIGHBOR_LEAD
    sector = random_sector(rng, pairs, SET_NOISE[WORKLOAD_SET])
    pair_cycles = list(range(NEIGHBOR_LEAD, WORKLOAD_CYCLES))
    stream_pairs, stream_words = sector_stream(sector, pair_cycles,
                                               tied_word_cycles(pair_cycles, NEIGHBOR_LEAD))
    cycles = assemble(WORKLOAD_CYCLES, rng, stream_pairs, stream_words)
    truth = [sector.decision(m) for m in range(pairs)]
    return Case("workload", cycles, table, cand_weight, WORKLOAD_SET, True, truth)


def gaps_case(name, table, cand_weight, fill_seed, lms_enable, stream_seed=21):
    rng = np.random.default_rng(stream_seed)
    pairs = 2400
    sector = random_sector(rng, pairs, SET_NOISE[WORKLOAD_SET])
    skipped = gap_set(rng, NEIGHBOR_LEAD, NEIGHBOR_LEAD + 3 * pairs)
    pair_cycles = event_cycles(NEIGHBOR_LEAD, pairs, skipped)
    stream_pairs, stream_words = sector_stream(sector, pair_cycles,
                                               tied_word_cycles(pair_cycles, NEIGHBOR_LEAD))
    length = pair_cycles[-1] + 1
    cycles = assemble(length, np.random.default_rng(fill_seed), stream_pairs, stream_words)

    plain_cycles = list(range(NEIGHBOR_LEAD, NEIGHBOR_LEAD + pairs))
    plain_pairs, plain_words = sector_stream(sector, plain_cycles,
                                             tied_word_cycles(plain_cycles, NEIGHBOR_LEAD))
    nogap = assemble(plain_cycles[-1] + 1, np.random.default_rng(fill_seed + 1),
                     plain_pairs, plain_words)
    truth = [sector.decision(m) for m in range(pairs)]
    return Case(name, cycles, table, cand_weight, WORKLOAD_SET, lms_enable, truth,
                nogap if not lms_enable else None)


def merge_table(table, num_taps):
    """Set MERGE_SET holds the 1 - D^3 response, whose null gives the same zero samples
    for every sequence of period three, constant bits included."""
    rng = np.random.default_rng(71)
    merged = list(table)
    reserved_bits = 32 - (6 * num_taps + 13)
    for address in range(128):
        c = address % 8
        mean = MERGE_AMPLITUDE * ((2 * (c >> 2) - 1) - (2 * (c & 1) - 1))
        reserved = int(rng.integers(0, 1 << reserved_bits)) if reserved_bits else 0
        entry = Entry([0] * num_taps, mean, MERGE_VARIANCE, reserved)
        merged[128 * MERGE_SET + address] = pack_entry(entry, num_taps)
    return merged


def merge_stream(ones, seed=81):
    """Ones from the first bit, then zeros, then random bits, all through 1 - D^3.

    Zeros, ones and every sequence of period three fit the run equally well, so the best
    state keeps the all-zeros path until the zeros after the run reach it."""
    rng = np.random.default_rng(seed)
    bits = np.concatenate([np.ones(ones, dtype=int), np.zeros(8, dtype=int),
                           rng.integers(0, 2, 120 + ones % 2)])
    nrz = 2 * bits - 1
    ideal = MERGE_AMPLITUDE * (nrz - np.concatenate([[1, 1, 1], nrz[:-3]]))
    noise = np.where(np.arange(len(bits)) < ones, 0.0, rng.normal(0.0, 1.0, len(bits)))
    samples = np.clip(np.round(ideal + noise), -128, 127).astype(int)
    sector = Sector(bits, rng.integers(0, 2, len(bits)), rng.integers(0, 2, len(bits)), samples)
    pair_cycles = list(range(NEIGHBOR_LEAD, NEIGHBOR_LEAD + sector.pairs))
    stream_pairs, stream_words = sector_stream(sector, pair_cycles,
                                               tied_word_cycles(pair_cycles, NEIGHBOR_LEAD))
    cycles = assemble(pair_cycles[-1] + 1, rng, stream_pairs, stream_words)
    truth = [sector.decision(m) for m in range(sector.pairs)]
    return cycles, truth


def merge_case(table, cand_weight, num_taps):
    """The shortest run of ones whose pairs are all decided right at full depth and not all
    when read two positions earlier."""
    merged = merge_table(table, num_taps)
    for ones in range(48, 96):
        run_pairs = ones // 2
        cycles, truth = merge_stream(ones)
        case = Case("merge", cycles, merged, cand_weight, MERGE_SET, False, truth)
        full = decisions_of(run_case(case, num_taps)[0])
        shallow = decisions_of(run_case(case, num_taps, depth=62)[0])
        if full[:run_pairs] == truth[:run_pairs] and shallow[:run_pairs] != truth[:run_pairs]:
            return case
    raise RuntimeError("no run length separates the survivor depths")


def fifo_underflow_case(table, cand_weight):
    """Neighbor stream one word ahead, then one word comes a cycle late and the rest follow."""
    rng = np.random.default_rng(31)
    pairs = 1400
    sector = random_sector(rng, pairs, SET_NOISE[WORKLOAD_SET])
    guard = 700
    pair_cycles = event_cycles(1, pairs, {guard, guard + 1})
    late = pair_cycles.index(guard + 65)
    word_cycles = tied_word_cycles(pair_cycles, 1)
    word_cycles = word_cycles[:late] + [cycle + 1 for cycle in word_cycles[late:]]
    stream_pairs, stream_words = sector_stream(sector, pair_cycles, word_cycles)
    cycles = assemble(pair_cycles[-1] + 1, rng, stream_pairs, stream_words)
    truth = [sector.decision(m) for m in range(pairs)]
    return Case("fifo_underflow", cycles, table, cand_weight, WORKLOAD_SET, True, truth)


def fifo_overflow_case(table, cand_weight):
    """Neighbor stream 16 words ahead, and one spurious word in a cycle where both streams pause."""
    rng = np.random.default_rng(41)
    pairs = 1400
    lead = 16
    sector = random_sector(rng, pairs, SET_NOISE[WORKLOAD_SET])
    guard = 716
    extra = guard + 65
    skipped = {guard, guard + 1, extra}
    pair_cycles = event_cycles(lead, pairs, skipped)
    word_cycles = event_cycles(0, pairs, skipped)
    stream_pairs, stream_words = sector_stream(sector, pair_cycles, word_cycles)
    stream_words.append((extra, int(rng.integers(0, 16))))
    cycles = assemble(pair_cycles[-1] + 1, rng, stream_pairs, stream_words)
    truth = [sector.decision(m) for m in range(pairs)]
    return Case("fifo_overflow", cycles, table, cand_weight, WORKLOAD_SET, True, truth)


def det_reset_case(table, cand_weight):
    """Detector reset in mid-sector, then a new sector in the default configuration."""
    rng = np.random.default_rng(51)
    first_pairs, second_pairs = 1000, 700
    reset_cycle = 860
    reset_length = 3
    restart = reset_cycle + reset_length
    guard = reset_cycle - 69
    first = random_sector(rng, first_pairs, SET_NOISE[WORKLOAD_SET])
    pair_cycles = event_cycles(NEIGHBOR_LEAD, first_pairs, {guard, guard + 1})
    word_cycles = tied_word_cycles(pair_cycles, NEIGHBOR_LEAD)
    pairs_one, words_one = sector_stream(first, [c for c in pair_cycles if c < restart],
                                         [c for c in word_cycles if c < restart])

    second = random_sector(rng, second_pairs, SET_NOISE[0])
    second_cycles = list(range(restart + NEIGHBOR_LEAD, restart + NEIGHBOR_LEAD + second_pairs))
    pairs_two, words_two = sector_stream(second, second_cycles,
                                         tied_word_cycles(second_cycles, NEIGHBOR_LEAD))
    resets = range(reset_cycle, reset_cycle + reset_length)
    cycles = assemble(second_cycles[-1] + 1, rng, pairs_one + pairs_two, words_one + words_two,
                      resets)
    return Case("det_reset", cycles, table, cand_weight, WORKLOAD_SET, True)


def lms_forward_case(table, cand_weight):
    """Runs of short periodic patterns and of ones, each with one neighbor word, so updates hit
    one entry. In the run of ones both slots update the same entry on every cycle."""
    rng = np.random.default_rng(61)
    segments = [rng.integers(0, 2, 200)]
    for pattern in ((0, 1, 1), (0, 0, 1, 1), (0, 0, 1, 1, 1), (1,)):
        segments.append(np.resize(np.array(pattern), 300))
    segments.append(rng.integers(0, 2, 100))
    bits = np.concatenate(segments)
    count = len(bits)
    upper = rng.integers(0, 2, count)
    lower = rng.integers(0, 2, count)
    start = 200
    upper[start:start + 1200] = 1
    lower[start:start + 1200] = 0
    sector = channel(rng, bits, SET_NOISE[WORKLOAD_SET], upper, lower)
    pairs = sector.pairs
    pair_cycles = list(range(NEIGHBOR_LEAD, NEIGHBOR_LEAD + pairs))
    stream_pairs, stream_words = sector_stream(sector, pair_cycles,
                                               tied_word_cycles(pair_cycles, NEIGHBOR_LEAD))
    cycles = assemble(pair_cycles[-1] + 1, rng, stream_pairs, stream_words)
    truth = [sector.decision(m) for m in range(pairs)]
    return Case("lms_forward", cycles, table, cand_weight, WORKLOAD_SET, True, truth)


def noisy_lms_case(table, cand_weight):
    """A gapped stream at several times the workload's noise, with LMS on."""
    rng = np.random.default_rng(121)
    sector = random_sector(rng, NOISY_PAIRS, NOISY_SCALE * SET_NOISE[WORKLOAD_SET])
    skipped = gap_set(rng, NEIGHBOR_LEAD, NEIGHBOR_LEAD + 3 * NOISY_PAIRS)
    pair_cycles = event_cycles(NEIGHBOR_LEAD, NOISY_PAIRS, skipped)
    stream_pairs, stream_words = sector_stream(sector, pair_cycles,
                                               tied_word_cycles(pair_cycles, NEIGHBOR_LEAD))
    cycles = assemble(pair_cycles[-1] + 1, rng, stream_pairs, stream_words)
    truth = [sector.decision(m) for m in range(NOISY_PAIRS)]
    return Case("noisy_lms", cycles, table, cand_weight, WORKLOAD_SET, True, truth)


def random_table_case(table, num_taps):
    """Random entries in one set, random samples within the range of the means and a random
    candidate weight, with short gaps every few pairs."""
    rng = np.random.default_rng(131)
    randomized = list(table)
    reserved_bits = 32 - (6 * num_taps + 13)
    for address in range(128):
        taps = [int(rng.integers(-32, 32)) for _ in range(num_taps)]
        mean = int(rng.integers(-RANDOM_RANGE, RANDOM_RANGE))
        variance = int(rng.integers(0, RANDOM_VARIANCES))
        reserved = int(rng.integers(0, 1 << reserved_bits)) if reserved_bits else 0
        randomized[128 * RANDOM_SET + address] = pack_entry(Entry(taps, mean, variance, reserved),
                                                            num_taps)
    cand_weight = int(rng.integers(-32, 32))

    samples = rng.integers(-RANDOM_RANGE, RANDOM_RANGE, 2 * RANDOM_PAIRS)
    upper = rng.integers(0, 2, 2 * RANDOM_PAIRS)
    lower = rng.integers(0, 2, 2 * RANDOM_PAIRS)
    sector = Sector(np.zeros(2 * RANDOM_PAIRS, dtype=int), upper, lower, samples)
    skipped = gap_set(rng, NEIGHBOR_LEAD, NEIGHBOR_LEAD + 3 * RANDOM_PAIRS, spacing=(2, 8))
    pair_cycles = event_cycles(NEIGHBOR_LEAD, RANDOM_PAIRS, skipped)
    stream_pairs, stream_words = sector_stream(sector, pair_cycles,
                                               tied_word_cycles(pair_cycles, NEIGHBOR_LEAD))
    cycles = assemble(pair_cycles[-1] + 1, rng, stream_pairs, stream_words)
    return Case("random_table", cycles, randomized, cand_weight, RANDOM_SET, False)


def small_entries(table, num_taps, rng):
    """The table with the tie set replaced by taps and means of -1, 0 or 1 and variance
    classes of the ties case."""
    small = list(table)
    reserved_bits = 32 - (6 * num_taps + 13)
    for address in range(128):
        taps = [int(rng.integers(-1, 2)) for _ in range(num_taps)]
        mean = int(rng.integers(-1, 2))
        variance = int(rng.choice(TIE_VARIANCES))
        reserved = int(rng.integers(0, 1 << reserved_bits)) if reserved_bits else 0
        small[128 * TIE_SET + address] = pack_entry(Entry(taps, mean, variance, reserved), num_taps)
    return small


def ties_case(table, num_taps):
    """Taps and means of -1, 0 or 1, variance classes 19 and 20 and samples within 5 keep
    every metric within a few units of its log-variance term, so path sums often tie
    exactly and the fixed tree decides."""
    rng = np.random.default_rng(141)
    small = small_entries(table, num_taps, rng)

    samples = rng.integers(-TIE_RANGE, TIE_RANGE + 1, 2 * TIE_PAIRS)
    upper = rng.integers(0, 2, 2 * TIE_PAIRS)
    lower = rng.integers(0, 2, 2 * TIE_PAIRS)
    sector = Sector(np.zeros(2 * TIE_PAIRS, dtype=int), upper, lower, samples)
    skipped = gap_set(rng, NEIGHBOR_LEAD, NEIGHBOR_LEAD + 3 * TIE_PAIRS, spacing=(2, 8))
    pair_cycles = event_cycles(NEIGHBOR_LEAD, TIE_PAIRS, skipped)
    stream_pairs, stream_words = sector_stream(sector, pair_cycles,
                                               tied_word_cycles(pair_cycles, NEIGHBOR_LEAD))
    cycles = assemble(pair_cycles[-1] + 1, rng, stream_pairs, stream_words)
    return Case("ties", cycles, small, TIE_WEIGHT, TIE_SET, False)


def det_reset_short_case(table, cand_weight):
    """A one-cycle and then a two-cycle detector reset in mid-sector, each followed by a new
    sector for which the host sets LMS_EN again as soon as the bridge lets it."""
    rng = np.random.default_rng(55)
    sector_lengths = (900, 700, 500)
    reset_lengths = (1, 2)
    restart_delay = 24
    pairs, words, resets, enables = [], [], [], []
    first_pair = NEIGHBOR_LEAD
    for index, count in enumerate(sector_lengths):
        noise = SET_NOISE[WORKLOAD_SET] if index == 0 else SET_NOISE[0]
        sector = random_sector(rng, count, noise)
        if index < len(reset_lengths):
            reset_cycle = first_pair + count - 150
            restart = reset_cycle + reset_lengths[index]

            # No update may land within a cycle of the reset edge
            guard = reset_cycle - 69
            pair_cycles = event_cycles(first_pair, count, {guard, guard + 1})
            word_cycles = tied_word_cycles(pair_cycles, NEIGHBOR_LEAD)
            pair_cycles = [c for c in pair_cycles if c < restart]
            word_cycles = [c for c in word_cycles if c < restart]
            resets += range(reset_cycle, restart)
        else:
            pair_cycles = list(range(first_pair, first_pair + count))
            word_cycles = tied_word_cycles(pair_cycles, NEIGHBOR_LEAD)
        stream_pairs, stream_words = sector_stream(sector, pair_cycles, word_cycles)
        pairs += stream_pairs
        words += stream_words
        if index > 0:
            # The fourth pair of the sector is the first whose window is full at the LMS input
            enables.append(first_pair + 3 + LMS_INPUT_DELAY)
        if index < len(reset_lengths):
            first_pair = restart + restart_delay
    cycles = assemble(pairs[-1][0] + 1, rng, pairs, words, resets, enables)
    return Case("det_reset_short", cycles, table, cand_weight, WORKLOAD_SET, True)


def gap_order_case(table, cand_weight):
    """A noiseless stream sent in groups of five pairs with a gap inside each group and another
    after it. The inner gap follows every position of the group with every length from one to
    three cycles, starting with A, B, C, one invalid cycle, D, E."""
    rng = np.random.default_rng(151)
    sector = random_sector(rng, GAP_ORDER_PAIRS, 0.0)
    layouts = [(before, inner) for inner in (1, 2, 3) for before in (3, 1, 2, 4)]
    pair_cycles = []
    cycle = NEIGHBOR_LEAD
    group = 0
    while len(pair_cycles) < GAP_ORDER_PAIRS:
        before, inner = layouts[group % len(layouts)]
        for k in range(5):
            if k == before:
                cycle += inner
            pair_cycles.append(cycle)
            cycle += 1
        cycle += int(rng.integers(1, 4))
        group += 1
    pair_cycles = pair_cycles[:GAP_ORDER_PAIRS]
    stream_pairs, stream_words = sector_stream(sector, pair_cycles,
                                               tied_word_cycles(pair_cycles, NEIGHBOR_LEAD))
    cycles = assemble(pair_cycles[-1] + 1, rng, stream_pairs, stream_words)
    truth = [sector.decision(m) for m in range(GAP_ORDER_PAIRS)]
    return Case("gap_order", cycles, table, cand_weight, WORKLOAD_SET, False, truth)


def long_gap_case(table, cand_weight):
    """Noiseless bursts, each followed by 40 to 60 idle cycles, with LMS on. The last pair of
    the bursts takes 11, 01, 10 and 00 in turn, so the pairs that leave only after the idle
    cycles have reached the oldest survivor positions take every value."""
    rng = np.random.default_rng(161)
    lengths = [int(rng.integers(6, 40)) for _ in range(LONG_GAP_BURSTS)]
    bits = rng.integers(0, 2, 2 * sum(lengths))
    pair_cycles = []
    cycle = NEIGHBOR_LEAD
    last = -1
    for burst, length in enumerate(lengths):
        last += length
        value = (3, 1, 2, 0)[burst % 4]
        bits[2 * last] = value & 1
        bits[2 * last + 1] = value >> 1
        pair_cycles += range(cycle, cycle + length)
        cycle += length + int(rng.integers(40, 61))
    sector = channel(rng, bits, 0.0)
    stream_pairs, stream_words = sector_stream(sector, pair_cycles,
                                               tied_word_cycles(pair_cycles, NEIGHBOR_LEAD))
    cycles = assemble(pair_cycles[-1] + 1, rng, stream_pairs, stream_words)
    truth = [sector.decision(m) for m in range(sector.pairs)]
    return Case("long_gap", cycles, table, cand_weight, WORKLOAD_SET, True, truth)


def collision_case(table, num_taps):
    """The small entries and samples of the ties case with LMS on and one fixed neighbor word.
    Both slots of every pair read the row that every update writes, so the pair registered
    68 cycles after an updated pair reads the entry on the edge that writes it, and a single
    unit of a metric turns decisions."""
    rng = np.random.default_rng(171)
    small = small_entries(table, num_taps, rng)

    count = 2 * COLLISION_PAIRS
    samples = rng.integers(-TIE_RANGE, TIE_RANGE + 1, count)
    sector = Sector(np.zeros(count, dtype=int), np.ones(count, dtype=int),
                    np.zeros(count, dtype=int), samples)
    pair_cycles = list(range(NEIGHBOR_LEAD, NEIGHBOR_LEAD + COLLISION_PAIRS))
    stream_pairs, stream_words = sector_stream(sector, pair_cycles,
                                               tied_word_cycles(pair_cycles, NEIGHBOR_LEAD))
    cycles = assemble(pair_cycles[-1] + 1, rng, stream_pairs, stream_words)
    return Case("collision", cycles, small, TIE_WEIGHT, TIE_SET, True)


def fifo_flush_case(table, cand_weight):
    """An overflow, a flush and a restart, then an underflow, a flush and a restart, with LMS
    on. After each error the stream runs on with wrong contexts while the host tries to set
    LMS_EN, which ALIGN_LOST refuses. The flush comes once both streams have stopped, and the
    host sets LMS_EN again after the restart."""
    rng = np.random.default_rng(181)
    pairs, words, enables, flushes = [], [], [], []

    # Overflow: the pairs pause while the neighbor words run on
    sector = random_sector(rng, FLUSH_PAIRS, SET_NOISE[WORKLOAD_SET])
    pause = 300
    extra = pause + 13
    guard = extra - 65
    word_cycles = event_cycles(0, FLUSH_PAIRS, {guard, guard + 1})
    pair_cycles = event_cycles(NEIGHBOR_LEAD, FLUSH_PAIRS - 4,
                               {guard, guard + 1} | set(range(pause, pause + 14)))
    segment_pairs, segment_words = sector_stream(sector, pair_cycles, word_cycles)
    pairs += segment_pairs
    words += segment_words
    enables.append(extra + 100)
    end = max(pair_cycles[-1], word_cycles[-1])
    flushes.append(end + FLUSH_IDLE - 50)

    # Underflow: the neighbor stream one word ahead, then one word a cycle late
    first = end + FLUSH_IDLE
    sector = random_sector(rng, FLUSH_PAIRS, SET_NOISE[WORKLOAD_SET])
    guard = first + 300
    pair_cycles = event_cycles(first + 1, FLUSH_PAIRS, {guard, guard + 1})
    late = pair_cycles.index(guard + 65)
    word_cycles = tied_word_cycles(pair_cycles, 1)
    word_cycles = word_cycles[:late] + [cycle + 1 for cycle in word_cycles[late:]]
    segment_pairs, segment_words = sector_stream(sector, pair_cycles, word_cycles)
    pairs += segment_pairs
    words += segment_words
    enables += [pair_cycles[3] + LMS_INPUT_DELAY, guard + 165]
    end = word_cycles[-1]
    flushes.append(end + FLUSH_IDLE - 50)

    # Restart in step
    first = end + FLUSH_IDLE
    sector = random_sector(rng, FLUSH_PAIRS, SET_NOISE[WORKLOAD_SET])
    pair_cycles = list(range(first + NEIGHBOR_LEAD, first + NEIGHBOR_LEAD + FLUSH_PAIRS))
    segment_pairs, segment_words = sector_stream(sector, pair_cycles,
                                                 tied_word_cycles(pair_cycles, NEIGHBOR_LEAD))
    pairs += segment_pairs
    words += segment_words
    enables.append(pair_cycles[3] + LMS_INPUT_DELAY)
    cycles = assemble(pair_cycles[-1] + 1, rng, pairs, words, (), enables, flushes)
    return Case("fifo_flush", cycles, table, cand_weight, WORKLOAD_SET, True)


def counter_table(table, num_taps, rng):
    """The contexts of the workload set that aligned pairs never read get no taps and a mean of
    -128, so every update of such an entry adds exactly one to its mean."""
    counted = list(table)
    reserved_bits = 32 - (6 * num_taps + 13)
    for neighbor_context in COUNTER_CONTEXTS:
        for condition in range(8):
            reserved = int(rng.integers(0, 1 << reserved_bits)) if reserved_bits else 0
            entry = Entry([0] * num_taps, COUNTER_MEAN, COUNTER_VARIANCE, reserved)
            counted[table_index(WORKLOAD_SET, neighbor_context, condition)] = pack_entry(entry,
                                                                                        num_taps)
    return counted


def recovery_sector(start, lead, error, pairs_before):
    """Pair and word lines of one sector that starts with its first word on line start. The
    sector ends RECOVERY_STOP cycles after its FIFO error, on the error for a burst, or after
    RECOVERY_FINAL_PAIRS pairs if it has none. Returns the lines and the index of the first pair
    read while misaligned."""
    if error is None:
        pair_lines = list(range(start + lead, start + lead + RECOVERY_FINAL_PAIRS))
        return pair_lines, tied_word_cycles(pair_lines, lead), len(pair_lines)

    # A pause as long as the delay line, then a short burst whose last word comes with its pair.
    # Near the error only the last two pairs have full windows, the last one underflows.
    if error == "burst":
        resume = start + lead + pairs_before + BURST_PAUSE
        pair_lines = (list(range(start + lead, start + lead + pairs_before))
                      + list(range(resume, resume + BURST_PAIRS)))
        late = len(pair_lines) - 1
        word_lines = tied_word_cycles(pair_lines, lead)[:late] + pair_lines[late:]
        return pair_lines, word_lines, late

    # Both streams pause 65 and 66 cycles before the error edge
    event_line = start + lead + pairs_before + 2
    guard = {event_line - 65, event_line - 64}
    stop = event_line + 1 + RECOVERY_STOP
    if error == "underflow":
        # From the event line on, each word comes on the line of its own pair
        pair_lines = [line for line in range(start + lead, stop) if line not in guard]
        late = pair_lines.index(event_line)
        word_lines = tied_word_cycles(pair_lines, lead)[:late] + pair_lines[late:]
        return pair_lines, word_lines, late

    # The pairs skip the event line while the words go on into a full FIFO
    word_lines = [line for line in range(start, stop) if line not in guard]
    pair_lines = [line for line in range(start + lead, stop) if line not in guard | {event_line}]
    first = pair_lines.index(event_line + 1)
    return pair_lines, word_lines, first


def align_recovery_case(table, cand_weight, num_taps):
    """Repeated FIFO errors in a stream with LMS on, each followed at once by the host's
    recovery: flush, clear the status, restart both streams and set LMS_EN again.

    Aligned pairs get the neighbor word ALIGNED_WORD and every pair read while misaligned gets
    a word with both upper-track bits set, so that only misaligned pairs reach the counter
    contexts. The zero word of an underflow gives counter contexts too."""
    rng = np.random.default_rng(191)
    counted = counter_table(table, num_taps, rng)
    pairs, words, enables, flushes = [], [], [], []
    start = 0
    previous_lines = []
    errors = RECOVERY_ERRORS + (None,)
    for index, error in enumerate(errors):
        lead = RECOVERY_LEAD[error or errors[index - 1]]
        pairs_before = int(rng.integers(*RECOVERY_PAIRS))
        pair_lines, word_lines, misaligned_from = recovery_sector(start, lead, error, pairs_before)
        count = max(len(pair_lines), len(word_lines))
        aligned = 2 * misaligned_from
        upper = np.ones(2 * count, dtype=int)
        lower = rng.integers(0, 2, 2 * count)
        upper[:aligned] = np.resize([ALIGNED_WORD & 1, (ALIGNED_WORD >> 2) & 1], aligned)
        lower[:aligned] = np.resize([(ALIGNED_WORD >> 1) & 1, ALIGNED_WORD >> 3], aligned)
        sector = channel(rng, rng.integers(0, 2, 2 * count), SET_NOISE[WORKLOAD_SET], upper,
                         lower)
        segment_pairs, segment_words = sector_stream(sector, pair_lines, word_lines)
        pairs += segment_pairs
        words += segment_words

        if index > 0:
            # The fourth pair of the sector is the first whose window is full at the LMS input.
            # After a burst, the aligned pair before the underflow must find LMS_EN set again.
            due = pair_lines[3] + LMS_INPUT_DELAY
            if errors[index - 1] == "burst":
                due = previous_lines[-2] + LMS_INPUT_DELAY
            enables.append(due)
        previous_lines = pair_lines
        if error is not None:
            stop = max(pair_lines[-1], word_lines[-1]) + 1
            start = stop + RECOVERY_RESTART[error]
            flushes.append(start - 1)
    cycles = assemble(pairs[-1][0] + 1, rng, pairs, words, (), enables, flushes)
    return Case("align_recovery", cycles, counted, cand_weight, WORKLOAD_SET, True)


def build_cases(num_taps):
    table, cand_weight = start_table(num_taps)
    return {
        "workload": workload_case(table, cand_weight),
        "gaps_a": gaps_case("gaps_a", table, cand_weight, 101, False),
        "gaps_b": gaps_case("gaps_b", table, cand_weight, 202, False),
        "gaps_lms": gaps_case("gaps_lms", table, cand_weight, 303, True, stream_seed=23),
        "merge": merge_case(table, cand_weight, num_taps),
        "fifo_underflow": fifo_underflow_case(table, cand_weight),
        "fifo_overflow": fifo_overflow_case(table, cand_weight),
        "det_reset": det_reset_case(table, cand_weight),
        "lms_forward": lms_forward_case(table, cand_weight),
        "random_table": random_table_case(table, num_taps),
        "ties": ties_case(table, num_taps),
        "noisy_lms": noisy_lms_case(table, cand_weight),
        "det_reset_short": det_reset_short_case(table, cand_weight),
        "gap_order": gap_order_case(table, cand_weight),
        "long_gap": long_gap_case(table, cand_weight),
        "collision": collision_case(table, num_taps),
        "fifo_flush": fifo_flush_case(table, cand_weight),
        "align_recovery": align_recovery_case(table, cand_weight, num_taps),
    }


# Model runs and files
def run_case(case, num_taps, depth=SURVIVOR_DEPTH, cycles=None):
    detector = Detector(case.table, num_taps, case.cand_weight, case.set_index,
                        case.lms_enable, depth)
    outputs = detector.run(case.cycles if cycles is None else cycles, TABLE_DRAIN)
    return outputs, detector


def case_files(case, num_taps):
    outputs, detector = run_case(case, num_taps)
    length = len(case.cycles)
    out = outputs[:length + OUT_DRAIN]
    decisions = decisions_of(out)
    if decisions != decisions_of(outputs):
        raise RuntimeError(f"{case.name}: a decision leaves after the out.hex window")

    files = {}
    if case.nogap_cycles is not None:
        nogap = decisions_of(run_case(case, num_taps, cycles=case.nogap_cycles)[0])
        files["decisions_nogap.hex"] = [f"{bits:x}" for bits in nogap]
    expected = len(decisions)
    files["config.hex"] = [f"{value:x}" for value in (
        num_taps, case.cand_weight & 0x3F, case.set_index, int(case.lms_enable), length,
        expected, len(out))]
    files["table.hex"] = [f"{word:08x}" for word in case.table]
    files["stim.hex"] = [f"{cycle.word():06x}" for cycle in case.cycles]
    files["out.hex"] = [f"{valid << 2 | bits:x}" for valid, bits in out]
    files["decisions.hex"] = [f"{bits:x}" for bits in decisions]
    files["table_final.hex"] = [f"{word:08x}" for word in detector.table]
    return files, detector


def error_rate(case, num_taps):
    decisions = decisions_of(run_case(case, num_taps)[0])
    errors = sum(bin(a ^ b).count("1") for a, b in zip(decisions, case.truth))
    return errors, 2 * len(decisions)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--num-taps", type=int, default=1, choices=(1, 2, 3))
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()

    cases = build_cases(args.num_taps)
    for name in CASES:
        files, detector = case_files(cases[name], args.num_taps)
        directory = args.out / name
        directory.mkdir(parents=True, exist_ok=True)
        for stale in directory.glob("*.hex"):
            if stale.name not in files:
                stale.unlink()
        for file_name, lines in files.items():
            (directory / file_name).write_text("\n".join(lines) + "\n")
        changed = sum(a != b for a, b in zip(cases[name].table, detector.table))
        print(f"{name}: {len(cases[name].cycles)} cycles, {len(files['decisions.hex'])} decisions, "
              f"{len(detector.updates)} updates, {changed} entries changed")

    workload = cases["workload"]
    for lms_enable in (True, False):
        workload.lms_enable = lms_enable
        errors, bits = error_rate(workload, args.num_taps)
        print(f"workload, LMS {'on' if lms_enable else 'off'}: {errors} bit errors in {bits} "
              f"decided bits ({100 * errors / bits:.2f}%)")


if __name__ == "__main__":
    main()
