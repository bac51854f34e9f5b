#!/usr/bin/env python3
"""Metal-only ECO on a gate netlist"""

import argparse
import gzip
import os
import re
import sys
import tomllib

KINDS = {
    "INV": ("INVx1_ASAP7_75t_R", ("A",), ("Y",)),
    "BUF": ("BUFx2_ASAP7_75t_R", ("A",), ("Y",)),
    "NAND2": ("NAND2x1_ASAP7_75t_R", ("A", "B"), ("Y",)),
    "NOR2": ("NOR2x1_ASAP7_75t_R", ("A", "B"), ("Y",)),
    "AOI21": ("AOI21x1_ASAP7_75t_R", ("A1", "A2", "B"), ("Y",)),
    "OAI21": ("OAI21x1_ASAP7_75t_R", ("A1", "A2", "B"), ("Y",)),
    "AO22": ("AO22x1_ASAP7_75t_R", ("A1", "A2", "B1", "B2"), ("Y",)),
    "XOR2": ("XOR2x1_ASAP7_75t_R", ("A", "B"), ("Y",)),
    "DFF": ("DFFHQNx1_ASAP7_75t_R", ("CLK", "D"), ("QN",)),
    "DFFR": ("DFFASRHQNx1_ASAP7_75t_R", ("CLK", "D", "RESETN", "SETN"), ("QN",)),
}

WORD = re.compile(r"[A-Za-z][A-Za-z0-9_]*$")
PREFIX = "eco_"
NET_PREFIX = "eco_net_"


class EcoError(Exception):
    pass


def say(message):
    print(f"eco: {message}", flush=True)


# Liberty views

LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{")
LIBERTY_TYPE = re.compile(r"\btype\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{([^}]*)\}")
LIBERTY_TOKEN = re.compile(
    r"\b(pin|bus|pg_pin)\s*\(\s*\"?([^\"\s)]*)\"?\s*\)\s*\{"
    r"|\b(direction|function|bus_type|clock)\s*:\s*\"?([^\";\n]*?)\"?\s*;"
    r"|(\{)|(\})")


def cell_pins(text, start):
    """Pins of the cell group that opens just before start"""
    pins = {}
    stack = [("cell", None)]
    for match in LIBERTY_TOKEN.finditer(text, start):
        if match.group(1):
            stack.append((match.group(1), match.group(2)))
            if match.group(1) in ("pin", "bus"):
                pins.setdefault(match.group(2), {"kind": match.group(1)})
        elif match.group(3):
            kind, name = stack[-1]
            if kind in ("pin", "bus"):
                pins[name][match.group(3)] = match.group(4).strip()
        elif match.group(5):
            stack.append(("group", None))
        else:
            stack.pop()
            if not stack:
                break
    return pins


def read_liberty(paths, wanted):
    """Pin directions, functions and bus ranges of the wanted cells"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as stream:
                text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        except OSError as error:
            raise EcoError(f"cannot read Liberty {path}: {error}")

        # Bus ranges of the library's types
        ranges = {}
        for match in LIBERTY_TYPE.finditer(text):
            bits = dict(re.findall(r"\b(bit_from|bit_to)\s*:\s*(\d+)", match.group(2)))
            if len(bits) == 2:
                ranges[match.group(1)] = (int(bits["bit_from"]), int(bits["bit_to"]))

        for match in LIBERTY_CELL.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            pins = cell_pins(text, match.end())
            for pin in pins.values():
                if pin["kind"] == "bus" and pin.get("bus_type") in ranges:
                    pin["range"] = ranges[pin["bus_type"]]
            cells[name] = pins
    return cells


# Netlist

NETLIST_TOKEN = re.compile(
    r"(\s+|//[^\n]*|/\*.*?\*/)"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(.)", re.S)


class Instance:
    def __init__(self, cell, text_name, start):
        self.cell = cell
        self.text_name = text_name
        self.name = text_name[1:] if text_name.startswith("\\") else text_name
        self.start = start
        self.end = None
        self.pins = {}
        self.changed = False


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as stream:
                self.text = stream.read()
        except OSError as error:
            raise EcoError(f"cannot read netlist {path}: {error}")
        self.path = path
        self.tokens = []
        for match in NETLIST_TOKEN.finditer(self.text):
            if match.group(1):
                continue
            kind = "esc" if match.group(2) else "id" if match.group(3) else "num" if match.group(4) else "sym"
            self.tokens.append((kind, match.group(0), match.start(), match.end()))
        self.at = 0
        self.ports = {}
        self.wires = set()
        self.instances = {}
        self.order = []
        self.parse()

    def error(self, message):
        line = self.text.count("\n", 0, self.tokens[min(self.at, len(self.tokens) - 1)][2]) + 1
        raise EcoError(f"{self.path} line {line}: {message}")

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ("end", "", len(self.text), len(self.text))

    def take(self, text=None):
        token = self.peek()
        if token[0] == "end" or (text is not None and token[1] != text):
            self.error(f"expected '{text}', found '{token[1]}'")
        self.at += 1
        return token

    def parse(self):
        self.take("module")
        self.module = self.take()[1]
        if self.peek()[1] == "(":
            while self.take()[1] != ")":
                pass
        self.declarations_end = self.take(";")[3]
        while self.peek()[1] != "endmodule":
            if self.peek()[0] == "end":
                self.error("no endmodule")
            keyword = self.peek()[1]
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword == "assign":
                while self.take()[1] != ";":
                    pass
            else:
                self.instance()
        self.endmodule = self.take("endmodule")[2]
        if self.peek()[0] != "end":
            self.error("one flat module expected")

    def declaration(self):
        keyword = self.take()[1]
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()[1]
            if keyword == "wire":
                self.wires.add(name)
            else:
                self.ports[name] = (keyword, width)
            if self.take()[1] == ";":
                break
        self.declarations_end = self.tokens[self.at - 1][3]

    def instance(self):
        cell_token = self.take()
        if cell_token[0] != "id":
            self.error(f"unexpected '{cell_token[1]}'")
        if self.peek()[1] == "#":
            self.error(f"parameters on {cell_token[1]} are not read")
        instance = Instance(cell_token[1], self.take()[1], cell_token[2])
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.error(f"{instance.name}: only named connections are read")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            instance.pins[pin] = self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        instance.end = self.take(";")[3]
        if instance.name in self.instances:
            self.error(f"instance {instance.name} appears twice")
        self.instances[instance.name] = instance
        self.order.append(instance)

    def expression(self):
        token = self.peek()
        if token[1] == ")":
            return None
        if token[1] == "{":
            self.take("{")
            parts = []
            while True:
                parts.append(self.expression())
                if self.take()[1] == "}":
                    return parts
        self.take()
        if token[0] == "num":
            return token[1]
        if token[0] not in ("id", "esc"):
            self.error(f"unexpected '{token[1]}' in a connection")
        name = token[1]
        if token[0] == "id" and self.peek()[1] == "[":
            self.take("[")
            name += "[" + self.take()[1] + "]"
            self.take("]")
        return name

    def nets(self):
        """Every net by its connections, as (instance, pin, bit) lists"""
        index = {}
        for instance in self.order:
            for pin, expression in instance.pins.items():
                parts = expression if isinstance(expression, list) else [expression]
                for bit, part in enumerate(parts):
                    if part is not None and not is_constant(part):
                        index.setdefault(part, []).append((instance, pin, bit if isinstance(expression, list) else None))
        return index


def bit_index(text, context):
    """Index of a bit select such as '5]' or '[5]'"""
    digits = text.strip("[]")
    if not digits.isdigit():
        raise EcoError(f"{context}: cannot read bit '{text}'")
    return int(digits)


def is_constant(name):
    return "'" in name or name.isdigit()


def expression_text(expression):
    if expression is None:
        return ""
    if isinstance(expression, list):
        return "{" + ",\n    ".join(expression_text(part) for part in expression) + "}"
    return expression + " " if expression.startswith("\\") else expression


def render(instance):
    connections = [f".{pin}({expression_text(expression)})" for pin, expression in instance.pins.items()
                   if expression is not None]
    name = instance.text_name + " " if instance.text_name.startswith("\\") else instance.text_name
    return f"{instance.cell} {name} (" + ",\n    ".join(connections) + ");"


# Request

def read_request(path):
    folder = path if os.path.isdir(path) else os.path.dirname(path)
    file = os.path.join(path, "request.toml") if os.path.isdir(path) else path
    try:
        with open(file, "rb") as stream:
            request = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise EcoError(f"cannot read request {file}: {error}")
    for key in request:
        if key not in ("level", "rtl", "cell", "reconnect"):
            raise EcoError(f"{file}: unknown key '{key}'")
    if not isinstance(request.get("level"), str):
        raise EcoError(f"{file}: no level")
    rtl = request.get("rtl", [])
    if not isinstance(rtl, list) or not rtl:
        raise EcoError(f"{file}: rtl must list the changed files")
    for relative in rtl:
        if not os.path.isfile(os.path.join(folder, relative)):
            raise EcoError(f"{file}: rtl file {relative} is not in {folder}")
    cells = request.get("cell", [])
    if not cells:
        raise EcoError(f"{file}: no cell")
    names = set()
    for cell in cells:
        name = cell.get("name")
        if not isinstance(name, str) or not WORD.match(name):
            raise EcoError(f"{file}: cell name {name!r} is not a whole word")
        if name in names:
            raise EcoError(f"{file}: cell {name} is named twice")
        names.add(name)
        if set(cell) != {"name", "kind", "pins"} or not isinstance(cell["pins"], dict):
            raise EcoError(f"{file}: cell {name} needs exactly name, kind and a table of pins")
        if not all(isinstance(value, str) for value in cell["pins"].values()):
            raise EcoError(f"{file}: cell {name} names a net by something other than a string")
        if cell["kind"] not in KINDS:
            raise EcoError(f"{file}: cell {name} has kind {cell['kind']}, not one of {', '.join(KINDS)}")
        _, inputs, outputs = KINDS[cell["kind"]]
        given = set(cell["pins"])
        if given != set(inputs) | set(outputs):
            missing = sorted((set(inputs) | set(outputs)) - given)
            extra = sorted(given - set(inputs) - set(outputs))
            raise EcoError(f"{file}: cell {name} ({cell['kind']}) pins missing {missing}, unknown {extra}")
    for reconnect in request.get("reconnect", []):
        if set(reconnect) != {"pin", "net"} or not all(isinstance(value, str) for value in reconnect.values()):
            raise EcoError(f"{file}: a reconnect needs exactly pin and net, as strings")
    return request, folder


# Patch

class Patch:
    def __init__(self, netlist, liberty, request, spares, clock_port="clk"):
        self.clock_port = clock_port
        self.netlist = netlist
        self.liberty = liberty
        self.request = request
        self.spares = spares
        self.index = netlist.nets()
        self.drivers = {}
        for cell in request["cell"]:
            _, _, outputs = KINDS[cell["kind"]]
            for pin in outputs:
                reference = cell["pins"][pin]
                if reference == "open":
                    continue
                if not reference.startswith("new:"):
                    raise EcoError(f"cell {cell['name']} output {pin} must drive a new net or be open, not {reference}")
                new = reference[4:]
                if not WORD.match(new):
                    raise EcoError(f"new net name {new!r} of cell {cell['name']} is not a whole word")
                if new in self.drivers:
                    raise EcoError(f"new net {new} is driven by {self.drivers[new]} and by {cell['name']}/{pin}")
                self.drivers[new] = f"{cell['name']}/{pin}"
        self.loads = set()

    def instance(self, name, context):
        if name not in self.netlist.instances:
            raise EcoError(f"{context}: no instance {name} in the netlist")
        return self.netlist.instances[name]

    def pin_info(self, instance, pin, context):
        base = pin.split("[")[0]
        pins = self.liberty.get(instance.cell)
        if pins is None:
            raise EcoError(f"{context}: no Liberty view of cell {instance.cell} of {instance.name}")
        if base not in pins:
            raise EcoError(f"{context}: cell {instance.cell} has no pin {base}")
        return pins[base]

    def pin_net(self, instance, pin, context):
        """Net on a pin or on one bit of a bus pin, as the base netlist has it"""
        info = self.pin_info(instance, pin, context)
        base, _, bit = pin.partition("[")
        expression = instance.pins.get(base)
        if expression is None:
            raise EcoError(f"{context}: pin {instance.name}/{base} is unconnected")
        if not bit:
            if isinstance(expression, list):
                raise EcoError(f"{context}: {instance.name}/{base} is a bus, name one bit")
            return expression, info
        if not isinstance(expression, list) or "range" not in info:
            raise EcoError(f"{context}: {instance.name}/{base} is not a bus with a known range")
        first, last = info["range"]
        index = bit_index(bit, context)
        position = first - index if first >= last else index - first
        if not 0 <= position < len(expression):
            raise EcoError(f"{context}: bit {index} is outside {instance.name}/{base}")
        return expression[position], info

    def resolve(self, reference, context, group=None):
        kind, _, value = reference.partition(":")
        if kind == "new":
            if value not in self.drivers:
                raise EcoError(f"{context}: new net {value} has no driver among the request's cells")
            self.loads.add(value)
            return NET_PREFIX + value
        if kind == "pin":
            name, _, pin = value.rpartition("/")
            instance = self.instance(name, context)
            net, _ = self.pin_net(instance, pin, context)
            return net
        if kind == "port":
            base = value.split("[")[0]
            if base not in self.netlist.ports:
                raise EcoError(f"{context}: no port {base}")
            width = self.netlist.ports[base][1]
            if width and "[" not in value:
                raise EcoError(f"{context}: port {base} is a bus, name one bit")
            if "[" in value:
                index = bit_index(value.split("[", 1)[1], context)
                if not width or not min(width) <= index <= max(width):
                    raise EcoError(f"{context}: port {value} has no such bit")
            return value
        if kind == "clock":
            instance = self.instance(value, context)
            pins = self.liberty.get(instance.cell)
            if pins is None:
                raise EcoError(f"{context}: no Liberty view of cell {instance.cell} of {instance.name}")
            clocks = [pin for pin, info in pins.items() if info.get("clock") == "true"]
            if len(clocks) != 1:
                raise EcoError(f"{context}: {instance.name} ({instance.cell}) has no single clock pin")
            net, _ = self.pin_net(instance, clocks[0], context)
            return net
        if kind == "tie" and value in ("0", "1"):
            if group is None:
                return "1'b" + value
            return group[int(value)]
        raise EcoError(f"{context}: cannot read net reference {reference!r}")

    def free_spare(self, instance, cell):
        """Tie nets of a spare's group, after checking that nothing uses the spare"""
        expected, inputs, outputs = KINDS[cell["kind"]]
        if instance.cell != expected:
            raise EcoError(f"spare {instance.name} is {instance.cell}, not {expected} for cell {cell['name']}")
        ties = {}
        for pin in outputs:
            net = instance.pins.get(pin)
            if net is not None and len(self.index.get(net, [])) > 1:
                raise EcoError(f"spare {instance.name} output {pin} already drives {net}")
        for pin in inputs:
            net = instance.pins.get(pin)
            if self.is_clock_pin(instance.cell, pin) and net is not None and self.tie_value(net) is None:
                continue
            value = self.tie_value(net)
            if value is None:
                raise EcoError(f"spare {instance.name} input {pin} is on {net}, not on a tie net")
            ties[value] = net
        for value in (0, 1):
            if value not in ties:
                ties[value] = self.group_tie(ties, value, instance)
        return ties

    def is_clock_pin(self, cell, pin):
        return self.liberty.get(cell, {}).get(pin, {}).get("clock") == "true"

    def keep(self, cell, target, pin):
        """The net that a pin keeps: the spare's own, or for a new cell the
        level's clock port or the pin's inactive tie"""
        if target is not None:
            net = target.pins.get(pin)
            if net is None:
                raise EcoError(f"cell {cell['name']} pin {pin} keeps the net of spare {target.name}, which has none")
            return net
        expected, _, _ = KINDS[cell["kind"]]
        if self.is_clock_pin(expected, pin):
            if self.clock_port not in self.netlist.ports:
                raise EcoError(f"cell {cell['name']} pin {pin} keeps the clock, and there is no port {self.clock_port}")
            return self.clock_port
        return "1'b1" if pin in ("RESETN", "SETN") else "1'b0"

    def tie_value(self, net):
        if net is None:
            return None
        if is_constant(net):
            return int(net[-1]) if net[-1] in "01" else None
        for driver, pin, _ in self.index.get(net, []):
            info = self.liberty.get(driver.cell, {}).get(pin, {})
            if info.get("direction") == "output" and info.get("function") in ("0", "1"):
                return int(info["function"])
        return None

    def group_tie(self, ties, value, spare):
        """The other tie net of a spare group, found through the cells that share its known tie net"""
        for known in ties.values():
            if is_constant(known):
                return f"1'b{value}"
            for neighbour, _, _ in self.index.get(known, []):
                for net in neighbour.pins.values():
                    if isinstance(net, str) and self.tie_value(net) == value:
                        return net
        raise EcoError(f"spare {spare.name}: no tie-{value} net found in its group")

    def apply(self):
        netlist = self.netlist
        taken = set(netlist.wires) | set(netlist.ports) | set(self.index) | set(netlist.instances)
        for new in self.drivers:
            if NET_PREFIX + new in taken:
                raise EcoError(f"new net {NET_PREFIX + new} exists in the netlist")
        if self.spares is not None:
            names = {cell["name"] for cell in self.request["cell"]}
            unknown = sorted(set(self.spares) - names)
            if unknown:
                raise EcoError(f"spare map names cells that the request lacks: {', '.join(unknown)}")
            missing = sorted(names - set(self.spares))
            if missing:
                raise EcoError(f"spare map has no spare for {', '.join(missing)}")

        # Resolve every reference on the base netlist before any change
        cells = []
        for cell in self.request["cell"]:
            name = cell["name"]
            expected, inputs, outputs = KINDS[cell["kind"]]
            group = None
            if self.spares is not None:
                target = self.instance(self.spares[name], f"spare for cell {name}")
                group = self.free_spare(target, cell)
            else:
                if PREFIX + name in taken:
                    raise EcoError(f"instance {PREFIX + name} exists in the netlist")
                target = None
            pins = {}
            for pin in inputs:
                reference = cell["pins"][pin]
                if reference == "open":
                    raise EcoError(f"cell {name} input {pin} is open; tie it")
                if reference == "keep":
                    pins[pin] = self.keep(cell, target, pin)
                    continue
                pins[pin] = self.resolve(reference, f"cell {name} pin {pin}", group)
            for pin in outputs:
                reference = cell["pins"][pin]
                pins[pin] = None if reference == "open" else NET_PREFIX + reference[4:]
            cells.append((cell, target, pins))
        moves = []
        seen = set()
        for number, reconnect in enumerate(self.request.get("reconnect", []), 1):
            context = f"reconnect {number} ({reconnect['pin']})"
            name, _, pin = reconnect["pin"].rpartition("/")
            instance = self.instance(name, context)
            old, info = self.pin_net(instance, pin, context)
            if info.get("direction") != "input":
                raise EcoError(f"{context}: {instance.name}/{pin} is an {info.get('direction')} pin; only inputs move")
            if reconnect["pin"] in seen:
                raise EcoError(f"{context}: the pin is moved twice")
            seen.add(reconnect["pin"])
            if reconnect["net"] == "open":
                raise EcoError(f"{context}: an input cannot be left open")
            moves.append((instance, pin, old, self.resolve(reconnect["net"], context)))
        unused = sorted(set(self.drivers) - self.loads)
        if unused:
            raise EcoError(f"new nets with no load: {', '.join(unused)}")

        # Place or rewire the request's cells
        added = []
        for cell, target, pins in cells:
            expected, _, _ = KINDS[cell["kind"]]
            if target is None:
                target = Instance(expected, PREFIX + cell["name"], None)
                added.append(target)
                say(f"cell {cell['name']}: new {expected} {target.name}")
            else:
                target.changed = True
                say(f"cell {cell['name']}: spare {target.name} ({expected})")
            target.pins = pins
            for pin, net in pins.items():
                say(f"  {pin} {net if net is not None else 'open'}")

        # Move the base pins
        for instance, pin, old, new in moves:
            base, _, bit = pin.partition("[")
            if bit:
                info = self.liberty[instance.cell][base]
                first, last = info["range"]
                index = bit_index(bit, "reconnect")
                instance.pins[base][first - index if first >= last else index - first] = new
            else:
                instance.pins[base] = new
            instance.changed = True
            say(f"reconnect {instance.name}/{pin}: {old} -> {new}")
        return added

    def write(self, added, path):
        netlist = self.netlist
        pieces = []
        cursor = 0
        for instance in netlist.order:
            if instance.changed:
                pieces.append(netlist.text[cursor:instance.start])
                pieces.append(render(instance))
                cursor = instance.end
        changed_text = "".join(pieces) + netlist.text[cursor:]
        shift = len(changed_text) - len(netlist.text)
        declarations_end = netlist.declarations_end
        endmodule = netlist.endmodule + shift
        wires = "".join(f"\n wire {NET_PREFIX}{new};" for new in sorted(self.drivers))
        cells = "".join(f" {render(instance)}\n" for instance in added)
        text = (changed_text[:declarations_end] + wires + changed_text[declarations_end:endmodule]
                + cells + changed_text[endmodule:])
        with open(path, "w") as stream:
            stream.write(text)


def read_spares(path):
    spares = {}
    used = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise EcoError(f"cannot read spare map {path}: {error}")
    for number, line in enumerate(lines, 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2:
            raise EcoError(f"{path} line {number}: expected a request cell and a spare instance")
        cell, spare = fields
        if cell in spares:
            raise EcoError(f"{path} line {number}: cell {cell} is mapped twice")
        if spare in used:
            raise EcoError(f"{path} line {number}: spare {spare} is taken by {used[spare]} too")
        spares[cell] = spare
        used[spare] = cell
    return spares


def main():
    parser = argparse.ArgumentParser(description="Apply an ECO request to a flat gate netlist.")
    parser.add_argument("request", help="request folder or its request.toml")
    parser.add_argument("netlist", help="base netlist")
    parser.add_argument("-o", "--output", required=True, help="patched netlist")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty views of every cell that the request names")
    parser.add_argument("--spares", help="map of request cells to spare instances")
    parser.add_argument("--clock-port", default="clk", help="clock that a new cell's kept clock pin takes")
    args = parser.parse_args()

    try:
        request, folder = read_request(args.request)
        say(f"request {folder}: level {request['level']}, {len(request['cell'])} cells, "
            f"{len(request.get('reconnect', []))} reconnects")
        spares = read_spares(args.spares) if args.spares else None

        say(f"reading {args.netlist}")
        netlist = Netlist(args.netlist)
        say(f"module {netlist.module}: {len(netlist.instances)} instances, {len(netlist.ports)} ports")
        if netlist.module != request["level"]:
            raise EcoError(f"the request is for {request['level']}, the netlist holds {netlist.module}")

        wanted = {instance.cell for instance in netlist.order} | {cell for cell, _, _ in KINDS.values()}
        liberty = read_liberty(args.lib, wanted)
        say(f"Liberty views of {len(liberty)} cells read from {len(args.lib)} files")
        for cell, inputs, outputs in KINDS.values():
            pins = liberty.get(cell)
            if pins is None:
                raise EcoError(f"no Liberty view of {cell}")
            for pin in inputs + outputs:
                direction = "input" if pin in inputs else "output"
                if pins.get(pin, {}).get("direction") != direction:
                    raise EcoError(f"{cell} pin {pin} is not an {direction} in its Liberty view")

        patch = Patch(netlist, liberty, request, spares, args.clock_port)
        added = patch.apply()
        patch.write(added, args.output)
        say(f"wrote {args.output}: {len(added)} new instances, "
            f"{sum(instance.changed for instance in netlist.order)} changed, {len(patch.drivers)} new nets")
    except EcoError as error:
        print(f"eco: FAIL: {error}", file=sys.stderr, flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
