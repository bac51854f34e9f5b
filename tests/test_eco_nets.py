# Tests of the ECO nets found by function

import os
import shutil
import subprocess
import sys
import tempfile
import tomllib
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "eco_nets.py")
READER = os.path.join(ROOT, "scripts", "eco_request.py")
CASES = os.path.join(ROOT, "tests", "cases", "eco_nets")
LIBERTY = os.path.join(CASES, "cells.lib")

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import eco_nets  # noqa: E402

with open(os.path.join(CASES, "mlse_top.v")) as handle:
    NETLIST = handle.read()

REQUEST = """level = "mlse_top"
rtl = ["rtl/top/mlse_register_file.sv"]

[[cell]]
name = "hold"
kind = "AOI21"
[cell.pins]
A1 = "pin:@status_write"
A2 = "pin:u_wdata1/Y"
B = "new:flag_n"
Y = "new:hold"

[[cell]]
name = "flag"
kind = "DFF"
[cell.pins]
CLK = "keep"
D = "new:hold"
QN = "new:flag_n"

[[cell]]
name = "merge"
kind = "OAI21"
[cell.pins]
A1 = "pin:@status_access_n"
A2 = "new:flag_n"
B = "pin:u_read_dropped/Y"
Y = "new:merged"

[[reconnect]]
pin = "u_bridge.held_rdata[4]$_SDFFE_PP0P_/D"
net = "new:merged"
"""


AO22_CELL = """[[cell]]
name = "access_n"
kind = "AO22"
[cell.pins]
A1 = "pin:@status_access_n.0"
A2 = "tie:1"
B1 = "pin:@status_access_n.1"
B2 = "tie:1"
Y = "new:access_n"

[[cell]]
name = "merge"
"""
TERMS_REQUEST = REQUEST.replace('[[cell]]\nname = "merge"\n', AO22_CELL).replace(
    'A1 = "pin:@status_access_n"', 'A1 = "new:access_n"')

FLAGS = ("pending", "refused", "discarded", "dropped", "swap_valid")


def edit(text, old, new):
    if old not in text:
        raise AssertionError(f"test netlist lacks '{old}'")
    return text.replace(old, new)


def split_access(text, terms):
    """The netlist with the inverted STATUS access built only inside each
    flag's read cell, from the given term cells"""
    text = edit(text, "NAND2x1_ASAP7_75t_R u_status_access (.A(access), .B(status_hit), .Y(status_access_n));\n",
                "".join(f" {cell}\n" for cell in terms.values()))
    read = "NOR3x1_ASAP7_75t_R" if len(terms) == 2 else "NOR4xp25_ASAP7_75t_R"
    pins = "".join(f".{pin}({net}), " for pin, net in zip("ABC", terms))
    last = "CD"[len(terms) - 2]
    for flag in FLAGS:
        text = edit(text, f"NOR2x1_ASAP7_75t_R u_read_{flag} (.A(status_access_n), .B({flag}_n)",
                    f"{read} u_read_{flag} ({pins}.{last}({flag}_n)")
    return text


# Decode with the address split into a low and a high part, as the new
# release's synthesis left it, and split once more
TWO_TERMS = {
    "low_n": "NAND2x1_ASAP7_75t_R u_low (.A(access), .B(ones), .Y(low_n));",
    "high_n": "INVx1_ASAP7_75t_R u_high (.A(zeros), .Y(high_n));",
}
THREE_TERMS = {
    "access_n": "INVx1_ASAP7_75t_R u_access_n (.A(access), .Y(access_n));",
    "ones_n": "INVx1_ASAP7_75t_R u_ones_n (.A(ones), .Y(ones_n));",
    "high_n": "INVx1_ASAP7_75t_R u_high (.A(zeros), .Y(high_n));",
}


class EcoNets(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, self.folder)

    def netlist(self, text):
        path = os.path.join(self.folder, "final.v")
        with open(path, "w") as out:
            out.write(text)
        return path

    def run_script(self, text, *extra):
        return subprocess.run([sys.executable, SCRIPT, self.netlist(text), "--lib", LIBERTY, *extra],
                              capture_output=True, text=True)

    def assert_fails(self, result, message):
        self.assertEqual(result.returncode, 1, result.stderr)
        self.assertIn("eco nets: FAIL", result.stderr)
        self.assertIn(message, result.stderr)

    def test_finds_both_nets(self):
        result = self.run_script(NETLIST)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(result.stdout.split("\n")[:2], ["status_access_n pin:u_status_access/Y",
                                                         "status_write pin:u_status_write/Y"])
        self.assertIn("reaches the D cones of u_registers.discarded, u_registers.dropped", result.stderr)

    def test_renamed_cells_are_found_by_function(self):
        text = edit(NETLIST, "u_status_write (", "_30092_ (")
        text = edit(text, "u_status_access (", "_29498_ (")
        result = self.run_script(text, "--expect", "status_write=_30092_/Y", "status_access_n=_29498_/Y")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("status_write: pin:_30092_/Y as expected", result.stderr)

    def test_other_pin_than_expected_fails(self):
        result = self.run_script(NETLIST, "--expect", "status_write=_30092_/Y")
        self.assert_fails(result, "status_write is pin:u_status_write/Y, not pin:_30092_/Y")

    def test_one_net_is_the_first_term_and_ties_the_second(self):
        result = self.run_script(NETLIST, "--net", "status_access_n.0", "status_access_n.1")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(result.stdout.split("\n")[:2], ["status_access_n.0 pin:u_status_access/Y",
                                                        "status_access_n.1 tie:0"])

    def test_two_nets_are_found_as_terms(self):
        text = split_access(NETLIST, TWO_TERMS)
        result = self.run_script(text, "--net", "status_access_n")
        self.assert_fails(result, "no net of the base carries the inverted STATUS access")
        self.assertIn("or high_n | low_n, or low_n | !status_hit; a request takes an OR of two nets as the terms "
                      "status_access_n.0 and status_access_n.1", result.stderr)
        result = self.run_script(text, "--net", "status_access_n.0", "status_access_n.1")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(result.stdout.split("\n")[:2], ["status_access_n.0 pin:u_high/Y",
                                                        "status_access_n.1 pin:u_low/Y"])
        self.assertIn("reach the D cones of u_bridge.held_rdata[0], u_bridge.held_rdata[1]", result.stderr)

    def test_buffered_term_counts_as_the_net(self):
        text = split_access(NETLIST, TWO_TERMS)
        buffer = " BUFx2_ASAP7_75t_R u_high_buffer (.A(high_n), .Y(high_n_buffered));\nendmodule"
        text = edit(text, "endmodule", buffer)
        text = edit(text, "u_read_dropped (.A(low_n), .B(high_n)", "u_read_dropped (.A(low_n), .B(high_n_buffered)")
        result = self.run_script(text, "--net", "status_write", "--expect", "status_access_n.0=u_high/Y",
                                 "status_access_n.1=u_low/Y")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("buffered copies high_n_buffered", result.stderr)

    def test_three_terms_fail(self):
        result = self.run_script(split_access(NETLIST, THREE_TERMS), "--net", "status_access_n.0", "status_access_n.1")
        self.assert_fails(result, "no net of the base carries the inverted STATUS access (status_access_n), "
                                  "nor the OR of two nets")

    def test_two_pairs_of_terms_fail(self):
        text = split_access(NETLIST, TWO_TERMS)
        other = (" NAND2x1_ASAP7_75t_R u_low_other (.A(access), .B(zeros), .Y(low_other_n));\n"
                 " INVx1_ASAP7_75t_R u_high_other (.A(ones), .Y(high_other_n));\nendmodule")
        text = edit(text, "endmodule", other)
        text = edit(text, "u_read_swap_valid (.A(low_n), .B(high_n)",
                    "u_read_swap_valid (.A(low_other_n), .B(high_other_n)")
        result = self.run_script(text, "--net", "status_access_n.0", "status_access_n.1")
        self.assert_fails(result, "2 pairs of nets carry the inverted STATUS access (status_access_n) as an OR: "
                                  "high_n | low_n; high_other_n | low_other_n")

    def test_terms_that_no_flag_reads_fail(self):
        text = split_access(NETLIST, THREE_TERMS)
        side = (" NAND2x1_ASAP7_75t_R u_low (.A(access), .B(ones), .Y(low_n));\n"
                " NOR2x1_ASAP7_75t_R u_side (.A(low_n), .B(high_n), .Y(side));\nendmodule")
        text = edit(text, "endmodule", side)
        result = self.run_script(text, "--net", "status_access_n.0", "status_access_n.1")
        self.assert_fails(result, "is the OR of high_n | low_n, but no D cone of")

    def test_unknown_term_fails(self):
        result = self.run_script(NETLIST, "--net", "status_access_n.2")
        self.assert_fails(result, "no function is known for status_access_n.2")

    def test_missing_strobe_fails(self):
        text = edit(NETLIST, ".C(write), .Y(status_write)", ".C(seen), .Y(status_write)")
        result = self.run_script(text)
        self.assert_fails(result, "no net of the base carries the STATUS write strobe")

    def test_two_strobes_fail(self):
        copy = (" AND3x1_ASAP7_75t_R u_status_write_copy (.A(access), .B(status_hit), .C(write), "
                ".Y(status_write_copy));\nendmodule")
        text = edit(NETLIST, "endmodule", copy)
        text = edit(text, "u_dropped_clear (.A(status_write)", "u_dropped_clear (.A(status_write_copy)")
        result = self.run_script(text)
        self.assert_fails(result, "2 nets carry the STATUS write strobe")
        self.assertIn("status_write_copy from u_status_write_copy/Y", result.stderr)

    def test_buffered_copy_counts_as_the_net(self):
        buffer = " BUFx2_ASAP7_75t_R u_strobe_buffer (.A(status_write), .Y(status_write_buffered));\nendmodule"
        text = edit(NETLIST, "endmodule", buffer)
        text = edit(text, "u_dropped_clear (.A(status_write)", "u_dropped_clear (.A(status_write_buffered)")
        result = self.run_script(text)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("status_write pin:u_status_write/Y", result.stdout)
        self.assertIn("buffered copies status_write_buffered", result.stderr)

    def test_strobe_that_misses_one_flag_is_taken(self):
        text = edit(NETLIST, "u_dropped_clear (.A(status_write)", "u_dropped_clear (.A(access)")
        result = self.run_script(text)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("status_write: reaches the D cones of u_registers.discarded, u_registers.refused\n",
                      result.stderr)

    def test_strobe_that_misses_every_flag_fails(self):
        text = NETLIST
        for flag in ("refused", "discarded", "dropped"):
            text = edit(text, f"u_{flag}_clear (.A(status_write)", f"u_{flag}_clear (.A(access)")
        text = edit(text, "endmodule", " BUFx2_ASAP7_75t_R u_keep (.A(status_write), .Y(status_write_kept));\nendmodule")
        result = self.run_script(text, "--net", "status_write")
        self.assert_fails(result, "reaches the D pin of none of u_registers.discarded, u_registers.dropped, "
                                  "u_registers.refused")

    def test_flag_without_its_data_bit_fails(self):
        text = edit(NETLIST, "u_refused_clear (.A(status_write), .B(wdata1)",
                    "u_refused_clear (.A(status_write), .B(wdata2)")
        result = self.run_script(text)
        self.assert_fails(result, "D cone of u_registers.refused holds the status_write net but no output of "
                                  "u_bridge.held_wdata[1]")

    def test_net_made_of_two_nets_fails_with_a_hint(self):
        text = edit(NETLIST, "u_read_pending (.A(status_access_n)", "u_read_pending (.A(status_hit)")
        text = edit(text, "NAND2x1_ASAP7_75t_R u_status_access (.A(access), .B(status_hit), .Y(status_access_n));\n", "")
        for flag in ("refused", "discarded", "dropped", "swap_valid"):
            text = edit(text, f"u_read_{flag} (.A(status_access_n)", f"u_read_{flag} (.A(access)")
        result = self.run_script(text, "--net", "status_access_n")
        self.assert_fails(result, "no net of the base carries the inverted STATUS access")
        self.assertIn("a gate could make it as !access | !status_hit", result.stderr)

    def test_both_failures_are_reported(self):
        text = edit(NETLIST, ".C(write), .Y(status_write)", ".C(seen), .Y(status_write)")
        text = edit(text, "NAND2x1_ASAP7_75t_R u_status_access", "AND2x2_ASAP7_75t_R u_status_access")
        result = self.run_script(text)
        self.assert_fails(result, "inverted STATUS access (status_access_n); its complement is on status_access_n")
        self.assertIn("; no net of the base carries the STATUS write strobe (status_write)", result.stderr)

    def test_complement_only_fails_with_a_hint(self):
        text = edit(NETLIST, "NAND2x1_ASAP7_75t_R u_status_access", "AND2x2_ASAP7_75t_R u_status_access")
        result = self.run_script(text, "--net", "status_access_n")
        self.assert_fails(result, "no net of the base carries the inverted STATUS access")
        self.assertIn("its complement is on status_access_n", result.stderr)

    def test_missing_register_fails(self):
        text = edit(NETLIST, "\\u_bridge.ack_level$_SDFFE_PP0P_ ", "\\u_bridge.ack_seen$_SDFFE_PP0P_ ")
        result = self.run_script(text)
        self.assert_fails(result, "register u_bridge.ack_level is not in the base")

    def test_unreadable_netlist_fails(self):
        result = self.run_script(edit(NETLIST, "endmodule", ""))
        self.assert_fails(result, "no endmodule")

    def test_unknown_net_fails(self):
        result = self.run_script(NETLIST, "--net", "status_read")
        self.assert_fails(result, "no function is known for status_read")

    def test_functions(self):
        full = 0b1111
        inputs = {"A": 0b1100, "B": 0b1010}
        cases = {"(A * B)": 0b1000, "(!A) + (!B)": 0b0111, "A ^ B": 0b0110, "A B": 0b1000,
                 "A' + B": 0b1011, "!(A | B)": 0b0001, "1": 0b1111, "A * !B + !A * B": 0b0110}
        for text, expected in cases.items():
            self.assertEqual(eco_nets.evaluate(eco_nets.parse_function(text), inputs, full), expected, text)
        with self.assertRaises(eco_nets.NetsError):
            eco_nets.parse_function("(A * B")


class RequestPlaceholders(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, self.folder)
        os.makedirs(os.path.join(self.folder, "rtl", "top"))
        with open(os.path.join(self.folder, "rtl", "top", "mlse_register_file.sv"), "w") as out:
            out.write("// Register file\n")
        self.base = os.path.join(self.folder, "final.v")
        with open(self.base, "w") as out:
            out.write(NETLIST)

    def read(self, text, *extra):
        path = os.path.join(self.folder, "request.toml")
        with open(path, "w") as out:
            out.write(text)
        return subprocess.run([sys.executable, READER, path, *extra], capture_output=True, text=True)

    def test_placeholders_resolve_into_tcl_and_request(self):
        tcl = os.path.join(self.folder, "request.tcl")
        resolved = os.path.join(self.folder, "resolved.toml")
        result = self.read(REQUEST, "--level", "mlse_top", "--base", self.base, "--lib", LIBERTY,
                           "--tcl", tcl, "--resolved", resolved)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("pin:@status_write is pin:u_status_write/Y", result.stderr)
        with open(tcl) as handle:
            text = handle.read()
        self.assertIn("A1 {pin:u_status_write/Y}", text)
        self.assertIn("A1 {pin:u_status_access/Y}", text)
        self.assertNotIn("@", text.split("set eco::level")[1])
        with open(resolved, "rb") as handle:
            request = tomllib.load(handle)
        self.assertEqual(request["cell"][2]["pins"]["A1"], "pin:u_status_access/Y")
        self.assertTrue(os.path.isfile(request["rtl"][0]))
        check = subprocess.run([sys.executable, READER, resolved, "--level", "mlse_top"],
                               capture_output=True, text=True)
        self.assertEqual(check.returncode, 0, check.stderr)

    def test_terms_resolve_into_pins_or_a_tie(self):
        resolved = os.path.join(self.folder, "resolved.toml")
        result = self.read(TERMS_REQUEST, "--level", "mlse_top", "--base", self.base, "--lib", LIBERTY,
                           "--resolved", resolved)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("pin:@status_access_n.1 is tie:0", result.stderr)
        with open(resolved, "rb") as handle:
            pins = tomllib.load(handle)["cell"][2]["pins"]
        self.assertEqual((pins["A1"], pins["B1"]), ("pin:u_status_access/Y", "tie:0"))

        with open(self.base, "w") as out:
            out.write(split_access(NETLIST, TWO_TERMS))
        result = self.read(TERMS_REQUEST, "--level", "mlse_top", "--base", self.base, "--lib", LIBERTY,
                           "--resolved", resolved)
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(resolved, "rb") as handle:
            pins = tomllib.load(handle)["cell"][2]["pins"]
        self.assertEqual((pins["A1"], pins["B1"]), ("pin:u_high/Y", "pin:u_low/Y"))

    def test_whole_net_on_a_split_base_writes_nothing(self):
        with open(self.base, "w") as out:
            out.write(split_access(NETLIST, TWO_TERMS))
        tcl = os.path.join(self.folder, "request.tcl")
        result = self.read(REQUEST, "--base", self.base, "--lib", LIBERTY, "--tcl", tcl)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no net of the base carries the inverted STATUS access", result.stderr)
        self.assertFalse(os.path.exists(tcl))

    def test_unknown_term_in_request_fails(self):
        result = self.read(TERMS_REQUEST.replace("pin:@status_access_n.1", "pin:@status_access_n.2"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("not understood", result.stderr)

    def test_check_alone_reads_no_netlist(self):
        result = self.read(REQUEST, "--level", "mlse_top")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertNotIn("eco nets:", result.stderr)

    def test_unknown_function_fails(self):
        result = self.read(REQUEST.replace("pin:@status_write", "pin:@status_read"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("no function is known for status_read", result.stderr)

    def test_bad_base_writes_nothing(self):
        with open(self.base, "w") as out:
            out.write(edit(NETLIST, ".C(write), .Y(status_write)", ".C(seen), .Y(status_write)"))
        tcl = os.path.join(self.folder, "request.tcl")
        result = self.read(REQUEST, "--base", self.base, "--lib", LIBERTY, "--tcl", tcl)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no net of the base carries the STATUS write strobe", result.stderr)
        self.assertFalse(os.path.exists(tcl))

    def test_missing_base_fails(self):
        tcl = os.path.join(self.folder, "request.tcl")
        result = self.read(REQUEST, "--base", os.path.join(self.folder, "none.v"), "--lib", LIBERTY, "--tcl", tcl)
        self.assertEqual(result.returncode, 1)
        self.assertIn("there is no base netlist", result.stderr)

    def test_committed_request_names_its_nets_by_function(self):
        path = os.path.join(ROOT, "eco", "top_status_overflow", "request.toml")
        result = subprocess.run([sys.executable, READER, path, "--level", "mlse_top"], capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(path, "rb") as handle:
            request = tomllib.load(handle)
        references = [value for cell in request["cell"] for value in cell["pins"].values()]
        self.assertIn("pin:@status_write", references)
        self.assertIn("pin:@status_access_n.0", references)
        self.assertIn("pin:@status_access_n.1", references)
        self.assertFalse([value for value in references if value.startswith("pin:_")])


if __name__ == "__main__":
    unittest.main()
