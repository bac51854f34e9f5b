# Tests of the views' corner-order check on small Liberty texts

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_views.py")


def liberty(clock_to_q, insertion):
    """A view with one registered output and the clock's insertion delay"""
    return f"""library (v) {{
  cell (v) {{
    pin("clk") {{
      direction : input;
      timing() {{
        timing_type : max_clock_tree_path;
        cell_rise(t) {{
 values("{insertion},{insertion + 5}");
        }}
      }}
    }}
    pin("q") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(t) {{
 values("{clock_to_q},{clock_to_q + 10}",\\
 "{clock_to_q + 3},{clock_to_q + 13}");
        }}
        cell_fall(t) {{
 values("{clock_to_q - 4},{clock_to_q + 6}");
        }}
      }}
    }}
  }}
}}
"""


class CheckViews(unittest.TestCase):
    def run_check(self, views, drop=None):
        with tempfile.TemporaryDirectory() as folder:
            args = [sys.executable, CHECK]
            for corner, text in views.items():
                path = os.path.join(folder, corner + ".lib")
                if corner != drop:
                    with open(path, "w") as handle:
                        handle.write(text)
                args += ["--" + corner, path]
            result = subprocess.run(args, capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_views_in_order_pass(self):
        code, out = self.run_check({"slow": liberty(311, 190), "typical": liberty(218, 130),
                                    "fast": liberty(166, 93)})
        self.assertEqual(code, 0, out)
        self.assertIn("views: PASS: 3 clock arcs", out)

    def test_fast_view_with_slow_delays_fails(self):
        # The mixed-corner fault: the fast view carries the slow clock to output
        code, out = self.run_check({"slow": liberty(311, 190), "typical": liberty(218, 130),
                                    "fast": liberty(311, 93)})
        self.assertEqual(code, 1, out)
        self.assertIn("views: FAIL: 2 of 3 clock arcs out of corner order", out)

    def test_fast_close_to_slow_fails(self):
        code, out = self.run_check({"slow": liberty(311, 190), "typical": liberty(300, 130),
                                    "fast": liberty(290, 93)})
        self.assertEqual(code, 1, out)

    def test_missing_view_fails(self):
        code, out = self.run_check({"slow": liberty(311, 190), "typical": liberty(218, 130),
                                    "fast": liberty(166, 93)}, drop="fast")
        self.assertEqual(code, 1, out)
        self.assertIn("views: FAIL", out)

    def test_view_without_clock_arcs_fails(self):
        code, out = self.run_check({"slow": liberty(311, 190), "typical": liberty(218, 130),
                                    "fast": "library (v) { cell (v) { } }\n"})
        self.assertEqual(code, 1, out)
        self.assertIn("no clock-to-output or insertion delay arc", out)

    def test_arc_missing_from_one_view_fails(self):
        fast = liberty(166, 93).replace("max_clock_tree_path", "min_pulse_width")
        code, out = self.run_check({"slow": liberty(311, 190), "typical": liberty(218, 130), "fast": fast})
        self.assertEqual(code, 1, out)
        self.assertIn("missing from the fast view", out)


if __name__ == "__main__":
    unittest.main()
