#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
INVERTING = re.compile(r"^INV")



def is_spare(name):
    """A spare cell of the base, which stays off the scan chains"""
    return re.match(r"spare_\d+_", name.lstrip("\\")) is not None

def statements(text, section):
    found = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not found:
        return []
    return [part.strip() for part in re.split(r";\s*\n", found.group(1)) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, found.groups())
        rows.append((x, y, x + count_x * step_x, y))
    design["rows"] = rows

    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[words[1]] = {
            "master": words[2],
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
            "orient": place.group(3) if place else None,
        }
    design["components"] = components

    pins = {}
    for entry in statements(text, "PINS"):
        name = entry.split()[1]
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": re.findall(r"\+ LAYER (\S+)", entry),
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
            "net": re.search(r"\+ NET (\S+)", entry).group(1),
        }
    design["pins"] = pins

    nets = {}
    for entry in statements(text, "NETS"):
        name = entry.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    design["nets"] = nets

    blockages = []
    for found in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        blockages.append(tuple(map(int, found.groups())))
    design["blockages"] = blockages
    design["special_layers"] = set(re.findall(r"\n\s+(?:NEW |\+ ROUTED )(M\d|Pad)\b", text.split("SPECIALNETS", 1)[-1].split("END SPECIALNETS")[0]))
    return design


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    return sizes


def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values


class Check:
    def __init__(self):
        self.failed = 0

    def expect(self, condition, text):
        print(("PASS " if condition else "FAIL ") + text)
        if not condition:
            self.failed += 1


def core_box(rows):
    heights = sorted(set(row[1] for row in rows))
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:])) if len(heights) > 1 else 0
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows) + pitch)


def cell_area(design, sizes):
    area = 0.0
    missing = set()
    for component in design["components"].values():
        if PHYSICAL.match(component["master"]):
            continue
        if component["master"] not in sizes:
            missing.add(component["master"])
            continue
        width, height = sizes[component["master"]]
        area += width * height
    return area, missing


def trace_chains(design, args):
    connections = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            connections[(instance, pin)] = net
    loads = {}
    for net, members in design["nets"].items():
        loads[net] = [(instance, pin) for instance, pin in members if instance != "PIN"]
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    components = design["components"]

    def successors(net, depth=0):
        found = []
        for instance, pin in loads.get(net, []):
            master = components[instance]["master"]
            if pin == "SI":
                found.append(instance)
            elif PASS_THROUGH.match(master) and pin == "A" and depth < 8:
                found += successors(connections.get((instance, "Y")), depth + 1)
        return found

    def reaches(net, target, depth=0):
        if net == target:
            return True
        return depth < 8 and any(
            reaches(connections.get((instance, "Y")), target, depth + 1)
            for instance, pin in loads.get(net, [])
            if pin == "A" and PASS_THROUGH.match(components[instance]["master"]))

    chains = []
    for index in args.indices:
        net = port_net.get(f"{args.scan_in}[{index}]")
        end = port_net.get(f"{args.scan_out}[{index}]")
        flops = []
        closed = False
        while net is not None and len(flops) <= len(components):
            following = successors(net)
            if len(following) != 1:
                closed = not following and bool(flops) and reaches(net, end)
                break
            flops.append(following[0])
            net = connections.get((following[0], "QN"))
        chains.append((flops, closed, 0))
    return chains


def scan_enable_reach(design, args):
    driver_of = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            if instance != "PIN" and pin in ("Y", "GCLK", "QN", "Q", "CON", "SN"):
                driver_of[net] = instance
    connections = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            connections[(instance, pin)] = net
    root = design["pins"][args.scan_enable]["net"]
    outside = []
    depth = 0
    for name, component in design["components"].items():
        if not component["master"].startswith("SDFH"):
            continue
        net = connections.get((name, "SE"))
        steps = 0
        while net is not None and net != root and steps < 20:
            driver = driver_of.get(net)
            if driver is None or not PASS_THROUGH.match(design["components"][driver]["master"]):
                net = None
                break
            net = connections.get((driver, "A"))
            steps += 1
        if net != root:
            outside.append(name)
        depth = max(depth, steps)
    return outside, depth


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edge", default="east")
    parser.add_argument("--order", nargs="+", default=["feed_|tbl_", "clk|rst_n|scan_", "dec_"])
    parser.add_argument("--utilization-tolerance", type=float, default=1.0)
    parser.add_argument("--aspect-limit", type=float, default=1.1)
    parser.add_argument("--synchronizer", default=None)
    args = parser.parse_args()

    config = read_config(args.config)
    args.chains = int(config.get("SCAN_CHAINS", "0"))
    args.indices = [int(word) for word in config.get("SCAN_CHAIN_INDICES", "").split()] or list(range(args.chains))
    args.scan_in = config.get("SCAN_IN_PORT", "scan_in")
    args.scan_out = config.get("SCAN_OUT_PORT", "scan_out")
    args.scan_enable = config.get("SCAN_ENABLE_PORT", "scan_en")
    check = Check()
    sizes = read_sizes(args.lef)
    print(f"check: {args.placed} against {args.config}")

    # Settings of the flow
    top_layer = config.get("MAX_ROUTING_LAYER", "")
    check.expect(top_layer == "M6", f"routing layers end at {top_layer or 'an unset layer'} (M6)")
    target = float(config.get("CORE_UTILIZATION", "0") or 0)
    check.expect(target == 54, f"utilization target {target:g}% (54%)")
    check.expect(float(config.get("CORE_ASPECT_RATIO", "0") or 0) == 1, "aspect ratio setting 1")

    # Utilization of the scan netlist at the floorplan
    floorplan = read_def(args.floorplan_def)
    units = floorplan["units"]
    core = core_box(floorplan["rows"])
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    area, missing = cell_area(floorplan, sizes)
    check.expect(not missing, f"every master has a size ({len(missing)} missing)")
    utilization = 100.0 * area / core_area
    check.expect(abs(utilization - target) <= args.utilization_tolerance,
                 f"floorplan utilization {utilization:.1f}% of a {core_area:.0f} um2 core ({area:.0f} um2 of cells with scan flops)")
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    aspect = max(width, height) / min(width, height)
    check.expect(aspect <= args.aspect_limit, f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    plain = [name for name, component in floorplan["components"].items()
             if component["master"].startswith("DFF") and not is_spare(name)]
    check.expect(not plain, f"every flop but the spares is a scan flop after the floorplan ({len(plain)} plain)")

    # Placed design
    design = read_def(args.placed)
    units = design["units"]
    area, missing = cell_area(design, sizes)
    core = core_box(design["rows"])
    placed_utilization = 100.0 * area * units * units / ((core[2] - core[0]) * (core[3] - core[1]))
    print(f"INFO placed utilization {placed_utilization:.1f}% ({area:.0f} um2 of cells)")
    unplaced = [name for name, component in design["components"].items() if component["place"] is None]
    check.expect(not unplaced, f"every cell placed ({len(unplaced)} unplaced)")
    outside = [name for name, component in design["components"].items()
               if component["place"] and not (core[0] <= component["place"][0] < core[2] and core[1] <= component["place"][1] < core[3])]
    check.expect(not outside, f"every cell inside the core ({len(outside)} outside)")
    blocked = []
    for name, component in design["components"].items():
        if component["place"] is None:
            continue
        x, y = component["place"]
        for box in design["blockages"]:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                blocked.append(name)
    check.expect(not blocked, f"no cell in a placement keep-out ({len(design['blockages'])} keep-outs, {len(blocked)} cells in them)")

    # Pins: signal pins on one edge in data-flow order, supply pins on the top layer
    die = design["die"]
    edge_x = {"east": die[2], "west": die[0]}
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = [name for name, pin in signal.items()
                if pin["place"] is None or abs(pin["place"][0] - edge_x[args.edge]) > units // 10]
    check.expect(signal and not off_edge, f"{len(signal)} signal pins on the {args.edge} edge ({len(off_edge)} elsewhere)")
    above = [name for name, pin in design["pins"].items() if any(LAYERS.index(layer) > LAYERS.index(top_layer or "M6") for layer in pin["layers"])]
    check.expect(not above, f"no pin above {top_layer} ({len(above)} above)")
    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check.expect(supply and all(set(pin["layers"]) == {top_layer} for pin in supply.values()),
                 f"supply pins {sorted(supply)} on {top_layer}")
    check.expect(all(LAYERS.index(layer) <= LAYERS.index(top_layer or "M6") for layer in design["special_layers"]),
                 f"supply wiring on {sorted(design['special_layers'])}")
    spans = []
    for pattern in args.order:
        heights = [pin["place"][1] for name, pin in signal.items() if pin["place"] and re.match(pattern, name)]
        spans.append((pattern, min(heights) if heights else None, max(heights) if heights else None))
    ordered = all(span[1] is not None for span in spans) and all(
        spans[index][1] > spans[index + 1][2] for index in range(len(spans) - 1))
    check.expect(ordered, "pin groups from north to south: " + ", ".join(
        f"{pattern} {low / units if low is not None else 0:.1f}-{high / units if high is not None else 0:.1f} um" for pattern, low, high in spans))

    # Scan chains
    flops = [name for name, component in design["components"].items() if component["master"].startswith("SDFH")]
    plain = [name for name, component in design["components"].items()
             if component["master"].startswith("DFF") and not is_spare(name)]
    check.expect(not plain, f"no plain flop but the spares after placement ({len(plain)})")
    chains = trace_chains(design, args)
    lengths = [len(chain[0]) for chain in chains]
    covered = set(name for chain in chains for name in chain[0])
    check.expect(len(chains) == args.chains and all(chain[1] for chain in chains),
                 f"{args.chains} chains from {args.scan_in} to {args.scan_out} with {lengths} flops")
    check.expect(covered == set(flops), f"every scan flop in a chain ({len(set(flops) - covered)} left out)")
    check.expect(lengths and max(lengths) - min(lengths) <= 1, f"chains balanced within one flop ({lengths})")
    if args.synchronizer:
        ends = [chain[0][-1] for chain in chains if chain[0] and re.search(args.synchronizer, chain[0][-1])]
        check.expect(not ends, f"no chain ends on a synchronizer's first stage ({ends})")
    outside, depth = scan_enable_reach(design, args)
    check.expect(not outside, f"every scan flop's enable comes from {args.scan_enable} through a buffer tree of depth {depth} ({len(outside)} not)")

    print(f"check: {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
