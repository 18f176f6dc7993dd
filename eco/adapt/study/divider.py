"""A global 1-in-16 update divider against 4 fraction bits, long stream of seed 12."""
from multiprocessing import Pool
from rules import *
from longrun import long_case
from sweep2 import spread

case = long_case()
JOBS = {"released": dict(), "divider 16": dict(divider=16), "fractions 4/4/4": dict(mean_bits=4, tap_bits=4, variance_bits=4)}


def one(name):
    kw = dict(mean_bits=0, tap_bits=0, variance_bits=0)
    kw.update(JOBS[name])
    rule = Fractions(**kw)
    e, b, d = run(case, rule, table=with_fractions(case.table, rule))
    # spread over the last quarter of the updates
    d.updates = d.updates[len(d.updates) // 2:]
    return name, e, d.window_errors, spread(case, d)


if __name__ == "__main__":
    with Pool(3) as pool:
        for name, e, w, (rms, bias, ch) in pool.map(one, JOBS):
            print(f"{name:16s} {e:4d} first half {sum(w[:12]):4d} second half {sum(w[12:]):4d}  "
                  f"rms mean/tap/var in last quarter {rms[0]:.2f} {rms[1]:.2f} {rms[2]:.2f}")
