#!/usr/bin/env python3
"""Idle and quarter-load standard-cell power against full load, from three sign-off power runs.

Standard-cell power is the run's power less its macro and pad power, because the
targets are set on standard-cell power and the macro figures rest on estimates.
Each run's report names the bench run and the window that gave its activity.
With --targets, each of the three standard-cell figures is also held to its own
ceiling in mW (release 2.1), since the ratios alone let idle or quarter load
rise with full load.
"""
import argparse
import json
import pathlib
import re
import sys

LIMITS = {"idle": 15.0, "quarter": 40.0}
FIGURES = ("power", "internal_power", "switching_power", "leakage_power", "clock_power", "macro_power")


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("power", {})
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the power check did not run ({check.get('status')})")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if f"{name}_mw" not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(name + '_mw' for name in missing)} in the figures")
    values = {name: float(figures[f"{name}_mw"]) for name in FIGURES}
    values["pad_power"] = float(figures.get("pad_power_mw", 0.0))
    values["cells"] = values["power"] - values["macro_power"] - values["pad_power"]

    # Bench run and window
    run = None
    for item in check.get("items", []):
        found = re.search(r"on the run (\S+),", item.get("text", ""))
        if item.get("name") == "total" and found:
            run = found.group(1)
    window = None
    for note in check.get("notes", []):
        found = re.search(r"counted from ([0-9.]+) to ([0-9.]+) ns", note)
        if found:
            window = (float(found.group(1)), float(found.group(2)))
    if run is None or window is None:
        raise ValueError(f"{path}: the report names no bench run or no window")
    values["run"] = run
    values["window"] = window
    return values


def describe(name, values):
    start, end = values["window"]
    return [
        f"power_ratios: {name:7s} run {values['run']}, window {start:.1f} to {end:.1f} ns ({end - start:.1f} ns)",
        f"power_ratios: {name:7s} total {values['power']:8.3f} mW, internal {values['internal_power']:.3f}, "
        f"switching {values['switching_power']:.3f}, leakage {values['leakage_power']:.3f}, "
        f"clock {values['clock_power']:.3f}, macro {values['macro_power']:.3f} (estimate), "
        f"cells {values['cells']:.3f} mW",
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", required=True, help="report.json of the full-load run")
    parser.add_argument("--idle", required=True, help="report.json of the idle run")
    parser.add_argument("--quarter", required=True, help="report.json of the quarter-load run")
    parser.add_argument("--out", type=pathlib.Path, help="also write the lines to this file")
    parser.add_argument("--targets", help="ceilings of the standard-cell power in mW, as full=X,quarter=Y,idle=Z")
    args = parser.parse_args()
    targets = {}
    if args.targets:
        for item in args.targets.split(","):
            name, _, value = item.partition("=")
            if name not in ("full", *LIMITS) or not value:
                parser.error(f"--targets: cannot read {item!r}")
            targets[name] = float(value)
        if set(targets) != {"full", *LIMITS}:
            parser.error("--targets needs full, quarter and idle")
    lines = []
    failed = False
    try:
        loads = {name: read_report(getattr(args, name)) for name in ("full", *LIMITS)}
    except (OSError, ValueError, json.JSONDecodeError) as error:
        lines.append(f"power_ratios: {error}")
        loads = None
        failed = True

    if loads:
        for name, values in loads.items():
            lines += describe(name, values)
        full = loads["full"]["cells"]
        if full <= 0.0:
            lines.append(f"power_ratios: full-load cell power is {full} mW")
            failed = True
        else:
            for name, limit in LIMITS.items():
                ratio = 100.0 * loads[name]["cells"] / full
                verdict = "PASS" if ratio <= limit else "FAIL"
                failed |= verdict == "FAIL"
                lines.append(f"power_ratios: {name:7s} cells {loads[name]['cells']:8.3f} mW, "
                             f"{ratio:5.1f}% of full load {full:.3f} mW, limit {limit:.0f}%: {verdict}")
        for name, ceiling in targets.items():
            cells = loads[name]["cells"]
            verdict = "PASS" if cells <= ceiling else "FAIL"
            failed |= verdict == "FAIL"
            lines.append(f"power_ratios: {name:7s} cells {cells:8.3f} mW, target at most {ceiling:.2f} mW: {verdict}")

    lines.append(f"power_ratios: {'FAIL' if failed else 'PASS'}")
    print("\n".join(lines))
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
