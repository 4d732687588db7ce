#!/usr/bin/env python3
"""Name the die square that each DRC window file of a sign-off run covers, and count the squares that the
runs cover together.

Usage: drc_windows.py WIDTH HEIGHT DRC_FOLDER [DRC_FOLDER ...]
The die is cut into ceil(WIDTH / 10) x ceil(HEIGHT / 10) equal squares, as the
run's note counts them. A window file holds every shape that touches its square
enlarged by a margin, whole, and one tap cell. The span of its small shapes
(under 1 um either way, trimmed of the outer 0.5% at each side so that a distant
tap does not count) is matched to the square whose centre lies nearest to the
span's centre, and the overlap of the span with that square is printed. A
digest of all shapes lets windows be matched across runs without the grid.
"""
import hashlib
import math
import pathlib
import sys

import klayout.db as db
import numpy as np

width, height = float(sys.argv[1]), float(sys.argv[2])
columns, lines = math.ceil(width / 10), math.ceil(height / 10)
step_x, step_y = width / columns, height / lines
print(f"grid {columns} x {lines} = {columns * lines} squares of {step_x:.3f} x {step_y:.3f} um")

covered = set()
for folder in map(pathlib.Path, sys.argv[3:]):
    squares, digests, worst = [], [], 1.0
    for path in sorted(folder.glob("window*.gds"), key=lambda p: int(p.stem[6:])):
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
        worst = min(worst, share)
        squares.append((column, line))
        digests.append(digest.hexdigest()[:16])
        print(f"{path.name} square ({column}, {line}) span {span} covers {share:.2f} of it, digest {digests[-1]}")
    if not squares:
        sys.exit(f"drc_windows: no window files in {folder}")
    covered.update(squares)
    print(f"{folder}: {len(squares)} files, {len(set(squares))} distinct squares, {len(set(digests))} distinct digests, "
          f"least cover {worst:.2f}")
print(f"drc_windows: {len(covered)} of {columns * lines} squares covered by {len(sys.argv) - 3} runs")
