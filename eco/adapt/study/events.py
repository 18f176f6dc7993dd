"""Bit errors and error events (wrong bits less than 10 bits apart form one event) on the
workload and four long streams, LMS off against the 3/4/4 and 4/4/4 fractions."""
from multiprocessing import Pool
from rules import *
from longrun import long_case

GAP = 10


def events(detector, case):
    decided = decisions_of(detector.outputs)
    wrong = []
    for m, (a, b) in enumerate(zip(decided, case.truth)):
        x = a ^ b
        wrong += [2 * m + s for s in (0, 1) if (x >> s) & 1]
    count, last = 0, None
    for n in wrong:
        if last is None or n - last >= GAP:
            count += 1
        last = n
    return len(wrong), count


class Keep(Study):
    def run(self, cycles, drain):
        self.outputs = super().run(cycles, drain)
        return self.outputs


import study
study.Study = Keep


def one(seed, k):
    case = workload() if seed == 0 else long_case(seed)
    if k is None:
        e, b, d = study.run(case, Fractions(0, 0, 0), lms=False)
    else:
        rule = Fractions(*k)
        e, b, d = study.run(case, rule, table=with_fractions(case.table, rule))
    return seed, k, events(d, case)


if __name__ == "__main__":
    jobs = [(s, k) for s in (0, 12, 14, 15, 16) for k in (None, (0, 0, 0), (3, 4, 4), (4, 4, 4))]
    with Pool(4) as pool:
        res = pool.starmap(one, jobs)
    for s, k, (bits, ev) in res:
        name = "LMS off" if k is None else "fractions %d/%d/%d" % k
        print(f"{'workload' if s == 0 else 'seed %d' % s:9s} {name:16s} {bits:4d} bits {ev:4d} events")
