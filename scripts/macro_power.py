#!/usr/bin/env python3
"""Macro power of a sign-off power run against the specification's estimates at full access.

The macros' power views carry the estimates, so no macro may draw more than its
full-access figure; the report gives each kind's mean as a share of it.
"""
import argparse
import csv
import sys

# Full access and enables-low power in mW, from the specification.
ESTIMATES = {
    "fakeregfile_128x64": (2.0, 0.05),
    "fakeregfile_64x64": (1.6, 0.05),
    "fakeram_256x64": (2.4, 0.05),
}
COUNTS = {"fakeregfile_128x64": 16, "fakeregfile_64x64": 8, "fakeram_256x64": 2}


def read(path):
    powers = {name: [] for name in ESTIMATES}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] in powers:
                powers[row["cell"]].append(float(row["total_w"]) * 1e3)
    return powers


def judge(powers):
    failed = False
    for name, (full, idle) in ESTIMATES.items():
        values = powers[name]
        if len(values) != COUNTS[name]:
            print(f"macro_power: {len(values)} instances of {name}, {COUNTS[name]} expected")
            failed = True
            continue
        mean = sum(values) / len(values)
        worst = max(values)
        verdict = "PASS" if worst <= full * 1.0001 and min(values) >= idle * 0.9999 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"macro_power: {name:20s} {len(values):2d} x mean {mean:6.3f} mW, highest {worst:6.3f} mW, "
              f"{100 * mean / full:5.1f}% of the {full} mW full-access estimate: {verdict}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off power run")
    parser.add_argument("--self-test", action="store_true", help="also show that a macro over its estimate fails")
    args = parser.parse_args()
    try:
        powers = read(args.instances)
    except (OSError, KeyError, ValueError) as error:
        print(f"macro_power: cannot read {args.instances}: {error}")
        return 1
    failed = judge(powers)
    if args.self_test:
        powers["fakeregfile_64x64"][0] = 1.7
        if not judge(powers):
            print("macro_power: self-test: a hash table at 1.7 mW passes")
            return 1
        print("macro_power: self-test passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
