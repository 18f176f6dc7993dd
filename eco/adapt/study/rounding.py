"""Released rule with the residual's rounding and its sign at zero changed."""
from multiprocessing import Pool
from rules import *

case = workload()


def variant(name):
    def rule(entry, r32, r, history, index):
        if name == "sign of rounded r":
            e = sign(r)
        elif name == "sign +1 at zero":
            e = 1 if r32 >= 0 else -1
        else:
            e = sign(r32)
        if name == "symmetric rounding of r":
            r = clamp(sign(r32) * ((abs(r32) + 16) >> 5), -255, 255)
        entry.taps = [clamp(t + e * sign(y), -32, 31) for t, y in zip(entry.taps, history)]
        entry.mean = clamp(entry.mean + e, -128, 127)
        if r * r > MEDIAN[entry.variance] and entry.variance < 31:
            entry.variance += 1
        elif r * r < MEDIAN[entry.variance] and entry.variance > 0:
            entry.variance -= 1
        return entry
    return name, run(case, rule)[0]


if __name__ == "__main__":
    names = ["released", "sign of rounded r", "sign +1 at zero", "symmetric rounding of r"]
    with Pool(4) as pool:
        for name, e in pool.map(variant, names):
            print(f"{name:24s} {e:4d} errors")
