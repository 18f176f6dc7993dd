"""Study harness: the released detector with the LMS rule swapped out."""
import sys
from pathlib import Path
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "base" / "model"))

import numpy as np
import gen_cases
from npd_model import (Detector, MEDIAN, LMS_INPUT_DELAY, LMS_WRITE_DELAY, Update, clamp, context,
                       pack_entry, residual32, rounded_residual, sign, signed, table_index,
                       unpack_entry, decisions_of)

TAPS = 1
WINDOW = 2000


class Study(Detector):
    rule = None          # callable(detector, entry, r32, r, history) -> entry
    log = None

    def lms_step(self):
        record = self.lms_records.pop(self.edge - LMS_INPUT_DELAY, None)
        self.lms_window.append(record)
        if record is None:
            return
        slot = self.lms_count & 1
        self.lms_count += 1
        if not self.lms_enable or None in self.lms_window:
            return
        window = list(self.lms_window)
        bits, samples = [], []
        for pair in window:
            bits += [pair.decision & 1, (pair.decision >> 1) & 1]
            samples += [signed(pair.samples[0], 8), signed(pair.samples[1], 8)]
        n = 6 + slot
        condition = 4 * bits[n] + 2 * bits[n - 1] + bits[n - 3]
        candidate = bits[1]
        history = [samples[n - j] for j in range(1, self.num_taps + 1)]
        word = record.neighbor
        if slot == 0:
            before = window[2].neighbor
            neighbor_context = context(word & 1, (word >> 1) & 1, (before >> 2) & 1, (before >> 3) & 1)
        else:
            neighbor_context = context((word >> 2) & 1, (word >> 3) & 1, word & 1, (word >> 1) & 1)
        index = table_index(record.set_index, neighbor_context, condition)
        old = self.latest[index]
        entry = unpack_entry(old, self.num_taps)
        r32 = residual32(samples[n], history, entry, self.cand_weight, candidate)
        r = rounded_residual(r32)
        if self.log is not None:
            self.log.append((self.edge, index, r32, samples[n], tuple(history), candidate))
        entry = self.rule(entry, r32, r, history, index)
        new = pack_entry(entry, self.num_taps)
        self.latest[index] = new
        self.writes.setdefault(record.edge + LMS_WRITE_DELAY, []).append((index, new))
        self.updates.append(Update(self.edge, record.edge, slot, index, old, new))


def released(entry, r32, r, history, index, mean=True, taps=True, variance=True):
    e = sign(r32)
    if taps:
        entry.taps = [clamp(t + e * sign(y), -32, 31) for t, y in zip(entry.taps, history)]
    if mean:
        entry.mean = clamp(entry.mean + e, -128, 127)
    if variance:
        if r * r > MEDIAN[entry.variance] and entry.variance < 31:
            entry.variance += 1
        elif r * r < MEDIAN[entry.variance] and entry.variance > 0:
            entry.variance -= 1
    return entry


def run(case, rule, lms=True, log=None, table=None, cycles=None):
    detector = Study(case.table if table is None else table, TAPS, case.cand_weight,
                     case.set_index, lms)
    detector.rule = rule
    detector.log = log
    outputs = detector.run(case.cycles if cycles is None else cycles, gen_cases.TABLE_DRAIN)
    decided = decisions_of(outputs)
    per_pair = [bin(a ^ b).count("1") for a, b in zip(decided, case.truth)]
    detector.window_errors = [sum(per_pair[k:k + WINDOW]) for k in range(0, len(per_pair), WINDOW)]
    return sum(per_pair), 2 * len(decided), detector


def workload():
    table, cw = gen_cases.start_table(TAPS)
    return gen_cases.workload_case(table, cw)
