"""Start from a displaced set 1: every mean +-SHIFT LSB, every tap +-TAP_SHIFT steps."""
import sys
from multiprocessing import Pool
from rules import *
from longrun import long_case

SHIFT = int(sys.argv[1]) if len(sys.argv) > 1 else 3
TAP_SHIFT = int(sys.argv[2]) if len(sys.argv) > 2 else 2
W = 2000


def offset_table(table, seed=5):
    rng = np.random.default_rng(seed)
    out = list(table)
    for i in range(128, 256):
        ent = unpack_entry(out[i], TAPS)
        ent.mean = clamp(ent.mean + SHIFT * int(rng.choice((-1, 1))), -128, 127)
        ent.taps = [clamp(t + TAP_SHIFT * int(rng.choice((-1, 1))), -32, 31) for t in ent.taps]
        out[i] = pack_entry(ent, TAPS)
    return out


case = long_case(seed=13)
start = offset_table(case.table)
VARIANTS = {"LMS off": None, "released": (0, 0, 0), "fractions 4/4/4": (4, 4, 4),
            "fractions 3/4/4": (3, 4, 4), "fitted, LMS off": "fit"}


def one(name):
    v = VARIANTS[name]
    if v is None:
        e, b, d = run(case, Fractions(0, 0, 0), lms=False, table=start)
    elif v == "fit":
        e, b, d = run(case, Fractions(0, 0, 0), lms=False)
    else:
        rule = Fractions(*v)
        e, b, d = run(case, rule, table=with_fractions(start, rule))
    return name, e, d.window_errors


if __name__ == "__main__":
    with Pool(4) as pool:
        results = pool.map(one, VARIANTS)
    print(f"offset: means +-{SHIFT} LSB, taps +-{TAP_SHIFT} steps; errors per {W} pairs")
    for name, e, w in results:
        print(f"{name:16s} {e:5d}", w)
