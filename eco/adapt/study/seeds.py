"""LMS off against two fraction widths on further long streams."""
from multiprocessing import Pool
from rules import *
from longrun import long_case

JOBS = [(seed, k) for seed in (14, 15, 16) for k in (None, (3, 4, 4), (4, 4, 4))]


def one(seed, k):
    case = long_case(seed)
    if k is None:
        return seed, k, run(case, Fractions(0, 0, 0), lms=False)[0]
    rule = Fractions(*k)
    return seed, k, run(case, rule, table=with_fractions(case.table, rule))[0]


if __name__ == "__main__":
    with Pool(4) as pool:
        for seed, k, e in pool.starmap(one, JOBS):
            print(f"seed {seed}  {'LMS off' if k is None else 'fractions %d/%d/%d' % k:16s} {e:4d} errors in 95992 bits")
