#!/usr/bin/env python3
"""DRC windows drawn by sign-off runs"""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

# Metal and via layers of the kit's layer map. A window keeps whole cells
# and straps that cross it, so its place is taken as the median of the
# layers' centres, each axis counting only layers that do not run across
# the die on it.
CLIPPED = [(layer, 0) for layer in (19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90)]


def median(values):
    values = sorted(values)
    middle = len(values) // 2
    return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    xs, ys = [], []
    for layer, datatype in CLIPPED:
        index = layout.find_layer(layer, datatype)
        if index is None or top.dbbox_per_layer(index).empty():
            continue
        extent = top.dbbox_per_layer(index)
        if extent.width() < die.width() / 2:
            xs.append(extent.center().x)
        if extent.height() < die.height() / 2:
            ys.append(extent.center().y)
    if not xs or not ys:
        sys.exit(f"drc windows: no clipped metal in {path}")
    return die, median(xs), median(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--size", type=float, default=10.0, help="window edge in um")
    parser.add_argument("runs", nargs="+", help="sign-off output folders with drc/window*.gds")
    args = parser.parse_args()

    drawn = {}
    die = None
    for run in args.runs:
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not paths:
            sys.exit(f"drc windows: no window GDS in {run}/drc")
        cells = set()
        for path in paths:
            die, x, y = window_centre(path)
            column = int(x / (die.width() / math.ceil(die.width() / args.size)))
            row = int(y / (die.height() / math.ceil(die.height() / args.size)))
            drawn.setdefault((column, row), []).append(os.path.basename(run.rstrip("/")))
            cells.add((column, row))
        if len(cells) != len(paths):
            sys.exit(f"drc windows: {run} has {len(paths)} window files on {len(cells)} grid places")
        print(f"windows: {run}: {len(paths)} windows")

    columns = math.ceil(die.width() / args.size)
    rows = math.ceil(die.height() / args.size)
    total = columns * rows
    print(f"windows: die {die.width():.3f} x {die.height():.3f} um, {columns} x {rows} = {total} windows")
    for row in reversed(range(rows)):
        line = "".join("#" if (column, row) in drawn else "." for column in range(columns))
        print(f"windows: row {row:3d} {line}")
    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in drawn]
    print(f"windows: {total - len(missing)} of {total} drawn at least once")
    if missing:
        print("windows: not drawn: " + " ".join(f"({column},{row})" for column, row in missing))
        sys.exit(1)


if __name__ == "__main__":
    main()
