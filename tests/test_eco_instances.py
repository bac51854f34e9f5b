# Tests of the ECO's instance check on small DEF files

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "eco_instances.py")

# Three logic cells, a spare inverter with its input tied low, and a macro
COMPONENTS = [
    ("u_core.flop\\[0\\]", "SDFHx1_ASAP7_75t_R", "PLACED", 1080, 2160, "N"),
    ("u_core.inv", "INVx1_ASAP7_75t_R", "PLACED", 5400, 2160, "FS"),
    ("u_core.nand", "NAND2xp5_ASAP7_75t_R", "PLACED", 7020, 2430, "N"),
    ("spare_inv_0", "INVx2_ASAP7_75t_R", "PLACED", 9720, 2430, "FS"),
    ("u_ram", "fakeram_128x64", "FIXED", 20000, 20000, "FN"),
    ("tie_lo", "TIELOx1_ASAP7_75t_R", "PLACED", 10260, 2430, "FS"),
]
NETS = [
    ("n_flop", [("u_core.flop\\[0\\]", "QN"), ("u_core.inv", "A")]),
    ("n_inv", [("u_core.inv", "Y"), ("u_core.nand", "A")]),
    ("n_tie", [("tie_lo", "L"), ("spare_inv_0", "A")]),
]


def definition(components=COMPONENTS, nets=NETS, declared=None):
    lines = ["# written by the test", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN blk ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 60000 ) ;",
             "ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;",
             "VIAS 1 ;", "    - VIA12_big + VIARULE M1_M2 + CUTSIZE 18 18 ;", "END VIAS"]
    lines.append(f"COMPONENTS {len(components) if declared is None else declared} ;")
    for name, master, status, x, y, orientation in components:
        lines.append(f"    - {name} {master} + SOURCE DIST + {status} ( {x} {y} ) {orientation} ;")
    lines += ["END COMPONENTS", "PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
              "      + PORT + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 3000 ) N ;", "END PINS",
              "SPECIALNETS 1 ;", "    - VSS ( * VSS ) + USE GROUND",
              "      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 60000 0 ) ;", "END SPECIALNETS",
              f"NETS {len(nets)} ;"]
    for name, pins in nets:
        lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins)
                     + " + USE SIGNAL")
        lines += ["      + ROUTED M2 ( 1000 2000 ) ( 5000 * )", "      NEW M1 ( 5000 2000 ) VIA12 ;"]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def replace(name, **fields):
    order = ("name", "master", "status", "x", "y", "orientation")
    changed = []
    for component in COMPONENTS:
        if component[0] == name:
            component = tuple(fields.get(key, value) for key, value in zip(order, component))
        changed.append(component)
    return changed


class EcoInstances(unittest.TestCase):
    def setUp(self):
        self.root = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, self.root)

    def check(self, eco, base=None):
        paths = []
        for name, text in (("base.def", base or definition()), ("eco.def", eco)):
            paths.append(os.path.join(self.root, name))
            if text is not None:
                with open(paths[-1], "w") as stream:
                    stream.write(text)
        return subprocess.run([sys.executable, SCRIPT, "--base", paths[0], "--eco", paths[1]],
                              capture_output=True, text=True)

    def assertPass(self, result):
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS", result.stdout)

    def assertFail(self, result, text):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL", result.stdout)
        self.assertIn(text, result.stdout)

    def test_equal_files_pass(self):
        result = self.check(definition())
        self.assertPass(result)
        self.assertIn("6 the same", result.stdout)

    def test_rewired_spare_passes(self):
        nets = [("n_flop", [("u_core.flop\\[0\\]", "QN"), ("u_core.inv", "A")]),
                ("n_inv", [("u_core.inv", "Y"), ("spare_inv_0", "A")]),
                ("n_spare", [("spare_inv_0", "Y"), ("u_core.nand", "A")])]
        result = self.check(definition(nets=nets))
        self.assertPass(result)
        self.assertIn("nets with other connections: 3", result.stdout)
        self.assertIn("net n_inv: lost u_core.nand/A; gained spare_inv_0/A", result.stdout)
        self.assertIn("net n_spare added", result.stdout)
        self.assertIn("net n_tie removed", result.stdout)

    def test_statements_over_several_lines_pass(self):
        text = definition().replace(" + SOURCE DIST + ", "\n      + SOURCE DIST\n      + ")
        text = text.replace(" ( u_core.inv A )", "\n      ( u_core.inv A )")
        self.assertPass(self.check(text, base=definition()))

    def test_moved_instance_fails(self):
        result = self.check(definition(replace("u_core.nand", x=7074)))
        self.assertFail(result, "1 moved")
        self.assertIn("u_core.nand changed: NAND2xp5_ASAP7_75t_R PLACED ( 7020 2430 ) N -> "
                      "NAND2xp5_ASAP7_75t_R PLACED ( 7074 2430 ) N", result.stdout)

    def test_swapped_master_fails(self):
        result = self.check(definition(replace("spare_inv_0", master="BUFx2_ASAP7_75t_R")))
        self.assertFail(result, "1 with another master")

    def test_removed_instance_fails(self):
        result = self.check(definition(COMPONENTS[:3] + COMPONENTS[4:]))
        self.assertFail(result, "1 removed")
        self.assertIn("spare_inv_0 removed", result.stdout)

    def test_added_instance_fails(self):
        extra = ("eco_buf_0", "BUFx2_ASAP7_75t_R", "PLACED", 12960, 2430, "N")
        result = self.check(definition(COMPONENTS + [extra]))
        self.assertFail(result, "1 added")
        self.assertIn("eco_buf_0 added", result.stdout)

    def test_turned_instance_fails(self):
        result = self.check(definition(replace("u_core.inv", orientation="N")))
        self.assertFail(result, "1 turned")

    def test_changed_status_fails(self):
        result = self.check(definition(replace("u_core.inv", status="FIXED")))
        self.assertFail(result, "1 with another status")

    def test_truncated_file_fails(self):
        text = definition()
        result = self.check(text[:text.index("END COMPONENTS")])
        self.assertFail(result, "ends inside COMPONENTS")

    def test_file_cut_in_the_nets_fails(self):
        text = definition()
        result = self.check(text[:text.index("- n_tie")])
        self.assertFail(result, "ends inside NETS")

    def test_count_mismatch_fails(self):
        result = self.check(definition(declared=7))
        self.assertFail(result, "COMPONENTS declares 7 and holds 6")

    def test_broken_placement_fails(self):
        text = definition().replace("( 7020 2430 ) N", "( 7020 ) N")
        self.assertFail(self.check(text), "does not parse")

    def test_missing_file_fails(self):
        self.assertFail(self.check(None), "is missing")


if __name__ == "__main__":
    unittest.main()
