# Tests of the ECO mask count on small layouts

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "eco_masks.py")

GATE, ACTIVE, V0, M1, V1, M2, M2_LABEL, M3 = (7, 0), (11, 0), (18, 0), (19, 0), (21, 0), (20, 0), (20, 2), (30, 0)

# Layer properties in the platform's form: number, datatype, name, purpose
METALS = {1: 19, 2: 20, 3: 30, 4: 40, 5: 50, 6: 60, 7: 70, 8: 80, 9: 90}
VIAS = {1: 21, 2: 25, 3: 35, 4: 45, 5: 55, 6: 65, 7: 75, 8: 85}
NAMES = [(7, 0, "Gate", "drawing"), (11, 0, "Active", "drawing"), (18, 0, "V0", "drawing")]
NAMES += [(number, datatype, f"M{level}", purpose) for level, number in METALS.items()
          for datatype, purpose in ((0, "drawing"), (251, "pin"), (2, "label"))]
NAMES += [(number, 0, f"V{level}", "drawing") for level, number in VIAS.items()]


def properties(path, names=NAMES):
    with open(path, "w") as out:
        out.write('<?xml version="1.0" encoding="utf-8"?>\n<layer-properties>\n')
        for number, datatype, name, purpose in names:
            out.write(f" <properties>\n  <name>{number} / {datatype} {name} {purpose}</name>\n"
                      f"  <source>{number}/{datatype}@1</source>\n </properties>\n")
        out.write("</layer-properties>\n")


def build(path, change=None, top_name="TOP"):
    """A top with two inverters, an M1 rail with a via to an M2 wire, an
    M3 wire and an M2 label"""
    layout = db.Layout()
    layout.dbu = 0.00025
    layers = {key: layout.layer(*key) for key in (GATE, ACTIVE, V0, M1, V1, M2, M2_LABEL, M3)}

    # Draw the library cells
    inverter = layout.create_cell("INV")
    inverter.shapes(layers[GATE]).insert(db.Box(200, 0, 272, 1080))
    inverter.shapes(layers[ACTIVE]).insert(db.Box(100, 200, 400, 880))
    inverter.shapes(layers[V0]).insert(db.Box(100, 400, 172, 472))
    inverter.shapes(layers[M1]).insert(db.Box(80, 300, 152, 800))
    via = layout.create_cell("VIA12")
    via.shapes(layers[M1]).insert(db.Box(-36, -36, 36, 36))
    via.shapes(layers[V1]).insert(db.Box(-36, -36, 36, 36))
    via.shapes(layers[M2]).insert(db.Box(-56, -36, 56, 36))

    # Place them in the top, with its wires
    top = layout.create_cell(top_name)
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(2000, 0)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(1000, 0)))
    top.shapes(layers[M1]).insert(db.Box(0, -36, 9000, 36))
    top.shapes(layers[M2]).insert(db.Box(1000, -36, 4000, 36))
    top.shapes(layers[M3]).insert(db.Path([db.Point(3000, -2000), db.Point(3000, 2000)], 72))
    top.shapes(layers[M2_LABEL]).insert(db.Text("out", db.Trans(4000, 0)))

    if change:
        change(layout, layers)
    layout.write(path)


def metal_change(layout, layers):
    # Add a via on the M1 rail with its M2 wire, take the M3 wire away and
    # label the new wire
    top = layout.cell("TOP")
    top.insert(db.CellInstArray(layout.cell("VIA12").cell_index(), db.Trans(6000, 0)))
    top.shapes(layers[M2]).insert(db.Box(6000, -36, 8000, 36))
    top.shapes(layers[M3]).clear()
    top.shapes(layers[M2_LABEL]).insert(db.Text("fix", db.Trans(8000, 0)))


class EcoMasks(unittest.TestCase):
    def setUp(self):
        self.root = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, self.root)
        self.base = os.path.join(self.root, "base.gds")
        build(self.base)
        self.layers = os.path.join(self.root, "layers.lyp")
        properties(self.layers)

    def run_script(self, change=None, eco=None, layers=None, **options):
        if eco is None:
            eco = os.path.join(self.root, "eco.gds")
            build(eco, change, **options)
        command = [sys.executable, SCRIPT, "--base", self.base, "--eco", eco]
        if layers != "default":
            command += ["--layers", layers or self.layers]
        return subprocess.run(command, capture_output=True, text=True)

    def rows(self, result):
        table = {}
        for line in result.stdout.splitlines():
            fields = line.split()[2:]
            if len(fields) == 5 and fields[0][0] in "MV" and fields[1].isdigit():
                table[fields[0]] = (int(fields[1]), int(fields[2]), int(fields[3]), float(fields[4]))
        return table

    def assertFails(self, result, text):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL", result.stdout)
        self.assertIn(text, result.stdout)

    def test_metal_change_is_counted_by_mask(self):
        result = self.run_script(metal_change)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        table = self.rows(result)
        self.assertEqual(table["M1"][:3], (1, 0, 1))
        self.assertEqual(table["M1"][3], 0.0)
        self.assertEqual(table["V1"][:3], (1, 0, 1))
        self.assertEqual(table["M2"][:3], (2, 0, 2))
        self.assertAlmostEqual(table["M2"][3], 2056 * 72 * 0.00025 ** 2, places=4)
        self.assertEqual(table["M3"][:3], (0, 1, 1))
        self.assertEqual(table["M4"], (0, 0, 0, 0.0))
        self.assertEqual(len(table), 17)
        self.assertIn("not a mask: 20/2 M2 label, 1 added, 0 removed", result.stdout)
        self.assertIn("the drawn mask is the same on M1", result.stdout)
        self.assertIn("PASS: 3 masks changed: V1 M2 M3", result.stdout)

    def test_equal_files_pass(self):
        result = self.run_script()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS: 0 masks changed: none", result.stdout)

    def test_platform_layer_names(self):
        result = self.run_script(metal_change, layers="default")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS: 3 masks changed: V1 M2 M3", result.stdout)

    def test_changed_gate_fails(self):
        def change(layout, layers):
            metal_change(layout, layers)
            layout.cell("TOP").shapes(layers[GATE]).insert(db.Box(5000, 0, 5072, 1080))
        self.assertFails(self.run_script(change), "layer 7/0 Gate drawing changed (1 shapes added, 0 removed)")

    def test_changed_v0_fails(self):
        def change(layout, layers):
            layout.cell("TOP").shapes(layers[V0]).insert(db.Box(5000, 400, 5072, 472))
        self.assertFails(self.run_script(change), "layer 18/0 V0 drawing changed")

    def test_moved_cell_fails(self):
        def change(layout, layers):
            top = layout.cell("TOP")
            for instance in list(top.each_inst()):
                if instance.cell.name == "INV" and instance.trans.disp.x == 2000:
                    instance.transform(db.Trans(54, 0))
        result = self.run_script(change)
        self.assertFails(result, "layer 11/0 Active drawing changed (1 shapes added, 1 removed)")
        self.assertIn("1 base and 1 eco instances without a partner", result.stdout)

    def test_changed_library_cell_fails(self):
        def change(layout, layers):
            layout.cell("INV").shapes(layers[ACTIVE]).insert(db.Box(500, 200, 600, 880))
        result = self.run_script(change)
        self.assertFails(result, "1 cells besides TOP differ (INV)")
        self.assertIn("cell INV differs on 11/0", result.stdout)

    def test_other_top_cell_fails(self):
        self.assertFails(self.run_script(top_name="OTHER"), "top cells differ: base TOP, eco OTHER")

    def test_missing_file_fails(self):
        self.assertFails(self.run_script(eco=os.path.join(self.root, "none.gds")), "is missing")

    def test_file_that_is_no_gds_fails(self):
        path = os.path.join(self.root, "eco.gds")
        with open(path, "w") as out:
            out.write("not a stream\n")
        self.assertFails(self.run_script(eco=path), "is not a GDS stream")

    def test_cut_off_file_fails(self):
        path = os.path.join(self.root, "eco.gds")
        build(path, metal_change)
        with open(path, "rb") as stream:
            data = stream.read()
        with open(path, "wb") as out:
            out.write(data[:len(data) // 2])
        self.assertFails(self.run_script(eco=path), "can't be read")

    def test_layer_names_without_the_metals_fail(self):
        properties(self.layers, [entry for entry in NAMES if entry[2] != "M5"])
        self.assertFails(self.run_script(metal_change), "name no drawing layer M5")


if __name__ == "__main__":
    unittest.main()
