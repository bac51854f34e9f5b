#!/usr/bin/env python3
"""Spare cell check and list"""

import argparse
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
TIE_NET = re.compile(r"^spare_\d+_(low|high)$")
INPUTS = {
    "inv_a": ["A"], "inv_b": ["A"], "buf": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"],
    "aoi21": ["A1", "A2", "B"], "oai21": ["A1", "A2", "B"], "ao22": ["A1", "A2", "B1", "B2"],
    "xor2": ["A", "B"], "dff": ["CLK", "D"], "dffr": ["CLK", "D", "RESETN", "SETN"],
}
UNCOUNTED = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP|FILLCELL)")


class DefError(Exception):
    pass


def read_def(path, want_nets=True):
    """Components and, for spare instances, pin connections of a DEF."""
    components = {}
    pins = {}
    units = None
    declared = None
    section = None
    current_net = None
    pending = ""
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            text = line.strip()
            if section is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if found:
                    units = int(found.group(1))
                found = re.match(r"COMPONENTS (\d+)", text)
                if found:
                    declared = int(found.group(1))
                    section = "components"
                    continue
                if want_nets and re.match(r"NETS \d+", text):
                    section = "nets"
                    continue
                continue
            if section == "components":
                if text.startswith("END COMPONENTS"):
                    section = None
                    continue
                pending += " " + text
                if not text.endswith(";"):
                    continue
                found = re.match(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", pending)
                if not found:
                    unplaced = re.match(r"\s*- (\S+) (\S+)", pending)
                    if not unplaced:
                        raise DefError(f"{path}: component line not understood: {pending.strip()[:80]}")
                    components[unplaced.group(1)] = (unplaced.group(2), "UNPLACED", 0, 0, "")
                else:
                    name, master, status, x, y, orient = found.groups()
                    components[name] = (master, status, int(x), int(y), orient)
                pending = ""
            elif section == "nets":
                if text.startswith("END NETS"):
                    break
                found = re.match(r"- (\S+)", text)
                if found:
                    current_net = found.group(1)
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    if SPARE.match(instance.replace("\\", "")):
                        pins.setdefault(instance.replace("\\", ""), {})[pin] = current_net
    if units is None or declared is None:
        raise DefError(f"{path}: no UNITS or COMPONENTS section")
    if len(components) != declared:
        raise DefError(f"{path}: {declared} components declared, {len(components)} read")
    return units, components, pins


def spares_of(components):
    return {name: state for name, state in components.items() if SPARE.match(name.replace("\\", ""))}


def check(args):
    failures = []
    print(f"spares: reading {args.floorplan_def}")
    _, planned_components, _ = read_def(args.floorplan_def, want_nets=False)
    print(f"spares: reading {args.def_file}")
    units, components, pins = read_def(args.def_file)
    planned = spares_of(planned_components)
    final = spares_of(components)
    if not planned:
        failures.append("the floorplan holds no spare cell")
    for name, state in planned.items():
        if name not in final:
            failures.append(f"{name} was removed")
        elif final[name] != state:
            failures.append(f"{name} changed from {state} to {final[name]}")
    for name in final:
        if name not in planned:
            failures.append(f"{name} was added after the floorplan")

    # Inputs on the group's ties or the clock, outputs open
    for name, (master, *_rest) in final.items():
        connections = pins.get(name, {})
        group = SPARE.match(name).group(1)
        if master.startswith(("SDF", "ICG")):
            failures.append(f"{name} is a {master}")
        for pin, net in connections.items():
            if pin in ("Y", "QN", "Q", "H", "L"):
                if not name.endswith(("_tielo", "_tiehi")):
                    failures.append(f"{name}/{pin} drives {net}")
                continue
            if pin == "CLK":
                if TIE_NET.match(net or ""):
                    failures.append(f"{name}/CLK is tied")
                continue
            if not TIE_NET.match(net or "") or not net.startswith(f"spare_{group}_"):
                failures.append(f"{name}/{pin} is on {net}, not on its group's tie")
        kind = SPARE.match(name).group(2)
        for pin in INPUTS.get(kind, []):
            if not connections.get(pin):
                failures.append(f"{name}/{pin} is on no net")

    counted = [name for name, (master, *_rest) in components.items() if not UNCOUNTED.match(master)]
    groups = {SPARE.match(name).group(1) for name in final}
    share = 100.0 * len(final) / max(1, len(counted))
    print(f"spares: {len(final)} spare cells in {len(groups)} groups, {share:.2f}% of {len(counted)} placed cells "
          f"(taps and fillers left out)")
    for failure in failures[:20]:
        print(f"spares: {failure}")
    if failures:
        print(f"spares: FAIL {len(failures)} faults")
        return 1
    print("spares: PASS every spare cell kept its cell and place, inputs tied or clocked, outputs open")
    return 0


def listing(args):
    units, components, _ = read_def(args.def_file, want_nets=False)
    final = spares_of(components)
    if not final:
        print("spares: FAIL no spare cell in the layout", file=sys.stderr)
        return 1
    print("instance\tcell\tx_um\ty_um\torientation\tlevel\tgrade")
    for name in sorted(final):
        master, _status, x, y, orient = final[name]
        print(f"{name}\t{master}\t{x / units:.3f}\t{y / units:.3f}\t{orient}\t{args.level}\t{args.grade}")
    print(f"spares: listed {len(final)} spare cells", file=sys.stderr)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check or list the spare cells of a routed level.")
    sub = parser.add_subparsers(dest="command", required=True)
    checker = sub.add_parser("check", help="compare the spares of the floorplan with the routed layout")
    checker.add_argument("--floorplan-def", required=True)
    checker.add_argument("--def", dest="def_file", required=True)
    lister = sub.add_parser("list", help="print every spare cell as a table")
    lister.add_argument("--def", dest="def_file", required=True)
    lister.add_argument("--level", required=True)
    lister.add_argument("--grade", required=True)
    args = parser.parse_args()
    try:
        return check(args) if args.command == "check" else listing(args)
    except DefError as error:
        print(f"spares: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
