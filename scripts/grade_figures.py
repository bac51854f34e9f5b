#!/usr/bin/env python3
"""Figures of both speed grades side by side, from their sign-off reports

Reads report.json of each level's sign-off run of each grade and prints a
table of the main figures: period, slack, power of the workload and its
leakage share, static IR drop and die area. Power is sign-off's, at its
power corner (the typical one) and over the bench's workload run at the
grade's clock. The top's power holds each tile at its own run's power and
the SRAMs at their stated power; the block's leakage adds the eight tiles'
leakage to the top's.

    python3 scripts/grade_figures.py [--signoff build/signoff]

Exits 1 when a report is missing, has no verdict or lacks a figure.
"""
import argparse
import json
import os
import sys

GRADES = [("1.125 GHz product", ""), ("1.25 GHz grade", "_1250")]
ROWS = [
    ("verdict", None, "{}"),
    ("core period (ps)", "period_ns", "{:.0f}", 1000.0),
    ("setup slack, SS (ps)", "setup_slack_ns", "{:+.1f}", 1000.0),
    ("hold slack, FF (ps)", "hold_slack_ns", "{:+.1f}", 1000.0),
    ("workload power (mW)", "power_mw", "{:.2f}", 1.0),
    ("leakage power (uW)", "leakage_power_mw", "{:.1f}", 1000.0),
    ("static IR drop (%)", "ir_drop_pct", "{:.2f}", 1.0),
    ("die area (um2)", "die_area_um2", "{:.0f}", 1.0),
]
TILES = 8


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"grade figures: FAIL: {path}: {error}")
    if "verdict" not in report or "figures" not in report:
        sys.exit(f"grade figures: FAIL: {path} has no verdict or figures")
    return report


def value(report, row, path):
    if row[1] is None:
        return str(report["verdict"])
    figures = report["figures"]
    if row[1] not in figures:
        sys.exit(f"grade figures: FAIL: {path} has no figure {row[1]}")
    return row[2].format(figures[row[1]] * row[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    args = parser.parse_args()
    columns, reports = [], {}
    for grade, suffix in GRADES:
        for level in ("mlse_tile", "mlse_top"):
            path = os.path.join(args.signoff, level + suffix, "report.json")
            reports[(grade, level)] = (load(path), path)
            columns.append((grade, level))
    header = ["figure"] + [f"{level}, {grade}" for grade, level in columns]
    lines = [header]
    for row in ROWS:
        lines.append([row[0]] + [value(reports[column][0], row, reports[column][1]) for column in columns])
    block = ["block leakage, top and 8 tiles (uW)"]
    for grade, level in columns:
        if level == "mlse_tile":
            block.append("")
            continue
        top = reports[(grade, "mlse_top")][0]["figures"]["leakage_power_mw"]
        tile = reports[(grade, "mlse_tile")][0]["figures"]["leakage_power_mw"]
        block.append(f"{(top + TILES * tile) * 1000.0:.1f}")
    lines.append(block)
    widths = [max(len(line[i]) for line in lines) for i in range(len(header))]
    for number, line in enumerate(lines):
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
        if number == 0:
            print("  ".join("-" * width for width in widths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
