#!/usr/bin/env python3
"""Clock and port figures of a top, from its sign-off run's timing tables

Reads the table that sign-off's static timing wrote for each corner of the
func mode (timing/func/SS, TT and FF, sta.tsv) of one sign-off run folder
and prints, for each corner:

* for each clock, its registers' clock arrivals (count, mean, earliest,
  latest and their spread, the skew over all registers, with no derate)
  and the worst slew at one of those registers' clock pins;
* the worst slew at the SRAMs' clock pins (macro clock pins other than the
  tiles');

and, over the three corners, the worst setup and hold slack at each group
of ports of the MLSE block interface. An output group is read at its own
ports as ends. The sample input is read over the ends whose worst path
starts at one of its bits; the line gives how many ends that is.

    python3 scripts/top_figures.py build/signoff/mlse_top

The tables hold sign-off's own extraction and effective constraints. Exits
1 when a table is missing, does not end in its end row, has a row of a
used kind that does not parse, or lacks a clock, a register or a port
group.
"""
import argparse
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
# Port groups: (name, ports matched at the start or the end of a path)
GROUPS = [
    ("in_data", "start", r"in_data\["),
    ("out_valid, out_data, out_window, out_word", "end", r"out_(valid|data|window|word)(\[|$)"),
    ("reg_ack, reg_rdata", "end", r"reg_(ack|rdata)(\[|$)"),
    ("scan_out", "end", r"scan_out\["),
]
SRAM_CLOCK = re.compile(r"u_ram/clk$")


def fail(message):
    sys.exit(f"top figures: FAIL: {message}")


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line}: {text!r} is not a number")


def read_table(path):
    """The sinks, register clock pins and slacks of one corner's table"""
    sinks, registers, slacks = {}, {}, []
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        for line, text in enumerate(handle, 1):
            fields = text.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "end":
                ended = True
            elif kind == "sink":
                if len(fields) != 4:
                    fail(f"{path}:{line}: sink row of {len(fields)} fields")
                sinks.setdefault(fields[1], {})[fields[2]] = number(fields[3], path, line) * 1000.0
            elif kind == "register":
                if len(fields) != 8:
                    fail(f"{path}:{line}: register row of {len(fields)} fields")
                slew = max(number(fields[6], path, line), number(fields[7], path, line)) * 1000.0
                registers[fields[1]] = (fields[2] == "1", slew)
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    fail(f"{path}:{line}: slack row does not parse")
                slacks.append((fields[1], number(fields[4], path, line) * 1000.0, fields[5], fields[6]))
    if not ended:
        fail(f"{path}: no end row, the table is cut short")
    if not sinks or not registers or not slacks:
        fail(f"{path}: no sink, register or slack rows")
    return sinks, registers, slacks


def clocks(corner, sinks, registers, path):
    lines = []
    for clock in sorted(sinks):
        arrivals = sinks[clock]
        pins = [pin for pin in arrivals if pin in registers and not registers[pin][0]]
        if len(pins) != len(arrivals):
            fail(f"{path}: {len(arrivals) - len(pins)} sinks of {clock} have no register row")
        values = list(arrivals.values())
        slew_pin = max(pins, key=lambda pin: registers[pin][1])
        lines.append(f"{corner} {clock}: {len(values)} registers, arrival mean {sum(values) / len(values):.1f}, "
                     f"earliest {min(values):.1f}, latest {max(values):.1f}, skew {max(values) - min(values):.1f} ps; "
                     f"worst clock pin slew {registers[slew_pin][1]:.1f} ps ({slew_pin})")
    srams = [pin for pin, (macro, _) in registers.items() if macro and SRAM_CLOCK.search(pin)]
    if not srams:
        fail(f"{path}: no SRAM clock pin among the registers")
    worst = max(srams, key=lambda pin: registers[pin][1])
    lines.append(f"{corner} SRAM clock pins: {len(srams)}, worst slew {registers[worst][1]:.1f} ps ({worst})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="a top's sign-off run folder, such as build/signoff/mlse_top")
    args = parser.parse_args()
    print(f"top figures: {args.run}, func mode")
    worst = {}
    for corner in CORNERS:
        path = os.path.join(args.run, "timing", "func", corner, "sta.tsv")
        sinks, registers, slacks = read_table(path)
        for line in clocks(corner, sinks, registers, path):
            print(line)
        for name, side, pattern in GROUPS:
            match = re.compile(pattern)
            for check, slack, end, start in slacks:
                port = start if side == "start" else end
                if not match.match(port):
                    continue
                key = (name, check)
                entry = worst.setdefault(key, {"ends": {}, "slack": None})
                entry["ends"].setdefault(corner, set()).add(end)
                if entry["slack"] is None or slack < entry["slack"][0]:
                    entry["slack"] = (slack, port, corner)
    for name, side, _ in GROUPS:
        if (name, "max") not in worst:
            fail(f"no setup slack at {name}")
        parts = []
        for check, label in (("max", "setup"), ("min", "hold")):
            entry = worst.get((name, check))
            if entry is None:
                parts.append(f"{label} not timed")
                continue
            slack, port, corner = entry["slack"]
            ends = max(len(ends) for ends in entry["ends"].values())
            parts.append(f"{label} {slack:+.1f} ps ({port}, {corner}, {ends} ends)")
        print(f"ports {name}: " + "; ".join(parts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
