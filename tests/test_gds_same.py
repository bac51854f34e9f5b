# Tests of the GDS comparison that leaves the dates out

import os
import shutil
import struct
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "gds_same.py")


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def stream(date, x=0):
    dates = struct.pack(">12H", *([date] * 12))
    boundary = struct.pack(">10i", x, 0, 10, 0, 10, 10, 0, 10, x, 0)
    return b"".join([record(0x0002, struct.pack(">H", 600)), record(0x0102, dates), record(0x0206, b"LIB\0"),
                     record(0x0502, dates), record(0x0606, b"TOP\0"), record(0x0800),
                     record(0x0D02, struct.pack(">H", 19)), record(0x0E02, struct.pack(">H", 0)),
                     record(0x1003, boundary), record(0x1100), record(0x0700), record(0x0400)])


class GdsSame(unittest.TestCase):
    def setUp(self):
        self.root = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, self.root)

    def compare(self, a, b):
        paths = []
        for name, data in (("a.gds", a), ("b.gds", b)):
            paths.append(os.path.join(self.root, name))
            with open(paths[-1], "wb") as out:
                out.write(data)
        return subprocess.run([sys.executable, SCRIPT, *paths], capture_output=True, text=True)

    def test_other_dates_are_the_same_layout(self):
        result = self.compare(stream(2025), stream(2026))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_moved_shape_differs(self):
        result = self.compare(stream(2026), stream(2026, x=1))
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL", result.stdout)

    def test_truncated_stream_fails(self):
        result = self.compare(stream(2026), stream(2026)[:-6])
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL", result.stderr)


if __name__ == "__main__":
    unittest.main()
