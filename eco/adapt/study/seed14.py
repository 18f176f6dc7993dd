"""Which field still costs errors on the long stream of seed 14."""
from multiprocessing import Pool
from rules import *
from longrun import long_case

case = long_case(14)
JOBS = {"LMS off": None, "4/4/4": dict(mean_bits=4, tap_bits=4, variance_bits=4),
        "4/4/4 variance frozen": dict(mean_bits=4, tap_bits=4, variance_bits=4, variance_rule="frozen"),
        "4/-/4 taps frozen": "taps", "-/4/4 mean frozen": "mean",
        "5/4/4": dict(mean_bits=5, tap_bits=4, variance_bits=4),
        "4/4/5": dict(mean_bits=4, tap_bits=4, variance_bits=5),
        "3/3/3": dict(mean_bits=3, tap_bits=3, variance_bits=3)}


class Freeze(Fractions):
    def __init__(self, field, *a, **kw):
        super().__init__(*a, **kw)
        self.field = field

    def __call__(self, entry, r32, r, history, index):
        keep = (list(entry.taps), entry.mean)
        entry = super().__call__(entry, r32, r, history, index)
        if self.field == "taps":
            entry.taps = keep[0]
        else:
            entry.mean = keep[1]
        return entry


def one(name):
    v = JOBS[name]
    if v is None:
        e, b, d = run(case, Fractions(0, 0, 0), lms=False)
    else:
        rule = Freeze(v, 4, 4, 4) if isinstance(v, str) else Fractions(**v)
        e, b, d = run(case, rule, table=with_fractions(case.table, rule))
    return name, e, d.window_errors


if __name__ == "__main__":
    with Pool(4) as pool:
        for name, e, w in pool.map(one, JOBS):
            print(f"{name:22s} {e:4d}", w)
