"""Workload errors for fraction widths, a global rate divider and a dead zone."""
import sys
from multiprocessing import Pool
from rules import *

case = workload()
VARIANTS = {
    "released": dict(mean_bits=0, tap_bits=0, variance_bits=0),
    "fractions 2/2/2": dict(mean_bits=2, tap_bits=2, variance_bits=2),
    "fractions 3/3/3": dict(mean_bits=3, tap_bits=3, variance_bits=3),
    "fractions 4/4/4": dict(mean_bits=4, tap_bits=4, variance_bits=4),
    "fractions 4/4/0": dict(mean_bits=4, tap_bits=4, variance_bits=0),
    "fractions 0/0/4": dict(mean_bits=0, tap_bits=0, variance_bits=4),
    "divider 16": dict(mean_bits=0, tap_bits=0, variance_bits=0, divider=16),
    "dead zone 2 LSB": dict(mean_bits=0, tap_bits=0, variance_bits=0, dead_zone=64),
}


def one(name):
    rule = Fractions(**VARIANTS[name])
    table = with_fractions(case.table, rule)
    e, b, d = run(case, rule, table=table)
    return name, e


if __name__ == "__main__":
    with Pool(4) as pool:
        for name, e in pool.map(one, VARIANTS):
            print(f"{name:18s} {e:4d} errors ({100*e/23992:.3f}%)")
