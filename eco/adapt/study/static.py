"""Error cost of fixed displacements of the fitted set, LMS off."""
from multiprocessing import Pool
from study import *

case = workload()


def displaced(kind, seed):
    rng = np.random.default_rng(seed)
    table = list(case.table)
    for i in range(128, 256):
        ent = unpack_entry(table[i], TAPS)
        if kind == "mean rms 2.3":
            ent.mean += int(np.round(rng.normal(0, 2.3)))
        elif kind == "tap +0.9 rms 2.5":
            ent.taps = [clamp(int(np.round(t + rng.normal(0.9, 2.3))), -32, 31) for t in ent.taps]
        elif kind == "variance +2":
            ent.variance += 2
        elif kind == "variance +2.3 rms 3.5":
            ent.variance = clamp(int(np.round(ent.variance + rng.normal(2.3, 2.7))), 0, 31)
        elif kind == "mean rms 0.6":
            ent.mean += int(np.round(rng.normal(0, 0.6)))
        elif kind == "all three":
            ent.mean += int(np.round(rng.normal(0, 2.3)))
            ent.taps = [clamp(int(np.round(t + rng.normal(0.9, 2.3))), -32, 31) for t in ent.taps]
            ent.variance = clamp(int(np.round(ent.variance + rng.normal(2.3, 2.7))), 0, 31)
        table[i] = pack_entry(ent, TAPS)
    return kind, seed, run(case, released, lms=False, table=table)[0]


if __name__ == "__main__":
    kinds = ["mean rms 2.3", "tap +0.9 rms 2.5", "variance +2", "variance +2.3 rms 3.5", "all three"]
    jobs = [(k, s) for k in kinds for s in (1, 2, 3)]
    with Pool(4) as pool:
        results = pool.starmap(displaced, jobs)
    for k in kinds:
        print(f"{k:24s}", [e for kk, s, e in results if kk == k])
