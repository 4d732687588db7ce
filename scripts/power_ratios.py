#!/usr/bin/env python3
"""Idle and quarter-load standard-cell power against full load, from three sign-off power runs.

Standard-cell power is the run's power less its macro and pad power. Each run
names the bench run and window that gave its activity.
"""
import argparse
import json
import sys

LIMITS = {"idle": 15.0, "quarter": 40.0}


def cell_power(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    check = report.get("checks", {}).get("power", {})
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the power check did not run ({check.get('status')})")
    missing = [name for name in ("power_mw", "macro_power_mw") if name not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} in the figures")
    total = float(figures["power_mw"])
    macro = float(figures["macro_power_mw"])
    pad = float(figures.get("pad_power_mw", 0.0))
    return total - macro - pad, total, macro


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", required=True, help="report.json of the full-load run")
    parser.add_argument("--idle", required=True, help="report.json of the idle run")
    parser.add_argument("--quarter", required=True, help="report.json of the quarter-load run")
    args = parser.parse_args()
    try:
        full, full_total, full_macro = cell_power(args.full)
        loads = {name: cell_power(getattr(args, name)) for name in LIMITS}
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"power_ratios: {error}")
        return 1
    if full <= 0.0:
        print(f"power_ratios: full-load cell power is {full} mW")
        return 1
    print(f"power_ratios: full    cells {full:8.3f} mW (all {full_total:.3f}, macros {full_macro:.3f})")
    failed = False
    for name, limit in LIMITS.items():
        cells, total, macro = loads[name]
        ratio = 100.0 * cells / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"power_ratios: {name:7s} cells {cells:8.3f} mW (all {total:.3f}, macros {macro:.3f}), "
              f"{ratio:5.1f}% of full load, limit {limit:.0f}%: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
