#!/usr/bin/env python3
"""Write the coverage table of a DRC record from sign-off runs of the drc check with further seeds.

Usage: drc_table.py WIDTH HEIGHT --gds SHA256 RUN [RUN ...] [--jobs N]

Each RUN is LABEL=FOLDER. FOLDER is either a run's --out folder (drc/ and report.json), or a folder that holds
only the window files of a run in drc/, cut again for a seed whose run an earlier record holds; LABEL then
names that record. drc_windows.py (same folder) names the squares; its per-folder lines give the squares,
new squares and the count so far, in the order given. From each report.json the table takes the verdict of
drc, its judged and stock markers and its time, and the run must have read the GDS whose SHA-256 --gds
gives. The script stops on a folder it can't read, a missing figure or another GDS. It prints the command
and result lines of drc_windows.py, then the table in reStructuredText.
"""
import argparse
import json
import pathlib
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("width")
    parser.add_argument("height")
    parser.add_argument("--gds", required=True, help="SHA-256 of the GDS that every run must have read")
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--jobs", default="4")
    args = parser.parse_args()

    runs = []
    for run in args.runs:
        label, _, folder = run.partition("=")
        if not folder:
            sys.exit(f"drc_table: {run}: not LABEL=FOLDER")
        runs.append((label, pathlib.Path(folder)))
    command = [sys.executable, str(pathlib.Path(__file__).with_name("drc_windows.py")), args.width, args.height,
               *[str(folder / "drc") for _, folder in runs], "--jobs", args.jobs]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"drc_table: drc_windows.py ended with {result.returncode}: {result.stderr.strip()}")
    counts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(\S+): (\d+) files, (\d+) distinct squares, .* (\d+) new, (\d+) covered so far$", line)
        if match:
            counts[match.group(1)] = match.group(3), match.group(4), match.group(5)
    summary = [line for line in result.stdout.splitlines() if line.startswith("drc_windows:")]
    if len(summary) != 2:
        sys.exit("drc_table: drc_windows.py printed no count")

    rows = []
    for label, folder in runs:
        key = str(folder / "drc")
        if key not in counts:
            sys.exit(f"drc_table: no count line for {key}")
        squares, new, so_far = counts[key]
        report = folder / "report.json"
        if report.exists():
            data = json.loads(report.read_text())
            drc = data["checks"]["drc"]
            gds = [digest for path, digest in data["inputs"].items() if path.endswith(".gds")]
            if gds != [args.gds]:
                sys.exit(f"drc_table: {report} read another GDS: {gds}")
            judged = drc["figures"]["drc_violations"]["value"]
            stock = drc["figures"]["drc_stock_markers"]["value"]
            markers = f"{judged} ({stock:,} stock), drc {drc['status']}"
            seconds = f"{drc['seconds']:,.0f} s"
        else:
            markers, seconds = f"record {label.split()[-1].strip('()')}", "see there"
        rows.append((label, squares, new, so_far, markers, seconds))

    print("   " + " ".join(["python3", "scripts/drc_windows.py", args.width, args.height,
                             *[str(folder / "drc") for _, folder in runs], "--jobs", args.jobs]))
    for line in summary:
        print("   " + line)
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    header = ("Seed", "Squares", "New squares", "Covered so far", "Markers judged", "Check time")
    for row in [header, *rows]:
        print("   * - " + "\n     - ".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
