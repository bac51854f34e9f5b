# Tests of the reader of a top's clock and port figures

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "top_figures.py")

ROWS = [
    "sdc\tcreate_clock\t-name\tclk",
    "sink\tclk\ta/CLK\t0.420000",
    "sink\tclk\tb/CLK\t0.440000",
    "sink\treg_clk\tc/CLK\t0.100000",
    "register\ta/CLK\t0\t0\t1\t0\t0.030000\t0.031000",
    "register\tb/CLK\t0\t0\t1\t0\t0.035000\t0.020000",
    "register\tc/CLK\t0\t0\t1\t0\t0.025000\t0.026000",
    "register\tu_bank.u_ram/clk\t1\t0\t1\t0\t0.052000\t0.040000",
    "register\tu_tile_0/clk\t1\t0\t1\t0\t0.090000\t0.015000",
    "slack\tmax\tsetup\t0\t0.190000\tbeat[3]/D\tin_data[3]",
    "slack\tmin\thold\t0\t0.012000\tbeat[3]/D\tin_data[3]",
    "slack\tmax\tsetup\t0\t0.005000\tx/D\ta/QN",
    "slack\tmax\toutput setup\t1\t0.086000\tout_data[30]\to/QN",
    "slack\tmin\toutput hold\t1\t0.092000\tout_data[14]\to/QN",
    "slack\tmax\toutput setup\t1\t1.697000\treg_rdata[25]\tr/QN",
    "slack\tmin\toutput hold\t1\t0.088000\treg_rdata[27]\tr/QN",
    "slack\tmax\tsetup\t1\t0.172000\tscan_out[15]\tt/scan_out[1]",
    "end",
]


class TopFigures(unittest.TestCase):
    def setUp(self):
        self.root = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, self.root)
        for corner in ("SS", "TT", "FF"):
            self.write(corner, ROWS)

    def write(self, corner, rows):
        folder = os.path.join(self.root, "timing", "func", corner)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "sta.tsv"), "w") as out:
            out.write("\n".join(rows) + "\n")

    def run_figures(self):
        return subprocess.run([sys.executable, SCRIPT, self.root], capture_output=True, text=True)

    def test_figures(self):
        result = self.run_figures()
        self.assertEqual(result.returncode, 0, result.stderr)
        out = result.stdout
        self.assertIn("SS clk: 2 registers, arrival mean 430.0, earliest 420.0, latest 440.0, skew 20.0 ps; "
                      "worst clock pin slew 35.0 ps (b/CLK)", out)
        self.assertIn("SS SRAM clock pins: 1, worst slew 52.0 ps (u_bank.u_ram/clk)", out)
        self.assertIn("ports in_data: setup +190.0 ps (in_data[3], SS, 1 ends); hold +12.0 ps (in_data[3], SS, 1 ends)",
                      out)
        self.assertIn("ports reg_ack, reg_rdata: setup +1697.0 ps (reg_rdata[25]", out)
        self.assertIn("ports scan_out: setup +172.0 ps (scan_out[15], SS, 1 ends); hold not timed", out)

    def test_worst_corner_named(self):
        self.write("FF", [row.replace("0.012000", "0.009000") for row in ROWS])
        result = self.run_figures()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("hold +9.0 ps (in_data[3], FF, 1 ends)", result.stdout)

    def test_missing_table_fails(self):
        os.remove(os.path.join(self.root, "timing", "func", "TT", "sta.tsv"))
        result = self.run_figures()
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL", result.stderr)

    def test_cut_table_fails(self):
        self.write("FF", ROWS[:-1])
        result = self.run_figures()
        self.assertEqual(result.returncode, 1)
        self.assertIn("no end row", result.stderr)

    def test_unparsed_row_fails(self):
        self.write("SS", [row.replace("0.440000", "n/a") for row in ROWS])
        result = self.run_figures()
        self.assertEqual(result.returncode, 1)
        self.assertIn("is not a number", result.stderr)

    def test_missing_group_fails(self):
        self.write("SS", [row for row in ROWS if "scan_out" not in row])
        self.write("TT", [row for row in ROWS if "scan_out" not in row])
        self.write("FF", [row for row in ROWS if "scan_out" not in row])
        result = self.run_figures()
        self.assertEqual(result.returncode, 1)
        self.assertIn("no setup slack at scan_out", result.stderr)

    def test_sink_without_register_fails(self):
        self.write("TT", [row for row in ROWS if not row.startswith("register\tc/CLK")])
        result = self.run_figures()
        self.assertEqual(result.returncode, 1)
        self.assertIn("have no register row", result.stderr)


if __name__ == "__main__":
    unittest.main()
