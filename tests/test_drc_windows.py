# Tests of the DRC window map's reading of earlier maps, its
# classification of the windows not drawn and its count of the windows
# without a signal wire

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

# One signal net runs from window (0,0) into (1,0), a clock net has only a
# via in (2,1), and the power net over (0,1) and (1,1) is not a signal.
NETS = """NETS 4 ;
- across ( u_blk Y ) ( u_ram A ) + USE SIGNAL
  + ROUTED M2 ( 5000 5000 ) ( 15000 * )
  NEW M1 ( 5000 5000 ) VIA12 ;
- via_only ( u_ram Q ) + USE CLOCK
  + ROUTED M1 ( 25000 15000 ) VIA12 ;
- VDD ( u_blk VDD ) + USE POWER
  + ROUTED M1 ( 5000 15000 ) ( 15000 * ) ;
- unrouted ( u_ram D ) + USE SIGNAL ;
END NETS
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
            if text.startswith("--"):
                args.append(text)
                continue
            path = os.path.join(self.root, f"r{index}.rst")
            with open(path, "w") as out:
                out.write(text)
            args += ["--drawn-map", path]
        return subprocess.run(args, capture_output=True, text=True)

    def run_wires(self, def_text, *texts):
        with open(os.path.join(self.root, "top.def"), "w") as out:
            out.write(def_text)
        return self.run_map(*texts, "--wires")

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

    def test_windows_without_signal_wire_are_counted(self):
        result = self.run_wires(DEF + NETS)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("0 of 6 drawn at least once", result.stdout)
        self.assertIn("4 nets, 1 of them power or ground", result.stdout)
        self.assertIn("windows: without_signal_wire 3 of 6\n", result.stdout)
        self.assertIn("windows: not drawn, no signal wire: (2,0) (0,1) (1,1)\n", result.stdout)

    def test_undrawn_windows_without_signal_wire_are_classified(self):
        result = self.run_wires(DEF + NETS, record(["...", "###"]))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("windows: without_signal_wire 3 of 6\n", result.stdout)
        self.assertIn("(2,0) x 20.0 to 30.0, y 0.0 to 10.0 um: outside\n", result.stdout)
        self.assertIn("not drawn, wholly inside a blk: 1; over an SRAM of the spine: 1; "
                      "in the channels, the logic column or the margins: 1\n", result.stdout)
        self.assertIn("not drawn, no signal wire, wholly inside a blk: 0; over an SRAM of the spine: 0; "
                      "in the channels, the logic column or the margins: 1\n", result.stdout)

    def test_wire_on_a_window_edge_marks_both(self):
        result = self.run_wires(DEF + NETS.replace("( 15000 * )", "( 20000 * )", 1))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("windows: without_signal_wire 2 of 6\n", result.stdout)

    def test_truncated_nets_fail(self):
        for cut in ("- VDD", "25000 15000 )", "END NETS"):
            with self.subTest(cut=cut):
                result = self.run_wires(DEF + NETS[:NETS.index(cut)])
                self.assertEqual(result.returncode, 1)
                self.assertIn("ends before END NETS", result.stderr)
                self.assertNotIn("without_signal_wire", result.stdout)

    def test_missing_nets_fail(self):
        result = self.run_wires(DEF)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no NETS section", result.stderr)
        self.assertNotIn("without_signal_wire", result.stdout)

    def test_unparsed_nets_fail(self):
        for bad, message in ((NETS.replace("( 15000 * )", "( 15000 )"), "point ( 15000 )"),
                             (NETS.replace("NETS 4 ;", "NETS 5 ;"), "declares 5 nets and holds 4"),
                             (NETS.replace("+ ROUTED M1 ( 25000", "+ ROUTED M1 ( *"), "'*' in the first point")):
            with self.subTest(message=message):
                result = self.run_wires(DEF + bad)
                self.assertEqual(result.returncode, 1)
                self.assertIn(message, result.stderr)
                self.assertNotIn("without_signal_wire", result.stdout)

    def test_no_input_fails(self):
        result = subprocess.run([sys.executable, SCRIPT], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no run folder", result.stderr)


if __name__ == "__main__":
    unittest.main()
