# Tests of the side-by-side figures of both speed grades

import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "grade_figures.py")
FIGURES = {"period_ns": 0.889, "setup_slack_ns": 0.0286, "hold_slack_ns": 0.0184, "power_mw": 11.31,
           "leakage_power_mw": 0.0079, "ir_drop_pct": 0.1, "die_area_um2": 6107.0}


class GradeFigures(unittest.TestCase):
    def setUp(self):
        self.root = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, self.root)
        for name in ("mlse_tile", "mlse_top", "mlse_tile_1250", "mlse_top_1250"):
            self.write(name, {"verdict": "SIGNOFF PASS", "figures": dict(FIGURES)})

    def write(self, name, report):
        os.makedirs(os.path.join(self.root, name), exist_ok=True)
        with open(os.path.join(self.root, name, "report.json"), "w") as out:
            json.dump(report, out)

    def run_figures(self):
        return subprocess.run([sys.executable, SCRIPT, "--signoff", self.root], capture_output=True, text=True)

    def test_table_and_block_leakage(self):
        result = self.run_figures()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("leakage power (uW)", result.stdout)
        # top 7.9 uW and eight tiles of 7.9 uW each
        self.assertIn("71.1", result.stdout.splitlines()[-1])

    def test_missing_report_fails(self):
        os.remove(os.path.join(self.root, "mlse_top_1250", "report.json"))
        result = self.run_figures()
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL", result.stderr)

    def test_missing_figure_fails(self):
        figures = dict(FIGURES)
        del figures["leakage_power_mw"]
        self.write("mlse_tile_1250", {"verdict": "SIGNOFF PASS", "figures": figures})
        result = self.run_figures()
        self.assertEqual(result.returncode, 1)
        self.assertIn("has no figure leakage_power_mw", result.stderr)


if __name__ == "__main__":
    unittest.main()
