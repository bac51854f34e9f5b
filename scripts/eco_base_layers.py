#!/usr/bin/env python3
"""Base layers of a metal-only ECO against its base

A metal-only ECO may change V1 and the metals and vias above it, and nothing
else. This check holds every other layer of the ECO'd GDS to the base's. On
each base layer and datatype, the merged shapes of the flattened top cell
must cover exactly the same area in both files, so that their XOR is empty.
It exits 0 only when every base layer is equal. It exits 1 on any
difference, on a base layer that only one file holds, and on a file that is
missing, is not a GDS stream or has no such top cell. The layers that the
ECO may change are compared the same way, and their differences are printed
as information. Texts are not compared, since they draw nothing on a mask.

The comparison walks the hierarchy instead of flattening both files. Cells
are matched by name, and each cell pair is compared once, after its
children. Within a pair, an instance of the same child with the same
transformation and array in both files is common to both, and so is the
area that the cell's own shapes cover in both files. The rest are the
pair's candidates: own shapes that one file draws and the other does not,
every instance without a partner in the other file, and, for a common
instance of a child that differs on the layer, the child's XOR area with
its shapes inside it. Each side's candidates are flattened, the other
file's flattened cell near them is subtracted, and the two remainders
together are the XOR. Everything outside the candidates is the same in both
files, so the result equals a full flat XOR, while a pair of equal layouts
costs only reading the files and matching instances. A pair in which more
than half of either side's instances have no partner is flattened and XORed
directly.

    python3 scripts/eco_base_layers.py --base BASE.gds --eco ECO.gds [--top NAME]
"""
import argparse
import os
import sys
import time
from collections import Counter

try:
    import klayout.db as db
except ImportError as error:
    sys.exit(f"eco base layers: FAIL: KLayout's Python module is missing ({error})")

# The ASAP7 platform's layer properties number V1 21, M2 20 and the metals
# and vias above them up to V9 95, with no pad layer. Those are the layers
# that a metal-only ECO may change. Every other number is base: the front
# end, LIG, LISD, V0 and M1 hold the cells' own layout with their pins and
# the row rails, and the Vt, boundary and die area layers, like any number
# that the properties do not name, come from the frozen cells and floorplan.
ROUTING = {21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5",
           60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
BASE_NAMES = {1: "well", 2: "fin", 3: "P_SUB", 7: "gate", 8: "dummy", 10: "GCut", 11: "active",
              12: "Nselect", 13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 88: "SDT",
              97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "boundary", 101: "text", 110: "SRAMVT",
              235: "die area"}
BOXES_SHOWN = 5
SEARCH_POLYGONS = 20000
REPORTED_INSTANCES = 1000
PREFIX = "eco base layers"


def say(message):
    print(f"{PREFIX}: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def layer_name(key):
    layer, datatype = key
    name = ROUTING.get(layer) or BASE_NAMES.get(layer) or "unnamed"
    return f"{layer}/{datatype} {name}"


def is_base(key):
    return key[0] not in ROUTING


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
    say(f"{role} {path}: {layout.cells()} cells, read in {time.time() - start:.1f} s")
    return layout


def instance_key(names, instance):
    array = instance.cell_inst
    if array.is_complex():
        trans = array.cplx_trans
        place = (trans.angle, trans.is_mirror(), trans.mag, trans.disp.x, trans.disp.y)
    else:
        trans = array.trans
        place = (trans.angle, trans.is_mirror(), trans.disp.x, trans.disp.y)
    if array.is_regular_array():
        place += (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
    return names[instance.cell_index], place


def search_area(region):
    # Search by bounding boxes, because the iterator takes only a rectilinear
    # region, and by one box once the region is large, where a box is faster.
    if region.count() > SEARCH_POLYGONS:
        return region.bbox()
    return region.extents()


def copy(source):
    # Copy the shapes into the region, because a region made from a layout
    # reads it lazily and breaks once a scratch cell is deleted.
    region = db.Region()
    region.insert(source)
    return region


def flat_near(layout, cell, layer, region):
    return copy(db.RecursiveShapeIterator(layout, cell, layer, search_area(region), False))


class Difference:
    """XOR of one cell pair on one layer, with each file's shapes inside it"""

    def __init__(self, xor, base_part, eco_part):
        self.xor, self.parts = xor, (base_part, eco_part)


class Comparison:
    def __init__(self, layouts, keys):
        self.layouts = layouts
        self.keys = keys
        self.layers = [{key: layout.layer(*key) for key in keys} for layout in layouts]
        self.names = [{cell.cell_index(): cell.name for cell in layout.each_cell()} for layout in layouts]
        self.differences = {}

    def cell_pair(self, name):
        return [layout.cell(name) for layout in self.layouts]

    def compare(self, name, keep_parts=True):
        """Differences of the flattened cell pair of this name by layer,
        from the cache once the pair has been compared"""
        if name in self.differences:
            return self.differences[name]
        cells = self.cell_pair(name)

        # Compare children first
        children = set()
        for side, cell in enumerate(cells):
            children.update(self.names[side][index] for index in cell.each_child_cell())
        for child in sorted(children):
            if all(layout.has_cell(child) for layout in self.layouts):
                self.compare(child)

        # Flatten the pair when most instances moved
        unmatched, shared, totals = self.match_instances(cells)
        flat = any(2 * len(unmatched[side]) > totals[side] for side in (0, 1))
        if any(unmatched):
            say(f"cell {name}: {len(unmatched[0])} of {totals[0]} base and {len(unmatched[1])} of "
                f"{totals[1]} eco instances without a partner, compared {'flat' if flat else 'by instance'}")
        elif totals[0] >= REPORTED_INSTANCES:
            say(f"cell {name}: all {totals[0]} instances have a partner")

        # Collect unmatched instances into scratch cells
        scratch = [None, None]
        if not flat:
            for side, layout in enumerate(self.layouts):
                if unmatched[side]:
                    scratch[side] = layout.create_cell(f"eco_base_layers_unmatched_{name}")
                    for array in unmatched[side]:
                        scratch[side].insert(array)

        result = {}
        for key in self.keys:
            layers = [self.layers[side][key] for side in (0, 1)]
            if flat:
                xor = self.flat_region(cells, layers, 0) ^ self.flat_region(cells, layers, 1)
            else:
                xor = self.layer_xor(cells, layers, key, scratch, shared)
            if xor.is_empty():
                continue
            parts = [None, None]
            if keep_parts:
                for side in (0, 1):
                    parts[side] = flat_near(self.layouts[side], cells[side], layers[side], xor) & xor
            result[key] = Difference(xor, *parts)

        for side, layout in enumerate(self.layouts):
            if scratch[side]:
                layout.delete_cell(scratch[side].cell_index())
        self.differences[name] = result
        return result

    def flat_region(self, cells, layers, side):
        return copy(self.layouts[side].begin_shapes(cells[side], layers[side]))

    def match_instances(self, cells):
        """Instances without a partner on each side, and the base's
        instances that have one, as (child name, array) pairs, for the
        children that differ somewhere"""
        instances = [[], []]
        counts = [Counter(), Counter()]
        for side, cell in enumerate(cells):
            names = self.names[side]
            for instance in cell.each_inst():
                key = instance_key(names, instance)
                instances[side].append((key, instance.cell_inst))
                counts[side][key] += 1
        common = counts[0] & counts[1]

        unmatched, shared = [[], []], []
        for side in (0, 1):
            left = Counter(common)
            for key, array in instances[side]:
                if left[key] > 0:
                    left[key] -= 1
                    if side == 0 and self.differences.get(key[0]):
                        shared.append((key[0], array))
                else:
                    unmatched[side].append(array)
        return unmatched, shared, [len(side) for side in instances]

    def layer_xor(self, cells, layers, key, scratch, shared):
        # Gather each side's candidates
        candidates = []
        own = [copy(cell.shapes(layers[side])) for side, cell in enumerate(cells)]
        for side in (0, 1):
            region = own[side] - own[1 - side]
            if scratch[side]:
                region += copy(self.layouts[side].begin_shapes(scratch[side], layers[side]))
            for child, array in shared:
                difference = self.differences[child].get(key)
                if difference is None:
                    continue
                for trans in array.each_cplx_trans():
                    region += difference.parts[side].transformed(trans)
            candidates.append(region)

        # Take away the other file's flattened cell near them
        xor = db.Region()
        for side in (0, 1):
            if candidates[side].is_empty():
                continue
            other = 1 - side
            near = flat_near(self.layouts[other], cells[other], layers[other], candidates[side])
            xor += candidates[side] - near
        xor.merge()
        return xor


def layers_present(layout, top):
    present = set()
    for index in layout.layer_indexes():
        shapes = layout.begin_shapes(top, index)
        shapes.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
        if not shapes.at_end():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    return present


def describe(layout, difference):
    area = difference.xor.area() * layout.dbu ** 2
    boxes = []
    for polygon in difference.xor.each():
        boxes.append(str(polygon.bbox().to_dtype(layout.dbu)))
        if len(boxes) == BOXES_SHOWN:
            break
    return f"{difference.xor.count()} shapes, {area:.6f} um2, first at {' '.join(boxes)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n    python3")[0],
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="GDS of the released base")
    parser.add_argument("--eco", required=True, help="GDS after the ECO")
    parser.add_argument("--top", help="top cell, by default the base's only top cell")
    args = parser.parse_args()
    start = time.time()

    # Read both files and find the top cell
    layouts = [read_gds("base", args.base), read_gds("eco", args.eco)]
    if layouts[0].dbu != layouts[1].dbu:
        fail(f"database units differ: base {layouts[0].dbu} um, eco {layouts[1].dbu} um")
    top = args.top
    if top is None:
        tops = [cell.name for cell in layouts[0].top_cells()]
        if len(tops) != 1:
            fail(f"base has {len(tops)} top cells ({' '.join(tops[:5])}); name one with --top")
        top = tops[0]
    for role, layout in zip(("base", "eco"), layouts):
        if not layout.has_cell(top):
            fail(f"{role} GDS has no cell {top}")
    tops = [layout.cell(top) for layout in layouts]

    # List the layers under the top cell
    present = [layers_present(layout, cell) for layout, cell in zip(layouts, tops)]
    keys = sorted(present[0] | present[1])
    base_keys = [key for key in keys if is_base(key)]
    say(f"top {top}: {len(keys)} layers, {len(base_keys)} of them base")
    if not any(is_base(key) for key in present[0]):
        fail(f"base {top} holds no base layer")
    labels = set()
    for layout, cell in zip(layouts, tops):
        labels.update((layout.get_info(index).layer, layout.get_info(index).datatype)
                      for index in layout.layer_indexes() if not cell.bbox(index).empty())
    labels -= set(keys)
    if labels:
        say(f"layers with texts alone, not compared: {' '.join(layer_name(key).split()[0] for key in sorted(labels))}")
    one_sided = []
    for key in keys:
        if key in present[0] and key not in present[1]:
            one_sided.append((key, "base only"))
        elif key in present[1] and key not in present[0]:
            one_sided.append((key, "eco only"))

    # Compare the hierarchy
    comparison = Comparison(layouts, keys)
    differences = comparison.compare(top, keep_parts=False)
    say(f"compared {len(comparison.differences)} cells in {time.time() - start:.1f} s")
    for name in sorted(comparison.differences):
        if name != top and comparison.differences[name]:
            changed = " ".join(layer_name(key).split()[0] for key in sorted(comparison.differences[name]))
            say(f"cell {name} differs on {changed}")

    # Report each layer
    failed = []
    for key in keys:
        kind = "base" if is_base(key) else "routing"
        sides = dict(one_sided).get(key)
        if key in differences:
            note = f" ({sides})" if sides else ""
            say(f"{kind} {layer_name(key)}: differs{note}, {describe(layouts[0], differences[key])}")
        else:
            say(f"{kind} {layer_name(key)}: equal")
        if kind == "base" and (key in differences or sides):
            failed.append(layer_name(key).split()[0])

    changed = [layer_name(key).split()[0] for key in keys if not is_base(key) and key in differences]
    elapsed = time.time() - start
    if failed:
        say(f"FAIL: {len(failed)} of {len(base_keys)} base layers differ ({' '.join(failed)}); "
            f"routing layers changed: {' '.join(changed) or 'none'}; {elapsed:.1f} s")
        return 1
    say(f"PASS: {len(base_keys)} base layers equal; routing layers changed: {' '.join(changed) or 'none'}; "
        f"{elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
