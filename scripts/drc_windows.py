#!/usr/bin/env python3
"""Windows that sign-off DRC runs judged, from their run folders, and the distinct windows over all of them.

usage: $PYTHON_EXE scripts/drc_windows.py RUN_FOLDER [RUN_FOLDER ...]
Each RUN_FOLDER is a sign-off output folder: drc/ holds the window streams (windowN.gds) and report.json the
drc check's note "the deck ran on N of the die's M windows". A window's stream holds every shape that meets the
window, whole, and the die's outline. The die is taken as a grid of windows of about 10 um, ceil(width / 10)
by ceil(height / 10), which must give M. A stream also holds shapes of a margin around its window, so the
window is the grid cell, near the median of the centres of the stream's layer boxes (the outline's layer left
out), that the most of its shapes touch; at least half of them must. Prints, for each run, its windows and
the cells they fall in, and, last, the distinct cells over the runs. Exit 1 when a folder has no window or no
such note, the grid does not give M, a stream cannot be read, no cell takes half its shapes, or two windows
of one run fall in one cell.
"""
import json
import math
import re
import statistics
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0


def fail(message):
    sys.exit(f"drc_windows: {message}")


def drc_note(folder):
    report = json.loads(Path(folder, "report.json").read_text())
    checks = report["checks"]
    entries = checks if isinstance(checks, list) else [dict(value, name=key) for key, value in checks.items()]
    for entry in entries:
        if entry.get("name") == "drc":
            for note in entry.get("notes", []):
                found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
                if found:
                    return int(found.group(1)), int(found.group(2))
    fail(f"{folder}/report.json has no drc note on its windows")


def cells(folder):
    ran, total = drc_note(folder)
    streams = sorted(Path(folder, "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    if len(streams) != ran:
        fail(f"{folder}/drc holds {len(streams)} window streams, the note says {ran}")
    found = []
    grid = None
    for stream in streams:
        layout = db.Layout()
        try:
            layout.read(str(stream))
        except RuntimeError as error:
            fail(f"{stream}: {error}")
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{stream} has {len(tops)} top cells")
        top = tops[0]
        outline = top.dbbox()
        columns = math.ceil(outline.width() / WINDOW_UM - 1e-9)
        rows = math.ceil(outline.height() / WINDOW_UM - 1e-9)
        if columns * rows != total:
            fail(f"a grid of {columns} x {rows} windows on {outline} does not give the {total} windows of the note")
        grid = (columns, rows, outline.width() / columns, outline.height() / rows)
        layers = []
        centres = []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if box.empty() or box == outline:
                continue
            layers.append(index)
            centres.append(box.center())
        if not centres:
            fail(f"{stream} holds no shape but the outline")
        x = min(int(statistics.median(point.x for point in centres) / grid[2]), columns - 1)
        y = min(int(statistics.median(point.y for point in centres) / grid[3]), rows - 1)
        shapes = sum(top.shapes(index).size() for index in layers)
        best = None
        for column in range(max(0, x - 2), min(columns, x + 3)):
            for row in range(max(0, y - 2), min(rows, y + 3)):
                cell = db.DBox(column * grid[2] + 0.001, row * grid[3] + 0.001,
                               (column + 1) * grid[2] - 0.001, (row + 1) * grid[3] - 0.001)
                touching = sum(1 for index in layers for _ in top.shapes(index).each_touching(cell))
                if best is None or touching > best[0]:
                    best = (touching, column, row)
        if best[0] < shapes / 2:
            fail(f"{stream}: no grid cell touches half of its {shapes} shapes")
        found.append((best[1], best[2]))
    if len(set(found)) != len(found):
        fail(f"two windows of {folder} fall in one grid cell")
    return found, total, grid


def main():
    if len(sys.argv) < 2:
        fail("name at least one run folder")
    union = set()
    totals = set()
    for folder in sys.argv[1:]:
        found, total, grid = cells(folder)
        totals.add(total)
        union.update(found)
        print(f"{folder}: {len(found)} of {total} windows ({grid[0]} x {grid[1]} grid of {grid[2]:.3f} x {grid[3]:.3f} um): "
              + " ".join(f"{column},{row}" for column, row in sorted(found)))
    if len(totals) != 1:
        fail("the runs are of dies with different window counts")
    total = totals.pop()
    print(f"distinct windows over {len(sys.argv) - 1} runs: {len(union)} of {total} ({100.0 * len(union) / total:.1f}%)")


if __name__ == "__main__":
    main()
