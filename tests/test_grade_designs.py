# Tests of the speed grade's design files and their generator

import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "grade_designs.py")
FILES = ["design.json", "designs/mlse_tile.json", "designs/mlse_top_1250.json", "designs/mlse_tile_1250.json"]


class GradeDesigns(unittest.TestCase):
    def copy(self):
        root = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, root)
        os.makedirs(os.path.join(root, "designs"))
        for name in FILES:
            shutil.copy(os.path.join(ROOT, name), os.path.join(root, name))
        return root

    def check(self, root):
        return subprocess.run([sys.executable, SCRIPT, "--check", "--root", root],
                              capture_output=True, text=True)

    def test_committed_files_match(self):
        result = self.check(ROOT)
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_grade_differs_only_in_the_core_clock(self):
        for product, grade in (("design.json", "designs/mlse_top_1250.json"),
                               ("designs/mlse_tile.json", "designs/mlse_tile_1250.json")):
            a = json.load(open(os.path.join(ROOT, product)))
            b = json.load(open(os.path.join(ROOT, grade)))
            clock = [c for c in b["clocks"] if c["port"] == "clk"][0]
            self.assertEqual((clock["period_ns"], clock["target_ns"]), (0.8, 0.8))
            self.assertTrue(all(run.endswith(" +period_ns=0.8") for run in b["bench"]["plusargs"]))
            for key in a:
                if key not in ("clocks", "bench"):
                    self.assertEqual(a[key], b[key], key)

    def test_check_fails_on_a_stale_grade_file(self):
        root = self.copy()
        path = os.path.join(root, "designs/mlse_tile_1250.json")
        design = json.load(open(path))
        design["clocks"][0]["period_ns"] = 0.889
        json.dump(design, open(path, "w"), indent=2)
        result = self.check(root)
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL", result.stdout)

    def test_check_fails_on_a_product_file_changed_since(self):
        root = self.copy()
        path = os.path.join(root, "design.json")
        design = json.load(open(path))
        design["bench"]["plusargs"].append("+test=extra")
        json.dump(design, open(path, "w"), indent=2)
        result = self.check(root)
        self.assertEqual(result.returncode, 1)

    def test_check_fails_on_a_missing_grade_file(self):
        root = self.copy()
        os.remove(os.path.join(root, "designs/mlse_top_1250.json"))
        self.assertEqual(self.check(root).returncode, 1)




class CorePeriod(unittest.TestCase):
    """The constraints' core period: 889 ps unless a grade sets CLK_PERIOD_PS"""

    def period(self, value):
        env = dict(os.environ)
        env.pop("CLK_PERIOD_PS", None)
        if value is not None:
            env["CLK_PERIOD_PS"] = value
        with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
            script.write("source constraints/core_period.tcl\nputs $core_period\n")
            script.flush()
            return subprocess.run(["tclsh", script.name], capture_output=True, text=True, cwd=ROOT, env=env)

    def test_default_and_grade(self):
        self.assertEqual(self.period(None).stdout.strip(), "889")
        self.assertEqual(self.period("").stdout.strip(), "889")
        self.assertEqual(self.period("800").stdout.strip(), "800")

    def test_bad_period_fails(self):
        for value in ("0.8", "abc", "8000", "300"):
            result = self.period(value)
            self.assertNotEqual(result.returncode, 0, value)
            self.assertIn("CLK_PERIOD_PS", result.stderr)


if __name__ == "__main__":
    unittest.main()
