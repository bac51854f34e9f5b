#!/usr/bin/env python3
"""Masks changed by a metal-only ECO

    $PYTHON_EXE scripts/eco_masks.py --base BASE.gds --eco ECO.gds [--layers LAYERS.lyp]
"""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

try:
    import klayout.db as db
except ImportError as error:
    sys.exit(f"eco masks: FAIL: KLayout's Python module is missing ({error})")

PREFIX = "eco masks"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LAYERS = os.path.join(FLOW_HOME, "platforms", "asap7", "KLayout", "asap7.lyp")
METAL = re.compile(r"^M([1-9])$")
VIA = re.compile(r"^V([1-9])$")
NOT_MASKS = ("pin", "label")
SEARCH_BOXES = 20000
SHAPES = ("polygon", "path", "box", "edge", "text")


def say(message):
    print(f"{PREFIX}: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def read_layers(path):
    """Name and purpose of each layer and datatype, from the layer properties"""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"layer properties {path} can't be read: {error}")
    names = {}
    for entry in tree.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*)$", entry.findtext("name") or "")
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = (label.group(1), label.group(2).strip().lower())
    masks = {name for name, purpose in names.values() if purpose == "drawing"}
    missing = [name for name in [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 9)]
               if name not in masks]
    if missing:
        fail(f"layer properties {path} name no drawing layer {' '.join(missing)}")
    say(f"layer names from {path}: {len(names)} layers and datatypes")
    return names


def read_gds(role, path):
    if not os.path.isfile(path):
        fail(f"{role} GDS {path} is missing")
    with open(path, "rb") as stream:
        header = stream.read(4)
    if len(header) < 4 or header[2:4] != b"\x00\x02":
        fail(f"{role} file {path} is not a GDS stream")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{role} GDS {path} can't be read: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        fail(f"{role} GDS {path} has {len(tops)} top cells ({' '.join(tops[:5])})")
    say(f"{role} {path}: top {tops[0]}, {layout.cells()} cells, read in {time.time() - start:.1f} s")
    return layout


def kind_of(key, names):
    """mask, not_mask or frozen for a layer and datatype, with its name"""
    name, purpose = names.get(key, (None, None))
    if name is None:
        return "frozen", f"{key[0]}/{key[1]} (unnamed)"
    label = f"{key[0]}/{key[1]} {name} {purpose}"
    if METAL.match(name) or VIA.match(name):
        if purpose == "drawing":
            return "mask", name
        if purpose in NOT_MASKS:
            return "not_mask", label
    return "frozen", label


def mask_order(name):
    level = int(name[1:])
    return level, name.startswith("V")


class Changes:
    """Shapes that only one file holds, by cell and layer, from the layout
    comparison, with the instances of the top that only one file holds"""

    def __init__(self, layouts, top):
        self.layouts = layouts
        self.top = top
        self.cell = None
        self.layer = None
        self.shapes = defaultdict(Counter)
        self.geometry = defaultdict(lambda: (db.Region(), db.Region()))
        self.instances = ([], [])
        self.cells_only = ([], [])
        self.other = []

    def begin_cell(self, cell_a, cell_b):
        self.cell = cell_a.name if cell_a else cell_b.name

    def begin_layer(self, info, _index_a, _index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, side, kind, shape):
        self.shapes[(self.cell, self.layer)][side] += 1
        if self.cell == self.top and kind not in ("text", "edge"):
            region = db.Region()
            region.insert(shape)
            self.geometry[self.layer][side].insert(region)

    def instance(self, side, array):
        # Keep the child and the placements, because the array lives only
        # as long as the call
        if self.cell == self.top:
            self.instances[side].append((array.cell_index, [trans.dup() for trans in array.each_cplx_trans()]))
        else:
            self.shapes[(self.cell, "instances")][side] += 1

    def compare(self):
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        for kind in SHAPES:
            for side, letter in enumerate("ab"):
                setattr(diff, f"on_{kind}_in_{letter}_only",
                        lambda shape, *_rest, side=side, kind=kind: self.shape(side, kind, shape))
        diff.on_instance_in_a_only = lambda array, *_rest: self.instance(0, array)
        diff.on_instance_in_b_only = lambda array, *_rest: self.instance(1, array)
        diff.on_cell_in_a_only = lambda cell: self.cells_only[0].append(cell.name)
        diff.on_cell_in_b_only = lambda cell: self.cells_only[1].append(cell.name)
        diff.on_dbu_differs = lambda dbu_a, dbu_b: self.other.append(f"database units {dbu_a} and {dbu_b} um")
        return diff.compare(*self.layouts, db.LayoutDiff.Verbose)


def equalize_layers(layouts):
    # Give each file every layer of the other, empty, so that the comparison
    # walks the shapes of a layer that only one file holds.
    infos = {(info.layer, info.datatype): info for layout in layouts
             for info in (layout.get_info(index) for index in layout.layer_indexes())}
    for layout in layouts:
        for info in infos.values():
            layout.layer(info)


def instance_counts(layout, arrays, cache):
    """Shapes of the given instances by layer"""
    counts = Counter()
    for child, placements in arrays:
        if child not in cache:
            cache[child] = Counter()
            for index in layout.layer_indexes():
                shapes = layout.begin_shapes(child, index)
                while not shapes.at_end():
                    info = layout.get_info(index)
                    cache[child][(info.layer, info.datatype)] += 1
                    shapes.next()
        for key, count in cache[child].items():
            counts[key] += count * len(placements)
    return counts


def instance_geometry(layout, arrays, key):
    """Shapes of the given instances on one layer, placed in the top"""
    geometry = db.Region()
    index = layout.layer(*key)
    shapes = {}
    for child, placements in arrays:
        if child not in shapes:
            shapes[child] = db.Region(layout.begin_shapes(child, index))
        if not shapes[child].is_empty():
            for trans in placements:
                geometry.insert(shapes[child].transformed(trans))
    return geometry


def search_area(region):
    if region.count() > SEARCH_BOXES:
        return region.bbox()
    return region.extents()


def changed_area(layouts, top, key, candidates):
    """Area of the XOR of both flattened tops around the changed shapes"""
    if candidates.is_empty():
        return 0.0
    area = search_area(candidates)
    flat = []
    for layout in layouts:
        region = db.Region()
        region.insert(db.RecursiveShapeIterator(layout, layout.cell(top), layout.layer(*key), area, False))
        flat.append(region)
    return (flat[0] ^ flat[1]).area() * layouts[0].dbu ** 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="GDS of the released base")
    parser.add_argument("--eco", required=True, help="GDS after the ECO")
    parser.add_argument("--layers", default=LAYERS, help=f"KLayout layer properties (default {LAYERS})")
    args = parser.parse_args()
    start = time.time()

    # Read the layer names and both files
    names = read_layers(args.layers)
    layouts = [read_gds("base", args.base), read_gds("eco", args.eco)]
    tops = [layout.top_cells()[0].name for layout in layouts]
    if tops[0] != tops[1]:
        fail(f"top cells differ: base {tops[0]}, eco {tops[1]}")
    top = tops[0]
    equalize_layers(layouts)

    # Compare cell by cell
    changes = Changes(layouts, top)
    same = changes.compare()
    say(f"compared {layouts[0].cells()} and {layouts[1].cells()} cells in {time.time() - start:.1f} s")
    if same:
        say("the two files are equal")
    failures = list(changes.other)
    for side, role in enumerate(("base", "eco")):
        if changes.cells_only[side]:
            say(f"cells in the {role} GDS alone: {' '.join(sorted(changes.cells_only[side])[:20])}")
    differing = sorted({cell for cell, _layer in changes.shapes if cell != top})
    for cell in differing:
        layers = sorted(str(layer) if layer == "instances" else f"{layer[0]}/{layer[1]}"
                        for name, layer in changes.shapes if name == cell)
        say(f"cell {cell} differs on {' '.join(layers)}")
    if differing:
        failures.append(f"{len(differing)} cells besides {top} differ ({' '.join(differing[:10])})")
    else:
        say(f"every cell besides {top} that both files hold is equal")

    # Count the top's own shapes and the shapes of its changed instances
    added, removed = Counter(), Counter()
    for (cell, key), counts in changes.shapes.items():
        if cell == top:
            removed[key] += counts[0]
            added[key] += counts[1]
    say(f"{top}: {len(changes.instances[0])} base and {len(changes.instances[1])} eco instances without a partner")
    removed.update(instance_counts(layouts[0], changes.instances[0], {}))
    added.update(instance_counts(layouts[1], changes.instances[1], {}))

    # Sort the changed layers into masks, pins and labels, and the rest
    masks_changed = []
    not_masks = []
    for key in sorted(set(added) | set(removed)):
        kind, label = kind_of(key, names)
        if kind == "mask":
            masks_changed.append((label, key))
        elif kind == "not_mask":
            not_masks.append((label, added[key], removed[key]))
        else:
            failures.append(f"layer {label} changed ({added[key]} shapes added, {removed[key]} removed), "
                            "which is no metal or via mask from M1 up")

    # Measure how far each drawn mask changed, unless the run fails anyway,
    # because a layout far from the base takes long to measure
    rows = {}
    for label, key in masks_changed:
        area = None
        if not failures:
            candidates = db.Region()
            for side in (0, 1):
                candidates.insert(changes.geometry[key][side])
                candidates.insert(instance_geometry(layouts[side], changes.instances[side], key))
            area = changed_area(layouts, top, key, candidates)
        rows[label] = (added[key], removed[key], area)
    if failures:
        say("the area that each mask changes by is left out, since the comparison fails")

    # Print the table
    masks = sorted({name for name, purpose in names.values() if purpose == "drawing"
                    and (METAL.match(name) or VIA.match(name))}, key=mask_order)
    say("mask  added  removed  changed  area_um2")
    for mask in masks:
        count_added, count_removed, area = rows.get(mask, (0, 0, 0.0))
        shown = "" if area is None else f"{area:.4f}"
        say(f"{mask:<5} {count_added:>6} {count_removed:>8} {count_added + count_removed:>8} {shown:>9}")
    for label, count_added, count_removed in not_masks:
        say(f"not a mask: {label}, {count_added} added, {count_removed} removed")
    redrawn = [mask for mask in masks if mask in rows and (rows[mask][2] is None or rows[mask][2] > 0)]
    unchanged = [mask for mask in masks if mask in rows and rows[mask][2] == 0]
    if unchanged:
        say(f"shapes changed but the drawn mask is the same on {' '.join(unchanged)}")

    elapsed = time.time() - start
    for failure in failures:
        say(failure)
    if failures:
        say(f"FAIL: {len(failures)} faults; masks changed: {' '.join(redrawn) or 'none'}; {elapsed:.1f} s")
        return 1
    say(f"PASS: {len(redrawn)} masks changed: {' '.join(redrawn) or 'none'}; {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
