"""Residuals of every update against the fitted table (LMS on, rule that changes nothing)."""
import math
from collections import defaultdict
from study import *

case = workload()
log = []
e, b, d = run(case, lambda entry, *a: entry, log=log)
print("identity rule errors", e, "updates", len(log))
by_entry = defaultdict(list)
for edge, index, r32, y, hist, q in log:
    by_entry[index].append(r32)
counts = np.array([len(v) for v in by_entry.values()])
print("entries updated", len(by_entry), "updates per entry min/median/max",
      counts.min(), int(np.median(counts)), counts.max())
all_r32 = np.array([x[2] for x in log])
print("r32 == 0 share", np.mean(all_r32 == 0), " r32 > 0 share", np.mean(all_r32 > 0))
r = np.clip((all_r32 + 16) >> 5, -255, 255)
print("mean of r32/32", all_r32.mean() / 32, " mean of rounded r", r.mean())

rows = []
for index in sorted(by_entry):
    x = np.array(by_entry[index]) / 32.0
    ent = unpack_entry(case.table[index], TAPS)
    rr = np.clip((np.array(by_entry[index]) + 16) >> 5, -255, 255)
    r2 = rr * rr
    # equilibrium of the released variance rule: the v where up and down moves balance
    drift = [np.mean(r2 > MEDIAN[v]) - np.mean(r2 < MEDIAN[v]) for v in range(32)]
    v_eq = next((v for v in range(32) if drift[v] <= 0), 31)
    var = np.mean(x ** 2)
    v_ideal = 4 * math.log2(max(var, 1e-9))
    rows.append((index, len(x), x.mean(), np.median(x), math.sqrt(var), ent.variance, v_ideal, v_eq))
rows = np.array(rows)
print("residual mean (LS offset of the fitted mean): abs mean %.3f, max %.3f" % (np.abs(rows[:, 2]).mean(), np.abs(rows[:, 2]).max()))
print("median - mean: mean %.3f, abs mean %.3f" % ((rows[:, 3] - rows[:, 2]).mean(), np.abs(rows[:, 3] - rows[:, 2]).mean()))
print("rms residual per entry: min %.2f median %.2f max %.2f" % (rows[:, 4].min(), np.median(rows[:, 4]), rows[:, 4].max()))
print("fitted v minus 4log2(ms): mean %.2f" % (rows[:, 5] - rows[:, 6]).mean())
print("released rule equilibrium v minus fitted v: mean %.2f, abs mean %.2f, min %d, max %d" % (
    (rows[:, 7] - rows[:, 5]).mean(), np.abs(rows[:, 7] - rows[:, 5]).mean(),
    (rows[:, 7] - rows[:, 5]).min(), (rows[:, 7] - rows[:, 5]).max()))
hist = defaultdict(int)
for f, q in zip(rows[:, 5].astype(int), rows[:, 7].astype(int)):
    hist[(f, q)] += 1
print("fitted v -> equilibrium v (count):", sorted(hist.items()))
np.save("residual_rows.npy", rows)
