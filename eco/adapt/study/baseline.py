import sys, time
sys.path.insert(0, sys.argv[1] if len(sys.argv) > 1 else "../base/model")
import gen_cases
from npd_model import unpack_entry
taps = 1
table, cw = gen_cases.start_table(taps)
case = gen_cases.workload_case(table, cw)
print("cand_weight", cw, "cycles", len(case.cycles))
for lms in (False, True):
    case.lms_enable = lms
    t = time.time()
    errors, bits = gen_cases.error_rate(case, taps)
    print(f"LMS {'on' if lms else 'off'}: {errors} / {bits} = {100*errors/bits:.3f}%  ({time.time()-t:.1f} s)")
