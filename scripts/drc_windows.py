#!/usr/bin/env python3
"""Name the die square that each DRC window file of a sign-off run covers, and count the squares that the
runs cover together.

Usage: drc_windows.py WIDTH HEIGHT DRC_FOLDER [DRC_FOLDER ...] [--jobs N]
The die is cut into ceil(WIDTH / 10) x ceil(HEIGHT / 10) equal squares, as the
run's note counts them. A window file holds every shape that touches its square
enlarged by a margin, whole, and one tap cell. The span of its small shapes
(under 1 um either way, trimmed of the outer 0.5% at each side so that a distant
tap does not count) is matched to the square whose centre lies nearest to the
span's centre, and the overlap of the span with that square is printed. A
digest of all shapes lets windows be matched across runs without the grid.
Each folder's line gives the squares that it adds to the folders before it, and
the last lines list the squares that no folder covers.
"""
import argparse
import hashlib
import math
import multiprocessing
import pathlib
import sys

import klayout.db as db
import numpy as np


def window(path, columns, lines, step_x, step_y):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    digest, small = hashlib.sha256(), []
    for index in sorted(layout.layer_indexes(), key=lambda i: str(layout.get_info(i))):
        info = layout.get_info(index)
        entries = []
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            entries.append((round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4)))
            if info.layer != 235 and box.width() < 1 and box.height() < 1:
                small.append(entries[-1])
        digest.update(f"{info} {sorted(entries)}".encode())
    small = np.array(small)
    left, bottom = np.percentile(small[:, 0], 0.5), np.percentile(small[:, 1], 0.5)
    right, top_edge = np.percentile(small[:, 2], 99.5), np.percentile(small[:, 3], 99.5)
    column = min(max(int((left + right) / 2 / step_x), 0), columns - 1)
    line = min(max(int((bottom + top_edge) / 2 / step_y), 0), lines - 1)
    square = db.DBox(column * step_x, line * step_y, (column + 1) * step_x, (line + 1) * step_y)
    span = db.DBox(left, bottom, right, top_edge)
    share = (span & square).area() / square.area()
    text = f"{path.name} square ({column}, {line}) span {span} covers {share:.2f} of it, digest {digest.hexdigest()[:16]}"
    return (column, line), share, digest.hexdigest()[:16], text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("width", type=float)
    parser.add_argument("height", type=float)
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=1, help="window files read at a time")
    args = parser.parse_args()

    columns, lines = math.ceil(args.width / 10), math.ceil(args.height / 10)
    step_x, step_y = args.width / columns, args.height / lines
    print(f"grid {columns} x {lines} = {columns * lines} squares of {step_x:.3f} x {step_y:.3f} um")

    files = {folder: sorted(folder.glob("window*.gds"), key=lambda p: int(p.stem[6:])) for folder in args.folders}
    for folder, paths in files.items():
        if not paths:
            sys.exit(f"drc_windows: no window files in {folder}")
    jobs = [(path, columns, lines, step_x, step_y) for paths in files.values() for path in paths]
    with multiprocessing.Pool(args.jobs) as pool:
        results = iter(pool.starmap(window, jobs))

    covered = set()
    for folder, paths in files.items():
        found = [next(results) for _ in paths]
        for _, _, _, text in found:
            print(text)
        squares = {square for square, _, _, _ in found}
        new = squares - covered
        covered |= squares
        print(f"{folder}: {len(found)} files, {len(squares)} distinct squares, "
              f"{len({digest for _, _, digest, _ in found})} distinct digests, "
              f"least cover {min(share for _, share, _, _ in found):.2f}, {len(new)} new, {len(covered)} covered so far")
    missing = [(column, line) for line in range(lines) for column in range(columns) if (column, line) not in covered]
    print(f"drc_windows: not covered: {' '.join(f'({column}, {line})' for column, line in missing) or 'none'}")
    print(f"drc_windows: {len(covered)} of {columns * lines} squares covered by {len(args.folders)} runs")


if __name__ == "__main__":
    main()
