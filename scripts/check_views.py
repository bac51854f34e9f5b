#!/usr/bin/env python3
"""Corner order of a level's timing views

A level's Liberty views must each be written in a timing session that holds
one corner alone. With several corners loaded, the fast view takes the slow
corner's clock-to-output and insertion delay, and the level above then reads
hold from it with far too much margin. This check reads the slow, typical and
fast views of one level and asks, for every arc from the clock (clock to
output, and the insertion delays), that its smallest table value falls from
slow to typical to fast, and that the fast one is at most RATIO of the slow
one. It fails on a missing file, on a view with no such arc, on an arc that
one view has and another lacks, and on an arc out of order.
"""

import argparse
import re
import sys

CLOCK_ARCS = {"rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path"}
TABLES = {"cell_rise", "cell_fall"}

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
BUS = re.compile(r'^\s*bus\s*\(\s*"?([^")\s]+)"?\s*\)')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";\s]+)"?\s*;')
TYPE = re.compile(r'^\s*timing_type\s*:\s*"?(\w+)"?\s*;')
TABLE = re.compile(r'^\s*(\w+)\s*\(\s*[\w]*\s*\)\s*\{')
VALUES = re.compile(r'values\s*\(\s*"\s*([-+0-9.eE]+)')


class ViewError(Exception):
    pass


def clock_arcs(path):
    """Smallest value of each clock arc's delay table, by (pin, related pin, type, table, ordinal)"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    arcs = {}
    pin = related = kind = table = None
    for number, line in enumerate(lines, 1):
        match = PIN.match(line) or BUS.match(line)
        if match:
            pin, related, kind, table = match.group(1), None, None, None
            continue
        if re.match(r'^\s*timing\s*\(\s*\)\s*\{', line):
            related = kind = table = None
            continue
        match = RELATED.match(line)
        if match:
            related = match.group(1)
            continue
        match = TYPE.match(line)
        if match:
            kind = match.group(1)
            continue
        match = TABLE.match(line)
        if match:
            table = match.group(1)
            if table in TABLES and kind in CLOCK_ARCS:
                # values() is on this line or the next ones
                for look in lines[number - 1:number + 3]:
                    found = VALUES.search(look)
                    if found:
                        # A pin may have several timing groups of one
                        # kind (under different conditions): count them
                        ordinal = 1
                        while (pin, related, kind, table, ordinal) in arcs:
                            ordinal += 1
                        arcs[(pin, related, kind, table, ordinal)] = float(found.group(1))
                        break
                else:
                    raise ViewError(f"{path}:{number}: no values for {table} of {pin}")
    if not arcs:
        raise ViewError(f"{path}: no clock-to-output or insertion delay arc")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--ratio", type=float, default=0.9,
                        help="largest fast to slow ratio of an arc (default 0.9)")
    args = parser.parse_args()

    try:
        views = {corner: clock_arcs(getattr(args, corner)) for corner in ("slow", "typical", "fast")}
    except ViewError as error:
        print(f"views: FAIL: {error}")
        return 1

    failures = []
    keys = set().union(*(arcs.keys() for arcs in views.values()))
    for key in sorted(keys, key=str):
        missing = [corner for corner, arcs in views.items() if key not in arcs]
        if missing:
            failures.append(f"{key} missing from the {', '.join(missing)} view")
    worst = None
    for key in sorted(set.intersection(*(set(arcs) for arcs in views.values())), key=str):
        slow, typical, fast = (views[corner][key] for corner in ("slow", "typical", "fast"))
        if not (fast < typical < slow) or fast > args.ratio * slow:
            failures.append(f"{key}: slow {slow:g}, typical {typical:g}, fast {fast:g}")
        ratio = fast / slow if slow > 0 else float("inf")
        if worst is None or ratio > worst[0]:
            worst = (ratio, key, slow, fast)

    for failure in failures[:20]:
        print(f"views: out of order: {failure}")
    if len(failures) > 20:
        print(f"views: and {len(failures) - 20} more")
    ratio, key, slow, fast = worst
    summary = (f"{len(keys)} clock arcs; largest fast to slow ratio {ratio:.3f} "
               f"({key[0]}{' from ' + key[1] if key[1] else ''}, {key[2]} {key[3]}: {fast:g} against {slow:g})")
    if failures:
        print(f"views: FAIL: {len(failures)} of {len(keys)} clock arcs out of corner order; {summary}")
        return 1
    print(f"views: PASS: {summary}, at most {args.ratio}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
