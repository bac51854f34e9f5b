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


# The NAND2 of the group rewired by an ECO: its A input on the flop's output
# and its output into a new net to the flop's D pin
ECO_NETS = NETS.replace("( spare_00_nand2 A )\n  ( spare_00_nand2 B )", "( spare_00_nand2 B )").replace(
    "- data ( u_core.flop QN ) + USE SIGNAL ;",
    "- data ( u_core.flop QN ) ( spare_00_nand2 A ) + USE SIGNAL ;\n"
    "- eco_net_fixed ( spare_00_nand2 Y ) ( u_core.flop D ) + USE SIGNAL ;").replace("NETS 4", "NETS 5")


class EcoSpares(unittest.TestCase):
    def setUp(self):
        self.root = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, self.root)
        self.base = self.write("base.def", layout())

    def write(self, name, text):
        path = os.path.join(self.root, name)
        with open(path, "w") as out:
            out.write(text)
        return path

    def run_script(self, *args):
        return subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)

    def check(self, final_text):
        final = self.write("eco.def", final_text)
        return self.run_script("check", "--eco", "--floorplan-def", self.base, "--def", final)

    def usage(self, eco_text):
        return self.run_script("usage", "--base", self.base, "--eco", self.write("eco.def", eco_text))

    def test_used_spare_passes(self):
        result = self.check(layout(nets=ECO_NETS))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("1 spare cells used by the ECO, from 1 groups", result.stdout)

    def test_used_spare_fails_without_eco(self):
        final = self.write("eco.def", layout(nets=ECO_NETS))
        result = self.run_script("check", "--floorplan-def", self.base, "--def", final)
        self.assertEqual(result.returncode, 1)
        self.assertIn("spare_00_nand2/Y drives eco_net_fixed", result.stdout)

    def test_used_spare_with_open_input_fails(self):
        result = self.check(layout(nets=ECO_NETS.replace("( spare_00_nand2 B ) ", "")))
        self.assertEqual(result.returncode, 1)
        self.assertIn("spare_00_nand2/B is on no net", result.stdout)

    def test_moved_used_spare_fails(self):
        result = self.check(layout(COMPONENTS.replace("( 1324 2000 )", "( 1378 2000 )"), ECO_NETS))
        self.assertEqual(result.returncode, 1)
        self.assertIn("spare_00_nand2 changed", result.stdout)

    def test_unused_spare_off_its_tie_fails(self):
        nets = ECO_NETS.replace("- eco_net_fixed ( spare_00_nand2 Y ) ( u_core.flop D )", "- eco_net_fixed ( u_core.flop D )")
        result = self.check(layout(nets=nets))
        self.assertEqual(result.returncode, 1)
        self.assertIn("spare_00_nand2/A is on data, not on its group's tie", result.stdout)

    def test_usage_by_group_and_kind(self):
        result = self.usage(layout(nets=ECO_NETS))
        self.assertEqual(result.returncode, 0, result.stdout)
        lines = result.stdout.splitlines()
        self.assertIn("00     nand2", [line[:12] for line in lines])
        self.assertIn("3: dff tielo tiehi", result.stdout)
        self.assertIn(["nand2", "1", "1", "0"], [line.split() for line in lines])
        self.assertIn(["total", "4", "1", "3"], [line.split() for line in lines])
        self.assertIn("the ECO used 1 of 4 spare cells, from 1 of 1 groups; 3 are left", result.stdout)

    def test_usage_of_the_base_itself(self):
        result = self.usage(layout())
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("the ECO used 0 of 4 spare cells", result.stdout)

    def test_usage_with_a_spare_missing_fails(self):
        components = COMPONENTS.replace("COMPONENTS 5", "COMPONENTS 4").replace(
            "- spare_00_dff DFFHQNx1_ASAP7_75t_R + FIXED ( 1000 2270 ) FS ;\n", "")
        result = self.usage(layout(components, NETS.replace("( spare_00_dff CLK ) ", "").replace(" ( spare_00_dff D )", "")))
        self.assertEqual(result.returncode, 1)
        self.assertIn("spare_00_dff is in the base only", result.stdout)

    def test_usage_of_an_unreadable_file_fails(self):
        result = self.run_script("usage", "--base", self.base, "--eco", os.path.join(self.root, "none.def"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL cannot read", result.stdout)

    def test_list_with_state(self):
        final = self.write("eco.def", layout(nets=ECO_NETS))
        result = self.run_script("list", "--def", final, "--level", "mlse_top", "--grade", "1125", "--state")
        self.assertEqual(result.returncode, 0, result.stderr)
        lines = result.stdout.splitlines()
        self.assertEqual(lines[0].split("\t")[-1], "state")
        self.assertIn("spare_00_nand2\tNAND2x1_ASAP7_75t_R\t1.324\t2.000\tN\tmlse_top\t1125\tused", lines)
        self.assertIn("spare_00_tielo\tTIELOx1_ASAP7_75t_R\t1.000\t2.000\tN\tmlse_top\t1125\tfree", lines)
        self.assertIn("1 of them used", result.stderr)


if __name__ == "__main__":
    unittest.main()
