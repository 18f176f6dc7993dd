"""Residual density at its median, against a Gaussian of the same rms."""
import math
from collections import defaultdict
from study import *

case = workload()
log = []
run(case, lambda entry, *a: entry, log=log)
by_entry = defaultdict(list)
for edge, index, r32, y, hist, q in log:
    by_entry[index].append(r32 / 32)
f, g, rms = [], [], []
for x in by_entry.values():
    x = np.array(x)
    med = np.median(x)
    f.append(np.mean(np.abs(x - med) < 1.0) / 2.0)
    s = x.std()
    rms.append(s)
    g.append(1 / (s * math.sqrt(2 * math.pi)))
f, g, rms = map(np.array, (f, g, rms))
print(f"density at the median per LSB: median {np.median(f):.3f} (Gaussian of the same rms {np.median(g):.3f})")
print(f"predicted rms walk of a whole-LSB sign-sign mean, sqrt(1/(4f)): {np.median(np.sqrt(1/(4*f))):.2f} LSB")
print(f"same with 1/8 and 1/16 LSB steps: {np.median(np.sqrt(1/8/(4*f))):.2f}, {np.median(np.sqrt(1/16/(4*f))):.2f} LSB")
x = np.concatenate([np.array(v) - np.median(v) for v in by_entry.values()])
h, edges = np.histogram(x, bins=np.arange(-16, 17, 2))
print("pooled residual about each entry's median, 2-LSB bins from -16:", h.tolist())
