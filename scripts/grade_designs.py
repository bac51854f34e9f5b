#!/usr/bin/env python3
"""Write the design files of the 1.25 GHz speed grade from the product's.

The grade has the same RTL, bench runs and flow as the 1.125 GHz product.
Its design files differ only in the core clock: period and target of 0.8 ns
in place of 0.889 ns, and every bench run clocked at that period
(+period_ns=0.8), so that the workload's power is taken at the grade's
clock. The files written here are generated: edit design.json or
designs/mlse_tile.json and run this script again.

    python3 scripts/grade_designs.py           write both files
    python3 scripts/grade_designs.py --check   fail if a committed file differs
"""
import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PRODUCT_NS = 0.889
GRADE_NS = 0.8
GRADES = [
    ("design.json", "designs/mlse_top_1250.json"),
    ("designs/mlse_tile.json", "designs/mlse_tile_1250.json"),
]


def grade_design(product):
    design = json.loads(json.dumps(product))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit("grade_designs: FAIL: expected one clock on port clk")
    clock = clocks[0]
    if clock["period_ns"] != PRODUCT_NS or clock["target_ns"] != PRODUCT_NS:
        raise SystemExit(f"grade_designs: FAIL: the product's clk is not {PRODUCT_NS} ns")
    clock["period_ns"] = GRADE_NS
    clock["target_ns"] = GRADE_NS
    runs = design["bench"]["plusargs"]
    if not runs or any("period_ns" in run for run in runs):
        raise SystemExit("grade_designs: FAIL: no bench runs, or a run that sets its own period")
    design["bench"]["plusargs"] = [f"{run} +period_ns={GRADE_NS}" for run in runs]
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    parser.add_argument("--root", type=Path, default=ROOT)
    args = parser.parse_args()
    failed = False
    for source, target in GRADES:
        text = grade_design(json.loads((args.root / source).read_text()))
        path = args.root / target
        if args.check:
            if not path.exists() or path.read_text() != text:
                print(f"grade_designs: FAIL: {target} differs from what {source} gives; run scripts/grade_designs.py")
                failed = True
            else:
                print(f"grade_designs: {target} matches {source}")
        else:
            path.write_text(text)
            print(f"grade_designs: wrote {target} from {source}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
