"""Errors on a stream four times the workload's length (seed 12)."""
import sys
from multiprocessing import Pool
from rules import *

CYCLES = 48000


def long_case(seed=12):
    table, cw = gen_cases.start_table(TAPS)
    saved = gen_cases.WORKLOAD_CYCLES
    gen_cases.WORKLOAD_CYCLES = CYCLES
    case = gen_cases.workload_case(table, cw)
    gen_cases.WORKLOAD_CYCLES = saved
    # a different stream from the workload's
    rng = np.random.default_rng(seed)
    pairs = CYCLES - gen_cases.NEIGHBOR_LEAD
    sector = gen_cases.random_sector(rng, pairs, gen_cases.SET_NOISE[gen_cases.WORKLOAD_SET])
    pair_cycles = list(range(gen_cases.NEIGHBOR_LEAD, CYCLES))
    p, w = gen_cases.sector_stream(sector, pair_cycles,
                                   gen_cases.tied_word_cycles(pair_cycles, gen_cases.NEIGHBOR_LEAD))
    case.cycles = gen_cases.assemble(CYCLES, rng, p, w)
    case.truth = [sector.decision(m) for m in range(pairs)]
    return case


case = long_case()
VARIANTS = {
    "LMS off": None,
    "released": (0, 0, 0, 1),
    "divider 16": (0, 0, 0, 16),
    "fractions 3/3/3": (3, 3, 3, 1),
    "fractions 4/4/4": (4, 4, 4, 1),
    "fractions 5/4/4": (5, 4, 4, 1),
}


def one(name):
    v = VARIANTS[name]
    if v is None:
        rule = Fractions(0, 0, 0)
        e, b, d = run(case, rule, lms=False)
    else:
        rule = Fractions(*v[:3], divider=v[3])
        e, b, d = run(case, rule, table=with_fractions(case.table, rule))
    return name, e, d


if __name__ == "__main__":
    with Pool(4) as pool:
        results = pool.map(one, VARIANTS)
    for name, e, d in results:
        print(f"{name:16s} {e:4d} errors in {2*len(case.truth)} bits ({100*e/(2*len(case.truth)):.3f}%)")
