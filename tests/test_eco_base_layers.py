# Tests of the ECO's base layer check on small layouts

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "eco_base_layers.py")

GATE, ACTIVE, NSELECT, M1, V1, M2 = (7, 0), (11, 0), (12, 0), (19, 0), (21, 0), (20, 0)


def build(path, change=None):
    """A top with two inverters in a block, placed twice, a third inverter
    of its own, an M1 rail, an M2 wire and a via from M1 to M2"""
    layout = db.Layout()
    layout.dbu = 0.00025
    layers = {key: layout.layer(*key) for key in (GATE, ACTIVE, NSELECT, M1, V1, M2)}

    # Draw the library cells
    inverter = layout.create_cell("INV")
    inverter.shapes(layers[GATE]).insert(db.Box(200, 0, 272, 1080))
    inverter.shapes(layers[ACTIVE]).insert(db.Box(100, 200, 400, 880))
    inverter.shapes(layers[NSELECT]).insert(db.Box(0, 0, 500, 540))
    inverter.shapes(layers[M1]).insert(db.Box(80, 300, 152, 800))
    inverter.shapes(layers[M1]).insert(db.Box(320, 300, 392, 800))
    via = layout.create_cell("VIA12")
    via.shapes(layers[M1]).insert(db.Box(-36, -44, 36, 44))
    via.shapes(layers[V1]).insert(db.Box(-36, -36, 36, 36))
    via.shapes(layers[M2]).insert(db.Box(-56, -36, 56, 36))

    # Place them in a block and the block in the top
    block = layout.create_cell("BLOCK")
    block.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    block.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Trans.M0, 1000, 1080)))
    block.shapes(layers[M2]).insert(db.Box(0, 500, 2000, 572))
    top = layout.create_cell("TOP")
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(4000, 0)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(8000, 0)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(8116, 400)))
    top.shapes(layers[M1]).insert(db.Box(0, -36, 9000, 36))
    top.shapes(layers[M2]).insert(db.Box(8000, 364, 8800, 436))

    if change:
        change(layout, layers)
    layout.write(path)


def cell_shape(layout, name, key):
    return next(layout.cell(name).shapes(layout.layer(*key)).each())


class EcoBaseLayers(unittest.TestCase):
    def setUp(self):
        self.root = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, self.root)
        self.base = os.path.join(self.root, "base.gds")
        build(self.base)

    def check(self, change=None, extra=(), eco=None):
        if eco is None:
            eco = os.path.join(self.root, "eco.gds")
            build(eco, change)
        return subprocess.run([sys.executable, SCRIPT, "--base", self.base, "--eco", eco, *extra],
                              capture_output=True, text=True)

    def assertPass(self, result):
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS", result.stdout)

    def assertFail(self, result, text):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL", result.stdout)
        self.assertIn(text, result.stdout)

    def test_equal_layouts_pass(self):
        self.assertPass(self.check())

    def test_new_wire_and_via_on_a_pin_pass(self):
        def reroute(layout, layers):
            top = layout.cell("TOP")
            top.insert(db.CellInstArray(layout.cell("VIA12").cell_index(), db.Trans(8356, 600)))
            wires = top.shapes(layers[M2])
            wires.erase(next(shape for shape in wires.each() if shape.box == db.Box(8000, 364, 8800, 436)))
            wires.insert(db.Box(8300, 564, 8900, 636))

        result = self.check(reroute)
        self.assertPass(result)
        self.assertIn("routing 20/0 M2: differs", result.stdout)
        self.assertIn("routing 21/0 V1: differs", result.stdout)

    def test_m2_change_inside_a_block_passes(self):
        def reroute(layout, layers):
            layout.cell("BLOCK").shapes(layers[M2]).insert(db.Box(0, 900, 2000, 972))

        result = self.check(reroute)
        self.assertPass(result)
        self.assertIn("cell BLOCK differs on 20/0", result.stdout)

    def test_moved_gate_fails(self):
        def move(layout, layers):
            cell_shape(layout, "INV", GATE).transform(db.Trans(54, 0))

        result = self.check(move)
        self.assertFail(result, "base 7/0 gate: differs")
        self.assertIn("cell INV differs on 7/0", result.stdout)

    def test_moved_instance_fails(self):
        def move(layout, layers):
            instance = next(i for i in layout.cell("TOP").each_inst() if i.cell_inst.trans.disp.x == 8000)
            instance.transform(db.Trans(216, 0))

        result = self.check(move)
        self.assertFail(result, "base 11/0 active: differs")
        self.assertIn("1 of 4 base and 1 of 4 eco instances without a partner", result.stdout)

    def test_every_instance_moved_fails(self):
        def move(layout, layers):
            for instance in list(layout.cell("TOP").each_inst()):
                instance.transform(db.Trans(0, 1080))

        result = self.check(move)
        self.assertFail(result, "base 12/0 Nselect: differs")
        self.assertIn("compared flat", result.stdout)

    def test_added_m1_shape_fails(self):
        def add(layout, layers):
            layout.cell("TOP").shapes(layers[M1]).insert(db.Box(8500, 300, 8572, 800))

        self.assertFail(self.check(add), "base 19/0 M1: differs, 1 shapes")

    def test_added_m1_shape_in_a_block_fails(self):
        def add(layout, layers):
            layout.cell("BLOCK").shapes(layers[M1]).insert(db.Box(600, 300, 672, 800))

        result = self.check(add)
        self.assertFail(result, "base 19/0 M1: differs, 2 shapes")

    def test_redrawn_library_cell_fails(self):
        def redraw(layout, layers):
            cell_shape(layout, "INV", M1).transform(db.Trans(0, 100))

        self.assertFail(self.check(redraw), "base 19/0 M1: differs")

    def test_missing_base_layer_fails(self):
        def remove(layout, layers):
            layout.delete_layer(layers[NSELECT])

        self.assertFail(self.check(remove), "base 12/0 Nselect: differs (base only)")

    def test_missing_top_cell_fails(self):
        self.assertFail(self.check(extra=("--top", "OTHER")), "has no cell OTHER")

    def test_missing_file_fails(self):
        self.assertFail(self.check(eco=os.path.join(self.root, "none.gds")), "is missing")

    def test_truncated_stream_fails(self):
        eco = os.path.join(self.root, "eco.gds")
        with open(self.base, "rb") as stream:
            data = stream.read()
        with open(eco, "wb") as stream:
            stream.write(data[:len(data) // 2])
        self.assertFail(self.check(eco=eco), "can't be read")

    def test_text_file_fails(self):
        eco = os.path.join(self.root, "eco.gds")
        with open(eco, "w") as stream:
            stream.write("VERSION 5.8 ;\n")
        self.assertFail(self.check(eco=eco), "is not a GDS stream")


if __name__ == "__main__":
    unittest.main()
