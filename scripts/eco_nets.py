#!/usr/bin/env python3
"""ECO nets found by function"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist  # noqa: E402


class NetsError(Exception):
    pass


def say(message):
    print(f"eco nets: {message}", file=sys.stderr, flush=True)


# Registers that the bridge's access decode reads, by RTL name
ADDRESS = tuple(f"u_bridge.held_addr[{bit}]" for bit in range(12))
WRITE = "u_bridge.held_write"
ACKNOWLEDGE = "u_bridge.ack_level"
REQUEST = "u_bridge.u_request_sync.q"
BRIDGE_RESET = "u_reset.bridge_core_rst_n"
REGISTERS_RESET = "u_reset.regs_rst_n"
SUPPORT = ADDRESS + (WRITE, ACKNOWLEDGE, REQUEST, BRIDGE_RESET, REGISTERS_RESET)

STATUS_ADDRESS = 0x041


# Access as the bridge's core half forms it
def access(table):
    return table[REQUEST] & table.inverse(ACKNOWLEDGE) & table[BRIDGE_RESET] & table[REGISTERS_RESET]


def at_address(table, address):
    value = table.full
    for bit, name in enumerate(ADDRESS):
        value &= table[name] if (address >> bit) & 1 else table.inverse(name)
    return value


# Address bits 11 to 4 of a page of 16 registers
CONTROL_PAGE = 0x040


def at_page(table, address):
    value = table.full
    for bit, name in enumerate(ADDRESS[4:], 4):
        value &= table[name] if (address >> bit) & 1 else table.inverse(name)
    return value


# Nets that a request can name as pin:@NAME. Each has its function over the
# support registers, and the registers whose D cone must hold it together
# with other register outputs, as the released RTL uses it. A request that
# names pin:@NAME.0 and pin:@NAME.1 takes the function as the OR of two
# terms, because synthesis may build it from two nets and keep neither
# their OR nor its complement.
FUNCTIONS = {
    "status_write": {
        "meaning": "STATUS write strobe",
        "function": lambda table: access(table) & table[WRITE] & at_address(table, STATUS_ADDRESS),
        "users": {
            "u_registers.refused": ["u_bridge.held_wdata[1]"],
            "u_registers.discarded": ["u_bridge.held_wdata[2]"],
            "u_registers.dropped": ["u_bridge.held_wdata[3]"],
        },
    },
    "status_access_n": {
        "meaning": "inverted STATUS access",
        "function": lambda table: table.full ^ (access(table) & at_address(table, STATUS_ADDRESS)),
        "users": {
            "u_bridge.held_rdata[0]": ["u_registers.pending"],
            "u_bridge.held_rdata[1]": ["u_registers.refused"],
            "u_bridge.held_rdata[2]": ["u_registers.discarded"],
            "u_bridge.held_rdata[3]": ["u_registers.dropped"],
            "u_bridge.held_rdata[4]": ["u_registers.swap_valid"],
        },
    },
    "access": {
        "meaning": "register access strobe",
        "function": lambda table: access(table),
        "users": {
            "u_bridge.held_rdata[0]": [],
            "u_bridge.held_rdata[7]": [],
        },
    },
    "access_n": {
        "meaning": "inverted register access strobe",
        "function": lambda table: table.full ^ access(table),
        "users": {
            "u_bridge.held_rdata[0]": [],
            "u_bridge.held_rdata[7]": [],
        },
    },
    "access_write": {
        "meaning": "register write strobe",
        "function": lambda table: access(table) & table[WRITE],
        "users": {
            "u_registers.discard_count[0]": [],
            "u_registers.refusal_count[0]": [],
        },
    },
    "control_page": {
        "meaning": "address in the control page 0x040 to 0x04F",
        "function": lambda table: at_page(table, CONTROL_PAGE),
        "users": {
            "u_bridge.held_rdata[0]": ["u_registers.pending"],
        },
    },
    "registers_reset_n": {
        "meaning": "register file reset, active low",
        "function": lambda table: table[REGISTERS_RESET],
        "users": {
            "u_registers.pending": [],
            "u_registers.refused": [],
        },
    },
}


TERMS = ("0", "1")


def split_name(name):
    """Function and term of a placeholder name, the term None for a whole net"""
    function, separator, term = name.partition(".")
    if function not in FUNCTIONS or (separator and term not in TERMS):
        raise NetsError(f"no function is known for {name}; known: "
                        f"{', '.join(sorted(FUNCTIONS))}, each also as NAME.0 and NAME.1")
    return function, term if separator else None


def default_liberty():
    """Every standard-cell view of the kit at its slow corner"""
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    return sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_SS_*.lib*")))


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    """Liberty function as a nested tuple, with inversion, XOR, AND, OR in
    that order of precedence"""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise NetsError(f"cannot read function '{text}'")
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("constant", int(match.group(2))))
        else:
            tokens.append(("op", match.group(3)))
    tokens.append(("end", None))
    at = [0]

    def peek():
        return tokens[at[0]]

    def take():
        at[0] += 1
        return tokens[at[0] - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = either()
            if take() != ("op", ")"):
                raise NetsError(f"unbalanced parentheses in '{text}'")
        elif kind in ("name", "constant"):
            node = (kind, value)
        else:
            raise NetsError(f"unexpected '{value}' in '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif not (kind in ("name", "constant") or (kind == "op" and value in "!(")):
                return node
            node = ("and", node, exclusive())

    def either():
        node = both()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if peek()[0] != "end":
        raise NetsError(f"cannot read function '{text}' past '{peek()[1]}'")
    return tree


def evaluate(tree, inputs, full):
    kind = tree[0]
    if kind == "name":
        return inputs[tree[1]]
    if kind == "constant":
        return full if tree[1] else 0
    if kind == "not":
        return full ^ evaluate(tree[1], inputs, full)
    left = evaluate(tree[1], inputs, full)
    right = evaluate(tree[2], inputs, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def names_in(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(names_in(part) for part in tree[1:]))


# Truth tables over the support registers

class Tables:
    def __init__(self, names):
        self.names = list(names)
        width = 1 << len(self.names)
        self.full = (1 << width) - 1
        self.values = {}
        for index, name in enumerate(self.names):
            run = 1 << index
            pattern = ((1 << run) - 1) << run
            period = 2 * run
            while period < width:
                pattern |= pattern << period
                period *= 2
            self.values[name] = pattern

    def __getitem__(self, name):
        return self.values[name]

    def inverse(self, name):
        return self.full ^ self.values[name]


# Netlist graph

class Graph:
    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.functions = {}
        self.drivers = {}
        self.loads = {}
        for net, connections in netlist.nets().items():
            for instance, pin, bit in connections:
                direction = liberty.get(instance.cell, {}).get(pin, {}).get("direction")
                if direction == "output":
                    self.drivers.setdefault(net, []).append((instance, pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
        self.registers = {}
        for instance in netlist.order:
            if self.is_sequential(instance):
                self.registers.setdefault(instance.name.split("$")[0], []).append(instance)

    def pins(self, instance):
        return self.liberty.get(instance.cell, {})

    def is_sequential(self, instance):
        return any(info.get("clock") == "true" for info in self.pins(instance).values())

    def is_combinational(self, instance):
        pins = self.pins(instance)
        return bool(pins) and not self.is_sequential(instance) and all(
            info.get("function") for info in pins.values() if info.get("direction") == "output")

    def function(self, instance, pin):
        text = self.pins(instance)[pin]["function"]
        if text not in self.functions:
            self.functions[text] = parse_function(text)
        return self.functions[text]

    def outputs(self, instance):
        return [pin for pin, info in self.pins(instance).items()
                if info.get("direction") == "output" and isinstance(instance.pins.get(pin), str)]

    def register(self, name):
        found = self.registers.get(name, [])
        if not found:
            raise NetsError(f"register {name} is not in the base")
        if len(found) > 1:
            raise NetsError(f"register {name} is held by {len(found)} cells")
        return found[0]

    def register_outputs(self, name):
        """Nets of a register's outputs, each with True where it is inverted"""
        instance = self.register(name)
        nets = {}
        for pin in self.outputs(instance):
            function = self.pins(instance)[pin].get("function", "")
            if pin == "QN" and function == "IQN":
                nets[instance.pins[pin]] = True
            elif pin == "Q" and function == "IQ":
                nets[instance.pins[pin]] = False
            else:
                raise NetsError(f"cannot tell the polarity of {instance.name}/{pin} ({instance.cell}, '{function}')")
        if not nets:
            raise NetsError(f"register {instance.name} drives no net")
        return nets

    def data_net(self, name):
        instance = self.register(name)
        net = instance.pins.get("D")
        if not isinstance(net, str):
            raise NetsError(f"register {instance.name} has no D net")
        return net

    def fanin(self, net):
        """Nets of the combinational cone that drives a net, the net included"""
        seen = {net}
        work = [net]
        while work:
            for instance, _ in self.drivers.get(work.pop(), []):
                if not self.is_combinational(instance):
                    continue
                for pin, info in self.pins(instance).items():
                    source = instance.pins.get(pin)
                    if info.get("direction") == "input" and isinstance(source, str) and source not in seen:
                        seen.add(source)
                        work.append(source)
        return seen

    def evaluate_cone(self, tables):
        """Truth table of every net that is a function of the support registers alone"""
        values = {}
        for name in tables.names:
            for net, inverted in self.register_outputs(name).items():
                values[net] = tables.inverse(name) if inverted else tables[name]
        work = list(values)
        ready = [instance for instance in self.netlist.order
                 if self.is_combinational(instance) and not any(
                     self.pins(instance)[pin].get("direction") == "input" for pin in self.pins(instance))]
        while work or ready:
            candidates = ready
            ready = []
            for net in work:
                candidates.extend(instance for instance, _ in self.loads.get(net, []))
            work = []
            for instance in candidates:
                if not self.is_combinational(instance):
                    continue
                inputs = {}
                for pin, info in self.pins(instance).items():
                    if info.get("direction") != "input":
                        continue
                    source = instance.pins.get(pin)
                    if isinstance(source, str) and eco_netlist.is_constant(source):
                        inputs[pin] = tables.full if source.endswith("1") else 0
                    elif isinstance(source, str) and source in values:
                        inputs[pin] = values[source]
                for pin in self.outputs(instance):
                    net = instance.pins[pin]
                    if net in values:
                        continue
                    tree = self.function(instance, pin)
                    if names_in(tree) <= set(inputs):
                        values[net] = evaluate(tree, inputs, tables.full)
                        work.append(net)
        return values


def describe(graph, net):
    drivers = graph.drivers.get(net, [])
    driver = ", ".join(f"{instance.name}/{pin} ({instance.cell})" for instance, pin in drivers) or "no cell"
    return f"{net} from {driver}, {len(graph.loads.get(net, []))} loads"


def is_buffer(graph, instance, pin):
    tree = graph.function(instance, pin)
    return tree[0] == "name"


def buffered_copies(graph, nets):
    """Each net of a set that a buffer drives from another net of the set,
    with that net"""
    copies = {}
    for net in nets:
        for instance, pin in graph.drivers.get(net, []):
            if is_buffer(graph, instance, pin):
                source = instance.pins.get(next(iter(names_in(graph.function(instance, pin)))))
                if source in nets:
                    copies[net] = source
    return copies


def family_of(copies, root):
    return {root} | {net for net in copies if root_of(copies, net) == root}


def choose(graph, values, name, target, full, required=True):
    """The one net with the target function, with buffered copies of it
    counted as the same net, or None where none is and none is required"""
    meaning = FUNCTIONS[name]["meaning"]
    nets = [net for net, value in values.items() if value == target]
    copies = buffered_copies(graph, set(nets))
    roots = sorted(net for net in nets if net not in copies)
    if not roots and not required:
        return None, None
    if not roots:
        complement = [net for net, value in values.items() if value == full ^ target]
        if complement:
            hint = f"; its complement is on {', '.join(sorted(complement)[:4])}, which the request would need to invert"
        else:
            pairs = decompositions(values, target, full)
            hint = f"; a gate could make it as {', or '.join(pairs)}" if pairs else ""
            if any(" | " in pair and "!" not in pair for pair in pairs):
                hint += f"; a request takes an OR of two nets as the terms {name}.0 and {name}.1"
        raise NetsError(f"no net of the base carries the {meaning} ({name}){hint}")
    if len(roots) > 1:
        listing = "; ".join(describe(graph, net) for net in roots)
        raise NetsError(f"{len(roots)} nets carry the {meaning} ({name}): {listing}")
    root = roots[0]
    check_driver(graph, meaning, root)
    return root, family_of(copies, root)


def check_driver(graph, meaning, net):
    drivers = graph.drivers.get(net, [])
    if len(drivers) != 1:
        raise NetsError(f"the {meaning} is on {net}, which has {len(drivers)} driving cells")


def choose_terms(graph, values, name, target, full):
    """Two nets whose OR has the target function, both in the D cone of one
    of the function's users; one net with the function itself comes first,
    with the second term tied low"""
    meaning = FUNCTIONS[name]["meaning"]
    root, family = choose(graph, values, name, target, full, required=False)
    if root is not None:
        return [(root, family), None]

    # Take only nets that imply the function, so every pair is cheap to try
    parts = {net for net, value in values.items() if value and value != full and not value & (full ^ target)}
    copies = buffered_copies(graph, parts)
    roots = sorted(net for net in parts if net not in copies)
    families = {net: family_of(copies, net) for net in roots}
    pairs = [(first, second) for index, first in enumerate(roots) for second in roots[index + 1:]
             if values[first] | values[second] == target]
    if not pairs:
        raise NetsError(f"no net of the base carries the {meaning} ({name}), nor the OR of two nets")
    cones = [graph.fanin(graph.data_net(user)) for user in sorted(FUNCTIONS[name]["users"])]
    used = [pair for pair in pairs if any(families[pair[0]] & cone and families[pair[1]] & cone for cone in cones)]
    if not used:
        listing = "; ".join(f"{first} | {second}" for first, second in pairs[:4])
        raise NetsError(f"the {meaning} ({name}) is the OR of {listing}, but no D cone of "
                        f"{', '.join(sorted(FUNCTIONS[name]['users']))} holds both nets of a pair")
    if len(used) > 1:
        listing = "; ".join(f"{first} | {second}" for first, second in used)
        raise NetsError(f"{len(used)} pairs of nets carry the {meaning} ({name}) as an OR: {listing}")
    for net in used[0]:
        check_driver(graph, meaning, net)
    return [(net, families[net]) for net in used[0]]


def root_of(copies, net):
    while net in copies:
        net = copies[net]
    return net


def check_users(graph, name, families):
    """Registers that the released RTL feeds from these nets and that hold
    them all in their D cone, together with the other register outputs named
    with them. Synthesis may build some of them from other nets, but not all."""
    reached = []
    for user, partners in FUNCTIONS[name]["users"].items():
        cone = graph.fanin(graph.data_net(user))
        if not all(cone & family for family in families):
            continue
        for partner in partners:
            if not cone & set(graph.register_outputs(partner)):
                raise NetsError(f"the D cone of {user} holds the {name} net but no output of {partner}")
        reached.append(user)
    if not reached:
        raise NetsError(f"the {FUNCTIONS[name]['meaning']} ({name}) found reaches the D pin of none of "
                        f"{', '.join(sorted(FUNCTIONS[name]['users']))}")
    return sorted(reached)


def decompositions(values, target, full, limit=3):
    """Pairs of nets whose AND or OR, in either polarity, gives the target"""
    found = []
    items = sorted(values.items())
    for first, (name_a, value_a) in enumerate(items):
        for name_b, value_b in items[first + 1:]:
            for sign_a, a in (("", value_a), ("!", full ^ value_a)):
                for sign_b, b in (("", value_b), ("!", full ^ value_b)):
                    if a & b == target:
                        found.append(f"{sign_a}{name_a} & {sign_b}{name_b}")
                    elif a | b == target:
                        found.append(f"{sign_a}{name_a} | {sign_b}{name_b}")
                    if len(found) == limit:
                        return found
    return found


# Loads of a register output split between the base value and a changed one

class Splitter:
    """Sorts the loads of a register's outputs into those that keep the
    base value and those that must see a changed one. A load keeps the base
    value when every register pin that its cone reaches is one of the kept
    registers' or the register's own D pin, and changes when none is a kept
    register's. A buffer or inverter whose loads divide is looked through;
    any other cell that feeds both kinds is an error."""

    SKIPPED_PINS = {"SI", "SE"}

    def __init__(self, graph):
        self.graph = graph
        self.memo = {}

    def endpoints(self, net):
        """Register and macro pins and ports that a net's combinational cone reaches"""
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = frozenset()
        found = set()
        if net in self.graph.netlist.ports:
            found.add(("port", net))
        for instance, pin in self.graph.loads.get(net, []):
            found |= self.pin_endpoints(instance, pin)
        self.memo[net] = frozenset(found)
        return self.memo[net]

    def pin_endpoints(self, instance, pin):
        if self.graph.is_combinational(instance):
            found = set()
            for output in self.graph.outputs(instance):
                found |= self.endpoints(instance.pins[output])
            return found
        info = self.graph.pins(instance).get(pin, {})
        if info.get("clock") == "true" or pin in self.SKIPPED_PINS:
            return set()
        return {(instance.name.split("$")[0], pin)}

    def loads(self, register, keep, context):
        """(instance, pin, inverted) of each load that must change, where
        inverted tells that the pin's net carries the register's complement"""
        def kept(endpoint):
            name, pin = endpoint
            base = name.split("[")[0]
            return base in keep or name in keep or (name == register and pin == "D")

        def strictly_kept(endpoint):
            name = endpoint[0]
            return name.split("[")[0] in keep or name in keep

        moved = []
        work = [(net, inverted) for net, inverted in self.graph.register_outputs(register).items()]
        own = self.graph.register(register)
        while work:
            net, inverted = work.pop()
            for instance, pin in sorted(self.graph.loads.get(net, []), key=lambda item: (item[0].name, item[1])):
                if instance is own:
                    continue
                reached = self.pin_endpoints(instance, pin)
                if all(kept(endpoint) for endpoint in reached):
                    continue
                if not any(strictly_kept(endpoint) for endpoint in reached):
                    moved.append((instance.name, pin, inverted))
                    continue
                outputs = self.graph.outputs(instance)
                tree = self.graph.function(instance, outputs[0]) if self.graph.is_combinational(instance) \
                    and len(outputs) == 1 else None
                if tree is not None and tree[0] == "name":
                    work.append((instance.pins[outputs[0]], inverted))
                elif tree is not None and tree[0] == "not" and tree[1][0] == "name":
                    work.append((instance.pins[outputs[0]], not inverted))
                else:
                    raise NetsError(f"{context}: {instance.name}/{pin} ({instance.cell}) feeds both kept "
                                    f"and changed registers, so its loads cannot be split")
        if not moved:
            raise NetsError(f"{context}: no load of {register} reaches a register other than the kept ones")
        return moved


def find(netlist_path, liberty_paths, names):
    """Reference of each named net in a base netlist: the driver pin
    (pin:INSTANCE/PIN), or tie:0 for a second term that is not needed"""
    wanted = {}
    for name in names:
        function, term = split_name(name)
        wanted.setdefault(function, {})[name] = term
    if not liberty_paths:
        raise NetsError("no Liberty views given, and none found in the kit")
    try:
        say(f"reading {netlist_path}")
        netlist = eco_netlist.Netlist(netlist_path)
        liberty = eco_netlist.read_liberty(liberty_paths, {instance.cell for instance in netlist.order})
    except eco_netlist.EcoError as error:
        raise NetsError(str(error))
    say(f"module {netlist.module}: {len(netlist.instances)} instances, Liberty views of {len(liberty)} cells")
    missing = sorted({instance.cell for instance in netlist.order} - set(liberty))
    if missing:
        say(f"no Liberty view of {len(missing)} cells, taken as boundaries: {', '.join(missing[:6])}")
    graph = Graph(netlist, liberty)

    tables = Tables(SUPPORT)
    values = graph.evaluate_cone(tables)
    say(f"{len(values)} nets are functions of the {len(SUPPORT)} access registers alone")

    found = {}
    failures = []
    for function, requested in sorted(wanted.items()):
        target = FUNCTIONS[function]["function"](tables) & tables.full
        for label, terms in (("net", [None]), ("terms", TERMS)):
            names = sorted(name for name, term in requested.items() if term in terms)
            if not names:
                continue
            try:
                if label == "net":
                    chosen = [choose(graph, values, function, target, tables.full)]
                else:
                    chosen = choose_terms(graph, values, function, target, tables.full)
                users = check_users(graph, function, [family for _, family in filter(None, chosen)])
            except NetsError as error:
                say(f"{', '.join(names)}: {error}")
                failures.append(str(error))
                continue
            for name in names:
                term = requested[name]
                part = chosen[int(term)] if term is not None else chosen[0]
                if part is None:
                    say(f"{name}: tied low, as {function}.0 carries the whole function")
                    found[name] = "tie:0"
                    continue
                root, family = part
                instance, pin = graph.drivers[root][0]
                copies = sorted(family - {root})
                say(f"{name}: {describe(graph, root)}" + (f", buffered copies {', '.join(copies)}" if copies else ""))
                found[name] = f"pin:{instance.name}/{pin}"
            verb = "reaches" if len(names) == 1 else "reach"
            say(f"{', '.join(names)}: {verb} the D cones of {', '.join(users)}")
    if failures:
        raise NetsError("; ".join(failures))
    return found


def main():
    parser = argparse.ArgumentParser(description="Find the nets that an ECO request names by function in a base netlist.")
    parser.add_argument("netlist", help="flat base netlist (the routed final.v)")
    parser.add_argument("--lib", nargs="+", help="Liberty views of the netlist's cells (default: the kit's slow corner)")
    parser.add_argument("--net", nargs="+", default=["status_access_n", "status_write"],
                        help="nets to find, as NAME or as the terms NAME.0 and NAME.1 "
                        f"(default: the STATUS nets; known: {', '.join(sorted(FUNCTIONS))})")
    parser.add_argument("--expect", nargs="+", default=[], metavar="NAME=REFERENCE",
                        help="fail unless each named net is found as this reference (INSTANCE/PIN or tie:0)")
    args = parser.parse_args()

    try:
        expected = {}
        for entry in args.expect:
            name, separator, reference = entry.partition("=")
            if reference != "tie:0" and not reference.startswith("pin:"):
                reference = "pin:" + reference
            if not separator or not (reference == "tie:0" or "/" in reference):
                raise NetsError(f"--expect entry '{entry}' is not NAME=INSTANCE/PIN or NAME=tie:0")
            expected[name] = reference
        found = find(args.netlist, args.lib or default_liberty(), sorted(set(args.net) | set(expected)))
        for name, reference in expected.items():
            if found[name] != reference:
                raise NetsError(f"{name} is {found[name]}, not {reference} as expected")
            say(f"{name}: {reference} as expected")
    except NetsError as error:
        print(f"eco nets: FAIL: {error}", file=sys.stderr, flush=True)
        return 1
    for name, reference in sorted(found.items()):
        print(f"{name} {reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
