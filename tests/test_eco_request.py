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

    # A request that ORs the AND of the flag and a second term in, as a pair
    PAIR = REQUEST.replace('[[reconnect]]\npin = "u_feed.port_start$_DFF_P_/D"\nnet = "new:flag_n"\n',
                           '[[cell]]\nname = "flag_true"\nkind = "INV"\n[cell.pins]\nA = "new:flag_n"\n'
                           'Y = "new:flag"\n\n[[merge]]\nname = "start_merge"\npin = "u_feed.port_start$_DFF_P_/D"\n'
                           'set = ["new:flag", "new:flag_next"]\nset_n = ["new:flag_n", "new:flag_next"]\n')

    def test_pair_merge_behind_the_pin_is_an_oai21_and_an_inv(self):
        func = self.slack_list("func.txt", ["start_merge u_feed.port_start$_DFF_P_/D 40.0", "start_merge _100_/A 90.0"])
        tcl = os.path.join(self.root, "request.tcl")
        result = self.read(self.PAIR, "--tcl", tcl, "--merge-slack", func)
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(tcl) as handle:
            text = handle.read()
        self.assertIn("A1 {new:flag_n} A2 {new:flag_next} B {pin:_100_/A} Y {new:start_merge_and_n}", text)
        self.assertIn("name start_merge_inv kind INV", text)
        self.assertIn("cell flag_true left out", result.stderr)

    def test_pair_merge_at_the_pin_inverts_the_data(self):
        tcl = os.path.join(self.root, "request.tcl")
        result = self.read(self.PAIR, "--tcl", tcl, "--merge-at-pin")
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(tcl) as handle:
            text = handle.read()
        self.assertIn("A {pin:u_feed.port_start$_DFF_P_/D} Y {new:start_merge_base_n}", text)
        self.assertIn("A1 {new:flag_n} A2 {new:flag_next} B {new:start_merge_base_n} Y {new:start_merge_out}", text)

    def test_ao22_pair_merge_is_one_cell(self):
        func = self.slack_list("func.txt", ["start_merge u_feed.port_start$_DFF_P_/D 40.0", "start_merge _100_/A 90.0"])
        tcl = os.path.join(self.root, "request.tcl")
        text = self.PAIR.replace('set = ["new:flag"', 'form = "ao22"\nset = ["new:flag"')
        result = self.read(text, "--tcl", tcl, "--merge-slack", func)
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(tcl) as handle:
            written = handle.read()
        self.assertIn("A1 {pin:_100_/A} A2 {new:flag_n} B1 {pin:_100_/A} B2 {new:flag_next} Y {new:start_merge_out}",
                      written)
        result = self.read(text, "--tcl", tcl, "--merge-at-pin")
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(tcl) as handle:
            written = handle.read()
        self.assertIn("A1 {pin:u_feed.port_start$_DFF_P_/D} A2 {tie:1} B1 {new:flag} B2 {new:flag_next}", written)

    def test_pair_merge_with_one_term_fails(self):
        result = self.read(self.PAIR.replace('set = ["new:flag", "new:flag_next"]', 'set = ["new:flag"]'))
        self.assertEqual(result.returncode, 1)
        self.assertIn("as two nets each", result.stderr)

    def test_unknown_merge_form_fails(self):
        result = self.read(self.PAIR.replace('set = ["new:flag"', 'form = "nor2"\nset = ["new:flag"'))
        self.assertEqual(result.returncode, 1)
        self.assertIn("neither oai21 nor ao22", result.stderr)

    def test_near_pin_is_written_for_the_mapper(self):
        tcl = os.path.join(self.root, "request.tcl")
        text = REQUEST.replace('name = "flag"\n', 'name = "flag"\nnear = "u_feed.port_valid$_SDFF_PP0_/QN"\n')
        result = self.read(text, "--tcl", tcl)
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(tcl) as handle:
            self.assertIn("near {u_feed.port_valid$_SDFF_PP0_/QN}", handle.read())

    def test_near_that_is_no_pin_fails(self):
        result = self.read(REQUEST.replace('name = "flag"\n', 'name = "flag"\nnear = "somewhere"\n'))
        self.assertEqual(result.returncode, 1)
        self.assertIn("is not a base pin", result.stderr)

    def test_together_is_written_for_the_mapper(self):
        tcl = os.path.join(self.root, "request.tcl")
        text = REQUEST.replace('name = "flag"\n', 'name = "flag"\nnear = "u_feed.port_valid$_SDFF_PP0_/QN"\n'
                               'together = "engine"\n').replace('name = "merge"\n', 'name = "merge"\ntogether = "engine"\n')
        result = self.read(text, "--tcl", tcl)
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(tcl) as handle:
            self.assertEqual(handle.read().count("together {engine}"), 2)

    def test_together_without_a_near_pin_fails(self):
        text = REQUEST.replace('name = "flag"\n', 'name = "flag"\ntogether = "engine"\n')
        result = self.read(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("names a near pin", result.stderr)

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
