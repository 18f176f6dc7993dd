"""Writes the offset case of the patched generator, and the fitted table, to offset_case.json."""
import json, sys
sys.path.insert(0, "../work/model")
import gen_cases

table, cw = gen_cases.start_table(1)
case = gen_cases.offset_case(table, cw, 1)
json.dump({"table": case.table, "fitted": table, "cand_weight": case.cand_weight,
           "set_index": case.set_index, "cycles": [c.word() for c in case.cycles],
           "truth": case.truth}, open("offset_case.json", "w"))
