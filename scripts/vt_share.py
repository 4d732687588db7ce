#!/usr/bin/env python3
"""Share of SLVT cells in a placed or routed DEF, against the specification's limit."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")


def count(def_path):
    counts = {"L": 0, "R": 0, "SL": 0}
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            if PHYSICAL.match(master):
                continue
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if flavour:
                counts[flavour.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-percent", type=float, default=28.0)
    args = parser.parse_args()
    counts = count(args.def_file)
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: no standard cells read from {args.def_file}")
        return 1
    for flavour in ("L", "R", "SL"):
        print(f"vt_share: {flavour:2s} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.2f}%")
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.max_percent else "FAIL"
    print(f"vt_share: SLVT {share:.2f}% of {total} cells, limit {args.max_percent}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
