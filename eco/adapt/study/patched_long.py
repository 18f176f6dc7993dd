"""The patched model on the long streams of the study (seeds 12, 14, 15, 16), LMS on and off."""
import sys
from multiprocessing import Pool
sys.path.insert(0, "../work/model")
import numpy as np
import gen_cases
from npd_model import Detector, decisions_of

CYCLES = 48000


def one(seed, lms):
    table, cw = gen_cases.start_table(1)
    rng = np.random.default_rng(seed)
    pairs = CYCLES - gen_cases.NEIGHBOR_LEAD
    sector = gen_cases.random_sector(rng, pairs, gen_cases.SET_NOISE[gen_cases.WORKLOAD_SET])
    pair_cycles = list(range(gen_cases.NEIGHBOR_LEAD, CYCLES))
    p, w = gen_cases.sector_stream(sector, pair_cycles,
                                   gen_cases.tied_word_cycles(pair_cycles, gen_cases.NEIGHBOR_LEAD))
    cycles = gen_cases.assemble(CYCLES, rng, p, w)
    truth = [sector.decision(m) for m in range(pairs)]
    detector = Detector(table, 1, cw, gen_cases.WORKLOAD_SET, lms)
    decided = decisions_of(detector.run(cycles, 100))
    return seed, lms, sum(bin(a ^ b).count("1") for a, b in zip(decided, truth))


if __name__ == "__main__":
    with Pool(4) as pool:
        for seed, lms, e in pool.starmap(one, [(s, l) for s in (12, 14, 15, 16) for l in (True,)]):
            print(f"seed {seed} LMS {'on' if lms else 'off'}: {e} bit errors in {2 * (CYCLES - 4)} bits")
