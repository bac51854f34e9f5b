#!/usr/bin/env python3
"""Power breakdown of a signed-off level"""

import argparse
import gzip
import itertools
import json
import math
import os
import re
import sys
import tomllib

TOLERANCE = 0.001
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLASSES = [
    ("register_clock", "registers, clock pin internal"),
    ("register_rest", "registers, rest of their power"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("clock_gate", "clock gates (ICG)"),
    ("spare", "spare cells"),
    ("buffer", "hold, repair and other flow buffers"),
    ("netlist_buffer", "buffers and inverters within logic"),
    ("logic", "logic"),
    ("sram", "SRAMs, Liberty power"),
    ("sram_stated", "SRAMs, stated macro_mw"),
    ("tile", "tiles, own sign-off figure"),
    ("physical", "fill, decap and tap"),
]

# Names given by the flow, which tell no unit
FLOW_NAMES = [
    (r"clkbuf|clkload|clknet", "clock tree"),
    (r"hold\d", "hold repair"),
    (r"rebuffer\d|split\d", "setup repair"),
    (r"load_slew\d|max_length\d|wire\d", "design repair"),
    (r"remap\d", "remapped by repair"),
    (r"(input|output)\d", "port buffers"),
    (r"buf\d", "input port hold padding"),
    (r"scan_en_l", "scan-enable tree"),
    (r"spare_", "spare cells"),
    (r"FILLER_|TAP_|PHY_EDGE_", "fill, decap and tap"),
    (r"_\d+_", "synthesis, flattened names"),
]

FLOW_BUFFERS = "|".join(pattern for pattern, group in FLOW_NAMES if group not in ("synthesis, flattened names",
                                                                                 "remapped by repair"))
PHYSICAL = re.compile(r"FILLER|DECAP|TAPCELL")
BRACES = re.compile(r"[{}]")


def fail(message):
    sys.exit(f"power breakdown: FAIL: {message}")


def progress(message):
    print(f"power breakdown: {message}", flush=True)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Sign-off outputs

def read_report(path, names):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict) or not report.get("top"):
        fail(f"{path} has no top or figures")
    for name in names:
        if not isinstance(figures.get(name), (int, float)) or isinstance(figures.get(name), bool):
            fail(f"{path} has no figure {name}")
    return report["top"], figures


def read_instances(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        if handle.readline().rstrip("\n").split("\t") != COLUMNS:
            fail(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                fail(f"{path} line {number}: not an instance row")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: power is not a number")
            if not all(math.isfinite(value) and value >= 0.0 for value in values):
                fail(f"{path} line {number}: power is negative or not finite")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path} lists no instances")
    return rows


def read_activity(path):
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        # The loop that applies the settings closes the file.
        if line.startswith("foreach"):
            break
        match = setting.match(line)
        if not match:
            fail(f"{path} line {number}: not an activity setting")
        try:
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path} line {number}: activity is not a number")
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_liberty_list(path):
    match = re.search(r"set ::so::libs \[list (.*)\]", read_text(path))
    libraries = re.findall(r'"([^"]+)"', match.group(1)) if match else []
    if not libraries:
        fail(f"{path} lists no Liberty files")
    return libraries


def read_macro_power(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    stated = limits.get("power", {}).get("macro_mw")
    if not isinstance(stated, dict) or not stated:
        fail(f"{path} has no [power] macro_mw")
    return stated


# Liberty

def group_end(text, brace):
    depth = 0
    for match in BRACES.finditer(text, brace):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    fail("unbalanced braces in a Liberty group")


def groups(text, kind):
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{", text):
        yield match.group(1), text[match.end():group_end(text, match.end() - 1)]


def own_attributes(body):
    flat = body
    while "{" in flat:
        flat = re.sub(r"\{[^{}]*\}", "", flat)
    return dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;", flat))


def numbers(body, name):
    match = re.search(r"\b" + name + r"\s*\((.*?)\)\s*;", body, re.S)
    if not match:
        return None
    return [float(value) for value in re.findall(r"[-+]?[0-9.]+(?:[eE][-+]?\d+)?", match.group(1))]


def energy_table(body, where):
    index = numbers(body, "index_1")
    values = numbers(body, "values")
    if not values:
        fail(f"{where}: power table has no values")
    if index is None and len(values) == 1:
        return [], values
    if index is None or numbers(body, "index_2") is not None or len(values) != len(index):
        fail(f"{where}: clock pin power table is not indexed by input transition alone")
    return index, values


def interpolate(table, slew):
    index, values = table
    if not index:
        return values[0]
    position = 1
    while position < len(index) - 1 and index[position] < slew:
        position += 1
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (slew - low) / (high - low)


def clock_pin_power(pin_body, where):
    found = []
    for _, power_body in groups(pin_body, "internal_power"):
        tables = {}
        for edge in ("rise_power", "fall_power"):
            for _, table_body in groups(power_body, edge):
                tables[edge] = energy_table(table_body, where)
        if not tables:
            fail(f"{where}: internal_power without rise or fall table")
        found.append((own_attributes(power_body).get("when"), tables.get("rise_power"), tables.get("fall_power")))
    if not found:
        fail(f"{where}: clock pin has no internal_power")
    return found


def library_units(header, path):
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", header)
    voltage = re.search(r'voltage_unit\s*:\s*"?([0-9.]+)\s*(m?V)"?', header)
    time = re.search(r'time_unit\s*:\s*"?([0-9.]+)\s*([pn]s)"?', header)
    if not (capacitance and voltage and time) or capacitance.group(2).lower() not in ("ff", "pf"):
        fail(f"{path}: no capacitance, voltage or time unit for the clock pin energy")
    farad = float(capacitance.group(1)) * {"ff": 1e-15, "pf": 1e-12}[capacitance.group(2).lower()]
    volt = float(voltage.group(1)) * {"V": 1.0, "mV": 1e-3}[voltage.group(2)]
    second = float(time.group(1)) * {"ps": 1e-12, "ns": 1e-9}[time.group(2)]
    return farad * volt * volt, second


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end():group_end(text, match.end() - 1)]
            cell = {"pins": {}, "functions": {}, "clock_pins": {},
                    "sequential": re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body) is not None,
                    "macro": re.search(r"\b(is_macro_cell|memory)\b", body) is not None}
            for kind in ("bus", "pin"):
                for pin, pin_body in groups(body, kind):
                    attributes = own_attributes(pin_body)
                    cell["pins"].setdefault(pin, attributes.get("direction", ""))
                    if "function" in attributes:
                        cell["functions"][pin] = attributes["function"].replace(" ", "")
                    if kind == "pin" and cell["sequential"] and attributes.get("clock") == "true":
                        cell["clock_pins"][pin] = clock_pin_power(pin_body, f"{path} {name}/{pin}")
            if cell["clock_pins"]:
                cell["joule"], cell["second"] = library_units(text[:match.start()], path)
            cells[name] = cell
    return cells


def is_buffer(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    return cell["functions"].get(outputs[0], "").strip("()") in (inputs[0], "!" + inputs[0], inputs[0] + "'")


# Clock pin energy

def clock_tables(cell, largest_slew):
    """Energy of every internal_power group at the slews worth trying, per clock pin"""
    tables = {}
    for pin, power_groups in cell["clock_pins"].items():
        indexes = sorted({value for _, rise, fall in power_groups for table in (rise, fall) if table
                          for value in table[0]})
        high = largest_slew / cell["second"]
        low = indexes[0] if indexes else 0.0
        slews = sorted({low, max(low, high)} | {value for value in indexes if low < value < high})
        rows = []
        for when, rise, fall in power_groups:
            rows.append((when, [interpolate(rise, slew) if rise else 0.0 for slew in slews],
                         [interpolate(fall, slew) if fall else 0.0 for slew in slews]))
        tables[pin] = rows
    return tables


def condition_probability(expression, duty):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = expression
    for symbol, word in (("!", " not "), ("*", " and "), ("&", " and "), ("+", " or "), ("|", " or ")):
        code = code.replace(symbol, word)
    if re.search(r"[^\w\s()]", code):
        fail(f"unsupported operator in when condition {expression}")
    code = re.sub(r"[A-Za-z_]\w*", lambda word: word.group() if word.group() in ("not", "and", "or")
                  else f"value[{names.index(word.group())}]", code)
    test = eval("lambda value: " + code, {"__builtins__": {}})
    total = 0.0
    for value in itertools.product((False, True), repeat=len(names)):
        if test(value):
            total += math.prod(duty[name] if bit else 1.0 - duty[name] for name, bit in zip(names, value))
    return total


def register_clock_power(name, master, cell, tables, activity):
    """Least CLK internal power over the tried slews, with rise and fall taken apart"""
    power = 0.0
    for pin, rows in tables.items():
        density = activity.get(f"{name}.{pin}")
        if density is None:
            fail(f"no activity for {name}.{pin}")
        duty = {}
        rise = [0.0] * len(rows[0][1])
        fall = [0.0] * len(rows[0][1])
        for when, rise_values, fall_values in rows:
            probability = 1.0
            if when:
                for signal in set(re.findall(r"[A-Za-z_]\w*", when)) - set(duty):
                    if f"{name}.{signal}" not in activity:
                        fail(f"no activity for {name}.{signal}, in a when condition of {master}/{pin}")
                    duty[signal] = activity[f"{name}.{signal}"][1]
                probability = condition_probability(when, duty)
            for position in range(len(rise)):
                rise[position] += probability * rise_values[position]
                fall[position] += probability * fall_values[position]
        power += (min(rise) + min(fall)) / 2.0 * cell["joule"] * density[0]
    return power


# Routed DEF

def read_def(path, cells):
    components = {}
    clock_drivers = set()
    clock_nets = 0
    section = None
    in_net = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    components[unescape(words[1])] = words[2]
                continue

            # Take the connections and USE of a net, up to its routing
            if not in_net:
                if words[0] != "-":
                    continue
                in_net, header, connections, use = True, True, [], None
                words = words[2:]
            position = 0
            while header and position < len(words):
                if words[position] == "(" and position + 2 < len(words):
                    if words[position + 1] not in ("PIN", "*"):
                        connections.append((unescape(words[position + 1]), words[position + 2]))
                    position += 4
                    continue
                if words[position] == "+" and position + 1 < len(words):
                    if words[position + 1] == "USE" and position + 2 < len(words):
                        use = words[position + 2]
                    elif words[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        header = False
                position += 1
            if not line.rstrip().endswith(";"):
                continue
            in_net = False
            if use == "CLOCK":
                clock_nets += 1
                for instance, pin in connections:
                    cell = cells.get(components.get(instance, ""))
                    if cell and cell["pins"].get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                        clock_drivers.add(instance)
    if not components:
        fail(f"{path} has no COMPONENTS")
    if not clock_nets:
        fail(f"{path} has no net with USE CLOCK")
    return components, clock_drivers, clock_nets


# Units from instance names

def unit_of(name, kind, level):
    if kind == "tile":
        return re.sub(r"\d+$", "*", name), True
    if "." in name:
        parts = name.split(".")
        first = re.sub(r"\[\d+\]$", "[]", parts[0])
        if first.endswith("[]") and len(parts) > 2:
            return first + "." + parts[1], True
        return first, True
    for pattern, group in FLOW_NAMES:
        if re.match(pattern, name):
            return group, False
    if "$" in name:
        return f"{level}, own registers", True
    fail(f"no unit for instance {name}: no hierarchy, and not a name of the flow")


def classify(name, master, cell, tile, clock_drivers):
    if PHYSICAL.match(master):
        return "physical"
    if name.startswith("spare_"):
        return "spare"
    if tile and master == tile:
        return "tile"
    if master.startswith("fakeram"):
        return "sram"
    if cell is None or cell["macro"]:
        return None
    if master.startswith("ICG"):
        return "clock_gate"
    if cell["sequential"]:
        return "register_rest"
    if is_buffer(cell):
        if name in clock_drivers:
            return "clock_tree"
        return "buffer" if re.match(FLOW_BUFFERS, name) else "netlist_buffer"
    if any(direction == "output" for direction in cell["pins"].values()):
        return "logic"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off run of the level (build/signoff/LEVEL)")
    parser.add_argument("--tile-signoff", help="sign-off run of the tile, for the top")
    parser.add_argument("--limits", help="limits with the SRAMs' macro_mw, for the top")
    parser.add_argument("--def", dest="layout", help="routed DEF (default: layout/final.def of the run)")
    parser.add_argument("--tsv", help="write the breakdown as a table to this file")
    parser.add_argument("--json", help="write the breakdown as JSON to this file")
    args = parser.parse_args()

    # Read the level's sign-off outputs
    level, figures = read_report(os.path.join(args.signoff, "report.json"),
                                 ["power_mw", "leakage_power_mw", "clock_power_mw", "clock_slew_ps", "workload_ns"])
    if figures["power_mw"] <= 0.0:
        fail(f"power_mw of {args.signoff}/report.json is not positive")
    progress(f"{level}: power_mw {figures['power_mw']:.4f} over {figures['workload_ns']:.1f} ns, "
             f"from {args.signoff}/report.json")
    rows = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    progress(f"{len(rows)} instances from power/instances.tsv")
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    progress(f"{len(activity)} pin activities from activity/activity.tcl")
    libraries = read_liberty_list(os.path.join(args.signoff, "power", "power.tcl"))
    masters = {row[1] for row in rows}
    cells = read_liberty(libraries, masters)
    progress(f"{len(cells)} of {len(masters)} masters in the {len(libraries)} Liberty files of power/power.tcl")
    layout = args.layout or os.path.join(args.signoff, "layout", "final.def")
    components, clock_drivers, clock_nets = read_def(layout, cells)
    progress(f"{len(components)} components and {clock_nets} USE CLOCK nets from {layout}")
    differ = [row[0] for row in rows if components.get(row[0]) != row[1]]
    if differ or len(components) != len(rows):
        fail(f"instances.tsv and {layout} list different instances (first {differ[:1]})")

    # Read the tile's own run and the stated SRAM power
    tile, tile_figures = None, None
    if args.tile_signoff:
        tile, tile_figures = read_report(os.path.join(args.tile_signoff, "report.json"),
                                         ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"])
        progress(f"tile {tile}: power_mw {tile_figures['power_mw']:.4f}, from {args.tile_signoff}/report.json")
    stated = read_macro_power(args.limits) if args.limits else {}

    # Classify every instance
    totals = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in CLASSES}
    units = {}
    kinds = {}
    unknown = set()
    for name, master, internal, switching, leakage, total in rows:
        kind = classify(name, master, cells.get(master), tile, clock_drivers)
        if kind is None:
            unknown.add(master)
            continue
        kinds[name] = kind
        entry = totals[kind]
        entry[0] += 1
        for position, value in enumerate((internal, switching, leakage, total), 1):
            entry[position] += value
        unit, named = unit_of(name, kind, level)
        record = units.setdefault(unit, {"named": named, "cells": 0, "total": 0.0, "registers": 0,
                                         "register_total": 0.0, "clock_pin": 0.0})
        record["cells"] += 1
        record["total"] += total
        if kind == "register_rest":
            record["registers"] += 1
            record["register_total"] += total
    if unknown:
        fail(f"no class for cell {', '.join(sorted(unknown))}: not in the Liberty files, or a macro of no known kind")
    tree_names = {name for name in kinds if re.match(r"clkbuf|clkload|clknet", name)}
    tree = {name for name, kind in kinds.items() if kind == "clock_tree"}
    progress(f"{len(tree)} buffers and inverters drive USE CLOCK nets; {len(tree - tree_names)} of them lack "
             f"a tree builder's name, and {len(tree_names - tree)} cells with such a name are not among them")

    # Split every register's power at its clock pin
    tables = {master: clock_tables(cells[master], figures["clock_slew_ps"] * 1e-12)
              for master in {row[1] for row in rows if kinds.get(row[0]) == "register_rest"}}
    split = totals["register_clock"]
    idle = []
    for name, master, internal, *_ in rows:
        if kinds.get(name) != "register_rest":
            continue
        if not tables[master]:
            fail(f"register master {master} has no clock pin with internal power")
        clock_power = register_clock_power(name, master, cells[master], tables[master], activity)
        if clock_power > internal:
            fail(f"clock pin power {clock_power:.4g} W of {name} ({master}) exceeds its internal power {internal:.4g} W")
        other_pins = [pin for pin in cells[master]["pins"] if pin not in tables[master]]
        if not any(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in other_pins) and internal:
            idle.append(clock_power / internal)
        split[0] += 1
        split[1] += clock_power
        split[4] += clock_power
        totals["register_rest"][1] -= clock_power
        totals["register_rest"][4] -= clock_power
        units[unit_of(name, "register", level)[0]]["clock_pin"] += clock_power
    progress(f"{split[0]} registers split at the clock pin, {1e3 * split[4]:.4f} mW")
    if idle:
        progress(f"{len(idle)} registers toggle no pin but the clock: their clock pin part is "
                 f"{100.0 * min(idle):.2f}% to {100.0 * max(idle):.2f}% of their internal power")

    # Add the tiles' own runs and the stated SRAM power
    count = totals["tile"][0]
    if count and not tile_figures:
        fail(f"{count} tile instances but no --tile-signoff")
    if tile_figures and not count:
        fail(f"no instance of {tile} in {level}")
    if count:
        for position, figure in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw",
                                           "power_mw"), 1):
            totals["tile"][position] += count * tile_figures[figure] * 1e-3
        for name in [name for name, kind in kinds.items() if kind == "tile"]:
            units[unit_of(name, "tile", level)[0]]["total"] += tile_figures["power_mw"] * 1e-3
    srams = [name for name, kind in kinds.items() if kind == "sram"]
    if srams and not args.limits:
        fail(f"{len(srams)} SRAMs but no --limits with their macro_mw")
    for name in srams:
        master = components[name]
        if not isinstance(stated.get(master), (int, float)):
            fail(f"no macro_mw for {master} in {args.limits}")
        totals["sram_stated"][0] += 1
        totals["sram_stated"][4] += stated[master] * 1e-3
        units[unit_of(name, "sram", level)[0]]["total"] += stated[master] * 1e-3

    # Check the sums against the report
    grand = 1e3 * sum(entry[4] for entry in totals.values())
    difference = (grand - figures["power_mw"]) / figures["power_mw"]
    leakage = 1e3 * sum(row[4] for row in rows)
    leakage_difference = (leakage - figures["leakage_power_mw"]) / max(figures["leakage_power_mw"], 1e-12)
    progress(f"classes add up to {grand:.4f} mW against power_mw {figures['power_mw']:.4f} "
             f"({100.0 * difference:+.4f}%)")
    progress(f"leakage of the listed cells {1e3 * leakage:.2f} uW against leakage_power_mw "
             f"{1e3 * figures['leakage_power_mw']:.2f} uW ({100.0 * leakage_difference:+.4f}%)")
    if abs(difference) > TOLERANCE:
        fail(f"classes add up to {grand:.4f} mW, not to power_mw {figures['power_mw']:.4f} mW within 0.1%")
    if abs(leakage_difference) > TOLERANCE:
        fail(f"leakage adds up to {leakage:.6f} mW, not to leakage_power_mw {figures['leakage_power_mw']:.6f} mW")
    by_unit = 1e3 * sum(record["total"] for record in units.values())
    if abs(by_unit - grand) > 1e-9 * grand:
        fail(f"units add up to {by_unit:.6f} mW, classes to {grand:.6f} mW")
    clock = 1e3 * (totals["clock_tree"][4] + totals["clock_gate"][4])
    progress(f"clock tree and clock gates {clock:.4f} mW against clock_power_mw {figures['clock_power_mw']:.4f} "
             f"(sign-off counts the cells whose outputs are all clocks)")

    method = [
        "Clock pin: each register's CLK internal power, from its master's internal_power groups in the TT",
        "Liberty of power.tcl (VDD and VSS, each when condition weighted by its probability from the pin",
        "duties in activity.tcl, mean of rise and fall) times the CLK toggle rate in activity.tcl. The",
        f"energy is the least over input transitions up to clock_slew_ps ({figures['clock_slew_ps']:.1f} ps), "
        "so the split is a lower bound.",
        "Clock tree: the buffers and inverters that drive a USE CLOCK net of the routed DEF.",
    ]
    write(level, figures, totals, units, grand, difference, count, method, args)


def write(level, figures, totals, units, grand, difference, tiles, method, args):
    class_rows = []
    for key, label in CLASSES:
        count, internal, switching, leakage, total = totals[key]
        if count:
            if key == "tile":
                label = f"tiles, {count} x own sign-off figure"
            class_rows.append((key, label, count, 1e3 * internal, 1e3 * switching, 1e3 * leakage, 1e3 * total,
                               100e3 * total / grand))
    unit_rows = sorted(units.items(), key=lambda item: (not item[1]["named"], -item[1]["total"]))
    cells = sum(row[2] for row in class_rows if row[0] not in ("register_clock", "sram_stated"))
    leakage = sum(row[5] for row in class_rows)

    # Print the class table
    print()
    print(f"Power of {level} by class, TT, activity of the {figures['workload_ns']:.1f} ns workload run")
    print()
    print(f"{'class':36} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    print(f"{'':36} {'':>7} {'mW':>9} {'mW':>9} {'uW':>9} {'mW':>9} {'%':>7}")
    for key, label, count, internal, switching, leakage_mw, total, share in class_rows:
        if key == "sram_stated":
            print(f"{label:36} {count:7d} {'-':>9} {'-':>9} {'-':>9} {total:9.4f} {share:7.2f}")
        else:
            print(f"{label:36} {count:7d} {internal:9.4f} {switching:9.4f} {1e3 * leakage_mw:9.2f} {total:9.4f} "
                  f"{share:7.2f}")
    print(f"{'total':36} {cells:7d} {'':9} {'':9} {1e3 * leakage:9.2f} {grand:9.4f} {100.0:7.2f}")
    print(f"{'report.json, and difference in %':36} {'':7} {'':9} {'':9} {1e3 * figures['leakage_power_mw']:9.2f} "
          f"{figures['power_mw']:9.4f} {100.0 * difference:+7.3f}")
    print()
    print("The two register rows count the same registers once.")
    if tiles:
        print("The tiles' leakage is their own runs', which report.json leaves out of leakage_power_mw.")
    print("\n".join(method))

    # Print the unit table
    for named in (True, False):
        print()
        print(f"Power of {level} by unit" if named else "Cells that carry no unit, by the flow's names")
        print()
        print(f"{'unit' if named else 'name group':36} {'cells':>7} {'total':>9} {'share':>7} {'regs':>6} "
              f"{'regs':>9} {'CLK pin':>9}")
        print(f"{'':36} {'':>7} {'mW':>9} {'%':>7} {'':>6} {'mW':>9} {'mW':>9}")
        for unit, record in unit_rows:
            if record["named"] == named:
                print(f"{unit:36} {record['cells']:7d} {1e3 * record['total']:9.4f} "
                      f"{100e3 * record['total'] / grand:7.2f} {record['registers']:6d} "
                      f"{1e3 * record['register_total']:9.4f} {1e3 * record['clock_pin']:9.4f}")
    print()

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write(f"# power breakdown of {level}, made by scripts/power_breakdown.py from {args.signoff}\n")
            out.write("section\tname\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct"
                      "\tregisters\tregister_mw\tclock_pin_mw\n")
            for key, label, count, internal, switching, leakage_mw, total, share in class_rows:
                known = key != "sram_stated"
                values = [f"{value:.6f}" if known else "" for value in (internal, switching, leakage_mw)]
                out.write("\t".join(["class", key, str(count), *values, f"{total:.6f}", f"{share:.3f}", "", "", ""])
                          + "\n")
            out.write("\t".join(["class", "total", str(cells), "", "", f"{leakage:.6f}", f"{grand:.6f}", "100.000",
                                 "", "", ""]) + "\n")
            out.write("\t".join(["class", "report_power_mw", "", "", "", f"{figures['leakage_power_mw']:.6f}",
                                 f"{figures['power_mw']:.6f}", "", "", "", ""]) + "\n")
            for unit, record in unit_rows:
                out.write("\t".join(["unit" if record["named"] else "no_unit", unit, str(record["cells"]), "", "", "",
                                     f"{1e3 * record['total']:.6f}", f"{100e3 * record['total'] / grand:.3f}",
                                     str(record["registers"]), f"{1e3 * record['register_total']:.6f}",
                                     f"{1e3 * record['clock_pin']:.6f}"]) + "\n")
        progress(f"wrote {args.tsv}")
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"generator": "scripts/power_breakdown.py", "level": level, "signoff": args.signoff,
                       "power_mw": figures["power_mw"], "total_mw": grand, "method": " ".join(method),
                       "classes": {row[0]: dict(zip(["label", "cells", "internal_mw", "switching_mw", "leakage_mw",
                                                     "total_mw", "share_pct"], row[1:])) for row in class_rows},
                       "units": {unit: {"has_unit": record["named"], "cells": record["cells"],
                                        "total_mw": 1e3 * record["total"], "registers": record["registers"],
                                        "register_mw": 1e3 * record["register_total"],
                                        "clock_pin_mw": 1e3 * record["clock_pin"]} for unit, record in unit_rows}},
                      out, indent=1)
            out.write("\n")
        progress(f"wrote {args.json}")
    progress(f"PASS: {level} adds up to power_mw within 0.1%")


if __name__ == "__main__":
    main()
