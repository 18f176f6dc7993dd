"""Fraction widths: workload errors, long-stream errors and the spread of each field."""
from multiprocessing import Pool
from rules import *
from longrun import long_case

work = workload()
long = long_case()
WIDTHS = [(0, 0, 0), (3, 3, 3), (3, 4, 4), (4, 3, 4), (4, 4, 3), (4, 4, 4), (5, 4, 4), (4, 4, 5)]


def spread(case, d):
    start = {i: unpack_entry(case.table[i], TAPS) for i in range(128, 256)}
    rows, changes = [], 0
    half = len(d.updates) // 2
    for u in d.updates[half:]:
        old, new = unpack_entry(u.old, TAPS), unpack_entry(u.new, TAPS)
        s = start[u.index]
        rows.append((new.mean - s.mean, new.taps[0] - s.taps[0], new.variance - s.variance))
        changes += (old.mean, old.taps, old.variance) != (new.mean, new.taps, new.variance)
    x = np.array(rows, dtype=float)
    return np.sqrt((x ** 2).mean(axis=0)), x.mean(axis=0), changes / len(rows)


def one(k):
    rule = Fractions(*k)
    e_work = run(work, rule, table=with_fractions(work.table, rule))[0]
    rule = Fractions(*k)
    e_long, b, d = run(long, rule, table=with_fractions(long.table, rule))
    return k, e_work, e_long, spread(long, d)


if __name__ == "__main__":
    with Pool(4) as pool:
        results = pool.map(one, WIDTHS)
    print("widths   workload  long   rms offset mean/tap/var   bias mean/tap/var   integer change share")
    for k, ew, el, (rms, bias, ch) in results:
        print(f"{k}  {ew:5d}  {el:5d}   {rms[0]:.2f} {rms[1]:.2f} {rms[2]:.2f}    {bias[0]:+.2f} {bias[1]:+.2f} {bias[2]:+.2f}   {ch:.3f}")
