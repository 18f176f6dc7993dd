import functools
from study import *
case = workload()
for name, kw in [("released", {}), ("mean only", dict(taps=False, variance=False)),
                 ("taps only", dict(mean=False, variance=False)),
                 ("variance only", dict(mean=False, taps=False)),
                 ("mean and taps", dict(variance=False)),
                 ("no mean", dict(mean=False)), ("no taps", dict(taps=False))]:
    e, b, d = run(case, functools.partial(released, **kw))
    print(f"{name:14s} {e:4d} errors in {b} bits ({100*e/b:.3f}%)")
e, b, d = run(case, released, lms=False)
print(f"{'LMS off':14s} {e:4d} errors in {b} bits ({100*e/b:.3f}%)")
