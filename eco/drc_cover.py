#!/usr/bin/env python3
"""Counts the ECO's placed cells that lie inside the windows of sign-off
drc runs.

usage: $PYTHON_EXE eco/drc_cover.py ECO_DIR DRC_FOLDER [DRC_FOLDER ...]

Each DRC_FOLDER is the drc folder of a sign-off run (its window*.gds
files). A window's box is the extent of its M1 shapes (GDS layer 18/0).
The cells and their places come from ECO_DIR/reports/eco_place.tsv. A
folder without windows, or a report without cells, stops the script.
"""

import glob
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"drc_cover: {message}")


def windows(folder):
    boxes = []
    for path in sorted(glob.glob(f"{folder}/window*.gds")):
        layout = db.Layout()
        layout.read(path)
        region = db.Region(layout.top_cell().begin_shapes_rec(layout.find_layer(18, 0)))
        if region.is_empty():
            fail(f"{path} has no M1 shape")
        boxes.append(region.bbox().to_dtype(layout.dbu))
    if not boxes:
        fail(f"{folder} holds no window")
    return boxes


def main():
    if len(sys.argv) < 3:
        fail("usage: eco/drc_cover.py ECO_DIR DRC_FOLDER [DRC_FOLDER ...]")
    cells = []
    with open(f"{sys.argv[1]}/reports/eco_place.tsv") as stream:
        for line in stream.read().splitlines()[1:]:
            name, _, x, y = line.split("\t")[:4]
            cells.append((name, db.DPoint(float(x), float(y))))
    if not cells:
        fail("eco_place.tsv lists no cell")
    covered = set()
    for folder in sys.argv[2:]:
        boxes = windows(folder)
        inside = {name for name, point in cells if any(box.contains(point) for box in boxes)}
        covered |= inside
        print(f"{folder}: {len(boxes)} windows, {len(inside)} of {len(cells)} ECO cells")
    print(f"together: {len(covered)} of {len(cells)} ECO cells inside a window")


if __name__ == "__main__":
    main()
