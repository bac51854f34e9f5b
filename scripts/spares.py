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
OUTPUTS = ("Y", "QN", "Q", "H", "L")
KINDS = list(INPUTS) + ["tielo", "tiehi"]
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


def is_used(name, connections):
    """A spare is used once its output drives a net, and a tie once it
    drives any net but its group's tie"""
    group, kind = SPARE.match(name).groups()
    for pin, net in connections.items():
        if pin not in OUTPUTS or not net:
            continue
        if kind not in ("tielo", "tiehi") or not TIE_NET.match(net) or not net.startswith(f"spare_{group}_"):
            return True
    return False


def kind_order(kind):
    return KINDS.index(kind) if kind in KINDS else len(KINDS), kind


def group_order(name):
    group, kind = SPARE.match(name).groups()
    return group, kind_order(kind)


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

    # Inputs on the group's ties or the clock, outputs open. In an ECO'd
    # layout a used spare is wired instead, and then every input must be on
    # a net and a flop's clock must not be tied.
    used = set()
    for name, (master, *_rest) in final.items():
        connections = pins.get(name, {})
        group, kind = SPARE.match(name).groups()
        if master.startswith(("SDF", "ICG")):
            failures.append(f"{name} is a {master}")
        if args.eco and is_used(name, connections):
            used.add(name)
            if TIE_NET.match(connections.get("CLK") or "-"):
                failures.append(f"{name}/CLK is tied")
            for pin in INPUTS.get(kind, []):
                if not connections.get(pin):
                    failures.append(f"{name}/{pin} is on no net")
            continue
        for pin, net in connections.items():
            if pin in OUTPUTS:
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
    if args.eco:
        used_groups = {SPARE.match(name).group(1) for name in used}
        print(f"spares: {len(used)} spare cells used by the ECO, from {len(used_groups)} groups")
    for failure in failures[:20]:
        print(f"spares: {failure}")
    if failures:
        print(f"spares: FAIL {len(failures)} faults")
        return 1
    if args.eco:
        print("spares: PASS every spare cell kept its cell and place; the unused ones have inputs tied or clocked "
              "and outputs open, and the used ones every input on a net")
        return 0
    print("spares: PASS every spare cell kept its cell and place, inputs tied or clocked, outputs open")
    return 0


def usage(args):
    print(f"spares: reading {args.base}")
    _, base_components, base_pins = read_def(args.base)
    print(f"spares: reading {args.eco}")
    _, eco_components, eco_pins = read_def(args.eco)
    base = spares_of(base_components)
    eco = spares_of(eco_components)
    if not base:
        print("spares: FAIL the base holds no spare cell")
        return 1
    faults = [f"{name} is in the base only" for name in sorted(set(base) - set(eco))]
    faults += [f"{name} is in the ECO'd layout only" for name in sorted(set(eco) - set(base))]
    faults += [f"{name} changed from {base[name]} to {eco[name]}" for name in sorted(set(base) & set(eco))
               if base[name] != eco[name]]
    if faults:
        for fault in faults[:20]:
            print(f"spares: {fault}")
        print(f"spares: FAIL the spare cells of the two layouts differ in {len(faults)} places")
        return 1

    # Sort every spare by group and kind
    groups = {}
    kinds = {}
    before = []
    for name in sorted(base, key=group_order):
        group, kind = SPARE.match(name).groups()
        was_used = is_used(name, base_pins.get(name, {}))
        now_used = is_used(name, eco_pins.get(name, {}))
        if was_used:
            before.append(name)
        state = "before" if was_used else "eco" if now_used else "left"
        groups.setdefault(group, {"eco": [], "before": [], "left": []})[state].append(kind)
        kinds.setdefault(kind, {"eco": 0, "before": 0, "left": 0})[state] += 1

    # Print the groups, then the totals by kind
    print("group  used by the ECO                                   left")
    for group in sorted(groups):
        entry = groups[group]
        taken = " ".join(entry["eco"]) or "none"
        if entry["before"]:
            taken += f" (used before: {' '.join(entry['before'])})"
        left = "all" if not entry["eco"] and not entry["before"] else " ".join(entry["left"]) or "none"
        print(f"{group:<6} {taken:<49} {len(entry['left']):>2}: {left}")
    print("kind    total  used  left")
    totals = {"eco": 0, "before": 0, "left": 0}
    for kind in sorted(kinds, key=kind_order):
        counts = kinds[kind]
        for state in totals:
            totals[state] += counts[state]
        used = counts["eco"] + counts["before"]
        print(f"{kind:<7} {sum(counts.values()):>5} {used:>5} {counts['left']:>5}")
    print(f"{'total':<7} {sum(totals.values()):>5} {totals['eco'] + totals['before']:>5} {totals['left']:>5}")
    used_groups = sum(1 for entry in groups.values() if entry["eco"])
    note = f", and {len(before)} were used in the base already" if before else ""
    print(f"spares: the ECO used {totals['eco']} of {len(base)} spare cells, from {used_groups} of {len(groups)} "
          f"groups; {totals['left']} are left{note}")
    return 0


def listing(args):
    units, components, pins = read_def(args.def_file, want_nets=args.state)
    final = spares_of(components)
    if not final:
        print("spares: FAIL no spare cell in the layout", file=sys.stderr)
        return 1
    print("instance\tcell\tx_um\ty_um\torientation\tlevel\tgrade" + ("\tstate" if args.state else ""))
    used = 0
    for name in sorted(final):
        master, _status, x, y, orient = final[name]
        row = f"{name}\t{master}\t{x / units:.3f}\t{y / units:.3f}\t{orient}\t{args.level}\t{args.grade}"
        if args.state:
            state = "used" if is_used(name, pins.get(name, {})) else "free"
            used += state == "used"
            row += f"\t{state}"
        print(row)
    note = f", {used} of them used" if args.state else ""
    print(f"spares: listed {len(final)} spare cells{note}", file=sys.stderr)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check or list the spare cells of a routed level.")
    sub = parser.add_subparsers(dest="command", required=True)
    checker = sub.add_parser("check", help="compare the spares of the floorplan with the routed layout")
    checker.add_argument("--floorplan-def", required=True)
    checker.add_argument("--def", dest="def_file", required=True)
    checker.add_argument("--eco", action="store_true", help="the layout is ECO'd, and its used spares are wired")
    lister = sub.add_parser("list", help="print every spare cell as a table")
    lister.add_argument("--def", dest="def_file", required=True)
    lister.add_argument("--level", required=True)
    lister.add_argument("--grade", required=True)
    lister.add_argument("--state", action="store_true", help="add a column that says whether a spare is used")
    user = sub.add_parser("usage", help="list the spares that an ECO used and those left, group by group")
    user.add_argument("--base", required=True, help="DEF of the base")
    user.add_argument("--eco", required=True, help="DEF of the ECO'd layout")
    args = parser.parse_args()
    commands = {"check": check, "list": listing, "usage": usage}
    try:
        return commands[args.command](args)
    except DefError as error:
        print(f"spares: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
