#!/usr/bin/env python3
"""DRC windows drawn by sign-off runs

Maps the windows that sign-off's DRC drew in each run folder, and with
--def and --lef says for each window never drawn whether it lies wholly
inside a hardened block (whose own sign-off draws its windows) or touches
the area outside the blocks: an SRAM of the spine, or the channels, the
logic column and the die's margins.

--drawn-map reads the map that an earlier run of this script printed (its
"windows: die" and "windows: row" lines, as kept in a run record) and counts
its drawn windows too, so that draws whose folders are gone still count on
the same layout.
"""

import argparse
import glob
import math
import os
import sys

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
    import klayout.db as db  # only the window layouts need it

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


def read_maps(path):
    """Die size and drawn windows of each map printed by this script in a
    file, in the order they appear"""
    maps = []
    with open(path) as record:
        for line in record:
            words = line.split()
            if "windows:" not in words:
                continue
            words = words[words.index("windows:") + 1:]
            if words[:1] == ["die"]:
                if len(words) != 11 or words[2] != "x" or words[4] != "um," or words[6] != "x":
                    sys.exit(f"drc windows: unparsed die line in {path}: {line.strip()}")
                maps.append({"die": (float(words[1]), float(words[3])),
                             "grid": (int(words[5]), int(words[7])), "rows": {}})
            elif words[:1] == ["row"]:
                if not maps or len(words) != 3 or set(words[2]) - {"#", "."}:
                    sys.exit(f"drc windows: unparsed row line in {path}: {line.strip()}")
                maps[-1]["rows"][int(words[1])] = words[2]
    if not maps:
        sys.exit(f"drc windows: no map in {path}")
    result = []
    for found in maps:
        columns, count = found["grid"]
        rows = found["rows"]
        if sorted(rows) != list(range(count)) or any(len(line) != columns for line in rows.values()):
            sys.exit(f"drc windows: {path} holds {len(rows)} rows of a {columns} x {count} map")
        drawn = {(column, row) for row, line in rows.items() for column, mark in enumerate(line) if mark == "#"}
        result.append((found["die"], drawn))
    return result


def def_die(path):
    """Die width and height in um from a DEF's DIEAREA"""
    units = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None or len(words) < 9:
                    sys.exit(f"drc windows: unparsed DIEAREA in {path}")
                return ((float(words[6]) - float(words[2])) / units, (float(words[7]) - float(words[3])) / units)
    sys.exit(f"drc windows: no DIEAREA in {path}")


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        sys.exit("drc windows: no MACRO with a SIZE in " + " ".join(lefs))
    return sizes


def placed_macros(path, sizes):
    """Boxes in um of the placed instances of the LEFs' macros in a DEF"""
    units, boxes = None, []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif len(words) >= 9 and words[0] == "-" and words[2] in sizes and words[4] in ("FIXED", "PLACED"):
                if units is None:
                    sys.exit(f"drc windows: no UNITS before the components of {path}")
                width, height = sizes[words[2]]
                if words[9 if words[8] == ")" else 8] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(words[6]) / units, float(words[7]) / units
                boxes.append((words[1], words[2], x, y, x + width, y + height))
    if not boxes:
        sys.exit(f"drc windows: no placed instance of {', '.join(sorted(sizes))} in {path}")
    return boxes


def classify(window, boxes, block):
    """'block NAME' if the window lies wholly inside one instance of block,
    else 'spine NAME' if it overlaps another macro, else 'outside'"""
    x0, y0, x1, y1 = window
    for name, macro, bx0, by0, bx1, by1 in boxes:
        if macro == block and bx0 <= x0 and by0 <= y0 and x1 <= bx1 and y1 <= by1:
            return "block " + name
    for name, macro, bx0, by0, bx1, by1 in boxes:
        if macro != block and x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1:
            return "spine " + name
    return "outside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--size", type=float, default=10.0, help="window edge in um")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, to place the windows not drawn")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros placed in --def (repeat)")
    parser.add_argument("--block", default="mlse_tile", help="the hardened block among the macros")
    parser.add_argument("--drawn-map", action="append", default=[],
                        help="a run record holding an earlier map of the same layout (repeat)")
    parser.add_argument("runs", nargs="*", help="sign-off output folders with drc/window*.gds")
    args = parser.parse_args()
    if not args.runs and not args.drawn_map:
        sys.exit("drc windows: no run folder and no --drawn-map")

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

    if die is not None:
        width, height = die.width(), die.height()
    elif args.def_file:
        width, height = def_die(args.def_file)
    else:
        sys.exit("drc windows: --drawn-map without a run folder needs --def for the die")
    for path in args.drawn_map:
        same = [cells for size, cells in read_maps(path)
                if abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001]
        if len(same) != 1:
            sys.exit(f"drc windows: {path} holds {len(same)} maps of a {width:.3f} x {height:.3f} um die, not one")
        for cell in same[0]:
            drawn.setdefault(cell, []).append(os.path.basename(path))
        print(f"windows: {path}: {len(same[0])} windows drawn by its map")
    columns = math.ceil(width / args.size)
    rows = math.ceil(height / args.size)
    total = columns * rows
    print(f"windows: die {width:.3f} x {height:.3f} um, {columns} x {rows} = {total} windows")
    for row in reversed(range(rows)):
        line = "".join("#" if (column, row) in drawn else "." for column in range(columns))
        print(f"windows: row {row:3d} {line}")
    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in drawn]
    print(f"windows: {total - len(missing)} of {total} drawn at least once")
    if missing:
        print("windows: not drawn: " + " ".join(f"({column},{row})" for column, row in missing))
        if args.def_file:
            boxes = placed_macros(args.def_file, macro_sizes(args.lef))
            width, height = width / columns, height / rows
            kinds = {}
            for column, row in missing:
                box = (column * width, row * height, (column + 1) * width, (row + 1) * height)
                kind = classify(box, boxes, args.block)
                kinds.setdefault(kind.split()[0], []).append((column, row))
                print(f"windows: not drawn ({column},{row}) x {box[0]:.1f} to {box[2]:.1f}, "
                      f"y {box[1]:.1f} to {box[3]:.1f} um: {kind}")
            print(f"windows: not drawn, wholly inside a {args.block}: {len(kinds.get('block', []))}; "
                  f"over an SRAM of the spine: {len(kinds.get('spine', []))}; "
                  f"in the channels, the logic column or the margins: {len(kinds.get('outside', []))}")
        sys.exit(1)


if __name__ == "__main__":
    main()
