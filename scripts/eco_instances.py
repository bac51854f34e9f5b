#!/usr/bin/env python3
"""Instances of a metal-only ECO against its base

Reads the COMPONENTS of both DEF files and holds every instance of the base
to the ECO'd DEF: the same master, place, orientation and placement status,
and no instance that the base lacks. It exits 0 only when both files were
read whole and no instance differs. A COMPONENTS, NETS or SPECIALNETS
section whose count differs from the statements read, a statement that does
not parse, a file without COMPONENTS or END DESIGN, or different database
units make it exit 1. The nets whose connections changed are printed as
information, since rewiring them is the ECO. The files are read line by
line, and the routing of each net is skipped up to its semicolon.

    python3 scripts/eco_instances.py --base BASE.def --eco ECO.def
"""
import argparse
import os
import sys
import time

PREFIX = "eco instances"
SHOWN = 20
PINS_SHOWN = 4
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PARSED = {"COMPONENTS", "NETS", "SPECIALNETS"}


class DefError(Exception):
    pass


def say(message):
    print(f"{PREFIX}: {message}", flush=True)


def split(line):
    # Detach a semicolon written against the last word
    words = []
    for word in line.split():
        if word.endswith(";") and word != ";":
            words += [word[:-1], ";"]
        else:
            words.append(word)
    return words


def parse_component(words):
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        raise DefError(f"component statement {' '.join(words[:6])} does not parse")
    name, master = words[1], words[2]
    status, place, orientation = "none", None, None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+":
            raise DefError(f"component {name}: {words[index]} where + was expected")
        keyword = words[index + 1] if index + 1 < len(words) else ""
        if keyword in PLACEMENTS:
            point = words[index + 2:index + 7]
            if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                raise DefError(f"component {name}: placement {' '.join(point)} does not parse")
            try:
                place = (int(point[1]), int(point[2]))
            except ValueError:
                raise DefError(f"component {name}: placement {' '.join(point)} does not parse") from None
            status, orientation = keyword, point[4]
            index += 7
        else:
            if keyword == "UNPLACED":
                status, place, orientation = keyword, None, None
            index += 2
            while index < len(words) - 1 and words[index] != "+":
                index += 1
    return name, (master, status, place, orientation)


class DefFile:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.design = None
        self.components = {}
        self.nets = {}
        self.counts = {}
        self.read_counts = {}
        self.ended = False

    def read(self):
        section = None
        statement = []
        net = None
        skipping = False
        with open(self.path, encoding="utf-8", errors="replace") as stream:
            for number, line in enumerate(stream, 1):
                if skipping:
                    end = line.find(";")
                    if end < 0:
                        continue
                    skipping = False
                    self.close_net(section, net)
                    net = None
                    line = line[end + 1:]
                words = split(line)
                if not words or words[0].startswith("#"):
                    continue
                try:
                    if section is None:
                        section = self.outside(words)
                        continue
                    if words[0] == "END" and len(words) > 1 and words[1] == section:
                        if statement or net is not None:
                            raise DefError(f"END {section} inside a statement")
                        section = None
                        continue
                    if section == "COMPONENTS":
                        for word in words:
                            statement.append(word)
                            if word == ";":
                                self.add_component(statement)
                                statement = []
                    elif section in ("NETS", "SPECIALNETS"):
                        net, skipping = self.net_words(section, words, net)
                except DefError as error:
                    raise DefError(f"{self.path} line {number}: {error}") from None
        if section is not None:
            raise DefError(f"{self.path} ends inside {section}")
        if not self.ended:
            raise DefError(f"{self.path} has no END DESIGN")
        if "COMPONENTS" not in self.counts:
            raise DefError(f"{self.path} has no COMPONENTS section")
        for name, count in self.counts.items():
            if name in PARSED and self.read_counts.get(name, 0) != count:
                raise DefError(f"{self.path}: {name} declares {count} and holds {self.read_counts.get(name, 0)}")

    def outside(self, words):
        """Section that a line outside every section opens, if any"""
        keyword = words[0]
        if keyword == "UNITS" and len(words) >= 4:
            self.units = words[3]
        elif keyword == "DESIGN" and len(words) >= 2:
            self.design = words[1]
        elif keyword == "END" and words[1:2] == ["DESIGN"]:
            self.ended = True
        elif self.ended:
            raise DefError(f"{keyword} after END DESIGN")
        elif keyword == "PROPERTYDEFINITIONS":
            return keyword
        elif len(words) == 3 and words[1].isdigit() and words[2] == ";":
            if keyword in self.counts:
                raise DefError(f"a second {keyword} section")
            self.counts[keyword] = int(words[1])
            return keyword
        return None

    def add_component(self, words):
        name, fields = parse_component(words)
        if name in self.components:
            raise DefError(f"component {name} appears twice")
        self.components[name] = fields
        self.read_counts["COMPONENTS"] = self.read_counts.get("COMPONENTS", 0) + 1

    def net_words(self, section, words, net):
        """Takes one line of a net section and returns the open net and
        whether its routing is to be skipped up to the semicolon"""
        index = 0
        while index < len(words):
            word = words[index]
            if net is None:
                if word != "-" or index + 1 >= len(words):
                    raise DefError(f"{word} where a net statement was expected")
                net = {"name": words[index + 1], "pins": set()}
                index += 2
            elif word == "(":
                close = words.index(")", index) if ")" in words[index:] else -1
                if close < 0 or close - index < 3:
                    raise DefError(f"net {net['name']}: connection does not parse")
                net["pins"].add((words[index + 1], words[index + 2]))
                index = close + 1
            elif word == ";":
                self.close_net(section, net)
                net = None
                index += 1
            elif word == "+":
                if ";" in words[index:]:
                    index = words.index(";", index)
                    continue
                return net, True
            else:
                raise DefError(f"net {net['name']}: {word} where a connection was expected")
        return net, False

    def close_net(self, section, net):
        key = (section, net["name"])
        if key in self.nets:
            raise DefError(f"net {net['name']} appears twice in {section}")
        self.nets[key] = frozenset(net["pins"])
        self.read_counts[section] = self.read_counts.get(section, 0) + 1


def read(role, path):
    if not os.path.isfile(path):
        raise DefError(f"{role} DEF {path} is missing")
    start = time.time()
    definition = DefFile(path)
    definition.read()
    say(f"{role} {path}: design {definition.design}, {len(definition.components)} components, "
        f"{definition.read_counts.get('NETS', 0)} nets, {definition.read_counts.get('SPECIALNETS', 0)} "
        f"special nets, read in {time.time() - start:.1f} s")
    return definition


def placement(fields):
    master, status, place, orientation = fields
    if place is None:
        return f"{master} {status}"
    return f"{master} {status} ( {place[0]} {place[1]} ) {orientation}"


def pin_list(pins):
    shown = [f"{instance}/{pin}" for instance, pin in sorted(pins)[:PINS_SHOWN]]
    more = len(pins) - len(shown)
    return " ".join(shown) + (f" and {more} more" if more > 0 else "")


def compare_instances(base, eco):
    kinds = {"moved": 0, "master": 0, "orientation": 0, "status": 0, "removed": 0, "added": 0}
    lines = []
    same = 0
    for name, fields in base.components.items():
        other = eco.components.get(name)
        if other is None:
            kinds["removed"] += 1
            lines.append(f"{name} removed: was {placement(fields)}")
            continue
        if other == fields:
            same += 1
            continue
        for kind, position in (("master", 0), ("status", 1), ("moved", 2), ("orientation", 3)):
            if fields[position] != other[position]:
                kinds[kind] += 1
        lines.append(f"{name} changed: {placement(fields)} -> {placement(other)}")
    for name, fields in eco.components.items():
        if name not in base.components:
            kinds["added"] += 1
            lines.append(f"{name} added: {placement(fields)}")
    return same, kinds, lines


def compare_nets(base, eco):
    lines = []
    for key, pins in base.nets.items():
        other = eco.nets.get(key)
        label = ("special net " if key[0] == "SPECIALNETS" else "net ") + key[1]
        if other is None:
            lines.append(f"{label} removed: {pin_list(pins)}")
        elif other != pins:
            removed, added = pins - other, other - pins
            change = []
            if removed:
                change.append(f"lost {pin_list(removed)}")
            if added:
                change.append(f"gained {pin_list(added)}")
            lines.append(f"{label}: {'; '.join(change)}")
    for key, pins in eco.nets.items():
        if key not in base.nets:
            label = ("special net " if key[0] == "SPECIALNETS" else "net ") + key[1]
            lines.append(f"{label} added: {pin_list(pins)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n    python3")[0],
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="DEF of the released base")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    args = parser.parse_args()

    # Read both files
    try:
        base = read("base", args.base)
        eco = read("eco", args.eco)
    except (DefError, OSError) as error:
        say(f"FAIL: {error}")
        return 1
    if base.units != eco.units:
        say(f"FAIL: database units differ: base {base.units}, eco {eco.units} per micron")
        return 1

    # Compare instances
    same, kinds, lines = compare_instances(base, eco)
    say(f"{len(base.components)} base instances, {len(eco.components)} eco instances: {same} the same, "
        f"{kinds['moved']} moved, {kinds['master']} with another master, {kinds['orientation']} turned, "
        f"{kinds['status']} with another status, {kinds['removed']} removed, {kinds['added']} added")
    for line in lines[:SHOWN]:
        say(f"difference: {line}")
    if len(lines) > SHOWN:
        say(f"and {len(lines) - SHOWN} more differences")

    # List rewired nets
    nets = compare_nets(base, eco)
    say(f"nets with other connections: {len(nets)}")
    for line in nets[:SHOWN]:
        say(f"rewired: {line}")
    if len(nets) > SHOWN:
        say(f"and {len(nets) - SHOWN} more nets")

    if lines:
        say(f"FAIL: {len(lines)} of {len(base.components) + kinds['added']} instances differ")
        return 1
    say(f"PASS: all {len(base.components)} instances the same; {len(nets)} nets rewired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
