# Tests of the power breakdown

import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "power_breakdown.py")

# Two CLK groups: one always, one when D is 1 and QN is 0. At duties of 0.5
# and up to 30 ps, the least rise energy is 0.2 fJ and the least fall energy
# 0.4 + 0.25 x 0.2 = 0.45 fJ, both at 20 ps, so a CLK at 2e9 toggles/s takes
# (0.2 + 0.45) / 2 x 2e9 = 0.65 uW.
LIBERTY = """library (test_TT) {
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1, ff);
  cell (BUFx2_T) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (INVx1_T) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (NAND2x1_T) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A * B)"; }
  }
  cell (ICGx1_T) {
    clock_gating_integrated_cell : "latch_posedge";
    pin (CLK) { direction : input; clock : true; }
    pin (ENA) { direction : input; }
    pin (GCLK) { direction : output; }
  }
  cell (DFFx1_T) {
    ff (IQN, IQ) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
      internal_power () {
        rise_power (slew_4) {
          index_1 ("5, 10, 20, 40");
          values ("0.4, 0.3, 0.2, 0.4");
        }
        fall_power (slew_4) {
          index_1 ("5, 10, 20, 40");
          values ( \\
            "0.6, 0.5, 0.4, 0.6" \\
          );
        }
      }
      internal_power () {
        when : "(D * !QN)";
        rise_power (scalar) {
          values ("0");
        }
        fall_power (slew_4) {
          index_1 ("5, 10, 20, 40");
          values ("0.2, 0.2, 0.2, 0.2");
        }
      }
    }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (blk_tile) {
    is_macro_cell : true;
    pin (clk) { direction : input; clock : true; }
  }
  cell (fakeram_test) {
    is_macro_cell : true;
    pin (clk) { direction : input; clock : true; }
    bus (rd_out) { direction : output; }
  }
}
"""

# instance, cell, internal, switching, leakage in W
ROWS = [
    ("u_core.flop$_DFF_P_", "DFFx1_T", 1.0e-6, 0.2e-6, 1.0e-9),
    ("u_core.gate.u_icg", "ICGx1_T", 0.1e-6, 0.0, 0.0),
    ("clkbuf_0_clk", "BUFx2_T", 0.3e-6, 0.2e-6, 0.0),
    ("hold1", "BUFx2_T", 0.05e-6, 0.05e-6, 0.0),
    ("_1_", "NAND2x1_T", 0.1e-6, 0.1e-6, 2.0e-9),
    ("_2_", "INVx1_T", 0.02e-6, 0.01e-6, 1.0e-9),
    ("spare_00_inv", "INVx1_T", 0.0, 0.0, 1.0e-9),
    ("FILLER_0_1", "FILLERxp5_T", 0.0, 0.0, 0.0),
]
TOP_ROWS = [
    ("u_tile_0", "blk_tile", 0.0, 0.0, 0.0),
    ("u_tile_1", "blk_tile", 0.0, 0.0, 0.0),
    ("g_bank[0].u_bank.u_ram", "fakeram_test", 2.0e-3, 0.0, 0.1e-3),
]

NETS = """NETS 6 ;
- clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
- clk_0 ( clkbuf_0_clk Y ) ( u_core.gate.u_icg CLK )
  ( u_core.flop\\$_DFF_P_ CLK ) + USE CLOCK
  + ROUTED M2 ( 100 200 ) ( 300 * )
  NEW M3 ( 300 200 ) ( * 600 ) ;
- gclk ( u_core.gate.u_icg GCLK ) + USE CLOCK ;
- data ( _1_ Y ) ( hold1 A ) + USE SIGNAL
  + ROUTED M2 ( 0 0 ) ( 100 * ) ;
- data_held ( hold1 Y ) ( u_core.flop\\$_DFF_P_ D ) + USE SIGNAL ;
- q ( u_core.flop\\$_DFF_P_ QN ) ( _1_ A ) ( _1_ B ) + USE SIGNAL ;
END NETS
"""

ACTIVITY = {"clk": (2e9, 0.5), "u_core.flop$_DFF_P_.CLK": (2e9, 0.5), "u_core.flop$_DFF_P_.D": (1e8, 0.5),
            "u_core.flop$_DFF_P_.QN": (1e8, 0.5)}


def tcl_name(name):
    return name.replace("$", "\\$").replace("[", "\\[").replace("]", "\\]")


class Level:
    """A sign-off run of one level, written to a folder"""

    def __init__(self, root, name, rows):
        self.root, self.name, self.rows = root, name, list(rows)
        self.folder = os.path.join(root, name)
        self.liberty = os.path.join(root, "test_TT.lib")
        self.figures = {"clock_slew_ps": 30.0, "workload_ns": 100.0, "clock_power_mw": 0.0008}
        self.extra_mw = 0.0
        self.activity = dict(ACTIVITY)

    def write(self):
        os.makedirs(os.path.join(self.folder, "power"), exist_ok=True)
        os.makedirs(os.path.join(self.folder, "activity"), exist_ok=True)
        os.makedirs(os.path.join(self.folder, "layout"), exist_ok=True)
        with open(self.liberty, "w") as out:
            out.write(LIBERTY)
        with open(os.path.join(self.folder, "power", "power.tcl"), "w") as out:
            out.write(f'set ::so::libs [list "{self.liberty}"]\nforeach lib $::so::libs {{ read_liberty $lib }}\n')
        with open(os.path.join(self.folder, "power", "instances.tsv"), "w") as out:
            out.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
            for row in self.rows:
                if isinstance(row, str):
                    out.write(row + "\n")
                else:
                    out.write("\t".join([row[0], row[1], *(repr(value) for value in row[2:]), repr(sum(row[2:]))])
                              + "\n")
        with open(os.path.join(self.folder, "activity", "activity.tcl"), "w") as out:
            for pin, (density, duty) in self.activity.items():
                out.write(f'set "::so::activity({tcl_name(pin)})" {{{density:g} {duty:g}}}\n')
            out.write("foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {\n}\n")
        components = [row for row in self.rows if not isinstance(row, str)]
        with open(os.path.join(self.folder, "layout", "final.def"), "w") as out:
            out.write(f"VERSION 5.8 ;\nDESIGN {self.name} ;\nCOMPONENTS {len(components)} ;\n")
            for row in components:
                out.write(f"- {tcl_name(row[0])} {row[1]} + PLACED ( 0 0 ) N ;\n")
            out.write("END COMPONENTS\n" + NETS + "END DESIGN\n")
        listed = sum(sum(row[2:]) for row in components)
        figures = dict(self.figures)
        figures.setdefault("power_mw", 1e3 * listed + self.extra_mw)
        figures.setdefault("leakage_power_mw", 1e3 * sum(row[4] for row in components))
        for name in [name for name, value in figures.items() if value is None]:
            del figures[name]
        with open(os.path.join(self.folder, "report.json"), "w") as out:
            json.dump({"name": self.name, "top": self.name, "verdict": "PASS", "figures": figures}, out)
        return self.folder


def table(path):
    found = {}
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    header = lines[0]
    for fields in lines[1:]:
        found[(fields[0], fields[1])] = dict(zip(header, fields))
    return found


class PowerBreakdown(unittest.TestCase):
    def setUp(self):
        self.root = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, self.root)
        self.tsv = os.path.join(self.root, "breakdown.tsv")

    def run_script(self, *arguments):
        result = subprocess.run([sys.executable, SCRIPT, *arguments, "--tsv", self.tsv],
                                capture_output=True, text=True, timeout=120)
        print(f"power breakdown test: {' '.join(arguments[:2])} exit {result.returncode}")
        return result

    def top(self, limits=True):
        tile = Level(self.root, "blk_tile", ROWS)
        tile.figures.update({"power_mw": 2.0, "internal_power_mw": 1.2, "switching_power_mw": 0.7,
                             "leakage_power_mw": 0.1})
        tile.write()
        top = Level(self.root, "blk_top", ROWS + TOP_ROWS)
        top.extra_mw = 2 * 2.0 + 3.0
        arguments = ["--signoff", top.write(), "--tile-signoff", tile.folder]
        if limits:
            path = os.path.join(self.root, "blk_top.limits.toml")
            with open(path, "w") as out:
                out.write("[power]\nmacro_mw.fakeram_test = 3.0\n")
            arguments += ["--limits", path]
        return top, arguments

    def test_level_adds_up(self):
        result = self.run_script("--signoff", Level(self.root, "blk", ROWS).write())
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS", result.stdout)
        rows = table(self.tsv)
        self.assertEqual(rows[("class", "register_clock")]["total_mw"], "0.000650")
        self.assertEqual(rows[("class", "register_rest")]["total_mw"], "0.000551")
        self.assertEqual(rows[("class", "clock_tree")]["cells"], "1")
        self.assertEqual(rows[("class", "buffer")]["cells"], "1")
        self.assertEqual(rows[("class", "netlist_buffer")]["total_mw"], "0.000031")
        self.assertEqual(rows[("class", "clock_gate")]["total_mw"], "0.000100")
        self.assertEqual(rows[("class", "spare")]["cells"], "1")
        self.assertEqual(rows[("unit", "u_core")]["registers"], "1")
        self.assertEqual(rows[("unit", "u_core")]["clock_pin_mw"], "0.000650")
        self.assertEqual(rows[("no_unit", "hold repair")]["cells"], "1")
        self.assertEqual(rows[("no_unit", "synthesis, flattened names")]["cells"], "2")

    def test_top_adds_tiles_and_sram_power(self):
        _, arguments = self.top()
        result = self.run_script(*arguments)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        rows = table(self.tsv)
        self.assertEqual(rows[("class", "tile")]["total_mw"], "4.000000")
        self.assertEqual(rows[("class", "sram_stated")]["total_mw"], "3.000000")
        self.assertEqual(rows[("class", "sram")]["total_mw"], "2.100000")
        self.assertEqual(rows[("unit", "u_tile_*")]["total_mw"], "4.000000")
        self.assertEqual(rows[("unit", "g_bank[].u_bank")]["total_mw"], "5.100000")

    def test_bad_input_fails(self):
        def missing_activity(level):
            os.remove(os.path.join(level.write(), "activity", "activity.tcl"))

        def short_row(level):
            level.rows.append("u_core.extra\tNAND2x1_T\t1e-7\t0.0\t1e-9")
            level.write()

        def unknown_cell(level):
            level.rows.append(("u_core.odd", "ODDx1_T", 1e-7, 0.0, 0.0))
            level.write()

        def missing_figure(level):
            level.figures["power_mw"] = None
            level.write()

        def sum_off(level):
            level.extra_mw = 0.01
            level.write()

        def clock_over_internal(level):
            level.rows[0] = ("u_core.flop$_DFF_P_", "DFFx1_T", 0.5e-6, 0.2e-6, 1.0e-9)
            level.write()

        def bad_activity(level):
            level.write()
            with open(os.path.join(level.folder, "activity", "activity.tcl"), "r+") as handle:
                text = handle.read()
                handle.seek(0)
                handle.write('set "::so::activity(clk)" {2e+09\n' + text)

        cases = [(missing_activity, "cannot read"), (short_row, "not an instance row"),
                 (unknown_cell, "no class for cell ODDx1_T"), (missing_figure, "no figure power_mw"),
                 (sum_off, "within 0.1%"), (clock_over_internal, "exceeds its internal power"),
                 (bad_activity, "not an activity setting")]
        for number, (change, message) in enumerate(cases):
            with self.subTest(change.__name__):
                level = Level(self.root, f"blk{number}", ROWS)
                change(level)
                result = self.run_script("--signoff", level.folder)
                self.assertEqual(result.returncode, 1, result.stdout)
                self.assertIn("FAIL", result.stderr)
                self.assertIn(message, result.stderr)

    def test_top_without_limits_fails(self):
        _, arguments = self.top(limits=False)
        result = self.run_script(*arguments)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("no --limits", result.stderr)


if __name__ == "__main__":
    unittest.main()
