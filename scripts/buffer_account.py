#!/usr/bin/env python3
"""Buffer account of a routed level"""

import argparse
import collections
import re
import sys

KINDS = [
    ("clkbuf", "clock tree"),
    ("clkload", "clock tree"),
    ("scan_en_l", "scan-enable tree"),
    ("hold", "hold repair"),
    ("rebuffer", "setup repair"),
    ("split", "setup repair"),
    ("load_slew", "design repair"),
    ("max_length", "design repair"),
    ("wire", "design repair"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("buf", "hold padding of input ports"),
]

PATHS = [
    "clock tree",
    "scan enable",
    "scan chains",
    "SRAM inputs",
    "tile feed and table ports",
    "decision inputs from the tiles",
    "register port",
    "sample input",
    "decision output",
    "other logic",
]


def parse_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def parse_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit("buffer account: no module in " + path)
    body = module.group(3)
    ports = {}
    for kind, rest in re.findall(r"^\s*(input|output)\s+(.*?);", body, re.S | re.M):
        for name in re.sub(r"\[[^\]]*\]", "", rest).replace(",", " ").split():
            ports[name] = kind
    instances = []
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body, re.S | re.M):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", pins):
            if net:
                connections[pin] = net.strip()
        instances.append((master, name.lstrip("\\"), connections))
    return ports, instances


def port_base(net):
    return re.sub(r"\[\d+\]$", "", net.lstrip("\\"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile", default="mlse_tile")
    parser.add_argument("--stage", nargs="*", default=[], metavar="LABEL=FILE",
                        help="buffer names of each saved stage, in flow order")
    args = parser.parse_args()

    first_stage = {}
    for entry in args.stage:
        label, _, path = entry.partition("=")
        with open(path) as handle:
            for name in handle.read().split():
                first_stage.setdefault(name, label)

    directions = parse_lef_directions(args.lef)
    ports, instances = parse_netlist(args.netlist)
    print(f"account: {len(instances)} instances in {args.netlist}")

    drivers = {}
    loads = collections.defaultdict(list)
    buffers = {}
    spares = 0
    unknown = set()
    for index, (master, name, connections) in enumerate(instances):
        pins = directions.get(master)
        if pins is None:
            unknown.add(master)
            continue
        for pin, net in connections.items():
            direction = pins.get(pin)
            if direction == "OUTPUT":
                drivers[net] = (index, pin)
            elif direction == "INPUT":
                loads[net].append((index, pin))
        if re.match(r"(BUF|HB)", master):
            if name.startswith("spare_"):
                spares += 1
                continue
            buffers[index] = (connections.get("A"), connections.get("Y"))
    if unknown:
        sys.exit("buffer account: no LEF view for " + ", ".join(sorted(unknown)))

    sram = re.compile(r"fakeram")

    def end_loads(net, seen):
        """Every non-buffer load below a net, through buffers"""
        found = []
        for index, pin in loads.get(net, []):
            if index in buffers:
                if index not in seen:
                    seen.add(index)
                    found.extend(end_loads(buffers[index][1], seen))
            else:
                found.append((index, pin))
        return found

    def root(net):
        """The non-buffer driver above a net, through buffers"""
        for _ in range(256):
            driver = drivers.get(net)
            if driver is None:
                return ("port", port_base(net))
            index, pin = driver
            if index not in buffers:
                return ("inst", index, pin)
            net = buffers[index][0]
        return ("loop",)

    def classify(index):
        master, name, connections = instances[index]
        in_net, out_net = buffers[index]
        if name.startswith("clkbuf") or name.startswith("clkload"):
            return "clock tree"
        sinks = end_loads(out_net, {index})
        top_outputs = {port_base(n) for n in [out_net] if n and port_base(n) in ports}
        start = root(in_net)
        sink_pins = [(instances[i][0], instances[i][1], pin) for i, pin in sinks]
        if any(pin == "CLK" or pin == "clk" for _, _, pin in sink_pins):
            return "clock tree"
        outputs = set()
        for net in reachable_nets(out_net, {index}):
            if port_base(net) in ports and ports[port_base(net)] == "output":
                outputs.add(port_base(net))
        if sink_pins and all(pin in ("SE", "scan_en") for _, _, pin in sink_pins) or start[:2] == ("port", "scan_en"):
            return "scan enable"
        scan_only = all(pin == "SI" or pin.startswith("scan_in") for _, _, pin in sink_pins)
        if scan_only and outputs <= {"scan_out"} and (sink_pins or outputs):
            return "scan chains"
        if any(sram.search(master) for master, _, _ in sink_pins):
            return "SRAM inputs"
        if any(master == args.tile and (pin.startswith("feed_") or pin.startswith("tbl_"))
               for master, _, pin in sink_pins):
            return "tile feed and table ports"
        if start[0] == "inst" and instances[start[1]][0] == args.tile and start[2].startswith("dec_"):
            return "decision inputs from the tiles"
        if (start[0] == "port" and start[1].startswith("reg_")) or any(o.startswith("reg_") for o in outputs):
            return "register port"
        if start[0] == "port" and start[1].startswith("in_"):
            return "sample input"
        if any(o.startswith("out_") for o in outputs):
            return "decision output"
        return "other logic"

    def reachable_nets(net, seen):
        nets = [net]
        for index, pin in loads.get(net, []):
            if index in buffers and index not in seen:
                seen.add(index)
                nets.extend(reachable_nets(buffers[index][1], seen))
        return nets

    def step_of(name):
        base = name.split("/")[-1].split(".")[-1]
        kind = "synthesis"
        for prefix, label in KINDS:
            if base.startswith(prefix):
                kind = label
                break
        if not args.stage:
            return kind
        stage = first_stage.get(name)
        if stage is None:
            sys.exit(f"buffer account: {name} is in none of the stage lists")
        if kind == "setup repair" and "global placement" in stage:
            kind = "timing-driven repair"
        return f"{stage}: {kind}"

    sys.setrecursionlimit(100000)
    table = collections.defaultdict(collections.Counter)
    for index in buffers:
        table[step_of(instances[index][1])][classify(index)] += 1

    total = sum(sum(row.values()) for row in table.values())
    print(f"account: {total} buffers, {spares} spare buffers of the base left out")
    steps = sorted(table)
    width = max(len(p) for p in PATHS)
    print("account: " + "step".ljust(52) + " ".join(f"{p[:12]:>12}" for p in PATHS) + f" {'total':>7}")
    for step in steps:
        row = table[step]
        print("account: " + step.ljust(52) + " ".join(f"{row[p]:>12}" for p in PATHS) + f" {sum(row.values()):>7}")
    column = collections.Counter()
    for row in table.values():
        column.update(row)
    print("account: " + "total".ljust(52) + " ".join(f"{column[p]:>12}" for p in PATHS) + f" {total:>7}")
    for path in PATHS:
        print(f"path: {path}: {column[path]}")
    for step in steps:
        print(f"step: {step}: {sum(table[step].values())}")


if __name__ == "__main__":
    main()
