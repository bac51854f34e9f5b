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

--wires counts the windows that hold no routed wire, via or patch of a
signal net in the NETS section of --def. Sign-off weights its draw by the
signal wires in a window, so such a window is seldom drawn.
"""

import argparse
import glob
import math
import os
import re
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


WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def def_tokens(def_file):
    for line in def_file:
        if '"' in line:
            yield from re.findall(r'"[^"]*"|\S+', line)
        else:
            yield from line.split()


def read_point(take, previous):
    values = []
    token = take()
    while token != ")":
        values.append(token)
        token = take()
    if len(values) not in (2, 3):
        raise ValueError(f"point ( {' '.join(values)} )")
    x, y = values[:2]
    if previous is None and "*" in (x, y):
        raise ValueError("'*' in the first point of a path")
    return (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))


def read_wiring(take, boxes):
    """Adds the boxes of one ROUTED, FIXED, COVER or NOSHIELD statement's
    paths, vias and patches, and returns the token after it"""
    while True:
        layer = take()
        if layer in ("(", ")", "+", ";"):
            raise ValueError(f"'{layer}' where a layer should be")
        token = take()
        while token in ("TAPER", "TAPERRULE", "STYLE"):
            if token != "TAPER":
                take()
            token = take()
        if token != "(":
            raise ValueError(f"path on {layer} begins with '{token}'")
        point = read_point(take, None)
        token = take()
        while token not in ("NEW", "+", ";"):
            if token == "(":
                following = read_point(take, point)
                boxes.append((min(point[0], following[0]), min(point[1], following[1]),
                              max(point[0], following[0]), max(point[1], following[1])))
                point = following
            elif token == "MASK":
                take()
            elif token == "RECT":
                if take() != "(":
                    raise ValueError("RECT without '('")
                left, bottom, right, top = [int(take()) for _ in range(4)]
                if take() != ")":
                    raise ValueError("RECT without ')'")
                boxes.append((point[0] + min(left, right), point[1] + min(bottom, top),
                              point[0] + max(left, right), point[1] + max(bottom, top)))
            elif token == "VIRTUAL":
                if take() != "(":
                    raise ValueError("VIRTUAL without '('")
                point = read_point(take, point)
            elif token in (")", "*") or token.lstrip("-").isdigit():
                raise ValueError(f"'{token}' after a point on {layer}")
            else:
                # a via, or the orientation that follows one
                boxes.append((point[0], point[1], point[0], point[1]))
            token = take()
        if token != "NEW":
            return token


def skip_pin(take):
    token = take()
    while token != ")":
        if token in ("(", ";"):
            raise ValueError(f"'{token}' inside a pin")
        token = take()


def signal_wire_windows(path, columns, rows):
    """Grid places (column, row) touched by a routed wire, via or patch of a
    net in a DEF's NETS section whose USE is not POWER or GROUND, the nets
    read and the power or ground nets among them"""
    with open(path) as def_file:
        die, declared = None, None
        for line in def_file:
            words = line.split()
            if words[:1] == ["DIEAREA"] and len(words) >= 9:
                die = [int(words[index]) for index in (2, 3, 6, 7)]
            elif words[:1] == ["NETS"]:
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    sys.exit(f"drc windows: unparsed NETS line in {path}: {line.strip()}")
                declared = int(words[1])
                break
        if die is None:
            sys.exit(f"drc windows: no DIEAREA before the NETS section of {path}")
        if declared is None:
            sys.exit(f"drc windows: no NETS section in {path}")
        x0, y0, x1, y1 = die
        width, height = x1 - x0, y1 - y0

        # Count a box that touches a window's edge in both windows. Compare
        # in database units times the window counts, so the edges are exact.
        def mark(places, left, bottom, right, top):
            first_column = max(0, -(-(left - x0) * columns // width) - 1)
            last_column = min(columns - 1, (right - x0) * columns // width)
            first_row = max(0, -(-(bottom - y0) * rows // height) - 1)
            last_row = min(rows - 1, (top - y0) * rows // height)
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row + 1):
                    places.add((column, row))

        places = set()
        nets = ignored = 0
        name = None
        take = def_tokens(def_file).__next__
        try:
            while True:
                token = take()
                if token == "END":
                    if take() != "NETS":
                        raise ValueError("END of another section")
                    break
                if token != "-":
                    raise ValueError(f"'{token}' where a net should begin")
                name = take()
                use, boxes = "SIGNAL", []
                token = take()
                while token != ";":
                    if token == "(":
                        skip_pin(take)
                        token = take()
                        continue
                    if token != "+":
                        raise ValueError(f"'{token}' where a pin or '+' should be")
                    keyword = take()
                    if keyword == "USE":
                        use = take()
                        token = take()
                    elif keyword in WIRING:
                        token = read_wiring(take, boxes)
                    elif keyword == "SUBNET":
                        take()
                        token = take()
                        while token not in ("+", ";"):
                            if token == "(":
                                skip_pin(take)
                                token = take()
                            elif token == "NONDEFAULTRULE":
                                take()
                                token = take()
                            elif token in WIRING:
                                token = read_wiring(take, boxes)
                            else:
                                raise ValueError(f"'{token}' in a SUBNET")
                    else:
                        token = take()
                        while token not in ("+", ";"):
                            token = take()
                nets += 1
                if use in ("POWER", "GROUND"):
                    ignored += 1
                    continue
                for box in boxes:
                    mark(places, *box)
        except StopIteration:
            sys.exit(f"drc windows: the NETS section of {path} ends before END NETS")
        except ValueError as error:
            sys.exit(f"drc windows: unparsed NETS section in {path}, net {name}: {error}")
    if nets != declared:
        sys.exit(f"drc windows: the NETS section of {path} declares {declared} nets and holds {nets}")
    return places, nets, ignored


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
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of macros placed in --def (repeat), to classify the windows not drawn")
    parser.add_argument("--wires", action="store_true",
                        help="count the windows with no signal wire in the NETS section of --def")
    parser.add_argument("--block", default="mlse_tile", help="the hardened block among the macros")
    parser.add_argument("--drawn-map", action="append", default=[],
                        help="a run record holding an earlier map of the same layout (repeat)")
    parser.add_argument("runs", nargs="*", help="sign-off output folders with drc/window*.gds")
    args = parser.parse_args()
    if not args.runs and not args.drawn_map and not args.def_file:
        sys.exit("drc windows: no run folder, no --drawn-map and no --def")
    if args.wires and not args.def_file:
        sys.exit("drc windows: --wires needs --def")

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

    # Find the windows without a signal wire
    if args.wires:
        size = def_die(args.def_file)
        if abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
            sys.exit(f"drc windows: {args.def_file} has a {size[0]:.3f} x {size[1]:.3f} um die, "
                     f"the map {width:.3f} x {height:.3f} um")
        places, nets, ignored = signal_wire_windows(args.def_file, columns, rows)
        print(f"windows: {args.def_file}: {nets} nets, {ignored} of them power or ground")
        bare = {(column, row) for row in range(rows) for column in range(columns)} - places
        print(f"windows: without_signal_wire {len(bare)} of {total}")

    if missing:
        print("windows: not drawn: " + " ".join(f"({column},{row})" for column, row in missing))
        if args.wires:
            print("windows: not drawn, no signal wire: "
                  + " ".join(f"({column},{row})" for column, row in missing if (column, row) in bare))
        if args.def_file and args.lef:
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
            if args.wires:
                counts = {kind: sum(place in bare for place in found) for kind, found in kinds.items()}
                print(f"windows: not drawn, no signal wire, wholly inside a {args.block}: {counts.get('block', 0)}; "
                      f"over an SRAM of the spine: {counts.get('spine', 0)}; "
                      f"in the channels, the logic column or the margins: {counts.get('outside', 0)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
