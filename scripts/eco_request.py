#!/usr/bin/env python3
"""ECO request reader"""

import argparse
import json
import pathlib
import re
import sys
import tomllib

import eco_nets

# Spare kinds with their cell, inputs and outputs
KINDS = {
    "INV": ("INVx1_ASAP7_75t_R", ["A"], ["Y"]),
    "BUF": ("BUFx2_ASAP7_75t_R", ["A"], ["Y"]),
    "NAND2": ("NAND2x1_ASAP7_75t_R", ["A", "B"], ["Y"]),
    "NOR2": ("NOR2x1_ASAP7_75t_R", ["A", "B"], ["Y"]),
    "AOI21": ("AOI21x1_ASAP7_75t_R", ["A1", "A2", "B"], ["Y"]),
    "OAI21": ("OAI21x1_ASAP7_75t_R", ["A1", "A2", "B"], ["Y"]),
    "AO22": ("AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], ["Y"]),
    "XOR2": ("XOR2x1_ASAP7_75t_R", ["A", "B"], ["Y"]),
    "DFF": ("DFFHQNx1_ASAP7_75t_R", ["CLK", "D"], ["QN"]),
    "DFFR": ("DFFASRHQNx1_ASAP7_75t_R", ["CLK", "D", "RESETN", "SETN"], ["QN"]),
}

# Spare instance suffixes of each kind in the base
SPARE_SUFFIXES = {
    "INV": ["inv_a", "inv_b"], "BUF": ["buf"], "NAND2": ["nand2"], "NOR2": ["nor2"],
    "AOI21": ["aoi21"], "OAI21": ["oai21"], "AO22": ["ao22"], "XOR2": ["xor2"],
    "DFF": ["dff"], "DFFR": ["dffr"],
}

REFERENCE = re.compile(r"^(new:\w+|pin:\S+/\w+|pin:@\w+(\.[01])?|port:\S+|clock:\S+|tie:[01]|keep|open)$")
LEVELS = {"mlse_tile", "mlse_top"}
ROOT = pathlib.Path(__file__).resolve().parent.parent


class RequestError(Exception):
    pass


def load(path):
    path = pathlib.Path(path)
    try:
        with open(path, "rb") as handle:
            request = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise RequestError(f"{path}: {error}")
    check(request, path.parent)
    return request


def check_function(reference, context):
    if not reference.startswith("pin:@"):
        return
    try:
        eco_nets.split_name(reference[5:])
    except eco_nets.NetsError as error:
        raise RequestError(f"{context}: {error}")


def check(request, folder):
    unknown = set(request) - {"level", "rtl", "tb", "plusargs", "cell", "reconnect", "merge", "split"}
    if unknown:
        raise RequestError(f"unknown keys {sorted(unknown)}")
    if request.get("level") not in LEVELS:
        raise RequestError(f"level must be one of {sorted(LEVELS)}")
    rtl = request.get("rtl")
    if not rtl or not isinstance(rtl, list):
        raise RequestError("rtl must list the changed RTL files")
    for name in rtl:
        if not (folder / name).is_file():
            raise RequestError(f"changed RTL file {name} is not in {folder}")
    for name in request.get("tb", []):
        if not isinstance(name, str) or not (folder / name).is_file():
            raise RequestError(f"changed testbench file {name} is not in {folder}")
    plusargs = request.get("plusargs", [])
    if not isinstance(plusargs, list) or not all(isinstance(entry, str) and entry.startswith("+")
                                                 for entry in plusargs):
        raise RequestError("plusargs must list the added bench runs, each as +NAME=VALUE options")

    cells = request.get("cell", [])
    if not cells:
        raise RequestError("the request has no cell")
    names = set()
    drivers = {}
    loads = {}
    groups = {}
    for cell in cells:
        name = cell.get("name", "")
        if not re.fullmatch(r"[a-z][a-z0-9_]*", name) or name in names:
            raise RequestError(f"cell name '{name}' is missing, not a whole lower-case word or repeated")
        names.add(name)
        kind = cell.get("kind")
        if kind not in KINDS:
            raise RequestError(f"cell {name}: kind '{kind}' is not a spare kind")
        _, inputs, outputs = KINDS[kind]
        unknown_keys = set(cell) - {"name", "kind", "pins", "near", "together"}
        if unknown_keys:
            raise RequestError(f"cell {name}: unknown keys {sorted(unknown_keys)}")
        near = cell.get("near")
        if near is not None and (not isinstance(near, str) or not re.fullmatch(r"\S+/\w+", near)
                                 or near.startswith("@")):
            raise RequestError(f"cell {name}: near '{near}' is not a base pin INSTANCE/PIN")
        together = cell.get("together")
        if together is not None and (not isinstance(together, str) or not re.fullmatch(r"[a-z][a-z0-9_]*", together)):
            raise RequestError(f"cell {name}: together '{together}' is not a whole lower-case word")
        if together is not None:
            groups.setdefault(together, []).append(near)
        pins = cell.get("pins", {})
        if set(pins) != set(inputs + outputs):
            raise RequestError(f"cell {name}: pins {sorted(pins)} are not those of {kind} {sorted(inputs + outputs)}")
        for pin, reference in pins.items():
            if not REFERENCE.match(reference):
                raise RequestError(f"cell {name}: reference '{reference}' of pin {pin} is not understood")
            check_function(reference, f"cell {name} pin {pin}")
            if pin in outputs:
                if reference == "open":
                    continue
                if not reference.startswith("new:"):
                    raise RequestError(f"cell {name}: output {pin} must drive a new net, not '{reference}'")
                if reference in drivers:
                    raise RequestError(f"net {reference} has two drivers")
                drivers[reference] = f"{name}/{pin}"
            else:
                if reference == "open":
                    raise RequestError(f"cell {name}: input {pin} is left open")
                if reference == "keep":
                    continue
                loads.setdefault(reference, []).append(f"{name}/{pin}")
    for entry in request.get("reconnect", []):
        if set(entry) != {"pin", "net"} or not re.fullmatch(r"\S+/\w+", entry["pin"]):
            raise RequestError(f"reconnect entry {entry} needs a pin INSTANCE/PIN and a net")
        if not REFERENCE.match(entry["net"]) or entry["net"] in ("open", "keep"):
            raise RequestError(f"reconnect of {entry['pin']}: net '{entry['net']}' is not understood")
        check_function(entry["net"], f"reconnect of {entry['pin']}")
        loads.setdefault(entry["net"], []).append(entry["pin"])
    reconnected = {entry["pin"] for entry in request.get("reconnect", [])}
    for entry in request.get("merge", []):
        pair = "set" in entry
        if pair:
            if entry.get("form", "oai21") not in ("oai21", "ao22"):
                raise RequestError(f"merge {entry.get('name')}: form '{entry['form']}' is neither oai21 nor ao22")
            if set(entry) - {"form"} != {"name", "pin", "set", "set_n"} or not isinstance(entry["name"], str) \
                    or not isinstance(entry["pin"], str) \
                    or not all(isinstance(entry[key], list) and len(entry[key]) == 2
                               and all(isinstance(value, str) for value in entry[key]) for key in ("set", "set_n")):
                raise RequestError(f"merge entry {entry} needs a name, a pin INSTANCE/PIN, and set and set_n "
                                   f"as two nets each")
        elif set(entry) != {"name", "pin", "set_n"} or not all(isinstance(value, str) for value in entry.values()):
            raise RequestError(f"merge entry {entry} needs exactly a name, a pin INSTANCE/PIN and a net set_n")
        name = entry["name"]
        expanded = {f"{name}_ao22"} if pair and entry.get("form") == "ao22" else \
            {f"{name}_oai21", f"{name}_inv"} if pair else {f"{name}_nand", f"{name}_inv"}
        if not re.fullmatch(r"[a-z][a-z0-9_]*", name) or name in names or expanded & names:
            raise RequestError(f"merge name '{name}' is missing, not a whole lower-case word or repeated")
        names |= {name} | expanded
        if not re.fullmatch(r"\S+/\w+", entry["pin"]) or entry["pin"].startswith("@"):
            raise RequestError(f"merge {name}: pin '{entry['pin']}' is not INSTANCE/PIN")
        if entry["pin"] in reconnected:
            raise RequestError(f"merge {name}: pin {entry['pin']} is also reconnected")
        reconnected.add(entry["pin"])
        terms = entry["set"] + entry["set_n"] if pair else [entry["set_n"]]
        for term in terms:
            if not term.startswith("new:") or not REFERENCE.match(term):
                raise RequestError(f"merge {name}: set term '{term}' must be a new net of the request")
            loads.setdefault(term, []).append(f"merge {name}")
    for entry in request.get("split", []):
        if set(entry) != {"name", "register", "keep", "value", "value_n"}:
            raise RequestError(f"split entry {entry} needs exactly a name, a register, keep, value and value_n")
        name = entry["name"]
        if not re.fullmatch(r"[a-z][a-z0-9_]*", name) or name in names:
            raise RequestError(f"split name '{name}' is missing, not a whole lower-case word or repeated")
        names.add(name)
        if not isinstance(entry["register"], str) or "/" in entry["register"] or "$" in entry["register"]:
            raise RequestError(f"split {name}: register '{entry['register']}' must be an RTL register name")
        if not isinstance(entry["keep"], list) or not entry["keep"] or \
                not all(isinstance(item, str) and item for item in entry["keep"]):
            raise RequestError(f"split {name}: keep must list the registers whose loads keep the base value")
        for key in ("value", "value_n"):
            if not isinstance(entry[key], str) or not entry[key].startswith("new:") or not REFERENCE.match(entry[key]):
                raise RequestError(f"split {name}: {key} '{entry[key]}' must be a new net of the request")
            loads.setdefault(entry[key], []).append(f"split {name}")
    for together, nears in groups.items():
        if not any(nears):
            raise RequestError(f"no cell put together as {together} names a near pin")
    for reference, users in loads.items():
        if reference.startswith("new:") and reference not in drivers:
            raise RequestError(f"net {reference} is read by {users} and driven by no cell")
    for reference, driver in drivers.items():
        if reference not in loads:
            raise RequestError(f"net {reference} driven by {driver} is read by nothing")


def read_merge_slack(paths, request):
    """Candidate points of each merge with their worse setup slack over the
    lists given (one a mode, from flow/common/merge_point.tcl)"""
    merges = [entry["name"] for entry in request.get("merge", [])]
    tables = []
    for path in paths:
        table = {}
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError as error:
            raise RequestError(f"merge slack list {path}: {error}")
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            try:
                if len(fields) != 3:
                    raise ValueError
                slack = float(fields[2])
            except ValueError:
                raise RequestError(f"{path}:{number}: not NAME PIN SLACK: {line!r}")
            if fields[0] not in merges:
                raise RequestError(f"{path}:{number}: merge {fields[0]} is not in the request")
            if fields[1] in table.setdefault(fields[0], {}):
                raise RequestError(f"{path}:{number}: candidate {fields[1]} of {fields[0]} is listed twice")
            table[fields[0]][fields[1]] = slack
        for entry in request.get("merge", []):
            points = list(table.get(entry["name"], {}))
            if not points or points[0] != entry["pin"]:
                raise RequestError(f"{path}: merge {entry['name']} does not list its own pin {entry['pin']} first")
        tables.append(table)
    if not tables:
        raise RequestError("no merge slack list")
    worst = {}
    for name in merges:
        points = list(tables[0][name])
        for path, table in zip(paths[1:], tables[1:]):
            if list(table[name]) != points:
                raise RequestError(f"{path}: the candidates of merge {name} differ from those of {paths[0]}")
        worst[name] = {point: min(table[name][point] for table in tables) for point in points}
    return worst


def choose_merges(request, slack=None):
    """The point of each merge: the candidate with the most slack, the pin
    itself on a tie, or the pin itself when no slack is given"""
    chosen = {}
    for entry in request.get("merge", []):
        if slack is None:
            chosen[entry["name"]] = entry["pin"]
            continue
        table = slack[entry["name"]]
        best = entry["pin"]
        for point, value in table.items():
            if value > table[best]:
                best = point
        chosen[entry["name"]] = best
    return chosen


def expand_merges(request, chosen):
    """Put the cells and a reconnect of each merge in place of it, ahead of
    the request's own cells so that they are mapped first, each near its
    merge point"""
    cells = []
    reconnects = []
    for entry in request.get("merge", []):
        name, pin = entry["name"], chosen[entry["name"]]
        for cell in merge_cells(entry, pin):
            cells.append({**cell, "near": pin})
        reconnects.append({"pin": pin, "net": f"new:{name}_out"})
    request["cell"] = cells + request["cell"]
    request["reconnect"] = request.get("reconnect", []) + reconnects
    request["merge"] = []


def merge_cells(entry, pin):
    """Cells of one merge at its chosen point, ending on the net NAME_out"""
    name, set_n = entry["name"], entry["set_n"]
    at_pin = pin == entry["pin"]

    # One set term: at the pin the NAND2 of the inverted data and set_n,
    # behind it the base net ANDed with set_n by a NAND2 and an INV
    if "set" not in entry:
        if at_pin:
            return [{"name": f"{name}_inv", "kind": "INV", "pins": {"A": f"pin:{pin}", "Y": f"new:{name}_base_n"}},
                    {"name": f"{name}_nand", "kind": "NAND2",
                     "pins": {"A": f"new:{name}_base_n", "B": set_n, "Y": f"new:{name}_out"}}]
        return [{"name": f"{name}_nand", "kind": "NAND2",
                 "pins": {"A": f"pin:{pin}", "B": set_n, "Y": f"new:{name}_and_n"}},
                {"name": f"{name}_inv", "kind": "INV", "pins": {"A": f"new:{name}_and_n", "Y": f"new:{name}_out"}}]

    # Two set terms in one AO22: at the pin the data ORed with their AND,
    # behind it the base net ANDed with the OR of their complements
    if entry.get("form", "oai21") == "ao22":
        if at_pin:
            pins = {"A1": f"pin:{pin}", "A2": "tie:1", "B1": entry["set"][0], "B2": entry["set"][1]}
        else:
            pins = {"A1": f"pin:{pin}", "A2": set_n[0], "B1": f"pin:{pin}", "B2": set_n[1]}
        return [{"name": f"{name}_ao22", "kind": "AO22", "pins": {**pins, "Y": f"new:{name}_out"}}]

    # Two set terms in an OAI21 and an INV: behind the pin the base net
    # ANDed with the OR of the complements, at the pin the inverted data
    # NANDed with that OR
    if at_pin:
        return [{"name": f"{name}_inv", "kind": "INV", "pins": {"A": f"pin:{pin}", "Y": f"new:{name}_base_n"}},
                {"name": f"{name}_oai21", "kind": "OAI21",
                 "pins": {"A1": set_n[0], "A2": set_n[1], "B": f"new:{name}_base_n", "Y": f"new:{name}_out"}}]
    return [{"name": f"{name}_oai21", "kind": "OAI21",
             "pins": {"A1": set_n[0], "A2": set_n[1], "B": f"pin:{pin}", "Y": f"new:{name}_and_n"}},
            {"name": f"{name}_inv", "kind": "INV", "pins": {"A": f"new:{name}_and_n", "Y": f"new:{name}_out"}}]


def prune(request):
    """Leave out the cells whose every output is read by nothing, since a
    merge or split took the other form; repeated until none is left"""
    while True:
        used = {entry["net"] for entry in request.get("reconnect", [])}
        used |= {reference for cell in request["cell"] for pin, reference in cell["pins"].items()
                 if pin not in KINDS[cell["kind"]][2]}
        kept = []
        for cell in request["cell"]:
            outputs = [cell["pins"][pin] for pin in KINDS[cell["kind"]][2] if cell["pins"][pin] != "open"]
            if outputs and not any(reference in used for reference in outputs):
                print(f"eco request: cell {cell['name']} left out, since nothing reads {', '.join(outputs)}",
                      file=sys.stderr)
                continue
            kept.append(cell)
        if len(kept) == len(request["cell"]):
            return
        request["cell"] = kept


def write_merges_tcl(request, stream):
    stream.write("# Generated by scripts/eco_request.py: the request's merges\n")
    stream.write("set eco::merges {}\n")
    for entry in request.get("merge", []):
        stream.write(f"lappend eco::merges [list {entry['name']} {tcl_quote(entry['pin'])}]\n")


def placeholders(request):
    references = [reference for cell in request["cell"] for reference in cell["pins"].values()]
    references += [entry["net"] for entry in request.get("reconnect", [])]
    return sorted({reference[5:] for reference in references if reference.startswith("pin:@")})


def resolve(request, base, liberty):
    """Put the driver pin of each net named by function in place of its
    placeholder, as found in the base netlist, or the tie that stands for a
    term that the base does not need"""
    names = placeholders(request)
    if not names:
        return {}
    if not pathlib.Path(base).is_file():
        raise RequestError(f"the request names nets by function and there is no base netlist {base}")
    try:
        found = eco_nets.find(str(base), liberty, names)
    except eco_nets.NetsError as error:
        raise RequestError(f"nets by function on {base}: {error}")
    for cell in request["cell"]:
        for pin, reference in cell["pins"].items():
            if reference.startswith("pin:@"):
                cell["pins"][pin] = found[reference[5:]]
    for entry in request.get("reconnect", []):
        if entry["net"].startswith("pin:@"):
            entry["net"] = found[entry["net"][5:]]
    return found


def expand_splits(request, base, liberty):
    """Put a reconnect in place of each load of a split register that must
    see the changed value: value where the load's net carries the register's
    value, value_n where it carries the complement"""
    splits = request.get("split", [])
    if not splits:
        return {}
    if not pathlib.Path(base).is_file():
        raise RequestError(f"the request splits register loads and there is no base netlist {base}")
    try:
        netlist = eco_nets.eco_netlist.Netlist(str(base))
        views = eco_nets.eco_netlist.read_liberty(liberty, {instance.cell for instance in netlist.order})
        splitter = eco_nets.Splitter(eco_nets.Graph(netlist, views))
        moved = {}
        for entry in splits:
            loads = splitter.loads(entry["register"], set(entry["keep"]), f"split {entry['name']}")
            moved[entry["name"]] = loads
    except (eco_nets.NetsError, eco_nets.eco_netlist.EcoError) as error:
        raise RequestError(f"splits on {base}: {error}")
    taken = {entry["pin"] for entry in request.get("reconnect", [])}
    for entry in splits:
        for instance, pin, inverted in moved[entry["name"]]:
            reference = f"{instance}/{pin}"
            if reference in taken:
                raise RequestError(f"split {entry['name']}: pin {reference} is also reconnected")
            taken.add(reference)
            net = entry["value_n"] if inverted else entry["value"]
            request.setdefault("reconnect", []).append({"pin": reference, "net": net})
    request["split"] = []

    # A side of a split that no load takes leaves its cell without a load
    prune(request)
    return moved


def toml_string(text):
    return json.dumps(text)


def write_toml(request, source, base, found, stream, chosen=None):
    """The request with its nets resolved, its merges expanded and its RTL
    files by full path"""
    stream.write(f"# Generated by scripts/eco_request.py from {source}\n")
    for name, pin in found.items():
        stream.write(f"# {name} is {pin} in {base}\n")
    for name, pin in (chosen or {}).items():
        stream.write(f"# merge {name} at {pin}\n")
    folder = pathlib.Path(source).resolve().parent
    rtl = ", ".join(toml_string(str(folder / name)) for name in request["rtl"])
    stream.write(f"level = {toml_string(request['level'])}\nrtl = [{rtl}]\n")
    for cell in request["cell"]:
        stream.write(f"\n[[cell]]\nname = {toml_string(cell['name'])}\nkind = {toml_string(cell['kind'])}\n")
        stream.write("[cell.pins]\n")
        for pin, reference in cell["pins"].items():
            stream.write(f"{pin} = {toml_string(reference)}\n")
    for entry in request.get("reconnect", []):
        stream.write(f"\n[[reconnect]]\npin = {toml_string(entry['pin'])}\nnet = {toml_string(entry['net'])}\n")


def tcl_quote(text):
    return "{" + text + "}"


def write_tcl(request, stream, found=None, base=None, chosen=None):
    for name, pin in (found or {}).items():
        stream.write(f"# {name} is {pin} in {base}\n")
    for name, pin in (chosen or {}).items():
        stream.write(f"# merge {name} at {pin}\n")
    stream.write(f"set eco::level {request['level']}\n")
    stream.write("set eco::cells {}\n")
    for cell in request["cell"]:
        kind = cell["kind"]
        master, inputs, outputs = KINDS[kind]
        pins = " ".join(f"{pin} {tcl_quote(cell['pins'][pin])}" for pin in inputs + outputs)
        suffixes = " ".join(SPARE_SUFFIXES[kind])
        near = tcl_quote(cell.get("near", ""))
        together = tcl_quote(cell.get("together", ""))
        stream.write(f"lappend eco::cells [dict create name {cell['name']} kind {kind} master {master} "
                     f"suffixes {{{suffixes}}} outputs {{{' '.join(outputs)}}} pins {{{pins}}} near {near} "
                     f"together {together}]\n")
    stream.write("set eco::reconnects {}\n")
    for entry in request.get("reconnect", []):
        stream.write(f"lappend eco::reconnects [list {tcl_quote(entry['pin'])} {tcl_quote(entry['net'])}]\n")


def main():
    parser = argparse.ArgumentParser(description="Read and check an ECO request, and write it for the layout script.")
    parser.add_argument("request", help="eco/NAME/request.toml")
    parser.add_argument("--tcl", help="write the request as Tcl to this file")
    parser.add_argument("--level", help="fail unless the request is for this level")
    parser.add_argument("--rtl", action="store_true", help="print the changed RTL files, one a line")
    parser.add_argument("--resolved", help="write the request with its nets by function resolved to this file")
    parser.add_argument("--base", help="base netlist in which nets named by function (pin:@NAME) are found "
                        "(default: the product's routed base, build/LEVEL/final.v)")
    parser.add_argument("--lib", nargs="+", help="Liberty views of the base's cells (default: the kit's slow corner)")
    parser.add_argument("--merges-tcl", help="write the request's merges as Tcl to this file, for the candidate list")
    parser.add_argument("--merge-slack", action="append", default=[],
                        help="candidates of the merges with their slack in one mode; give each mode's list")
    parser.add_argument("--merge-at-pin", action="store_true",
                        help="merge at the register pin itself (the dry run, which has no timing)")
    args = parser.parse_args()

    try:
        request = load(args.request)
        if args.level and request["level"] != args.level:
            raise RequestError(f"request is for {request['level']}, not {args.level}")
    except RequestError as error:
        print(f"eco request: FAIL {error}", file=sys.stderr)
        return 1
    if args.rtl:
        for name in request["rtl"]:
            print(name)
        return 0
    print(f"eco request: {args.request} for {request['level']}, {len(request['cell'])} cells, "
          f"{len(request.get('reconnect', []))} reconnected pins, {len(request.get('merge', []))} merges",
          file=sys.stderr)
    if args.merges_tcl:
        with open(args.merges_tcl, "w") as stream:
            write_merges_tcl(request, stream)
    if not (args.tcl or args.resolved):
        return 0

    # Choose each merge's point before anything is written
    chosen = {}
    if request.get("merge"):
        try:
            if args.merge_slack and args.merge_at_pin:
                raise RequestError("give either merge slack lists or --merge-at-pin, not both")
            if args.merge_slack:
                slack = read_merge_slack(args.merge_slack, request)
            elif args.merge_at_pin:
                slack = None
            else:
                raise RequestError("the request merges, and neither merge slack lists nor --merge-at-pin were given")
            chosen = choose_merges(request, slack)
        except RequestError as error:
            print(f"eco request: FAIL {error}", file=sys.stderr)
            return 1
        for name, pin in chosen.items():
            detail = "" if slack is None else f", slack {slack[name][pin]:.1f} ps of " + \
                ", ".join(f"{point} {value:.1f}" for point, value in slack[name].items())
            print(f"eco request: merge {name} at {pin}{detail}", file=sys.stderr)
        expand_merges(request, chosen)

    # Find the nets named by function before anything is written
    base = args.base or ROOT / "build" / request["level"] / "final.v"
    try:
        found = resolve(request, base, args.lib or eco_nets.default_liberty())
    except RequestError as error:
        print(f"eco request: FAIL {error}", file=sys.stderr)
        return 1
    for name, reference in found.items():
        print(f"eco request: pin:@{name} is {reference} in {base}", file=sys.stderr)
    try:
        moved = expand_splits(request, base, args.lib or eco_nets.default_liberty())
    except RequestError as error:
        print(f"eco request: FAIL {error}", file=sys.stderr)
        return 1
    for name, loads in moved.items():
        listing = ", ".join(f"{instance}/{pin}{' (complement)' if inverted else ''}" for instance, pin, inverted in loads)
        print(f"eco request: split {name} moves {len(loads)} loads: {listing}", file=sys.stderr)
    prune(request)
    if args.resolved:
        with open(args.resolved, "w") as stream:
            write_toml(request, args.request, base, found, stream, chosen)
    if args.tcl:
        with open(args.tcl, "w") as stream:
            write_tcl(request, stream, found, base, chosen)
    return 0


if __name__ == "__main__":
    sys.exit(main())
