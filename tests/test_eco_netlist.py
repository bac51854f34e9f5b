# Tests of the ECO netlist patcher

import os
import re
import shutil
import subprocess
import sys
import tempfile
import textwrap
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "eco_netlist.py")

CELLS = {
    "INVx1_ASAP7_75t_R": ({"A": "input", "Y": "output"}, {"Y": "!A"}),
    "BUFx2_ASAP7_75t_R": ({"A": "input", "Y": "output"}, {"Y": "A"}),
    "NAND2x1_ASAP7_75t_R": ({"A": "input", "B": "input", "Y": "output"}, {"Y": "(!A) + (!B)"}),
    "NOR2x1_ASAP7_75t_R": ({"A": "input", "B": "input", "Y": "output"}, {"Y": "(!A * !B)"}),
    "AOI21x1_ASAP7_75t_R": ({"A1": "input", "A2": "input", "B": "input", "Y": "output"}, {}),
    "OAI21x1_ASAP7_75t_R": ({"A1": "input", "A2": "input", "B": "input", "Y": "output"}, {}),
    "AO22x1_ASAP7_75t_R": ({"A1": "input", "A2": "input", "B1": "input", "B2": "input", "Y": "output"}, {}),
    "XOR2x1_ASAP7_75t_R": ({"A": "input", "B": "input", "Y": "output"}, {}),
    "DFFHQNx1_ASAP7_75t_R": ({"CLK": "input", "D": "input", "QN": "output"}, {}),
    "DFFASRHQNx1_ASAP7_75t_R": ({"CLK": "input", "D": "input", "RESETN": "input", "SETN": "input",
                                 "QN": "output"}, {}),
    "SDFHx1_ASAP7_75t_R": ({"CLK": "input", "D": "input", "SE": "input", "SI": "input", "QN": "output"}, {}),
    "TIELOx1_ASAP7_75t_R": ({"L": "output"}, {"L": "0"}),
    "TIEHIx1_ASAP7_75t_R": ({"H": "output"}, {"H": "1"}),
}


def liberty():
    lines = ["library (test) {", "  type (word) { base_type : array; bit_width : 4; bit_from : 3; bit_to : 0; }"]
    for cell, (pins, functions) in CELLS.items():
        lines.append(f"  cell ({cell}) {{")
        lines.append("    pg_pin (VDD) { pg_type : primary_power; }")
        for pin, direction in pins.items():
            lines.append(f"    pin ({pin}) {{")
            lines.append(f"      direction : {direction};")
            if pin == "CLK":
                lines.append("      clock : true;")
            if pin in functions:
                lines.append(f"      function : \"{functions[pin]}\";")
            lines.append("      timing () { related_pin : \"A\"; }")
            lines.append("    }")
        lines.append("  }")
    lines += ["  cell (ram) {", "    bus (rd_out) { bus_type : word; direction : output; }",
              "    pin (clk) { direction : input; clock : true; }", "  }", "}"]
    return "\n".join(lines) + "\n"


NETLIST = textwrap.dedent("""\
    module top (clk,
        go,
        result,
        data);
     input clk;
     input go;
     output result;
     output [1:0] data;

     wire _1_;
     wire _2_;
     wire _3_;
     wire \\u_a.q ;
     wire spare_00_low;
     wire spare_00_high;

     SDFHx1_ASAP7_75t_R \\u_a.flag$_DFF_P_  (.CLK(clk),
        .QN(_1_),
        .D(go),
        .SE(1'b0),
        .SI(1'b0));
     INVx1_ASAP7_75t_R _10_ (.A(_1_),
        .Y(_2_));
     BUFx2_ASAP7_75t_R _11_ (.A(_2_),
        .Y(result));
     ram u_ram (.rd_out({_3_,
        \\u_a.q ,
        data[1],
        data[0]}),
        .clk(clk));
     TIELOx1_ASAP7_75t_R spare_00_tielo (.L(spare_00_low));
     TIEHIx1_ASAP7_75t_R spare_00_tiehi (.H(spare_00_high));
     NAND2x1_ASAP7_75t_R spare_00_nand2 (.A(spare_00_low),
        .B(spare_00_low));
     DFFHQNx1_ASAP7_75t_R spare_00_dff (.CLK(spare_00_low),
        .D(spare_00_low));
     DFFASRHQNx1_ASAP7_75t_R spare_00_dffr (.CLK(spare_00_low),
        .D(spare_00_low),
        .RESETN(spare_00_high),
        .SETN(spare_00_high));
    endmodule
    """)

REQUEST = textwrap.dedent("""\
    # Result held one more cycle
    level = "top"
    rtl = ["rtl/top.sv"]

    [[cell]]
    name = "hold"
    kind = "DFF"
    [cell.pins]
    CLK = "clock:u_a.flag$_DFF_P_"
    D = "new:hold_next"
    QN = "new:hold_n"

    [[cell]]
    name = "merge"
    kind = "NAND2"
    [cell.pins]
    A = "pin:u_a.flag$_DFF_P_/QN"
    B = "pin:u_ram/rd_out[2]"
    Y = "new:hold_next"

    [[reconnect]]
    pin = "_11_/A"
    net = "new:hold_n"
    """)


class EcoNetlist(unittest.TestCase):
    def setUp(self):
        self.root = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, self.root)
        self.lib = self.write("cells.lib", liberty())
        self.netlist = self.write("final.v", NETLIST)
        os.makedirs(os.path.join(self.root, "request", "rtl"))
        self.write("request/rtl/top.sv", "module top; endmodule\n")

    def write(self, name, text):
        path = os.path.join(self.root, name)
        with open(path, "w") as stream:
            stream.write(text)
        return path

    def run_eco(self, request, spares=None):
        self.write("request/request.toml", request)
        output = os.path.join(self.root, "patched.v")
        command = [sys.executable, SCRIPT, os.path.join(self.root, "request"), self.netlist, "-o", output,
                   "--lib", self.lib]
        if spares is not None:
            command += ["--spares", self.write("spares.tsv", spares)]
        result = subprocess.run(command, capture_output=True, text=True)
        text = ""
        if result.returncode == 0:
            with open(output) as stream:
                text = stream.read()
        return result, text

    def assert_fails(self, request, message, spares=None):
        result, _ = self.run_eco(request, spares)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("eco: FAIL", result.stderr)
        self.assertIn(message, result.stderr)

    def test_new_cells_and_reconnect(self):
        result, text = self.run_eco(REQUEST)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("eco: wrote", result.stdout)
        self.assertIn("DFFHQNx1_ASAP7_75t_R eco_hold (.CLK(clk),\n    .D(eco_net_hold_next),\n    .QN(eco_net_hold_n));",
                      text)
        self.assertIn("NAND2x1_ASAP7_75t_R eco_merge (.A(_1_),\n    .B(\\u_a.q ),", text)
        self.assertIn("INVx1_ASAP7_75t_R _10_ (.A(_1_),", text)
        self.assertIn("BUFx2_ASAP7_75t_R _11_ (.A(eco_net_hold_n),", text)
        self.assertIn(" wire eco_net_hold_n;", text)
        self.assertIn("\\u_a.flag$_DFF_P_  (.CLK(clk),", text)

    def test_ties_and_ports_as_constants(self):
        request = REQUEST.replace('B = "pin:u_ram/rd_out[2]"', 'B = "tie:1"')
        request = request.replace('A = "pin:u_a.flag$_DFF_P_/QN"', 'A = "port:go"')
        result, text = self.run_eco(request)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("eco_merge (.A(go),\n    .B(1'b1),", text)

    def test_spares_are_rewired(self):
        request = REQUEST.replace('B = "pin:u_ram/rd_out[2]"', 'B = "tie:1"')
        result, text = self.run_eco(request, "hold\tspare_00_dff\nmerge spare_00_nand2  # one group\n")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("DFFHQNx1_ASAP7_75t_R spare_00_dff (.CLK(clk),\n    .D(eco_net_hold_next),\n"
                      "    .QN(eco_net_hold_n));", text)
        self.assertIn("NAND2x1_ASAP7_75t_R spare_00_nand2 (.A(_1_),\n    .B(spare_00_high),\n"
                      "    .Y(eco_net_hold_next));", text)
        self.assertNotIn("eco_hold", text)
        self.assertEqual(len(re.findall(r"spare_00_dffr", text)), 1)

    def test_missing_instance_fails(self):
        self.assert_fails(REQUEST.replace("pin:u_a.flag$_DFF_P_/QN", "pin:u_b.flag$_DFF_P_/QN"),
                          "no instance u_b.flag$_DFF_P_")

    def test_missing_pin_fails(self):
        self.assert_fails(REQUEST.replace("u_a.flag$_DFF_P_/QN", "u_a.flag$_DFF_P_/Q"), "has no pin Q")

    def test_reconnect_of_an_output_fails(self):
        self.assert_fails(REQUEST.replace('pin = "_11_/A"', 'pin = "_11_/Y"'), "is an output pin")

    def test_cell_output_on_a_base_net_fails(self):
        self.assert_fails(REQUEST.replace('Y = "new:hold_next"', 'Y = "pin:_10_/Y"'),
                          "must drive a new net or be open")

    def test_new_net_without_driver_fails(self):
        self.assert_fails(REQUEST.replace('net = "new:hold_n"', 'net = "new:hold_q"'), "new net hold_q has no driver")

    def test_new_net_driven_twice_fails(self):
        self.assert_fails(REQUEST.replace('QN = "new:hold_n"', 'QN = "new:hold_next"'), "is driven by")

    def test_new_net_without_load_fails(self):
        self.assert_fails(REQUEST.replace('net = "new:hold_n"', 'net = "port:go"'), "new nets with no load: hold_n")

    def test_missing_cell_pin_fails(self):
        self.assert_fails(REQUEST.replace('B = "pin:u_ram/rd_out[2]"\n', ""), "pins missing ['B']")

    def test_bus_bit_outside_fails(self):
        self.assert_fails(REQUEST.replace("rd_out[2]", "rd_out[4]"), "bit 4 is outside")

    def test_missing_port_fails(self):
        self.assert_fails(REQUEST.replace('B = "pin:u_ram/rd_out[2]"', 'B = "port:stop"'), "no port stop")

    def test_unreadable_bit_fails(self):
        self.assert_fails(REQUEST.replace("rd_out[2]", "rd_out[two]"), "cannot read bit")

    def test_second_module_fails(self):
        self.write("final.v", NETLIST + "module other;\nendmodule\n")
        self.assert_fails(REQUEST, "one flat module expected")

    def test_unknown_kind_fails(self):
        self.assert_fails(REQUEST.replace('kind = "NAND2"', 'kind = "NAND3"'), "has kind NAND3")

    def test_other_level_fails(self):
        self.assert_fails(REQUEST.replace('level = "top"', 'level = "mlse_tile"'), "the netlist holds top")

    def test_open_input_fails(self):
        self.assert_fails(REQUEST.replace('B = "pin:u_ram/rd_out[2]"', 'B = "open"'), "input B is open")

    def test_spare_of_another_kind_fails(self):
        self.assert_fails(REQUEST, "is DFFASRHQNx1_ASAP7_75t_R, not DFFHQNx1_ASAP7_75t_R",
                          "hold spare_00_dffr\nmerge spare_00_nand2\n")

    def test_spare_in_use_fails(self):
        self.write("final.v", NETLIST.replace("spare_00_nand2 (.A(spare_00_low)", "spare_00_nand2 (.A(_1_)"))
        self.assert_fails(REQUEST, "input A is on _1_, not on a tie net", "hold spare_00_dff\nmerge spare_00_nand2\n")

    def test_clocked_spare_keeps_its_clock(self):
        self.write("final.v", NETLIST.replace("spare_00_dff (.CLK(spare_00_low)", "spare_00_dff (.CLK(clk)"))
        request = REQUEST.replace('CLK = "clock:u_a.flag$_DFF_P_"', 'CLK = "keep"')
        self.assertNotEqual(request, REQUEST)
        result, text = self.run_eco(request, "hold spare_00_dff\nmerge spare_00_nand2\n")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("DFFHQNx1_ASAP7_75t_R spare_00_dff (.CLK(clk),", text)

    def test_new_cell_keeps_the_clock_port(self):
        request = REQUEST.replace('CLK = "clock:u_a.flag$_DFF_P_"', 'CLK = "keep"')
        result, text = self.run_eco(request)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("eco_hold (.CLK(clk),", text)

    def test_unmapped_cell_fails(self):
        self.assert_fails(REQUEST, "no spare for merge", "hold spare_00_dff\n")


if __name__ == "__main__":
    unittest.main()
