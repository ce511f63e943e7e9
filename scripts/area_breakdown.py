#!/usr/bin/env python3
"""Standard-cell area by module and cell kind, synthesized against placed, and the area that placement repair adds"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_breakdown import read_lef  # noqa: E402
from eco_changes import DefError, statements  # noqa: E402

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SYNTHESIZED = re.compile(r"^_\d+_$")
LEAF_WRAPPER = re.compile(r"_(gate|sync|ram)$|^u_macro$|^u_icg$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
VT = re.compile(r"_ASAP7_75t_(S?L)$")

KINDS = ["SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4", "other flops", "clock gates", "inverters", "buffers",
         "flop muxes", "arithmetic", "other logic", "taps"]
KIND_HEADS = ["SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4", "DFF", "ICG", "INV", "BUF", "mux>D", "arith", "logic", "taps"]
CLASSES = ["port buffers", "scan_en tree", "high-fanout trees", "input-port paths", "output-port paths",
           "macro pins", "register to register", "unreached"]


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_layout(path):
    """Components, connections, ports and the sum of the component lines of one DEF"""
    design = {"components": {}, "lines": [], "declared": None, "connections": {}, "ports": {}, "port_nets": {}}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                design["declared"] = int(words[1])
                for statement in statements(lines, "COMPONENTS"):
                    fields = statement.split()
                    design["lines"].append((fields[1], fields[2]))
                    design["components"][fields[1]] = fields[2]
            elif words[:1] == ["PINS"]:
                for statement in statements(lines, "PINS"):
                    fields = statement.split()
                    direction = fields[fields.index("DIRECTION") + 1] if "DIRECTION" in fields else "INOUT"
                    design["ports"][fields[1]] = direction
            elif words[:1] == ["NETS"]:
                for statement in statements(lines, "NETS"):
                    net = statement.split()[1]
                    for instance, pin in CONNECTION.findall(statement):
                        if instance == "PIN":
                            design["port_nets"][pin] = net
                        else:
                            design["connections"].setdefault(instance, {})[pin] = net
    if not design["components"]:
        raise DefError("no components")
    if design["declared"] != len(design["lines"]):
        raise CheckError(f"COMPONENTS declares {design['declared']} cells and lists {len(design['lines'])}")
    return design


def module_of(name):
    """Module of a named cell: its instance path without generate scopes and leaf wrappers"""
    segments = [s for s in plain(name).split(".")[:-1] if s.startswith("u_")]
    while len(segments) > 1 and LEAF_WRAPPER.search(segments[-1]):
        segments.pop()
    return ".".join(segments) or "top"


def register_of(name):
    return re.sub(r"\$_\w+$", "", plain(name))


class Netlist:
    """Connectivity of one DEF, with fan-out endpoints and fan-in start points of every combinational cell"""

    def __init__(self, design, masters):
        self.masters = masters
        self.components = design["components"]
        self.pins_of = design["connections"]
        self.ports = design["ports"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for instance, pins in self.pins_of.items():
            directions = masters[self.components[instance]]["pins"]
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append(net)
                elif directions.get(pin) == "INPUT":
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))
        self.port_nets = design["port_nets"]
        self.port_loads = defaultdict(list)
        for port, net in design["port_nets"].items():
            if self.ports.get(port) == "INPUT":
                self.driver[net] = ("PIN", port)
            elif self.ports.get(port) == "OUTPUT":
                self.port_loads[net].append(port)
        self._ends = {}
        self._starts = {}

    def master(self, instance):
        return self.components[instance]

    def cell_class(self, instance):
        return self.masters[self.master(instance)]["class"]

    def is_macro(self, instance):
        return self.cell_class(instance).startswith("BLOCK")

    def is_sequential(self, instance):
        return self.is_macro(instance) or "CLK" in self.masters[self.master(instance)]["pins"]

    def is_tap(self, instance):
        return self.cell_class(instance) == "CORE WELLTAP" or self.cell_class(instance).startswith("ENDCAP")

    def endpoints(self, instance):
        """Sequential cells and output ports that the cell's outputs reach through combinational cells"""
        return self._walk(instance, self._ends, self._forward)

    def startpoints(self, instance):
        """Sequential cells and input ports whose outputs reach the cell through combinational cells"""
        return self._walk(instance, self._starts, self._backward)

    def _forward(self, instance):
        reached = set()
        through = []
        for net in self.outputs.get(instance, []):
            for port in self.port_loads.get(net, []):
                reached.add(("PIN", port))
            for load, pin in self.loads.get(net, []):
                if self.is_sequential(load):
                    reached.add((load, pin))
                else:
                    through.append(load)
        return reached, through

    def _backward(self, instance):
        reached = set()
        through = []
        for _, net in self.inputs.get(instance, []):
            source = self.driver.get(net)
            if source is None:
                continue
            if source[0] == "PIN" or self.is_sequential(source[0]):
                reached.add(source)
            else:
                through.append(source[0])
        return reached, through

    def _walk(self, instance, memo, step):
        # Iterative depth-first walk: cones of tens of thousands of cells would overflow Python's stack.
        if instance in memo:
            return memo[instance]
        stack = [(instance, None)]
        active = set()
        while stack:
            cell, parts = stack.pop()
            if cell in memo:
                continue
            if parts is None:
                reached, through = step(cell)
                pending = [c for c in through if c not in memo and c not in active]
                active.add(cell)
                stack.append((cell, (reached, through)))
                stack.extend((c, None) for c in pending)
            else:
                reached, through = parts
                result = set(reached)
                for c in through:
                    result |= memo.get(c, frozenset())
                memo[cell] = frozenset(result)
                active.discard(cell)
        return memo[instance]


def kind_of(netlist, instance):
    master = netlist.master(instance)
    base = VT.sub("", master)
    if netlist.is_tap(instance):
        return "taps"
    if base.startswith("SDFH"):
        return base[:6] if base[:6] in KINDS else "other flops"
    if base.startswith("ICG"):
        return "clock gates"
    if "CLK" in netlist.masters[master]["pins"]:
        return "other flops"
    if base.startswith(("INV", "CKINV")):
        return "inverters"
    if base.startswith(("BUF", "HB")):
        return "buffers"
    if base.startswith(("FA", "HA", "XOR", "XNOR", "MAJ")):
        return "arithmetic"
    if base.startswith(("AO", "OA", "MUX")) or base.startswith("AOI") or base.startswith("OAI"):
        loads = [load for net in netlist.outputs.get(instance, []) for load in netlist.loads.get(net, [])]
        ports = [port for net in netlist.outputs.get(instance, []) for port in netlist.port_loads.get(net, [])]
        if loads and not ports and all(pin == "D" and "CLK" in netlist.masters[netlist.master(load)]["pins"]
                                       for load, pin in loads):
            return "flop muxes"
    return "other logic"


def behind_flop(netlist, instance):
    """True for an inverter whose input is a flop's QN"""
    for _, net in netlist.inputs.get(instance, []):
        source = netlist.driver.get(net)
        if source and source[0] != "PIN" and source[1] == "QN":
            return True
    return False


def vt_of(master):
    match = VT.search(master)
    return match.group(1) if match else "other"


def attribute(netlist, rule_share):
    """Module of every standard cell; returns module by cell and the cells with endpoints in several modules"""
    module = {}
    spread = set()
    port_module = {}

    def endpoint_modules(points):
        count = Counter()
        for instance, pin in points:
            if instance == "PIN":
                owner = port_owner(pin)
                if owner:
                    count[owner] += 1
            else:
                count[module_of(instance)] += 1
        return count

    def port_owner(port):
        # An output port goes with the sequential cells that drive it.
        if port in port_module:
            return port_module[port]
        owner = None
        net = netlist.port_nets.get(port)
        source = netlist.driver.get(net) if net else None
        if source and source[0] != "PIN":
            if netlist.is_sequential(source[0]):
                owner = module_of(source[0])
            else:
                count = Counter(module_of(i) for i, _ in netlist.startpoints(source[0]) if i != "PIN")
                owner = count.most_common(1)[0][0] if count else "top"
        port_module[port] = owner or "top"
        return port_module[port]

    for instance in netlist.components:
        if netlist.is_tap(instance):
            module[instance] = "taps"
            continue
        if netlist.is_sequential(instance):
            module[instance] = module_of(instance)
            continue
        # An inverter on a flop's QN restores the register's polarity, so it stays with the flop.
        if kind_of(netlist, instance) == "inverters" and behind_flop(netlist, instance):
            source = netlist.driver[netlist.inputs[instance][0][1]]
            module[instance] = module_of(source[0])
            continue
        count = endpoint_modules(netlist.endpoints(instance))
        if not count:
            count = Counter(module_of(i) if i != "PIN" else "top" for i, _ in netlist.startpoints(instance))
        if not count:
            module[instance] = "top"
            continue
        if len(count) > 1:
            spread.add(instance)
        owner, most = count.most_common(1)[0]
        module[instance] = owner if most > rule_share * sum(count.values()) else "shared"
    return module, spread


def breakdown(netlist, module):
    """Cells and area by module, kind and threshold voltage, and the inverters behind a flop"""
    table = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for instance, master in netlist.components.items():
        if netlist.is_macro(instance):
            continue
        area = netlist.masters[master]["area"]
        kind = kind_of(netlist, instance)
        row = table[module[instance]]
        for key in (kind, "vt " + vt_of(master), "total"):
            row[key][0] += 1
            row[key][1] += area
        if kind == "inverters" and behind_flop(netlist, instance):
            row["behind QN"][0] += 1
            row["behind QN"][1] += area
            loads = [(load, pin) for net in netlist.outputs[instance] for load, pin in netlist.loads.get(net, [])]
            if loads and all(pin == "D" and netlist.is_sequential(load) for load, pin in loads) and not any(
                    netlist.port_loads.get(net) for net in netlist.outputs[instance]):
                row["QN to D"][0] += 1
                row["QN to D"][1] += area
    return table


def tree_root(netlist, instance):
    """First driver behind a cell that is neither a buffer nor an inverter, and the cells passed on the way"""
    cell = instance
    chain = []
    for _ in range(10000):
        inputs = netlist.inputs.get(cell, [])
        if len(inputs) != 1:
            return None, chain
        source = netlist.driver.get(inputs[0][1])
        if source is None:
            return None, chain
        if source[0] == "PIN" or kind_of(netlist, source[0]) not in ("buffers", "inverters"):
            return source, chain
        cell = source[0]
        chain.append(cell)
    return None, chain


def root_name(netlist, source):
    if source[0] == "PIN":
        return f"port {source[1]}"
    if netlist.is_sequential(source[0]):
        return register_of(source[0])
    return f"{plain(source[0])}/{source[1]}"


def repair_classes(placed, reference, fanout_limit):
    """Every cell that placement added, removed or gave another master, with its area change and path class"""
    before = reference.components
    after = placed.components
    added = {n for n in after if n not in before}

    # Trees behind one driver
    roots = {}
    passed = defaultdict(set)
    for name in added:
        if kind_of(placed, name) in ("buffers", "inverters") and not PORT_BUFFER.match(plain(name)):
            source, chain = tree_root(placed, name)
            if source:
                roots[name] = source
                passed[source] |= set(chain)
    members = defaultdict(list)
    for name, source in roots.items():
        members[source].append(name)
    driven = defaultdict(set)
    for net, driver in placed.driver.items():
        driven[driver].add(net)
    loads = {}
    for source, cells in members.items():
        tree = set(cells) | passed[source]
        nets = {net for cell in tree for net in placed.outputs.get(cell, [])} | driven[source]
        loads[source] = sum(1 for net in nets for load, _ in placed.loads.get(net, []) if load not in tree) \
            + sum(len(placed.port_loads.get(net, [])) for net in nets)

    def path_class(netlist, name):
        if netlist is placed and name in added and PORT_BUFFER.match(plain(name)):
            return "port buffers"
        source = roots.get(name) if netlist is placed else None
        if source == ("PIN", "scan_en"):
            return "scan_en tree"
        if source and loads[source] >= fanout_limit:
            return "high-fanout trees"
        if netlist.is_sequential(name):
            ends = set()
            starts = set()
            for net in netlist.outputs.get(name, []):
                for load, pin in netlist.loads.get(net, []):
                    ends |= {(load, pin)} if netlist.is_sequential(load) else netlist.endpoints(load)
                ends |= {("PIN", port) for port in netlist.port_loads.get(net, [])}
        else:
            ends = netlist.endpoints(name)
            starts = netlist.startpoints(name)
        if any(i == "PIN" for i, _ in starts):
            return "input-port paths"
        if any(i == "PIN" for i, _ in ends):
            return "output-port paths"
        if any(i != "PIN" and netlist.is_macro(i) for i, _ in list(ends) + list(starts)):
            return "macro pins"
        if ends and all(pin == "SE" for _, pin in ends):
            return "scan_en tree"
        if ends:
            return "register to register"
        return "unreached"

    changes = []
    for name in added:
        changes.append(("added", placed, name, placed.masters[after[name]]["area"]))
    for name in before.keys() - after.keys():
        changes.append(("removed", reference, name, -reference.masters[before[name]]["area"]))
    for name in after.keys() & before.keys():
        if after[name] != before[name]:
            change = "resized" if VT.sub("", after[name]) != VT.sub("", before[name]) else "Vt swap"
            delta = placed.masters[after[name]]["area"] - placed.masters[before[name]]["area"]
            changes.append((change, placed, name, delta))
    records = [(change, netlist, name, delta, path_class(netlist, name)) for change, netlist, name, delta in changes]
    trees = sorted(((sum(placed.masters[after[c]]["area"] for c in cells), len(cells),
                     sum(1 for c in cells if kind_of(placed, c) == "inverters"), loads[source], source)
                    for source, cells in members.items()), reverse=True)
    return records, trees


def name_prefix(name):
    match = re.match(r"^([A-Za-z_]+?)_?\d+$", plain(name))
    if SYNTHESIZED.match(plain(name)):
        return "synthesized"
    return match.group(1) if match else "other"


def check_total(design, netlist, table, label):
    """Areas of the tables against the component lines summed directly"""
    direct = sum(netlist.masters[master]["area"] for _, master in design["lines"]
                 if not netlist.masters[master]["class"].startswith("BLOCK"))
    tabled = sum(row["total"][1] for row in table.values())
    if abs(direct - tabled) > 1e-6 * max(direct, 1.0):
        raise CheckError(f"{label}: the modules sum to {tabled:.3f} um2 and the component lines to {direct:.3f} um2 "
                         f"(a cell listed twice or lost)")
    return direct


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--synthesized", required=True, help="DEF of the synthesized netlist after the scan swap")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--share", type=float, default=0.5,
                        help="share of a cell's endpoints that a module needs to own the cell (else shared)")
    parser.add_argument("--fanout", type=int, default=32, help="loads below a tree's root that make it high-fanout")
    parser.add_argument("--trees", type=int, default=10, help="trees to list by root")
    options = parser.parse_args()

    try:
        masters = read_lef(options.lef)
        if not masters:
            raise CheckError("no cell masters read from the LEFs")
        designs = {}
        for label, path in (("synthesized", options.synthesized), ("placed", options.placed)):
            designs[label] = read_layout(path)
            unknown = sorted({m for m in designs[label]["components"].values() if m not in masters})
            if unknown:
                raise CheckError(f"{path}: {len(unknown)} masters are in no LEF: {' '.join(unknown[:5])}")
    except (OSError, DefError, CheckError, IndexError, ValueError) as error:
        print(f"area breakdown: FAIL, cannot read the inputs: {error}")
        return 1

    try:
        netlists = {label: Netlist(design, masters) for label, design in designs.items()}
        modules_of = {}
        tables = {}
        spreads = {}
        totals = {}
        for label, netlist in netlists.items():
            module, spread = attribute(netlist, options.share)
            modules_of[label] = module
            tables[label] = breakdown(netlist, module)
            spreads[label] = (len(spread), sum(masters[netlist.master(c)]["area"] for c in spread),
                              sum(1 for c in spread if module[c] == "shared"))
            totals[label] = check_total(designs[label], netlist, tables[label], label)
        records, trees = repair_classes(netlists["placed"], netlists["synthesized"], options.fanout)
    except CheckError as error:
        print(f"area breakdown: FAIL, {error}")
        return 1

    placed = tables["placed"]
    synthesized = tables["synthesized"]
    modules = sorted(set(placed) | set(synthesized),
                     key=lambda m: (m in ("shared", "top", "taps"), m in ("top", "taps"), m == "taps", m))
    p_total = totals["placed"]
    s_total = totals["synthesized"]
    difference = p_total - s_total

    print("Generated by scripts/area_breakdown.py (make area-breakdown)")
    print(f"placed      {options.placed}: {sum(r['total'][0] for r in placed.values())} standard cells, "
          f"{p_total:.1f} um2")
    print(f"synthesized {options.synthesized}: {sum(r['total'][0] for r in synthesized.values())} standard cells, "
          f"{s_total:.1f} um2")
    print()
    print(f"Registers, clock gates and macros belong to the module in their name. Any other cell belongs to the "
          f"module that holds more than {options.share:.0%} of the registers, macro pins and output ports its "
          f"fan-out reaches first, else to shared. An output port counts for the module of the registers that "
          f"drive it, a cell that reaches none counts for the registers behind it, and an inverter on a flop's QN "
          f"stays with the flop.")
    for label in ("synthesized", "placed"):
        cells, area, shared = spreads[label]
        print(f"{label}: {cells} cells ({area:.1f} um2) reach more than one module, {shared} of them went to shared")

    # Module against synthesis
    print()
    print("Area by module, synthesized and placed")
    header = f"{'module':20s} {'synth cells':>11s} {'synth um2':>9s} {'placed cells':>12s} {'placed um2':>10s} " \
             f"{'added um2':>9s} {'added %':>7s}"
    print(header)
    print("-" * len(header))
    for name in modules + ["all"]:
        rows = {label: list(tables[label].values()) if name == "all" else [tables[label].get(name, {})]
                for label in tables}
        s = [sum(r.get("total", [0, 0.0])[i] for r in rows["synthesized"]) for i in (0, 1)]
        p = [sum(r.get("total", [0, 0.0])[i] for r in rows["placed"]) for i in (0, 1)]
        share = f"{100 * (p[1] - s[1]) / s[1]:7.1f}" if s[1] else f"{'':7s}"
        print(f"{name:20s} {s[0]:11d} {s[1]:9.1f} {p[0]:12d} {p[1]:10.1f} {p[1] - s[1]:9.1f} {share}")

    # Module by kind
    for label in ("placed", "synthesized"):
        table = tables[label]
        for unit, index, form in (("um2", 1, "{:7.1f}"), ("cells", 0, "{:7d}")):
            print()
            print(f"{label.capitalize()} {unit} by module and cell kind")
            heads = KIND_HEADS + ["INV@QN", "QN>D", "L", "SL", "total"]
            keys = KINDS + ["behind QN", "QN to D", "vt L", "vt SL", "total"]
            header = f"{'module':20s}" + "".join(f" {h:>7s}" for h in heads)
            print(header)
            print("-" * len(header))
            for name in modules + ["all"]:
                rows = list(table.values()) if name == "all" else [table.get(name, {})]
                values = [sum(r.get(k, [0, 0.0])[index] for r in rows) for k in keys]
                print(f"{name:20s}" + "".join(" " + form.format(v) for v in values))
    print("mux>D: AO, OA, AOI, OAI and mux cells that drive flop D pins only. INV@QN: inverters fed by a flop's QN, "
          "of which QN>D drive flop D pins only. DFF: flops without scan.")

    # Placement repair by path class
    changes = ["added", "removed", "resized", "Vt swap"]
    by_class = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for change, _, _, delta, path in records:
        for key in (path, "all"):
            by_class[key][change][0] += 1
            by_class[key][change][1] += delta
    print()
    print("Cells that placement added, removed or gave another master, by path class (um2 change)")
    header = f"{'class':20s}" + "".join(f" {c:>7s} {'um2':>7s}" for c in changes) + f" {'net um2':>8s}"
    print(header)
    print("-" * len(header))
    for name in CLASSES + ["all"]:
        if name not in by_class:
            continue
        entry = by_class[name]
        line = f"{name:20s}" + "".join(f" {entry[c][0]:7d} {entry[c][1]:7.1f}" for c in changes)
        print(line + f" {sum(entry[c][1] for c in changes):8.1f}")
    net = sum(by_class["all"][c][1] for c in changes)
    print("Classes are taken in this order: port buffers (input and output names), the buffers and inverters "
          "behind the scan_en port, those behind one driver with at least "
          f"{options.fanout} loads, then cells with an input port behind them, an output port ahead, a macro pin "
          "either side, and the rest. Removed cells are classed in the synthesized netlist.")

    prefixes = sorted({name_prefix(name) for change, _, name, _, _ in records if change == "added"})
    print()
    print("Added cells by name prefix and path class (cells, um2)")
    header = f"{'class':20s}" + "".join(f" {p:>16s}" for p in prefixes)
    print(header)
    print("-" * len(header))
    for name in CLASSES + ["all"]:
        cells = Counter()
        area = Counter()
        for change, _, cell, delta, path in records:
            if change == "added" and name in (path, "all"):
                cells[name_prefix(cell)] += 1
                area[name_prefix(cell)] += delta
        if cells:
            print(f"{name:20s}" + "".join(f" {cells[p]:7d} {area[p]:8.1f}" for p in prefixes))

    # Placement repair by module
    by_module = defaultdict(Counter)
    for change, netlist, name, delta, path in records:
        label = "placed" if netlist is netlists["placed"] else "synthesized"
        by_module[modules_of[label][name]][path] += delta
    print()
    print("Area change of those cells by module and path class (um2); moved is the rest of the module's change, "
          "unchanged cells that the repaired fan-out attributes elsewhere")
    classes = [c for c in CLASSES if c in by_class]
    heads = {"port buffers": "ports", "scan_en tree": "scan_en", "high-fanout trees": "fanout",
             "input-port paths": "in", "output-port paths": "out", "macro pins": "macro",
             "register to register": "reg2reg", "unreached": "none"}
    header = f"{'module':20s}" + "".join(f" {heads[c]:>8s}" for c in classes) + f" {'moved':>8s} {'change':>8s}"
    print(header)
    print("-" * len(header))
    for name in modules + ["all"]:
        if name == "all":
            row = sum(by_module.values(), Counter())
            change = difference
        else:
            row = by_module.get(name, Counter())
            change = placed.get(name, {}).get("total", [0, 0.0])[1] - synthesized.get(name, {}).get("total",
                                                                                                  [0, 0.0])[1]
        moved = change - sum(row.values())
        print(f"{name:20s}" + "".join(f" {row[c]:8.1f}" for c in classes) + f" {moved:8.1f} {change:8.1f}")

    print()
    print(f"Buffer and inverter trees that placement added behind one driver, largest {options.trees} by area")
    header = f"{'root':36s} {'master':>14s} {'module':>18s} {'cells':>6s} {'INV':>5s} {'um2':>7s} {'loads':>6s}"
    print(header)
    print("-" * len(header))
    for area, cells, inverters, loads, source in trees[:options.trees]:
        master = VT.sub("", netlists["placed"].master(source[0])) if source[0] != "PIN" else "port"
        owner = modules_of["placed"][source[0]] if source[0] != "PIN" else "top"
        print(f"{root_name(netlists['placed'], source):36s} {master:>14s} {owner:>18s} {cells:6d} {inverters:5d} "
              f"{area:7.1f} {loads:6d}")
    print("loads: cell pins and ports on the tree's nets, synthesized buffers and inverters on the way included")

    resizes = Counter((VT.sub("", netlists["synthesized"].master(name)), VT.sub("", netlists["placed"].master(name)))
                      for change, _, name, _, _ in records if change == "resized")
    print()
    print("Most frequent resizes: " + ", ".join(f"{a} to {b} {n}" for (a, b), n in resizes.most_common(8)))
    swaps = Counter(f"{vt_of(netlists['synthesized'].master(name))} to {vt_of(netlists['placed'].master(name))}"
                    for change, _, name, _, _ in records if change in ("resized", "Vt swap"))
    print("Threshold voltage changes among them and the swaps: " + ", ".join(
        f"{k} {n}" for k, n in sorted(swaps.items()) if k.split(" to ")[0] != k.split(" to ")[1]))

    if abs(net - difference) > 1e-6 * max(abs(difference), 1.0):
        print(f"area breakdown: FAIL, the changed cells sum to {net:.3f} um2 and the placed area exceeds the "
              f"synthesized by {difference:.3f} um2")
        return 1
    print()
    print(f"area breakdown: pass, placed {p_total:.1f} um2, synthesized {s_total:.1f} um2, "
          f"placement added {difference:.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
