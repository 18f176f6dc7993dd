"""Errors per 2,000 pairs on the offset case: python3 offset_run.py MODEL_DIR TABLE LMS."""
import json, sys
sys.path.insert(0, sys.argv[1])
from npd_model import Cycle, Detector, decisions_of

WINDOW = int(sys.argv[4]) if len(sys.argv) > 4 else 2000
data = json.load(open("offset_case.json"))
table = data[sys.argv[2]]
lms = sys.argv[3] == "on"
detector = Detector(table, 1, data["cand_weight"], data["set_index"], lms)
decided = decisions_of(detector.run([Cycle.from_word(w) for w in data["cycles"]], 100))
wrong = [bin(a ^ b).count("1") for a, b in zip(decided, data["truth"])]
windows = [sum(wrong[k:k + WINDOW]) for k in range(0, len(wrong), WINDOW)]
print(f"{sys.argv[1]:16s} {sys.argv[2]:7s} LMS {sys.argv[3]:3s} {sum(wrong):4d}", windows)
