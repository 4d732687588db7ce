#!/usr/bin/env python3
"""Exit 0 only when an own check's key stands in signoff/pending, printing its row.

An own check that fails is open work: the run goes on when its row is listed,
with the figure and cause there, and stops otherwise.
"""
import pathlib
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: pending_row.py KEY")
        return 2
    key = sys.argv[1]
    path = pathlib.Path("signoff/pending")
    rows = path.read_text().splitlines() if path.exists() else []
    listed = [row for row in rows if row.split(None, 1)[:1] == [key]]
    for row in listed:
        print(f"open, listed in {path}: {row}")
    if listed:
        return 0
    print(f"{key} failed and is not listed in {path}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
