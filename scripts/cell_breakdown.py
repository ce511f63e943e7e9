#!/usr/bin/env python3
"""Cells that the layout stages add to the synthesized netlist, by kind, and hold buffers by endpoint and corner"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_changes import DefError, read_def  # noqa: E402

KINDS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|macro_clock_buffer)")),
    ("port buffers", re.compile(r"^(input\d+|output\d+|port_buffer)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
]
ENDPOINT_CLASSES = ["input ports", "macro data pins", "scan inputs", "register to register", "output ports"]
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Class, area and pin directions of every master"""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"class": "", "area": 0.0, "pins": {}}
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[master]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    masters[master]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    masters[master]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return masters


def synthesized_names(netlist):
    with open(netlist) as handle:
        text = handle.read()
    return {plain(name) for cell, name in INSTANCE.findall(text) if cell not in ("module", "input", "output", "wire")}


def kind_of(name, master, masters, synthesized):
    cell_class = masters[master]["class"]
    if cell_class.startswith("BLOCK"):
        return "macros"
    if cell_class == "CORE SPACER":
        return "fill"
    if cell_class == "CORE WELLTAP" or cell_class.startswith("ENDCAP"):
        return "taps"
    for kind, pattern in KINDS:
        if pattern.match(plain(name)):
            return kind
    if plain(name) in synthesized:
        return "synthesized"
    return "setup and electrical repair"


def read_slacks(path):
    with open(path) as handle:
        return {row["endpoint"]: float(row["extracted"]) for row in csv.DictReader(handle)}


class Netlist:
    """Connectivity of one DEF, with drivers and loads by net"""

    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.pins_of = design["connections"]
        self.drivers = {}
        self.loads = defaultdict(list)
        for instance, pins in self.pins_of.items():
            master = self.masters[self.components[instance][0]]
            for pin, net in pins.items():
                if master["pins"].get(pin) == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.components[instance][0]

    def is_sequential(self, instance):
        master = self.masters[self.master(instance)]
        return master["class"].startswith("BLOCK") or "CLK" in master["pins"]

    def output_net(self, instance):
        master = self.masters[self.master(instance)]
        for pin, net in self.pins_of.get(instance, {}).items():
            if master["pins"].get(pin) == "OUTPUT":
                return net
        return None

    def input_net(self, instance):
        master = self.masters[self.master(instance)]
        for pin, net in self.pins_of.get(instance, {}).items():
            if master["pins"].get(pin) == "INPUT":
                return net
        return None


def hold_buffer_classes(netlist, slacks):
    """Endpoint class and deciding corner of every hold buffer"""
    hold = {name for name in netlist.components if KINDS[2][1].match(plain(name))}
    result = {}
    for name in hold:
        # Root driver, back through the hold chain
        root = name
        for _ in range(1000):
            driver = netlist.drivers.get(netlist.input_net(root))
            if driver is None or driver[0] not in hold:
                break
            root = driver[0]
        driver = netlist.drivers.get(netlist.input_net(root))
        from_port = driver is not None and KINDS[1][1].match(plain(driver[0]))

        # Endpoints, forward through buffers and logic
        endpoints = []
        seen = set()
        frontier = [netlist.output_net(name)]
        for _ in range(12):
            next_frontier = []
            for net in frontier:
                if net is None or net in seen:
                    continue
                seen.add(net)
                for instance, pin in netlist.loads.get(net, []):
                    if netlist.is_sequential(instance):
                        endpoints.append((instance, pin))
                    elif KINDS[1][1].match(plain(instance)):
                        endpoints.append(("", plain(netlist.output_net(instance) or "")))
                    else:
                        next_frontier.append(netlist.output_net(instance))
            frontier = next_frontier
            if not frontier:
                break

        pins = {pin for _, pin in endpoints}
        macros = any(instance and netlist.masters[netlist.master(instance)]["class"].startswith("BLOCK")
                     for instance, _ in endpoints)
        if from_port:
            endpoint_class = "input ports"
        elif macros:
            endpoint_class = "macro data pins"
        elif "SI" in pins:
            endpoint_class = "scan inputs"
        elif endpoints and all(not instance for instance, _ in endpoints):
            endpoint_class = "output ports"
        else:
            endpoint_class = "register to register"

        # Deciding corner: the one with the least extracted hold slack over the buffer's endpoints
        worst = {}
        for corner, table in slacks.items():
            values = [table[key] for key in (f"{plain(i)}/{p}" if i else p for i, p in endpoints) if key in table]
            if values:
                worst[corner] = min(values)
        corner = min(worst, key=worst.get) if worst else "unknown"
        result[name] = (endpoint_class, corner)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--synthesized", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF", help="layout stage, in order")
    parser.add_argument("--slacks", action="append", default=[], metavar="CORNER=CSV",
                        help="hold slack per endpoint at one corner (scripts/hold_correlation.tcl)")
    options = parser.parse_args()

    try:
        masters = read_lef(options.lef)
        synthesized = synthesized_names(options.synthesized)
        stages = [(entry.split("=", 1)[0], read_def(entry.split("=", 1)[1])) for entry in options.stage]
        slacks = {entry.split("=", 1)[0]: read_slacks(entry.split("=", 1)[1]) for entry in options.slacks}
    except (OSError, DefError, IndexError, ValueError, KeyError) as error:
        print(f"cell breakdown: FAIL, cannot read the inputs: {error}")
        return 1
    if not stages:
        print("cell breakdown: FAIL, no stage given")
        return 1

    # Cells by kind and stage
    order = ["synthesized", "setup and electrical repair", "port buffers", "clock tree", "hold buffers", "taps"]
    counts = {}
    areas = {}
    for stage, design in stages:
        count = Counter()
        area = Counter()
        for name, (master, _) in design["components"].items():
            kind = kind_of(name, master, masters, synthesized)
            count[kind] += 1
            area[kind] += masters[master]["area"]
        counts[stage] = count
        areas[stage] = area

    names = [stage for stage, _ in stages]
    header = f"{'kind':30s}" + "".join(f" {stage + ' cells':>12s} {'um2':>8s}" for stage in names)
    print(f"synthesized netlist: {len(synthesized)} cells")
    print(header)
    print("-" * len(header))
    for kind in order:
        print(f"{kind:30s}" + "".join(f" {counts[s][kind]:12d} {areas[s][kind]:8.0f}" for s in names))
    total_cells = {s: sum(counts[s][k] for k in order) for s in names}
    total_area = {s: sum(areas[s][k] for k in order) for s in names}
    print(f"{'standard cells':30s}" + "".join(f" {total_cells[s]:12d} {total_area[s]:8.0f}" for s in names))
    print(f"{'fill (aside)':30s}" + "".join(f" {counts[s]['fill']:12d} {areas[s]['fill']:8.0f}" for s in names))
    removed = {s: len(synthesized) - counts[s]["synthesized"] for s in names}
    print(f"{'synthesized cells removed':30s}" + "".join(f" {removed[s]:12d} {'':8s}" for s in names))

    # Hold buffers of the last stage
    last, design = stages[-1]
    netlist = Netlist(design, masters)
    classes = hold_buffer_classes(netlist, slacks)
    earlier = {s: set(d["components"]) for s, d in stages[:-1]}
    corners = sorted({corner for _, corner in classes.values()})
    print()
    print(f"hold buffers of {last} by endpoint class, stage that added them, and the corner whose hold slack is least")
    header = f"{'endpoint class':22s} {'buffers':>8s} {'um2':>7s}" + "".join(f" {'from ' + s:>10s}" for s in earlier) \
        + f" {'from ' + last:>10s}" + "".join(f" {corner:>8s}" for corner in corners)
    print(header)
    print("-" * len(header))
    for endpoint_class in ENDPOINT_CLASSES + ["all"]:
        members = [n for n, (c, _) in classes.items() if endpoint_class in (c, "all")]
        area = sum(masters[netlist.master(n)]["area"] for n in members)
        seen = set()
        line = f"{endpoint_class:22s} {len(members):8d} {area:7.0f}"
        for stage, names_of in earlier.items():
            added = {n for n in members if n in names_of} - seen
            seen |= added
            line += f" {len(added):10d}"
        line += f" {len(set(members) - seen):10d}"
        line += "".join(f" {sum(1 for n in members if classes[n][1] == corner):8d}" for corner in corners)
        print(line)
    cells = Counter(netlist.master(n) for n in classes)
    print("hold buffer cells: " + ", ".join(f"{master} {count}" for master, count in cells.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
