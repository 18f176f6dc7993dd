"""Self-tests of the reference model and the vectors in tests/cases/."""

import functools
import sys
from collections import Counter
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from npd_model import (FIFO_DEPTH, IDLE, LMS_WRITE_DELAY, PATH_METRIC_SPREAD_LIMIT, Cycle,
                       Detector, Entry, best_state, branch_metric, clamp, condition_slot0,
                       condition_slot1, decisions_of, less_modulo, pack_entry, residual32,
                       rounded_residual, sign, table_index, unpack_entry)

CASES_DIR = gen_cases.ROOT / "tests" / "cases"
CLEAN_PAIRS = 1000
DECISION_LINE = 41


def committed_taps():
    return int((CASES_DIR / "workload" / "config.hex").read_text().split()[0], 16)


@functools.lru_cache(maxsize=None)
def cases():
    return gen_cases.build_cases(committed_taps())


@functools.lru_cache(maxsize=None)
def model_files(name):
    return gen_cases.case_files(cases()[name], committed_taps())


def noiseless_case(table, cand_weight, target=gen_cases.TARGET, lms_enable=True, seed=91):
    """A continuous stream without noise through set 1 of the table."""
    rng = np.random.default_rng(seed)
    sector = gen_cases.random_sector(rng, CLEAN_PAIRS, 0.0, target)
    pair_cycles = list(range(gen_cases.NEIGHBOR_LEAD, gen_cases.NEIGHBOR_LEAD + CLEAN_PAIRS))
    pairs, words = gen_cases.sector_stream(
        sector, pair_cycles, gen_cases.tied_word_cycles(pair_cycles, gen_cases.NEIGHBOR_LEAD))
    cycles = gen_cases.assemble(pair_cycles[-1] + 1, rng, pairs, words)
    case = gen_cases.Case("clean", cycles, table, cand_weight, gen_cases.WORKLOAD_SET, lms_enable,
                          [sector.decision(m) for m in range(CLEAN_PAIRS)])
    return case, sector


@functools.lru_cache(maxsize=None)
def clean_stream():
    workload = cases()["workload"]
    case, sector = noiseless_case(workload.table, workload.cand_weight)
    outputs, detector = gen_cases.run_case(case, committed_taps())
    return case, sector, decisions_of(outputs), detector


def bit_errors(decided, truth):
    return sum(bin(a ^ b).count("1") for a, b in zip(decided, truth))


def valid_lines(name):
    return [int(line, 16) >> 2 for line in model_files(name)[0]["out.hex"]]


def pair_lines(case):
    return [i for i, cycle in enumerate(case.cycles) if cycle.reset_n and cycle.sample_valid]


# Arithmetic
def test_metric_by_hand():
    # z = 32*20 - (8*10 + -4*-6) = 536, r32 = 536 - 32*3 - 32*2 = 376,
    # r = (376 + 16) >>> 5 = 12, m = (144 * SCALE[8] >> 5) + LOGVAR[8] = 288 + 11
    entry = Entry([8, -4], 3, 8, 0)
    assert residual32(20, [10, -6], entry, 2, 1) == 376
    assert branch_metric(20, [10, -6], entry, 2, 1) == 299

    # The other candidate adds 2 * 32 * 2 to r32: r = (504 + 16) >>> 5 = 16, m = 512 + 11
    assert branch_metric(20, [10, -6], entry, 2, 0) == 523


def test_rounding_and_saturation():
    values = (15, 16, -16, -17, -48, -49)
    assert [rounded_residual(value) for value in values] == [0, 1, 0, -1, -1, -2]
    assert rounded_residual(20000) == 255
    assert rounded_residual(-20000) == -255
    assert branch_metric(127, [-128, -128], Entry([-32, -32], -128, 0, 0), 31, 0) == 1023


@pytest.mark.parametrize("num_taps", [1, 2, 3])
def test_entry_fields(num_taps):
    entry = Entry([-32] + [1] * (num_taps - 1), -2, 17, 1)
    word = pack_entry(entry, num_taps)
    base = 6 * num_taps
    assert word & 0x3F == 0x20
    assert (word >> base) & 0xFF == 0xFE
    assert (word >> (base + 8)) & 0x1F == 17
    assert word >> (base + 13) == 1
    assert unpack_entry(word, num_taps) == entry


def test_best_state_tree():
    assert best_state([0] * 16) == 0
    metrics = [100] * 16
    metrics[9] = 40
    metrics[13] = 40
    assert best_state(metrics) == 9
    metrics[2] = 40
    assert best_state(metrics) == 2

    # Modulo compare: 16380 is 14 below 10 in the wrap
    metrics = [10] * 16
    metrics[7] = 16380
    assert best_state(metrics) == 7

    # The tree pairs 0 with 1 and 2 with 3, so a tie inside a pair goes to the lower index even
    # where the exact minimum sits in the other pair
    metrics = [50, 50, 60, 49] + [100] * 12
    assert best_state(metrics) == 3


def test_modulo_compare_holds_only_inside_the_wrap():
    for low in (0, 5000, 16000):
        for difference in (1, 2046, 4092, 8191):
            high = low + difference
            assert less_modulo(low & 0x3FFF, high & 0x3FFF)
            assert not less_modulo(high & 0x3FFF, low & 0x3FFF)
    assert not less_modulo(0, 8193)


# Path metric spread on every case
@pytest.mark.parametrize("name", gen_cases.CASES)
def test_path_metric_spread(name):
    detector = model_files(name)[1]
    assert detector.widest_spread <= PATH_METRIC_SPREAD_LIMIT
    assert detector.modulo_mismatches == 0


# Gaps
def test_gaps_match_gap_free_stream():
    taps = committed_taps()
    gapped = cases()["gaps_a"]
    nogap = decisions_of(gen_cases.run_case(gapped, taps, cycles=gapped.nogap_cycles)[0])
    assert decisions_of(gen_cases.run_case(gapped, taps)[0]) == nogap
    assert model_files("gaps_a")[0]["out.hex"] == model_files("gaps_b")[0]["out.hex"]
    assert model_files("gaps_a")[0]["stim.hex"] != model_files("gaps_b")[0]["stim.hex"]


def test_gap_check_sees_fill_taken_as_data():
    taps = committed_taps()
    gapped = cases()["gaps_a"]
    nogap = decisions_of(gen_cases.run_case(gapped, taps, cycles=gapped.nogap_cycles)[0])
    first_pair = next(i for i, cycle in enumerate(gapped.cycles) if cycle.sample_valid)
    filled = [Cycle(c.reset_n, 1 if i >= first_pair else c.sample_valid, c.sample_data,
                    c.neighbor_valid, c.neighbor_bits) for i, c in enumerate(gapped.cycles)]
    decided = decisions_of(gen_cases.run_case(gapped, taps, cycles=filled)[0])
    assert decided != nogap


# Survivor depth
def test_merge_needs_full_depth():
    taps = committed_taps()
    merge = cases()["merge"]
    full = decisions_of(gen_cases.run_case(merge, taps)[0])
    shallow = decisions_of(gen_cases.run_case(merge, taps, depth=62)[0])
    assert [f"{bits:x}" for bits in full] == model_files("merge")[0]["decisions.hex"]
    assert full != shallow
    run = next(i for i, bits in enumerate(merge.truth) if bits != 3)
    assert full[:run] == merge.truth[:run]


# Conditions
def test_clean_stream_is_decided_exactly():
    case, _, decided, _ = clean_stream()
    assert len(decided) == CLEAN_PAIRS
    assert decided == case.truth


class FixedState(Detector):
    """Decisions read from state 0, as before best-state decoding."""

    def decoding_state(self):
        return 0


def test_fixed_state_decodes_the_last_pairs_as_zeros():
    case, _, _, _ = clean_stream()
    detector = FixedState(case.table, committed_taps(), case.cand_weight, case.set_index, True)
    decided = decisions_of(detector.run(case.cycles, gen_cases.TABLE_DRAIN))
    assert decided[-2:] == [0, 0] != case.truth[-2:]
    assert decided[:-2] == case.truth[:-2]


def test_decision_latency():
    case, _, _, _ = clean_stream()
    detector = Detector(case.table, committed_taps(), case.cand_weight, case.set_index, False)
    outputs = detector.run(case.cycles, gen_cases.OUT_DRAIN)
    lines = [i for i, (valid, _) in enumerate(outputs) if valid]
    assert lines == [i + DECISION_LINE for i in pair_lines(case)]


# Gap order and long gaps
def test_gap_order_keeps_pairs_in_order():
    case = cases()["gap_order"]
    lines = pair_lines(case)
    gaps = Counter(later - earlier - 1 for earlier, later in zip(lines, lines[1:]))
    assert set(gaps) == {0, 1, 2, 3}
    valid = valid_lines("gap_order")
    assert [i for i, bit in enumerate(valid) if bit] == [i + DECISION_LINE for i in lines]
    assert decisions_of(gen_cases.run_case(case, committed_taps())[0]) == case.truth


def burst_ends(case):
    lines = pair_lines(case)
    return [k for k in range(len(lines)) if k == len(lines) - 1 or lines[k + 1] - lines[k] > 40]


def test_long_gap_decides_the_last_pairs():
    """The pairs before the last of every burst are right, and so is the last pair of most
    bursts. Its slot 1 bit has only its own sample behind it, so truncated decoding can miss it
    even without noise."""
    case = cases()["long_gap"]
    decided = decisions_of(gen_cases.run_case(case, committed_taps())[0])
    ends = burst_ends(case)
    assert len(ends) == gen_cases.LONG_GAP_BURSTS
    assert {case.truth[k] for k in ends} == {0, 1, 2, 3}
    wrong = [m for m, (a, b) in enumerate(zip(decided, case.truth)) if a != b]
    assert set(wrong) <= set(ends)
    assert len(wrong) <= len(ends) // 4


def test_long_gap_leaves_zeros_with_fixed_state():
    case = cases()["long_gap"]
    detector = FixedState(case.table, committed_taps(), case.cand_weight, case.set_index,
                          case.lms_enable)
    decided = decisions_of(detector.run(case.cycles, gen_cases.TABLE_DRAIN))
    for k in burst_ends(case):
        assert decided[k - 1:k + 1] == [0, 0]


def test_lms_takes_the_trellis_condition_and_candidate():
    case, sector, _, detector = clean_stream()
    bits, samples = sector.bits.tolist(), sector.samples.tolist()
    upper, lower = sector.upper.tolist(), sector.lower.tolist()
    taps = committed_taps()
    assert len(detector.updates) > CLEAN_PAIRS - 8
    for update in detector.updates:
        m = update.pair_edge - gen_cases.NEIGHBOR_LEAD
        if m >= CLEAN_PAIRS - 2:
            continue

        n = 2 * m + update.slot
        condition = 4 * bits[n] + 2 * bits[n - 1] + bits[n - 3]
        neighbor_context = 8 * upper[n] + 4 * lower[n] + 2 * upper[n - 1] + lower[n - 1]
        assert update.index == table_index(case.set_index, neighbor_context, condition)

        old = unpack_entry(update.old, taps)
        history = [samples[n - j] for j in range(1, taps + 1)]
        r32 = residual32(samples[n], history, old, case.cand_weight, bits[2 * m - 5])
        assert unpack_entry(update.new, taps).mean == clamp(old.mean + sign(r32), -128, 127)


# LMS
def test_lms_forward_has_updates_inside_the_window():
    detector = model_files("lms_forward")[1]
    latest = {}
    distances = Counter()
    for update in detector.updates:
        earlier = latest.get(update.index)
        if earlier is not None:
            assert update.old == earlier.new
            if update.edge < earlier.pair_edge + LMS_WRITE_DELAY:
                distances[update.edge - earlier.edge] += 1
        latest[update.index] = update
    assert set(distances) >= {1, 2, 3, 4}


def test_lms_forward_updates_one_entry_on_consecutive_cycles():
    detector = model_files("lms_forward")[1]
    longest = run = 1
    for earlier, later in zip(detector.updates, detector.updates[1:]):
        if later.edge == earlier.edge + 1 and later.index == earlier.index:
            assert later.old == earlier.new
            run += 1
            longest = max(longest, run)
        else:
            run = 1
    assert longest >= 100


@pytest.mark.parametrize("name", ["workload", "gaps_lms", "fifo_underflow", "fifo_overflow",
                                  "det_reset", "lms_forward", "noisy_lms", "det_reset_short",
                                  "long_gap", "collision", "fifo_flush", "align_recovery"])
def test_updates_compose_in_order(name):
    case = cases()[name]
    files, detector = model_files(name)
    table = list(case.table)
    for update in detector.updates:
        assert table[update.index] == update.old
        table[update.index] = update.new
    assert [f"{word:08x}" for word in table] == files["table_final.hex"]
    reserved = 6 * committed_taps() + 13
    assert all(old >> reserved == new >> reserved for old, new in zip(case.table, table))


@pytest.mark.parametrize("name, event", [("fifo_underflow", "underflow"),
                                         ("fifo_overflow", "overflow")])
def test_fifo_error_stops_lms(name, event):
    detector = model_files(name)[1]
    edge, first = detector.events[0]
    assert first == event
    assert detector.updates
    assert all(update.edge < edge for update in detector.updates)
    assert not detector.lms_enable
    assert detector.align_lost


def test_detector_reset_in_stream():
    case = cases()["det_reset"]
    files, detector = model_files("det_reset")
    reset_edges = [i for i, cycle in enumerate(case.cycles) if not cycle.reset_n]
    first_low = reset_edges[0]
    restart = next(i for i in range(reset_edges[-1], len(case.cycles))
                   if case.cycles[i].sample_valid and case.cycles[i].reset_n)
    valid = [int(line, 16) >> 2 for line in files["out.hex"]]
    assert valid[first_low] == 1
    assert not any(valid[first_low + 1:restart + DECISION_LINE])
    assert valid[restart + DECISION_LINE] == 1
    assert (detector.lms_enable, detector.set_index, detector.cand_weight) == (False, 0, 0)
    assert all(update.edge <= first_low for update in detector.updates)


def reset_spans(cycles):
    """First and last line of every run of det_rst_n low."""
    spans = []
    for i, cycle in enumerate(cycles):
        if not cycle.reset_n:
            if spans and spans[-1][1] == i - 1:
                spans[-1][1] = i
            else:
                spans.append([i, i])
    return spans


def test_short_resets_drop_pairs_in_flight():
    case = cases()["det_reset_short"]
    files, detector = model_files("det_reset_short")
    spans = reset_spans(case.cycles)
    assert [last - first + 1 for first, last in spans] == [1, 2]
    valid = [int(line, 16) >> 2 for line in files["out.hex"]]
    for first, last in spans:
        assert case.cycles[first - 1].sample_valid
        restart = next(i for i in range(last + 1, len(case.cycles)) if case.cycles[i].sample_valid)
        assert valid[first] == 1
        assert not any(valid[first + 1:restart + DECISION_LINE])
        assert valid[restart + DECISION_LINE] == 1
    assert (detector.lms_enable, detector.set_index, detector.cand_weight) == (True, 0, 0)


def mark_barriers(cycles):
    """For every CTRL write marked in a stream, the last line after which the bench may place
    it: a reset, a FIFO error, the previous mark or, for a mark in an idle stretch, the last
    line with a pair or a word. The FIFO level is followed line by line as the bench does."""
    barriers = {}
    level = 0
    last_event = -1
    last_active = -1
    for i, cycle in enumerate(cycles):
        if cycle.ctrl_write:
            barriers[i] = last_event if cycle.active else max(last_event, last_active)
            last_event = i
            if cycle.fifo_flush_write:
                level = 0
        if not cycle.reset_n:
            level = 0
            last_event = i
            continue
        if cycle.sample_valid:
            if level == 0:
                last_event = i
            else:
                level -= 1
        if cycle.neighbor_valid:
            if level == FIFO_DEPTH:
                last_event = i
            else:
                level += 1
        if cycle.active:
            last_active = i
    return barriers


@pytest.mark.parametrize("name, count", [("det_reset_short", 2), ("fifo_flush", 6),
                                         ("align_recovery", 18)])
def test_ctrl_write_edge_is_free_after_its_barrier(name, count):
    """The bench's CTRL write lands somewhere between the barrier and the marked edge, so the
    results must not depend on where. The earliest edge a write can act on is two after the
    barrier line, because a reset or an error sampled on that line acts one edge later."""
    case = cases()[name]
    taps = committed_taps()
    barriers = mark_barriers(case.cycles)
    assert len(barriers) == count
    early = [Cycle(c.reset_n, c.sample_valid, c.sample_data, c.neighbor_valid, c.neighbor_bits)
             for c in case.cycles]
    for mark, barrier in barriers.items():
        assert barrier + 2 < mark
        early[barrier + 2].lms_enable_write = case.cycles[mark].lms_enable_write
        early[barrier + 2].fifo_flush_write = case.cycles[mark].fifo_flush_write
    outputs, detector = gen_cases.run_case(case, taps)
    early_outputs, early_detector = gen_cases.run_case(case, taps, cycles=early)
    assert early_outputs == outputs
    assert early_detector.table == detector.table
    assert early_detector.updates == detector.updates
    assert early_detector.status() == detector.status()


def test_lms_after_a_reset_takes_only_new_pairs():
    case = cases()["det_reset_short"]
    detector = model_files("det_reset_short")[1]
    for _, last in reset_spans(case.cycles):
        after = [update for update in detector.updates if update.edge > last]
        assert after and all(update.pair_edge > last for update in after)


# Skew FIFO flush
def flush_run(cycles, lms_enable=True):
    case = cases()["workload"]
    detector = Detector(case.table, committed_taps(), case.cand_weight, case.set_index, lms_enable)
    for cycle in cycles:
        detector.step(cycle)
    return detector


def test_lms_enable_is_refused_while_alignment_is_lost():
    detector = flush_run([Cycle(1, 1, 0, 0, 0), IDLE])
    assert detector.events == [(1, "underflow")]
    assert detector.status() == 0b110 and not detector.lms_enable

    detector.step(Cycle(lms_enable_write=1))
    assert not detector.lms_enable

    # The flag is judged before the flush of the same write clears it
    detector.step(Cycle(lms_enable_write=1, fifo_flush_write=1))
    assert detector.status() == 0b010 and not detector.lms_enable

    detector.step(Cycle(lms_enable_write=1))
    assert detector.lms_enable


def test_flush_drops_held_and_entering_words():
    words = [Cycle(1, 0, 0, 1, value) for value in (1, 2, 3)]
    detector = flush_run(words + [Cycle(1, 1, 0, 1, 4)])
    assert list(detector.fifo) == [1, 2, 3]

    # The pair registered on the previous edge takes its word before the flush
    detector.step(Cycle(fifo_flush_write=1))
    assert detector.lms_records[3].neighbor == 1
    assert detector.status() == 0
    detector.step(IDLE)
    assert detector.status() == 0


@pytest.mark.parametrize("flush", [0, 1])
def test_flush_of_a_full_fifo_sets_no_overflow(flush):
    detector = flush_run([Cycle(1, 0, 0, 1, value & 15) for value in range(17)])
    assert len(detector.fifo) == FIFO_DEPTH
    detector.step(Cycle(fifo_flush_write=flush))
    assert detector.status() == (0 if flush else 0b101 | FIFO_DEPTH << 8)


def test_underflow_on_the_flush_edge_keeps_alignment_lost():
    detector = flush_run([Cycle(1, 1, 0, 0, 0)])
    detector.step(Cycle(fifo_flush_write=1))
    assert detector.events == [(1, "underflow"), (1, "flush")]
    assert detector.status() == 0b110

    detector.step(Cycle(reset_n=0))
    detector.step(IDLE)
    assert detector.status() == 0


def test_flush_leaves_the_trellis_and_tables_alone():
    case, _ = noiseless_case(cases()["workload"].table, cases()["workload"].cand_weight)
    head = case.cycles[:200]

    # A CTRL write of 3 keeps LMS on for the pairs in flight
    flushed = flush_run(head + [Cycle(lms_enable_write=1, fifo_flush_write=1)] + [IDLE] * 80)
    idle = flush_run(head + [IDLE] * 81)
    for field in ("path_metric", "candidate", "survivor", "history", "neighbor_before", "table",
                  "latest", "updates", "set_index", "cand_weight", "lms_enable"):
        assert getattr(flushed, field) == getattr(idle, field), field
    assert len(idle.fifo) == gen_cases.NEIGHBOR_LEAD and not flushed.fifo


class WordLog(Detector):
    """Records the neighbor word that each pair takes, by the edge that registered it."""

    def __init__(self, *args):
        self.taken = {}
        super().__init__(*args)

    def pair_metrics(self, pair):
        self.taken[pair.edge] = pair.neighbor
        return super().pair_metrics(pair)


def words_out_of_step(case, cycles):
    """Pairs after each flush whose word is not the one sent for them, up to the next error."""
    detector = WordLog(case.table, committed_taps(), case.cand_weight, case.set_index,
                       case.lms_enable)
    detector.run(cycles, gen_cases.TABLE_DRAIN)
    flushes = [i for i, cycle in enumerate(case.cycles) if cycle.fifo_flush_write]
    errors = [edge for edge, kind in detector.events if kind in ("overflow", "underflow")]
    wrong = 0
    for flush in flushes:
        stop = min([edge - 1 for edge in errors if edge > flush] + [len(cycles)])
        pairs = [i for i in range(flush, stop) if cycles[i].sample_valid]
        words = [cycles[i].neighbor_bits for i in range(flush, len(cycles))
                 if cycles[i].neighbor_valid]
        wrong += sum(detector.taken[line] != word for line, word in zip(pairs, words))
    return wrong


def test_flush_case_realigns_the_contexts():
    case = cases()["fifo_flush"]
    detector = model_files("fifo_flush")[1]
    assert [kind for _, kind in detector.events] == ["overflow", "overflow", "flush",
                                                     "underflow", "flush"]
    assert words_out_of_step(case, case.cycles) == 0

    # Without the flushes the pairs after them take other pairs' words
    unflushed = [Cycle(c.reset_n, c.sample_valid, c.sample_data, c.neighbor_valid,
                       c.neighbor_bits, c.lms_enable_write) for c in case.cycles]
    assert words_out_of_step(case, unflushed) > 100


def test_flush_case_adapts_only_while_aligned():
    case = cases()["fifo_flush"]
    detector = model_files("fifo_flush")[1]
    edges = {kind: [edge for edge, event in detector.events if event == kind]
             for kind in ("overflow", "underflow", "flush")}
    enables = [i for i, cycle in enumerate(case.cycles)
               if cycle.lms_enable_write and not cycle.fifo_flush_write]
    stops = [edges["overflow"][0], edges["underflow"][0]]

    # Each error is followed by a refused write, then the flush and a write that is taken
    assert len(enables) == 4
    assert stops[0] < enables[0] < edges["flush"][0] < enables[1] < stops[1] < enables[2]
    assert enables[2] < edges["flush"][1] < enables[3]
    for stop, restart in zip(stops, (enables[1], enables[3])):
        assert not [u for u in detector.updates if stop <= u.edge < restart]
        assert [u for u in detector.updates if restart <= u.edge < restart + 50]
    assert detector.lms_enable and detector.status() == 0b011


# Misaligned pairs
class PairLog(Detector):
    """Keeps every pair, so that an update can be traced to the pairs of its window."""

    def __init__(self, *args):
        self.read_pairs = {}
        super().__init__(*args)

    def pair_metrics(self, pair):
        self.read_pairs[pair.edge] = pair
        return super().pair_metrics(pair)


class Unmended(PairLog):
    """Adapts pairs read while misaligned, so only gaps break the LMS window."""

    def window_aligned(self):
        return None not in self.lms_window


def test_pairs_are_misaligned_from_the_error_through_the_flush():
    case = cases()["workload"]
    detector = PairLog(case.table, committed_taps(), case.cand_weight, case.set_index, True)
    pair_only = Cycle(1, 1, 0, 0, 0)
    cycles = [pair_only, Cycle(1, 0, 0, 1, 5), pair_only, Cycle(1, 0, 0, 1, 6), pair_only,
              Cycle(fifo_flush_write=1), Cycle(1, 0, 0, 1, 8), pair_only]
    detector.run(cycles, 70)
    assert detector.events == [(1, "underflow"), (5, "flush")]

    # The pair that reads on the flush edge takes its word first and is still misaligned
    taken = [(edge, pair.neighbor, pair.misaligned) for edge, pair in detector.read_pairs.items()]
    assert taken == [(0, 0, True), (2, 5, True), (4, 6, True), (7, 8, False)]

    # Misaligned pairs still take their slots
    assert detector.lms_count == 4


def recovery_run(variant, flush_delay=None, enable_delay=None):
    """align_recovery with every flush moved to flush_delay edges after the stop of both
    streams, and every LMS_EN write to enable_delay edges after the flush mark, its barrier.
    None keeps the marked edge."""
    case = cases()["align_recovery"]
    barriers = mark_barriers(case.cycles)
    cycles = [Cycle(c.reset_n, c.sample_valid, c.sample_data, c.neighbor_valid, c.neighbor_bits)
              for c in case.cycles]
    for mark in sorted(barriers):
        if case.cycles[mark].fifo_flush_write:
            moved = mark if flush_delay is None else barriers[mark] + 1 + flush_delay
            cycles[moved].fifo_flush_write = 1
        else:
            moved = mark if enable_delay is None else barriers[mark] + enable_delay
            cycles[moved].lms_enable_write = 1
    detector = variant(case.table, committed_taps(), case.cand_weight, case.set_index, True)
    outputs = detector.run(cycles, gen_cases.TABLE_DRAIN)
    return outputs, detector


def counter_entry(index):
    set_index, neighbor_context = index // 128, (index % 128) // 8
    return set_index == gen_cases.WORKLOAD_SET and neighbor_context in gen_cases.COUNTER_CONTEXTS


@pytest.mark.parametrize("flush_delay, enable_delay", [(None, None), (1, 2), (8, 17), (1, None)])
def test_recovery_adapts_only_aligned_windows_for_any_host_timing(flush_delay, enable_delay):
    """The bench's host flushes about 8 edges after the stop and sets LMS_EN about 17 edges
    after the flush mark, while misaligned pairs still reach the LMS input. Every timing from
    two edges after each barrier to the mark gives the same results."""
    files, detector = model_files("align_recovery")
    outputs, moved = recovery_run(PairLog, flush_delay, enable_delay)
    lines = [f"{valid << 2 | bits:x}" for valid, bits in outputs[:len(files["out.hex"])]]
    assert lines == files["out.hex"]
    assert moved.table == detector.table and moved.updates == detector.updates
    assert [kind for _, kind in moved.events] == [kind for _, kind in detector.events]
    for update in moved.updates:
        edges = range(update.pair_edge - 3, update.pair_edge + 1)
        assert all(edge in moved.read_pairs and not moved.read_pairs[edge].misaligned
                   for edge in edges)
        assert not counter_entry(update.index)


@pytest.mark.parametrize("flush_delay, enable_delay", [(1, 2), (8, 17)])
def test_recovery_counts_misaligned_updates(flush_delay, enable_delay):
    """Without the misaligned check the pairs read between the error and the stop adapt once
    LMS_EN is set again, the underflowing last pair of each burst among them. Each such update
    adds one to the mean of a counter entry, which no aligned pair updates, so the table's
    means count them. LMS_EN on the earliest edge that the marks allow exposes the most pairs,
    so the taps walk furthest."""
    taps = committed_taps()
    _, detector = recovery_run(Unmended, flush_delay, enable_delay)
    mended = model_files("align_recovery")[1]
    misaligned = [update for update in detector.updates
                  if detector.read_pairs[update.pair_edge].misaligned]
    errors = [edge for edge, kind in detector.events if kind != "flush"]
    assert len(errors) == len(gen_cases.RECOVERY_ERRORS)
    for error, later in zip(errors, errors[1:] + [detector.edge + 1]):
        assert any(error <= update.pair_edge + 1 < later for update in misaligned)
    assert any(detector.read_pairs[update.pair_edge].neighbor == 0 for update in misaligned)

    for update in detector.updates:
        assert counter_entry(update.index) == (update in misaligned)
    for update in misaligned:
        assert unpack_entry(update.new, taps).mean == unpack_entry(update.old, taps).mean + 1

    # The trellis links misaligned pairs to their aligned neighbors, so only the counter
    # entries are compared
    counted = sum(unpack_entry(new, taps).mean - unpack_entry(old, taps).mean
                  for index, (new, old) in enumerate(zip(detector.table, mended.table))
                  if counter_entry(index))
    assert counted == len(misaligned)


# Table read during a write to the same row
class CollisionRead(Detector):
    """Detection reads that meet a table write see substitute() instead of the new entry."""

    def step(self, cycle):
        self.landing = [(index, self.table[index], word)
                        for index, word in self.writes.get(self.edge + 1, [])]
        self.coming = [(index, word) for index, word in self.writes.get(self.edge + 2, [])]
        return super().step(cycle)

    def pair_metrics(self, pair):
        kept = list(self.table)
        for index, word in self.substitute():
            self.table[index] = word
        metrics = super().pair_metrics(pair)
        self.table = kept
        return metrics


class OldEntryOnCollision(CollisionRead):
    def substitute(self):
        return [(index, old) for index, old, _ in self.landing]


class MixedEntryOnCollision(CollisionRead):
    def substitute(self):
        return [(index, (old & 0xFFFF0000) | (new & 0xFFFF)) for index, old, new in self.landing]


class NewEntryOneEdgeEarly(CollisionRead):
    def substitute(self):
        return self.coming


class ReadLog(Detector):
    """Records the set that each pair reads, by the edge that registered it."""

    def __init__(self, *args):
        self.read = {}
        super().__init__(*args)

    def pair_metrics(self, pair):
        self.read[pair.edge] = self.table[128 * pair.set_index:128 * pair.set_index + 128]
        return super().pair_metrics(pair)


def test_pair_reading_on_the_write_edge_takes_the_new_entry():
    case = cases()["collision"]
    detector = ReadLog(case.table, committed_taps(), case.cand_weight, case.set_index, True)
    detector.run(case.cycles, gen_cases.TABLE_DRAIN)
    checked = 0
    for update in detector.updates:
        row = update.index % 128
        assert row // 8 == 10
        if update.pair_edge + 68 in detector.read:
            assert detector.read[update.pair_edge + 67][row] == update.old
            assert detector.read[update.pair_edge + 68][row] == update.new
            checked += 1
    assert checked > 1400
    assert Counter(update.slot for update in detector.updates).keys() == {0, 1}
    assert len({update.index % 8 for update in detector.updates}) == 8
    assert sum(update.old != update.new for update in detector.updates) > 1000


@pytest.mark.parametrize("variant", [OldEntryOnCollision, MixedEntryOnCollision,
                                     NewEntryOneEdgeEarly])
def test_collision_case_sees_a_wrong_read(variant):
    case = cases()["collision"]
    settings = (case.table, committed_taps(), case.cand_weight, case.set_index, True)
    exact = Detector(*settings).run(case.cycles, gen_cases.OUT_DRAIN)
    wrong = variant(*settings).run(case.cycles, gen_cases.OUT_DRAIN)
    assert sum(a != b for a, b in zip(exact, wrong)) > 100


class BadEntryZero(Detector):
    """One pair reads entry 0 as the given word in both slots."""

    bad_edge = None
    bad_word = 0

    def pair_metrics(self, pair):
        if pair.edge != self.bad_edge:
            return super().pair_metrics(pair)
        kept = self.table[0]
        self.table[0] = self.bad_word
        metrics = super().pair_metrics(pair)
        self.table[0] = kept
        return metrics


def race_table(taps, form):
    """The bench's table for host writes against detection reads of entry 0."""
    table = [0] * 512
    if form:
        table[0] = pack_entry(Entry([16] + [0] * (taps - 1), -8, 0, 0), taps)
    else:
        table[0] = pack_entry(Entry([0] * taps, -16, 0, 0), taps)
    for condition in range(1, 7):
        mean = -13 if condition in (1, 2, 4) else 127
        table[condition] = pack_entry(Entry([0] * taps, mean, 0, 0), taps)
    table[7] = pack_entry(Entry([0] * taps, -9, 0, 0), taps)
    return table


@pytest.mark.parametrize("form", [0, 1])
def test_race_table_turns_on_a_bad_read(form):
    """Both host forms of entry 0 leave the decisions at zero once the history holds -16, and
    a single pair that reads anything else in its place turns them."""
    taps = committed_taps()
    pairs = 100
    drain = 60
    stream = [Cycle(1, int(j >= 2), 0xF0F0, int(j < pairs), 0) for j in range(pairs + 2)]

    def second_stream(detector):
        detector.run(stream, drain)
        detector.table = race_table(taps, form)
        detector.latest = list(detector.table)
        return decisions_of(detector.run(stream, drain))

    assert second_stream(Detector(race_table(taps, 0), taps, 0, 0, True)) == [0] * pairs
    rng = np.random.default_rng(3)
    words = [0] + [int(word) for word in rng.integers(0, 1 << 32, 19)]
    turned = 0
    for word in words:
        detector = BadEntryZero(race_table(taps, 0), taps, 0, 0, True)
        detector.bad_edge = len(stream) + drain + pairs // 2
        detector.bad_word = word
        turned += second_stream(detector) != [0] * pairs
    assert turned >= 15


# Targets
def target_errors(target):
    table, cand_weight = gen_cases.start_table(committed_taps(), target=target)
    case, _ = noiseless_case(table, cand_weight, target, lms_enable=False)
    decided = decisions_of(gen_cases.run_case(case, committed_taps())[0])
    return bit_errors(decided, case.truth)


@pytest.mark.parametrize("target", [gen_cases.TARGET, (1, 2, 1, -2, -1)])
def test_noiseless_target_is_decided_exactly(target):
    assert target_errors(target) == 0


@pytest.mark.xfail(strict=True, reason="the condition leaves b(n-2) out, and with a negative "
                   "D^2 tap the mean, the predictor tap and the candidate weight don't make up "
                   "for it: 180 of 2,000 bits are wrong without noise")
def test_noiseless_target_with_a_negative_d2_tap():
    assert target_errors((1, 2, -1, -2, -1)) == 0


class LaneOffset(Detector):
    """The metrics of slot 0, condition 0 one unit too large for both candidates."""

    def pair_metrics(self, pair):
        metrics = super().pair_metrics(pair)
        metrics[0][0] = [min(1023, value + 1) for value in metrics[0][0]]
        return metrics


def test_one_metric_unit_turns_random_table_decisions():
    case = cases()["random_table"]
    settings = (case.table, committed_taps(), case.cand_weight, case.set_index, case.lms_enable)
    exact = Detector(*settings).run(case.cycles, gen_cases.OUT_DRAIN)
    offset = LaneOffset(*settings).run(case.cycles, gen_cases.OUT_DRAIN)
    assert exact != offset


class TieCount(Detector):
    """Counts the state steps whose two smallest path sums are equal."""

    steps = 0
    ties = 0

    def acs_step(self, metrics, pair):
        slot0, slot1 = metrics
        for state in range(16):
            sums = []
            for j in range(4):
                before = (state >> 2) + 4 * j
                q = self.candidate[before]
                sums.append(self.path_metric_exact[before] + slot0[condition_slot0(state, j)][q]
                            + slot1[condition_slot1(state)][q])
            sums.sort()
            self.steps += 1
            self.ties += sums[0] == sums[1]
        super().acs_step(metrics, pair)


def tie_share(name, cycles=3000):
    case = cases()[name]
    detector = TieCount(case.table, committed_taps(), case.cand_weight, case.set_index,
                        case.lms_enable)
    detector.run(case.cycles[:cycles], 0)
    return detector.ties / detector.steps


def test_ties_case_is_decided_by_the_tree():
    assert tie_share("ties") > 0.1
    assert tie_share("workload") < 0.01


# Committed vectors
@pytest.mark.parametrize("name", gen_cases.CASES)
def test_committed_vectors_are_current(name):
    files = model_files(name)[0]
    directory = CASES_DIR / name
    assert sorted(path.name for path in directory.glob("*.hex")) == sorted(files)
    for file_name, lines in files.items():
        assert (directory / file_name).read_text().split("\n")[:-1] == lines, file_name


@pytest.mark.parametrize("name", ["merge", "det_reset", "lms_forward", "det_reset_short",
                                  "long_gap", "collision", "fifo_flush", "align_recovery"])
def test_model_replays_the_files(name):
    def read(file_name):
        return [int(line, 16) for line in (CASES_DIR / name / file_name).read_text().split()]

    config = read("config.hex")
    cycles = [Cycle.from_word(word) for word in read("stim.hex")]
    detector = Detector(read("table.hex"), config[0], config[1], config[2], config[3])
    outputs = detector.run(cycles, gen_cases.TABLE_DRAIN)[:config[6]]
    assert [valid << 2 | bits for valid, bits in outputs] == read("out.hex")
    assert detector.table == read("table_final.hex")
