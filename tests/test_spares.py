# Tests of the spare cell check and list

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "spares.py")

# One spare group with a NAND2, a flop and its ties, beside a design cell
COMPONENTS = """COMPONENTS 5 ;
- spare_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 1000 2000 ) N ;
- spare_00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 1162 2000 ) N ;
- spare_00_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 1324 2000 ) N ;
- spare_00_dff DFFHQNx1_ASAP7_75t_R + FIXED ( 1000 2270 ) FS ;
- u_core.flop SDFHx1_ASAP7_75t_R + PLACED ( 5000 2000 ) N ;
END COMPONENTS
"""
NETS = """NETS 4 ;
- clk ( PIN clk ) ( spare_00_dff CLK ) ( u_core.flop CLK ) + USE SIGNAL ;
- spare_00_low ( spare_00_tielo L ) ( spare_00_nand2 A )
  ( spare_00_nand2 B ) ( spare_00_dff D ) + USE SIGNAL ;
- spare_00_high ( spare_00_tiehi H ) + USE SIGNAL ;
- data ( u_core.flop QN ) + USE SIGNAL ;
END NETS
"""


def layout(components=COMPONENTS, nets=NETS):
    return "VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 9000 9000 ) ;\n" + components + nets + "END DESIGN\n"


class Spares(unittest.TestCase):
    def setUp(self):
        self.root = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, self.root)
        self.floorplan = self.write("floorplan.def", layout())

    def write(self, name, text):
        path = os.path.join(self.root, name)
        with open(path, "w") as out:
            out.write(text)
        return path

    def check(self, final_text):
        final = self.write("final.def", final_text)
        return subprocess.run([sys.executable, SCRIPT, "check", "--floorplan-def", self.floorplan, "--def", final],
                              capture_output=True, text=True)

    def test_unchanged_passes(self):
        result = self.check(layout())
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("4 spare cells in 1 groups", result.stdout)

    def test_moved_spare_fails(self):
        result = self.check(layout(COMPONENTS.replace("( 1324 2000 )", "( 1378 2000 )")))
        self.assertEqual(result.returncode, 1)
        self.assertIn("spare_00_nand2 changed", result.stdout)

    def test_resized_spare_fails(self):
        result = self.check(layout(COMPONENTS.replace("NAND2x1_ASAP7_75t_R", "NAND2x2_ASAP7_75t_R")))
        self.assertEqual(result.returncode, 1)

    def test_removed_spare_fails(self):
        components = COMPONENTS.replace("COMPONENTS 5", "COMPONENTS 4").replace(
            "- spare_00_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 1324 2000 ) N ;\n", "")
        result = self.check(layout(components, NETS.replace("( spare_00_nand2 A )\n  ( spare_00_nand2 B ) ", "")))
        self.assertEqual(result.returncode, 1)
        self.assertIn("spare_00_nand2 was removed", result.stdout)

    def test_used_output_fails(self):
        result = self.check(layout(nets=NETS.replace("- data ( u_core.flop QN )", "- data ( u_core.flop QN ) ( spare_00_nand2 Y )")))
        self.assertEqual(result.returncode, 1)
        self.assertIn("spare_00_nand2/Y drives data", result.stdout)

    def test_open_input_fails(self):
        result = self.check(layout(nets=NETS.replace("( spare_00_nand2 B ) ", "")))
        self.assertEqual(result.returncode, 1)
        self.assertIn("spare_00_nand2/B is on no net", result.stdout)

    def test_tied_clock_fails(self):
        nets = NETS.replace("( spare_00_dff CLK ) ", "").replace("( spare_00_dff D )", "( spare_00_dff D ) ( spare_00_dff CLK )")
        result = self.check(layout(nets=nets))
        self.assertEqual(result.returncode, 1)
        self.assertIn("spare_00_dff/CLK is tied", result.stdout)

    def test_truncated_file_fails(self):
        result = self.check(layout(COMPONENTS.replace("COMPONENTS 5", "COMPONENTS 6")))
        self.assertEqual(result.returncode, 1)
        self.assertIn("6 components declared, 5 read", result.stdout)

    def test_list(self):
        final = self.write("final.def", layout())
        result = subprocess.run([sys.executable, SCRIPT, "list", "--def", final, "--level", "mlse_tile",
                                 "--grade", "1125"], capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stderr)
        lines = result.stdout.splitlines()
        self.assertEqual(lines[0].split("\t"), ["instance", "cell", "x_um", "y_um", "orientation", "level", "grade"])
        self.assertIn("spare_00_dff\tDFFHQNx1_ASAP7_75t_R\t1.000\t2.270\tFS\tmlse_tile\t1125", lines)
        self.assertEqual(len(lines), 5)


if __name__ == "__main__":
    unittest.main()
