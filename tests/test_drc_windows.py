# Tests of the DRC window map's reading of earlier maps and its
# classification of the windows not drawn

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "drc_windows.py")

# A die of 30 x 20 um: 3 x 2 windows of 10 um. A block of 10 x 10 um sits
# at the south-west corner and an SRAM of 10 x 10 um beside it.
LEF = """MACRO blk
  SIZE 10 BY 10 ;
END blk
MACRO ram
  SIZE 10 BY 10 ;
END ram
"""
DEF = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 2 ;
- u_blk blk + FIXED ( 0 0 ) N ;
- u_ram ram + FIXED ( 10000 0 ) N ;
END COMPONENTS
"""


def record(rows, die="30.000 x 20.000 um, 3 x 2 = 6 windows"):
    lines = ["Some record", "", "::", "", f"  windows: die {die}"]
    lines += [f"  windows: row {index:3d} {row}" for index, row in reversed(list(enumerate(rows)))]
    return "\n".join(lines) + "\n"


class DrcWindows(unittest.TestCase):
    def setUp(self):
        self.root = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, self.root)
        for name, text in (("macros.lef", LEF), ("top.def", DEF)):
            with open(os.path.join(self.root, name), "w") as out:
                out.write(text)

    def run_map(self, *texts):
        args = [sys.executable, SCRIPT, "--def", os.path.join(self.root, "top.def"),
                "--lef", os.path.join(self.root, "macros.lef"), "--block", "blk"]
        for index, text in enumerate(texts):
            path = os.path.join(self.root, f"r{index}.rst")
            with open(path, "w") as out:
                out.write(text)
            args += ["--drawn-map", path]
        return subprocess.run(args, capture_output=True, text=True)

    def test_undrawn_windows_are_classified(self):
        # row 0 is the south row: block, SRAM, outside; row 1 all drawn
        result = self.run_map(record(["...", "###"]))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("3 of 6 drawn at least once", result.stdout)
        self.assertIn("(0,0) x 0.0 to 10.0, y 0.0 to 10.0 um: block u_blk", result.stdout)
        self.assertIn("(1,0) x 10.0 to 20.0, y 0.0 to 10.0 um: spine u_ram", result.stdout)
        self.assertIn("(2,0) x 20.0 to 30.0, y 0.0 to 10.0 um: outside", result.stdout)
        self.assertIn("wholly inside a blk: 1; over an SRAM of the spine: 1; "
                      "in the channels, the logic column or the margins: 1", result.stdout)

    def test_maps_add_up_to_full_coverage(self):
        result = self.run_map(record(["#..", "###"]), record([".##", "..."]))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("6 of 6 drawn at least once", result.stdout)

    def test_unparsed_row_fails(self):
        result = self.run_map(record(["#x#", "###"]))
        self.assertEqual(result.returncode, 1)
        self.assertIn("unparsed row line", result.stderr)

    def test_short_map_fails(self):
        result = self.run_map(record(["###"]))
        self.assertEqual(result.returncode, 1)
        self.assertIn("holds 1 rows of a 3 x 2 map", result.stderr)

    def test_map_of_another_die_fails(self):
        result = self.run_map(record(["####", "####"], die="40.000 x 20.000 um, 4 x 2 = 8 windows"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("holds 0 maps of a 30.000 x 20.000 um die", result.stderr)

    def test_no_input_fails(self):
        result = subprocess.run([sys.executable, SCRIPT], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no run folder", result.stderr)


if __name__ == "__main__":
    unittest.main()
