"""How far the released rule carries each field from the fitted entry, over the workload."""
import functools
from study import *

case = workload()
e, b, d = run(case, released)
start = {i: unpack_entry(case.table[i], TAPS) for i in range(128, 256)}
dm, dt, dv, moved = [], [], [], 0
for u in d.updates:
    old, new = unpack_entry(u.old, TAPS), unpack_entry(u.new, TAPS)
    s = start[u.index]
    dm.append(new.mean - s.mean)
    dt.append(new.taps[0] - s.taps[0])
    dv.append(new.variance - s.variance)
    moved += (new.variance != old.variance)
half = len(dm) // 2
for name, x in (("mean", dm), ("tap", dt), ("variance class", dv)):
    x = np.array(x[half:])
    print(f"{name:15s} second half: offset from fit mean {x.mean():+.2f}, rms {np.sqrt(np.mean(x**2)):.2f}, "
          f"|offset| >= 2 in {100*np.mean(np.abs(x) >= 2):.0f}% of updates")
print("variance class moved on", moved, "of", len(d.updates), "updates")
print("errors", e)
