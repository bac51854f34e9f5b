# Tests of the ECO requests' design and sign-off files

import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "eco_designs.py")
LEVEL_FILES = ["design.json", "designs/mlse_tile.json", "designs/mlse_top_1250.json", "designs/mlse_tile_1250.json",
               "signoff/mlse_top.toml", "signoff/mlse_top_1250.toml", "signoff/mlse_tile.toml",
               "signoff/mlse_tile_1250.toml", "tb/mlse_top_tb.sv", "tb/mlse_top_tb_runs.svh"]
CHANGED = "rtl/top/mlse_register_file.sv"


class EcoDesigns(unittest.TestCase):
    def project(self):
        root = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, root)
        for name in LEVEL_FILES:
            os.makedirs(os.path.join(root, os.path.dirname(name)), exist_ok=True)
            shutil.copy(os.path.join(ROOT, name), os.path.join(root, name))
        return root

    def request(self, root, name, text, files):
        folder = os.path.join(root, "eco", name)
        for path in files:
            os.makedirs(os.path.join(folder, os.path.dirname(path)), exist_ok=True)
            shutil.copy(os.path.join(ROOT, path), os.path.join(folder, path))
        with open(os.path.join(folder, "request.toml"), "w") as handle:
            handle.write(text)

    def run_script(self, root, *extra):
        return subprocess.run([sys.executable, SCRIPT, "--root", root, *extra], capture_output=True, text=True)

    def design(self, root, name):
        with open(os.path.join(root, "designs", name)) as handle:
            return json.load(handle)

    def assertFails(self, result, text):
        output = result.stdout + result.stderr
        self.assertNotEqual(result.returncode, 0, output)
        self.assertIn("FAIL", output)
        self.assertIn(text, output)

    def test_request_without_bench_keys_gives_the_committed_files(self):
        root = self.project()
        shutil.copytree(os.path.join(ROOT, "eco", "top_status_overflow"), os.path.join(root, "eco", "top_status_overflow"))
        result = self.run_script(root)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        for name in ("designs/eco_top_status_overflow.json", "designs/eco_top_status_overflow_1250.json",
                     "signoff/eco_top_status_overflow.toml", "signoff/eco_top_status_overflow_1250.toml"):
            with open(os.path.join(ROOT, name)) as committed, open(os.path.join(root, name)) as written:
                self.assertEqual(committed.read(), written.read(), name)

    def test_bench_files_and_runs_come_from_the_request(self):
        root = self.project()
        self.request(root, "fixture", f'level = "mlse_top"\nrtl = ["{CHANGED}"]\n'
                     'tb = ["tb/mlse_top_tb.sv", "tb/mlse_top_tb_runs.svh"]\n'
                     'plusargs = ["+test=engines", "+test=random +seed=9"]\n',
                     [CHANGED, "tb/mlse_top_tb.sv", "tb/mlse_top_tb_runs.svh"])
        result = self.run_script(root)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        product = self.design(root, "eco_fixture.json")
        grade = self.design(root, "eco_fixture_1250.json")
        for design in (product, grade):
            self.assertIn(f"eco/fixture/{CHANGED}", design["files"])
            self.assertNotIn(CHANGED, design["files"])
            self.assertEqual(design["bench"]["files"], ["eco/fixture/tb/mlse_top_tb.sv"])
            self.assertEqual(design["bench"]["inc"], ["eco/fixture/tb"])
        with open(os.path.join(root, "design.json")) as handle:
            released = json.load(handle)["bench"]["plusargs"]
        self.assertEqual(product["bench"]["plusargs"], released + ["+test=engines", "+test=random +seed=9"])
        self.assertEqual(grade["bench"]["plusargs"][-2:], ["+test=engines +period_ns=0.8",
                                                           "+test=random +seed=9 +period_ns=0.8"])

    def test_changed_rtl_in_the_bench_files_is_taken_too(self):
        root = self.project()
        for name in ("designs/mlse_tile.json", "designs/mlse_tile_1250.json"):
            path = os.path.join(root, name)
            with open(path) as handle:
                design = json.load(handle)
            design["bench"]["files"].insert(0, "rtl/tile/mlse_feed.sv")
            with open(path, "w") as handle:
                json.dump(design, handle, indent=2)
        self.request(root, "fixture", 'level = "mlse_tile"\nrtl = ["rtl/tile/mlse_feed.sv"]\n',
                     ["rtl/tile/mlse_feed.sv"])
        result = self.run_script(root)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        bench = self.design(root, "eco_fixture.json")["bench"]
        self.assertEqual(bench["files"][0], "eco/fixture/rtl/tile/mlse_feed.sv")
        self.assertEqual(bench["inc"], ["tb"])

    def test_bench_file_outside_the_bench_fails(self):
        root = self.project()
        self.request(root, "fixture", f'level = "mlse_top"\nrtl = ["{CHANGED}"]\ntb = ["tests/cases/expect.hex"]\n',
                     [CHANGED, "tests/cases/expect.hex"])
        self.assertFails(self.run_script(root), "neither lists nor includes")

    def test_header_left_behind_fails(self):
        root = self.project()
        with open(os.path.join(root, "tb", "mlse_top_tb_extra.svh"), "w") as handle:
            handle.write("// extra runs\n")
        self.request(root, "fixture", f'level = "mlse_top"\nrtl = ["{CHANGED}"]\ntb = ["tb/mlse_top_tb_runs.svh"]\n',
                     [CHANGED, "tb/mlse_top_tb_runs.svh"])
        self.assertFails(self.run_script(root), "but not tb/mlse_top_tb_extra.svh")

    def test_missing_bench_file_fails(self):
        root = self.project()
        self.request(root, "fixture", f'level = "mlse_top"\nrtl = ["{CHANGED}"]\ntb = ["tb/mlse_top_tb.sv"]\n',
                     [CHANGED])
        self.assertFails(self.run_script(root), "eco/fixture/tb/mlse_top_tb.sv is missing")

    def test_run_with_its_own_period_fails(self):
        root = self.project()
        self.request(root, "fixture", f'level = "mlse_top"\nrtl = ["{CHANGED}"]\nplusargs = ["+test=x +period_ns=1"]\n',
                     [CHANGED])
        self.assertFails(self.run_script(root), "sets its own period")

    def test_check_fails_on_a_stale_file(self):
        root = self.project()
        self.request(root, "fixture", f'level = "mlse_top"\nrtl = ["{CHANGED}"]\nplusargs = ["+test=engines"]\n',
                     [CHANGED])
        self.assertEqual(self.run_script(root).returncode, 0)
        self.assertEqual(self.run_script(root, "--check").returncode, 0)
        with open(os.path.join(root, "eco", "fixture", "request.toml"), "a") as handle:
            handle.write('tb = ["tb/mlse_top_tb.sv"]\n')
        os.makedirs(os.path.join(root, "eco", "fixture", "tb"), exist_ok=True)
        shutil.copy(os.path.join(ROOT, "tb", "mlse_top_tb.sv"), os.path.join(root, "eco", "fixture", "tb"))
        self.assertFails(self.run_script(root, "--check"), "designs/eco_fixture.json differs")

    def test_one_request_is_compared_alone(self):
        root = self.project()
        for name in ("first", "second"):
            self.request(root, name, f'level = "mlse_top"\nrtl = ["{CHANGED}"]\n', [CHANGED])
        self.assertEqual(self.run_script(root).returncode, 0)
        os.remove(os.path.join(root, "designs", "eco_second.json"))
        self.assertEqual(self.run_script(root, "--check", "--request", "first").returncode, 0)
        self.assertFails(self.run_script(root, "--check", "--request", "second"), "eco_second.json differs")
        self.assertFails(self.run_script(root, "--check", "--request", "third"), "no request eco/third")


if __name__ == "__main__":
    unittest.main()
