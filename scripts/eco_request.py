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
    unknown = set(request) - {"level", "rtl", "cell", "reconnect"}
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

    cells = request.get("cell", [])
    if not cells:
        raise RequestError("the request has no cell")
    names = set()
    drivers = {}
    loads = {}
    for cell in cells:
        name = cell.get("name", "")
        if not re.fullmatch(r"[a-z][a-z0-9_]*", name) or name in names:
            raise RequestError(f"cell name '{name}' is missing, not a whole lower-case word or repeated")
        names.add(name)
        kind = cell.get("kind")
        if kind not in KINDS:
            raise RequestError(f"cell {name}: kind '{kind}' is not a spare kind")
        _, inputs, outputs = KINDS[kind]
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
    for reference, users in loads.items():
        if reference.startswith("new:") and reference not in drivers:
            raise RequestError(f"net {reference} is read by {users} and driven by no cell")
    for reference, driver in drivers.items():
        if reference not in loads:
            raise RequestError(f"net {reference} driven by {driver} is read by nothing")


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


def toml_string(text):
    return json.dumps(text)


def write_toml(request, source, base, found, stream):
    """The request with its nets resolved and its RTL files by full path"""
    stream.write(f"# Generated by scripts/eco_request.py from {source}\n")
    for name, pin in found.items():
        stream.write(f"# {name} is {pin} in {base}\n")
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


def write_tcl(request, stream, found=None, base=None):
    for name, pin in (found or {}).items():
        stream.write(f"# {name} is {pin} in {base}\n")
    stream.write(f"set eco::level {request['level']}\n")
    stream.write("set eco::cells {}\n")
    for cell in request["cell"]:
        kind = cell["kind"]
        master, inputs, outputs = KINDS[kind]
        pins = " ".join(f"{pin} {tcl_quote(cell['pins'][pin])}" for pin in inputs + outputs)
        suffixes = " ".join(SPARE_SUFFIXES[kind])
        stream.write(f"lappend eco::cells [dict create name {cell['name']} kind {kind} master {master} "
                     f"suffixes {{{suffixes}}} outputs {{{' '.join(outputs)}}} pins {{{pins}}}]\n")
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
          f"{len(request.get('reconnect', []))} reconnected pins", file=sys.stderr)
    if not (args.tcl or args.resolved):
        return 0

    # Find the nets named by function before anything is written
    base = args.base or ROOT / "build" / request["level"] / "final.v"
    try:
        found = resolve(request, base, args.lib or eco_nets.default_liberty())
    except RequestError as error:
        print(f"eco request: FAIL {error}", file=sys.stderr)
        return 1
    for name, reference in found.items():
        print(f"eco request: pin:@{name} is {reference} in {base}", file=sys.stderr)
    if args.resolved:
        with open(args.resolved, "w") as stream:
            write_toml(request, args.request, base, found, stream)
    if args.tcl:
        with open(args.tcl, "w") as stream:
            write_tcl(request, stream, found, base)
    return 0


if __name__ == "__main__":
    sys.exit(main())
