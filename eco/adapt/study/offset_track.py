"""Distance of the adapted set from the fit on the offset case, every 2,000 cycles."""
import json, sys
sys.path.insert(0, sys.argv[1])
import numpy as np
from npd_model import Cycle, Detector, unpack_entry

data = json.load(open("offset_case.json"))
detector = Detector(data["table"], 1, data["cand_weight"], data["set_index"], True)
fitted = [unpack_entry(w, 1) for w in data["fitted"][128:256]]
cycles = [Cycle.from_word(w) for w in data["cycles"]]
print(f"{sys.argv[1]}: cycle, mean |mean - fit|, mean |tap - fit|, mean |v - fit|")
for k, cycle in enumerate(cycles + [Cycle()] * 100):
    detector.step(cycle)
    if k % 2000 == 0 or k == len(cycles) + 99:
        now = [unpack_entry(w, 1) for w in detector.table[128:256]]
        dm = np.mean([abs(a.mean - b.mean) for a, b in zip(now, fitted)])
        dt = np.mean([abs(a.taps[0] - b.taps[0]) for a, b in zip(now, fitted)])
        dv = np.mean([abs(a.variance - b.variance) for a, b in zip(now, fitted)])
        print(f"{k:6d} {dm:5.2f} {dt:5.2f} {dv:5.2f}")
