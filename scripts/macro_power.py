#!/usr/bin/env python3
"""Macro power of a sign-off power run against the specification's estimates at full access.

The macros' power views carry the estimates, so no macro may draw more than its
full-access figure, and with the run's activity each macro's internal power must
follow its access rate, read as the mean duty of its enables.
"""
import argparse
import csv
import re
import sys

from macro_power_lib import FULL_W, IDLE_W

COUNTS = {"fakeregfile_128x64": 16, "fakeregfile_64x64": 8, "fakeram_256x64": 2}
ENABLES = {
    "fakeregfile_128x64": ("ren_in", "wen_in"),
    "fakeregfile_64x64": ("ren_in", "wen_in"),
    "fakeram_256x64": ("ce_in",),
}

# Internal power may differ from the access rate's share by 2% of it, or by
# 1 uW for a macro that is hardly accessed.
RATE_TOLERANCE = 0.02
RATE_FLOOR_MW = 0.001


def read_instances(path):
    macros = {name: {} for name in COUNTS}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] in macros:
                macros[row["cell"]][row["instance"]] = {
                    key: float(row[f"{key}_w"]) * 1e3 for key in ("internal", "switching", "leakage", "total")}
    return macros


def read_duties(path, instances):
    """Duty of each macro enable pin, from the run's activity annotation."""
    wanted = {f"{instance}.{pin}" for instance in instances for pin in ENABLES[instances[instance]]}
    duties = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                name = found.group(1).replace("\\", "")
                if name in wanted:
                    duties[name] = float(found.group(3))
    return duties


def estimates(period_ns):
    """Full-access and enables-low power of each macro in mW at the period."""
    return {name: (round(full * 1e3, 6), round(IDLE_W * 1e3, 6)) for name, full in FULL_W[period_ns].items()}


def judge(macros, estimated, duties=None):
    failed = False
    for name, (full, idle) in estimated.items():
        instances = macros[name]
        if len(instances) != COUNTS[name]:
            print(f"macro_power: {len(instances)} instances of {name}, {COUNTS[name]} expected")
            failed = True
            continue

        # Own power against the estimate
        own = {instance: power["internal"] + power["leakage"] for instance, power in instances.items()}
        mean = sum(own.values()) / len(own)
        worst = max(own.values())
        nets = sum(power["switching"] for power in instances.values()) / len(instances)
        verdict = "PASS" if worst <= full * 1.0001 and min(own.values()) >= idle * 0.9999 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"macro_power: {name:20s} {len(own):2d} x mean {mean:6.3f} mW, highest {worst:6.3f} mW, "
              f"{100 * mean / full:5.1f}% of the {full} mW full-access estimate: {verdict}")
        print(f"macro_power: {name:20s} output nets {nets:6.3f} mW each, not judged")

        # Internal power against the access rate
        if duties is None:
            continue
        rates = {}
        for instance in instances:
            pins = [f"{instance}.{pin}" for pin in ENABLES[name]]
            missing = [pin for pin in pins if pin not in duties]
            if missing:
                print(f"macro_power: no activity on {', '.join(missing)}")
                failed = True
            else:
                rates[instance] = sum(duties[pin] for pin in pins) / len(pins)
        if len(rates) != len(instances):
            continue
        errors = {instance: instances[instance]["internal"] - (full - idle) * rate for instance, rate in rates.items()}
        worst = max(errors, key=lambda instance: abs(errors[instance]))
        expected = (full - idle) * rates[worst]
        off = [instance for instance, error in errors.items()
               if abs(error) > max(RATE_TOLERANCE * (full - idle) * rates[instance], RATE_FLOOR_MW)]
        verdict = "FAIL" if off else "PASS"
        failed |= bool(off)
        print(f"macro_power: {name:20s} access rate mean {100 * sum(rates.values()) / len(rates):5.2f}%, "
              f"{len(off)} of {len(rates)} off it; worst {worst} internal {instances[worst]['internal']:.4f} mW "
              f"against {expected:.4f} mW: {verdict}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off power run")
    parser.add_argument("--activity", help="activity/activity.tcl of the same run")
    parser.add_argument("--period-ns", choices=sorted(FULL_W), default="0.666",
                        help="core period whose full-access estimates apply (default: 1500 MHz)")
    parser.add_argument("--self-test", action="store_true", help="also show that a bad macro figure fails")
    args = parser.parse_args()
    estimated = estimates(args.period_ns)
    try:
        macros = read_instances(args.instances)
        kinds = {instance: name for name, instances in macros.items() for instance in instances}
        duties = read_duties(args.activity, kinds) if args.activity else None
    except (OSError, KeyError, ValueError) as error:
        print(f"macro_power: cannot read the run: {error}")
        return 1
    failed = judge(macros, estimated, duties)

    if args.self_test:
        full, idle = estimated["fakeregfile_64x64"]
        hash_table = next(iter(macros["fakeregfile_64x64"].values()))
        hash_table["internal"] = full + idle
        over = judge(macros, estimated, duties)
        hash_table["internal"] = (full - idle) * 0.5
        slow = duties is None or judge(macros, estimated, duties)
        if not over or not slow:
            print("macro_power: self-test: a hash table over its estimate or off its access rate passes")
            return 1
        print("macro_power: self-test passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
