# Tests of the split of a register's loads in an ECO request

import os
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
LIBERTY = os.path.join(CASES, "eco_nets", "cells.lib")
NETLIST = os.path.join(CASES, "eco_split", "mlse_top.v")

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import eco_netlist  # noqa: E402
import eco_nets  # noqa: E402
import eco_request  # noqa: E402

KEEP = {"u_scheduler.request"}


def splitter(text):
    folder = os.path.join(os.environ.get("TMPDIR", "/tmp"), f"eco_split_{os.getpid()}")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "mlse_top.v")
    with open(path, "w") as handle:
        handle.write(text)
    netlist = eco_netlist.Netlist(path)
    views = eco_netlist.read_liberty([LIBERTY], {instance.cell for instance in netlist.order})
    return eco_nets.Splitter(eco_nets.Graph(netlist, views))


class SplitTest(unittest.TestCase):
    def setUp(self):
        with open(NETLIST) as handle:
            self.text = handle.read()

    def test_dispatch_loads_move_and_requests_and_hold_stay(self):
        print("eco split: dispatch loads of engine 0 move, its request and hold stay", flush=True)
        moved = splitter(self.text).loads("u_scheduler.read_active[0]", KEEP, "test")
        self.assertEqual(sorted(moved), [("u_any", "A", False), ("u_first", "A", True), ("u_second", "B", False)])

    def test_second_engine_moves_its_own_dispatch_only(self):
        print("eco split: engine 1 moves its dispatch and the any-ready load", flush=True)
        moved = splitter(self.text).loads("u_scheduler.read_active[1]", KEEP, "test")
        self.assertEqual(sorted(moved), [("u_any", "B", False), ("u_second", "A", True)])

    def test_gate_feeding_both_kinds_fails(self):
        print("eco split: an AND that feeds a request and a dispatch register cannot be split", flush=True)
        text = self.text.replace(".D(ring0_d), .QN()", ".D(request0_d), .QN()")
        with self.assertRaisesRegex(eco_nets.NetsError, "u_want0/A .* feeds both kept and changed"):
            splitter(text).loads("u_scheduler.read_active[0]", KEEP, "test")

    def test_register_with_only_kept_loads_fails(self):
        print("eco split: a register whose loads are all kept has nothing to split", flush=True)
        with self.assertRaisesRegex(eco_nets.NetsError, "no load of .* reaches a register other than"):
            splitter(self.text).loads("u_scheduler.read_active[0]",
                                      KEEP | {"u_scheduler.read_ring", "u_scheduler.read_active"}, "test")

    def test_missing_register_fails(self):
        print("eco split: an unknown register fails", flush=True)
        with self.assertRaisesRegex(eco_nets.NetsError, "is not in the base"):
            splitter(self.text).loads("u_scheduler.read_active[2]", KEEP, "test")

    def test_request_expands_splits_into_reconnects(self):
        print("eco split: the request's split becomes reconnects and an unused side drops its cell", flush=True)
        request = {
            "level": "mlse_top", "rtl": [],
            "cell": [
                {"name": "busy", "kind": "NAND2", "pins": {"A": "pin:x/QN", "B": "tie:1", "Y": "new:busy"}},
                {"name": "ready", "kind": "INV", "pins": {"A": "new:busy", "Y": "new:ready"}},
                {"name": "other", "kind": "INV", "pins": {"A": "new:busy", "Y": "new:other"}},
            ],
            "reconnect": [{"pin": "u_hold0/B", "net": "new:other"}],
            "split": [{"name": "dispatch", "register": "u_scheduler.read_active[1]", "keep": sorted(KEEP),
                       "value": "new:busy", "value_n": "new:ready"}],
        }
        eco_request.expand_splits(request, NETLIST, [LIBERTY])
        self.assertEqual(sorted(request["reconnect"][1:], key=lambda entry: entry["pin"]),
                         [{"pin": "u_any/B", "net": "new:busy"}, {"pin": "u_second/A", "net": "new:ready"}])
        self.assertEqual([cell["name"] for cell in request["cell"]], ["busy", "ready", "other"])

    def test_side_that_no_load_takes_drops_its_cell(self):
        print("eco split: with every moved load on the true side, the complement's cell is left out", flush=True)
        text = self.text.replace("u_second (.A(active1_n)", "u_second (.A(active1)")
        path = os.path.join(os.environ.get("TMPDIR", "/tmp"), f"eco_split_side_{os.getpid()}.v")
        with open(path, "w") as handle:
            handle.write(text)
        request = {
            "level": "mlse_top", "rtl": [],
            "cell": [
                {"name": "busy", "kind": "NAND2", "pins": {"A": "pin:x/QN", "B": "tie:1", "Y": "new:busy"}},
                {"name": "ready", "kind": "INV", "pins": {"A": "new:busy", "Y": "new:ready"}},
            ],
            "split": [{"name": "dispatch", "register": "u_scheduler.read_active[1]", "keep": sorted(KEEP),
                       "value": "new:busy", "value_n": "new:ready"}],
        }
        eco_request.expand_splits(request, path, [LIBERTY])
        os.remove(path)
        self.assertEqual([cell["name"] for cell in request["cell"]], ["busy"])
        self.assertEqual(sorted(entry["pin"] for entry in request["reconnect"]), ["u_any/B", "u_second/A"])

    def test_split_that_reconnects_a_pin_twice_fails(self):
        print("eco split: a moved pin that the request also reconnects fails", flush=True)
        request = {"level": "mlse_top", "rtl": [], "cell": [],
                   "reconnect": [{"pin": "u_any/B", "net": "new:other"}],
                   "split": [{"name": "dispatch", "register": "u_scheduler.read_active[1]", "keep": sorted(KEEP),
                              "value": "new:busy", "value_n": "new:ready"}]}
        with self.assertRaisesRegex(eco_request.RequestError, "u_any/B is also reconnected"):
            eco_request.expand_splits(request, NETLIST, [LIBERTY])


if __name__ == "__main__":
    unittest.main()
