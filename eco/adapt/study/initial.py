"""Fractions as loaded: midpoints against the random reserved bits of the generated table."""
from multiprocessing import Pool
from rules import *

case = workload()


def one(k, mid):
    rule = Fractions(*k)
    table = with_fractions(case.table, rule) if mid else case.table
    return k, mid, run(case, rule, table=table)[0]


if __name__ == "__main__":
    with Pool(4) as pool:
        for k, mid, e in pool.starmap(one, [((3, 4, 4), True), ((3, 4, 4), False), ((4, 4, 4), True), ((4, 4, 4), False)]):
            print(k, "midpoint" if mid else "random  ", e)
