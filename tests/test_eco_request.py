# Tests of the ECO request reader and of the ECO design files

import os
import shutil
import subprocess
import sys
import tempfile
import tomllib
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
READER = os.path.join(ROOT, "scripts", "eco_request.py")
DESIGNS = os.path.join(ROOT, "scripts", "eco_designs.py")

REQUEST = """level = "mlse_tile"
rtl = ["rtl/tile/mlse_feed.sv"]

[[cell]]
name = "flag"
kind = "DFF"
[cell.pins]
CLK = "keep"
D = "new:flag_next"
QN = "new:flag_n"

[[cell]]
name = "merge"
kind = "NAND2"
[cell.pins]
A = "pin:u_feed.port_valid$_SDFF_PP0_/D"
B = "new:flag_n"
Y = "new:flag_next"

[[reconnect]]
pin = "u_feed.port_start$_DFF_P_/D"
net = "new:flag_n"
"""


class EcoRequest(unittest.TestCase):
    def setUp(self):
        self.root = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, self.root)
        os.makedirs(os.path.join(self.root, "rtl", "tile"))
        with open(os.path.join(self.root, "rtl", "tile", "mlse_feed.sv"), "w") as out:
            out.write("// Feed port\n")

    def read(self, text, *extra):
        path = os.path.join(self.root, "request.toml")
        with open(path, "w") as out:
            out.write(text)
        return subprocess.run([sys.executable, READER, path, *extra], capture_output=True, text=True)

    def test_good_request_writes_tcl(self):
        tcl = os.path.join(self.root, "request.tcl")
        result = self.read(REQUEST, "--tcl", tcl, "--level", "mlse_tile")
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(tcl) as handle:
            text = handle.read()
        self.assertIn("master DFFHQNx1_ASAP7_75t_R", text)
        self.assertIn("{u_feed.port_start$_DFF_P_/D}", text)

    def test_changed_files_are_listed(self):
        result = self.read(REQUEST, "--rtl")
        self.assertEqual(result.stdout.split(), ["rtl/tile/mlse_feed.sv"])

    def test_other_level_fails(self):
        result = self.read(REQUEST, "--level", "mlse_top")
        self.assertEqual(result.returncode, 1)
        self.assertIn("not mlse_top", result.stderr)

    def test_missing_pin_fails(self):
        result = self.read(REQUEST.replace('B = "new:flag_n"\n', ""))
        self.assertEqual(result.returncode, 1)
        self.assertIn("are not those of NAND2", result.stderr)

    def test_unknown_kind_fails(self):
        result = self.read(REQUEST.replace('kind = "NAND2"', 'kind = "MUX2"'))
        self.assertEqual(result.returncode, 1)
        self.assertIn("not a spare kind", result.stderr)

    def test_undriven_new_net_fails(self):
        result = self.read(REQUEST.replace('net = "new:flag_n"', 'net = "new:other"'))
        self.assertEqual(result.returncode, 1)
        self.assertIn("driven by no cell", result.stderr)

    def test_two_drivers_fail(self):
        result = self.read(REQUEST.replace('Y = "new:flag_next"', 'Y = "new:flag_n"'))
        self.assertEqual(result.returncode, 1)
        self.assertIn("two drivers", result.stderr)

    def test_open_input_fails(self):
        result = self.read(REQUEST.replace('D = "new:flag_next"', 'D = "open"'))
        self.assertEqual(result.returncode, 1)
        self.assertIn("left open", result.stderr)

    def test_missing_rtl_fails(self):
        result = self.read(REQUEST.replace("mlse_feed.sv", "mlse_output.sv"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("is not in", result.stderr)

    def test_unreadable_file_fails(self):
        result = self.read("level = \n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL", result.stderr)

    # A request that ORs the flag into the data at a register pin
    MERGE = REQUEST.replace('''[[reconnect]]
pin = "u_feed.port_start$_DFF_P_/D"
net = "new:flag_n"
''', '''[[merge]]
name = "start_merge"
pin = "u_feed.port_start$_DFF_P_/D"
set_n = "new:flag_n"
''')

    def slack_list(self, name, lines):
        path = os.path.join(self.root, name)
        with open(path, "w") as out:
            out.write("# candidates\n" + "".join(line + "\n" for line in lines))
        return path

    def test_merge_goes_to_the_most_slack(self):
        func = self.slack_list("func.txt", ["start_merge u_feed.port_start$_DFF_P_/D 40.0",
                                            "start_merge _100_/A 90.0", "start_merge _101_/C 120.0"])
        shift = self.slack_list("shift.txt", ["start_merge u_feed.port_start$_DFF_P_/D 60.0",
                                              "start_merge _100_/A 95.0", "start_merge _101_/C 80.0"])
        tcl = os.path.join(self.root, "request.tcl")
        result = self.read(self.MERGE, "--tcl", tcl, "--merge-slack", func, "--merge-slack", shift)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("merge start_merge at _100_/A, slack 90.0 ps", result.stderr)
        with open(tcl) as handle:
            text = handle.read()
        self.assertIn("name start_merge_nand kind NAND2", text)
        self.assertIn("A {pin:_100_/A} B {new:flag_n} Y {new:start_merge_and_n}", text)
        self.assertIn("[list {_100_/A} {new:start_merge_out}]", text)
        self.assertLess(text.index("start_merge_nand"), text.index("name flag "))

    def test_merge_at_pin(self):
        tcl = os.path.join(self.root, "request.tcl")
        result = self.read(self.MERGE, "--tcl", tcl, "--merge-at-pin")
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(tcl) as handle:
            text = handle.read()
        self.assertIn("A {pin:u_feed.port_start$_DFF_P_/D} Y {new:start_merge_base_n}", text)
        self.assertIn("A {new:start_merge_base_n} B {new:flag_n} Y {new:start_merge_out}", text)
        self.assertIn("[list {u_feed.port_start$_DFF_P_/D} {new:start_merge_out}]", text)

    def test_merge_without_slack_fails(self):
        result = self.read(self.MERGE, "--tcl", os.path.join(self.root, "request.tcl"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("neither merge slack lists nor --merge-at-pin", result.stderr)

    def test_garbled_slack_list_fails(self):
        bad = self.slack_list("func.txt", ["start_merge u_feed.port_start$_DFF_P_/D 40.0", "start_merge _100_/A n/a"])
        result = self.read(self.MERGE, "--tcl", os.path.join(self.root, "request.tcl"), "--merge-slack", bad)
        self.assertEqual(result.returncode, 1)
        self.assertIn("not NAME PIN SLACK", result.stderr)

    def test_slack_list_without_the_pin_fails(self):
        bad = self.slack_list("func.txt", ["start_merge _100_/A 90.0"])
        result = self.read(self.MERGE, "--tcl", os.path.join(self.root, "request.tcl"), "--merge-slack", bad)
        self.assertEqual(result.returncode, 1)
        self.assertIn("does not list its own pin", result.stderr)

    def test_modes_with_other_candidates_fail(self):
        func = self.slack_list("func.txt", ["start_merge u_feed.port_start$_DFF_P_/D 40.0", "start_merge _100_/A 90.0"])
        shift = self.slack_list("shift.txt", ["start_merge u_feed.port_start$_DFF_P_/D 60.0"])
        result = self.read(self.MERGE, "--tcl", os.path.join(self.root, "request.tcl"),
                           "--merge-slack", func, "--merge-slack", shift)
        self.assertEqual(result.returncode, 1)
        self.assertIn("differ", result.stderr)

    def test_merged_pin_also_reconnected_fails(self):
        text = self.MERGE + '''
[[reconnect]]
pin = "u_feed.port_start$_DFF_P_/D"
net = "new:flag_n"
'''
        result = self.read(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("is also reconnected", result.stderr)


class EcoDesigns(unittest.TestCase):
    def test_committed_files_match(self):
        result = subprocess.run([sys.executable, DESIGNS, "--check"], capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_stale_file_fails(self):
        root = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, root)
        for name in ("design.json", "designs", "signoff", "eco", "tb"):
            source = os.path.join(ROOT, name)
            if os.path.isdir(source):
                shutil.copytree(source, os.path.join(root, name))
            else:
                shutil.copy(source, os.path.join(root, name))
        stale = os.path.join(root, "signoff", "eco_tile_wait_for_start.toml")
        with open(stale, "a") as out:
            out.write("# edited by hand\n")
        result = subprocess.run([sys.executable, DESIGNS, "--check", "--root", root], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("eco_tile_wait_for_start.toml differs", result.stdout)

    def test_missing_grade_file_fails(self):
        root = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, root)
        for name in ("design.json", "designs", "signoff", "eco", "tb"):
            source = os.path.join(ROOT, name)
            if os.path.isdir(source):
                shutil.copytree(source, os.path.join(root, name))
            else:
                shutil.copy(source, os.path.join(root, name))
        os.remove(os.path.join(root, "signoff", "eco_top_status_overflow_1250.toml"))
        result = subprocess.run([sys.executable, DESIGNS, "--check", "--root", root], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("signoff/eco_top_status_overflow_1250.toml differs", result.stdout)

    def test_grade_files_judge_the_grade_build(self):
        for name, level in (("tile_wait_for_start", "mlse_tile"), ("top_status_overflow", "mlse_top")):
            with open(os.path.join(ROOT, "signoff", f"eco_{name}_1250.toml"), "rb") as handle:
                config = tomllib.load(handle)
            self.assertEqual(config["design"], f"designs/eco_{name}_1250.json")
            self.assertEqual(config["files"]["def"], f"build/g1250/{level}/eco/{name}/final.def")
            self.assertEqual(config["frozen"]["start"], f"build/g1250/{level}/final.def")
            self.assertTrue(all(mode["vars"]["CLK_PERIOD_PS"] == "800" for mode in config["mode"]))


if __name__ == "__main__":
    unittest.main()
