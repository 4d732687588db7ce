#!/usr/bin/env python3
"""Writes the power report step's test cases: sign-off power reports (only the parts that
scripts/power_ratios.py reads) for full, idle and quarter load. over_target is the design review's case P3:
every ratio and the total pass while idle and quarter load are over release 2.1's targets.
within_target is under every target. Run from this folder: python3 make_cases.py"""
import json


def report(cells, macro, run, start, end):
    total = cells + macro
    return {
        "verdict": "PARTIAL",
        "figures": {"power_mw": total, "internal_power_mw": total * 0.7, "switching_power_mw": total * 0.25,
                    "leakage_power_mw": total * 0.05, "clock_power_mw": cells * 0.4, "macro_power_mw": macro,
                    "pad_power_mw": 0.0},
        "checks": {"power": {
            "status": "pass",
            "items": [{"name": "total",
                       "text": f"{total:.3f} mW on the run test={run},period_ns=0.606, mode func, corner TT"}],
            "notes": [f"activity is counted from {start} to {end} ns of the run's {end}"]}},
    }


CASES = {
    "over_target": {"full": (20.25, 17.15, "workload", 2154.3, 15163.3), "idle": (3.03, 1.30, "idle", 279.1, 9390.3),
                    "quarter": (7.60, 5.26, "quarter", 279.7, 12690.5)},
    "within_target": {"full": (20.25, 17.15, "workload", 2154.3, 15163.3), "idle": (2.80, 1.30, "idle", 279.1, 9390.3),
                      "quarter": (7.20, 5.26, "quarter", 279.7, 12690.5)},
}

for case, loads in CASES.items():
    for load, values in loads.items():
        with open(f"{case}_{load}.json", "w") as handle:
            json.dump(report(*values), handle, indent=1)
