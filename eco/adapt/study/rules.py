"""Candidate LMS rules for the study."""
from study import *


class Fractions:
    """Sign-sign steps of one fraction LSB, with the fraction bits of mean, taps and variance
    class kept in the reserved bits (mean lowest)."""

    def __init__(self, mean_bits, tap_bits, variance_bits, divider=1, dead_zone=0,
                 variance_rule="median"):
        self.k = (mean_bits, tap_bits, variance_bits)
        self.divider = divider
        self.dead_zone = dead_zone
        self.variance_rule = variance_rule
        self.count = 0

    def fields(self, reserved):
        km, kt, kv = self.k
        fm = reserved & ((1 << km) - 1)
        reserved >>= km
        ft = []
        for _ in range(TAPS):
            ft.append(reserved & ((1 << kt) - 1))
            reserved >>= kt
        fv = reserved & ((1 << kv) - 1)
        reserved >>= kv
        return fm, ft, fv, reserved

    def join(self, fm, ft, fv, rest):
        km, kt, kv = self.k
        word, shift = fm, km
        for f in ft:
            word |= f << shift
            shift += kt
        word |= fv << shift
        shift += kv
        return word | (rest << shift)

    @staticmethod
    def step(value, fraction, bits, delta, low, high):
        full = clamp((value << bits | fraction) + delta, low << bits, (high << bits) | ((1 << bits) - 1))
        return full >> bits, full & ((1 << bits) - 1)

    def __call__(self, entry, r32, r, history, index):
        self.count += 1
        if self.count % self.divider:
            return entry
        km, kt, kv = self.k
        fm, ft, fv, rest = self.fields(entry.reserved)
        e = sign(r32) if abs(r32) > self.dead_zone else 0
        taps = []
        for j, (t, y) in enumerate(zip(entry.taps, history)):
            t, ft[j] = self.step(t, ft[j], kt, e * sign(y), -32, 31)
            taps.append(t)
        entry.taps = taps
        entry.mean, fm = self.step(entry.mean, fm, km, e, -128, 127)
        if self.variance_rule == "median":
            up = r * r > MEDIAN[entry.variance]
            down = r * r < MEDIAN[entry.variance]
        elif self.variance_rule == "frozen":
            up = down = False
        delta = 1 if up else (-1 if down else 0)
        entry.variance, fv = self.step(entry.variance, fv, kv, delta, 0, 31)
        entry.reserved = self.join(fm, ft, fv, rest)
        return entry


def with_fractions(table, fractions, value=None):
    """The table with every fraction field set to its midpoint (or value)."""
    out = list(table)
    km, kt, kv = fractions.k
    for i, word in enumerate(out):
        ent = unpack_entry(word, TAPS)
        mid = lambda k: (1 << (k - 1)) if k else 0
        fm, ft, fv, rest = fractions.fields(ent.reserved)
        ent.reserved = fractions.join(mid(km), [mid(kt)] * TAPS, mid(kv), rest)
        out[i] = pack_entry(ent, TAPS)
    return out
